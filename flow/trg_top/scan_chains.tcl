# usage: LEVEL=trg_top OUT=dir THREADS=n ODB=database CHAINS=file
#        openroad -no_init -exit flow/trg_top/scan_chains.tcl
source flow/trg_top/stage.tcl
source flow/lib/pins.tcl
source flow/trg_top/corners.tcl
set odb $::env(ODB)
set chains_file $::env(CHAINS)
if {![file exists $odb]} {
    error "scan_chains: $odb is missing"
}
read_kit
read_db $odb
set block [ord::get_db_block]

# The next stage of a chain seen from one net: the SI pin or scan output that
# it reaches through buffers and inverters, and the inversions on the way.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set invert [regexp {^INV} $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $invert}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_chains: net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}

# trace each of the top's chains from its input port
set chains {}
set lengths {}
set placed {}
foreach input [lrange [bus_bits scan_in] 64 end] {
    set net [[$block findBTerm $input] getNet]
    if {$net eq "NULL"} {
        error "scan_chains: $input is not connected"
    }
    set parity 0
    set cells {}
    set roots {}
    while 1 {
        lassign [next_stage $net] kind object inverted
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "port"} {
            set output $object
            break
        }
        set name [$object getName]
        if {[dict exists $placed $name]} {
            error "scan_chains: $name is on two chains or twice on one"
        }
        dict set placed $name 1
        dict set roots [clock_root $object] 1
        lappend cells [list $name [[$object getMaster] getName] $parity]
        # SDFH cells have only QN, so every cell inverts once
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
    }
    if {[dict size $roots] != 1} {
        error "scan_chains: chain from $input has flip-flops on the [join [dict keys $roots] { and }] roots"
    }
    if {[llength $cells] > $scan_chain_limit} {
        error "scan_chains: chain from $input has [llength $cells] flip-flops, over $scan_chain_limit"
    }
    lappend chains [list $input $output [dict keys $roots] $parity $cells]
    lappend lengths [llength $cells]
}
if {[dict size $placed] != $scan_flops} {
    error "scan_chains: [expr {$scan_flops - [dict size $placed]}] of $scan_flops scan flip-flops are on no chain"
}

# description
set file [open $chains_file.tmp w]
puts $file "# scan chains of [$block getName] on scan_in\[79:64\], written by flow/trg_top/scan_chains.tcl from $odb"
puts $file "# A cell holds its scan_in bit inverted when its last column is 1. scan_out"
puts $file "# gives the last cell's bit inverted once more."
foreach chain $chains {
    lassign $chain input output root parity cells
    puts $file ""
    puts $file "chain input $input output $output root $root length [llength $cells] output_inverted $parity"
    set position 0
    foreach cell $cells {
        puts $file "$position [join $cell { }]"
        incr position
    }
}
close $file
file rename -force $chains_file.tmp $chains_file
puts "scan_chains: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $scan_flops in all, in $chains_file"
