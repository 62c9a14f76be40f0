# usage: LEVEL=trg_top OUT=dir THREADS=n ODB=database SDC=shift constraints REPORT=file
#        openroad -no_init -exit flow/trg_top/check_shift_clocks.tcl
source flow/trg_top/stage.tcl
set odb $::env(ODB)
set sdc $::env(SDC)
set report $::env(REPORT)
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        error "shift clocks: $file is missing"
    }
}

read_kit
read_db $odb
read_constraints $sdc

# clocks seen at every scan clock pin
set scan_cells [get_cells -filter "ref_name =~ SDFH*"]
if {![llength $scan_cells]} {
    error "shift clocks: no scan flip-flop in $odb"
}
set wrong {}
set count 0
foreach cell $scan_cells {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] != 1} {
        error "shift clocks: [get_full_name $cell] has no single CLK pin"
    }
    set clocks [lsort [lmap found [get_property $pin clocks] {get_name $found}]]
    incr count
    if {$clocks ne "shift_clk0"} {
        lappend wrong [list [get_full_name $pin] $clocks]
    }
}

set file [open $report.tmp w]
puts $file "# clocks at the scan flip-flops of [[ord::get_db_block] getName] in $odb with $sdc,"
puts $file "# written by flow/trg_top/check_shift_clocks.tcl"
puts $file "scan flip-flops $count, not on shift_clk0 alone [llength $wrong]"
foreach entry $wrong {
    lassign $entry pin clocks
    puts $file "$pin [expr {[llength $clocks] ? [join $clocks ,] : "none"}]"
}
close $file
file rename -force $report.tmp $report

if {[llength $wrong]} {
    foreach entry [lrange $wrong 0 9] {
        puts "shift clocks: [lindex $entry 0] sees [expr {[llength [lindex $entry 1]] ? [lindex $entry 1] : "no clock"}]"
    }
    error "shift clocks: [llength $wrong] of $count scan flip-flops are not clocked by shift_clk0 alone, see $report"
}
puts "shift clocks: all $count scan flip-flops clocked by shift_clk0 alone"
