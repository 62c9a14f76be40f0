# usage: LEVEL=trg_tile|trg_top MODE=func|shift CORNER=SS|TT|FF SDC=file VIEWS=folder [TILE_VIEWS=folder]
#        OUT=folder KIT_LIB_DIR=build/lib/asap7 and either
#        ROLE=working DESIGN=database openroad -no_init -exit scripts/checks/handoff_sdc.tcl
#        ROLE=handoff REPORT=report.json SPECIFICATION=doc/specification.rst sta -no_init -no_splash -exit scripts/checks/handoff_sdc.tcl
# The working role times the final database with the working SDC, as sign-off
# does. The handoff role times the views with the hand-off SDC alone, and
# compares the two sessions and sign-off's report.
package require json

foreach name {LEVEL MODE CORNER ROLE SDC VIEWS OUT KIT_LIB_DIR} {
    if {![info exists ::env($name)]} {
        error "handoff_sdc: $name is not set"
    }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set sdc $::env(SDC)
set views $::env(VIEWS)
set out $::env(OUT)
if {$level ni {trg_tile trg_top} || $mode ni {func shift} || $corner ni {SS TT FF} || $role ni {working handoff}} {
    error "handoff_sdc: unknown level, mode, corner or role: $level $mode $corner $role"
}
set label "$level $mode $corner"
file mkdir $out

set netlist $views/$level.v
set spef $views/${level}_$corner.spef
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
        if {![llength $found]} {
            error "handoff_sdc: no $group $vt $corner Liberty in $::env(KIT_LIB_DIR)"
        }
        lappend libs [lindex $found 0]
    }
}
if {$level eq "trg_top"} {
    lappend libs $::env(TILE_VIEWS)/trg_tile_$corner.lib
}
set inputs [concat $libs [list $netlist $spef $sdc]]
if {$role eq "working"} {
    lappend inputs $::env(DESIGN)
}
foreach file $inputs {
    if {![file exists $file]} {
        error "handoff_sdc: $file is missing"
    }
}

# The hand-off file must stand alone: it runs no command of the helper and
# reads no other file.
if {$role eq "handoff"} {
    set source [open $sdc]
    set number 0
    foreach line [split [read $source] "\n"] {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {(^|[\s;\[])(source|at_mean_arrival|mean_clock_arrival|read_sdc|include)\M} $line]
            || [regexp {/opt/|constraints/|flow/} $line]} {
            error "handoff_sdc: $sdc line $number reaches outside the file: [string range $line 0 120]"
        }
    }
    close $source
    rename ::source ::handoff_source_refused
    proc ::source {args} {
        error "handoff_sdc: the hand-off SDC sources $args"
    }
}

# The working session reads the database, where the helper leaves the tile's
# instances out of the clock's registers as it does in sign-off. The hand-off
# session reads the views.
if {$role eq "working"} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
foreach lib $libs {
    read_liberty $lib
}
if {$role eq "working"} {
    read_db $::env(DESIGN)
} else {
    read_verilog $netlist
    link_design $level
}
read_spef $spef

# constraints, then the parasitics again for the output loads, as sign-off
# reads them
sta::redirect_string_begin
if {$role eq "working"} {
    set ::clock_tree_built 1
    set failed [catch {source $sdc} message]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
} else {
    set failed [catch {read_sdc $sdc} message]
}
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    error "handoff_sdc: $sdc: $message"
}
if {[regexp -all -line {^\[?WARNING} $text] || [regexp -all -line {^Warning} $text]} {
    error "handoff_sdc: warnings while reading $sdc"
}
read_spef $spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "session: $label $role, [llength $libs] Liberty files, [expr {$role eq "working" ? $::env(DESIGN) : $netlist}], $spef, $sdc"

# worst path of every endpoint, with its kind and capture clock
set kinds {recovery recovery removal removal {clock gating setup} gating_setup {clock gating hold} gating_hold}
set rows {}
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set role_name [$end check_role]
        if {[dict exists $kinds $role_name]} {
            set kind [dict get $kinds $role_name]
        } else {
            set kind [expr {[[$end pin] is_top_level_port] ? "output_" : ""}][expr {$side eq "max" ? "setup" : "hold"}]
        }
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        lappend rows [list $kind $clock [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]]
    }
}
if {![llength $rows]} {
    error "handoff_sdc: $label: no path is timed"
}
set table [open $out/$role.txt w]
foreach row $rows {
    puts $table $row
}
close $table
puts "session: $label $role, [llength $rows] path ends"
if {$role eq "working"} {
    exit
}

# comparison
# the tolerance, from Tartan-TRG specification, section Hand-off constraints
set source [open $::env(SPECIFICATION)]
set specification [read $source]
close $source
set start [string first "\nHand-off constraints\n----" $specification]
set section [string range $specification [expr {$start + 1}] end]
regexp {^[^\n]*\n[^\n]*\n(.*?)(\n[^\n]+\n[-=~]{4,}\n|$)} $section -> section
if {$start < 0 || ![regexp {within ([0-9.]+) ps of sign-off} $section -> tolerance]} {
    error "handoff_sdc: no tolerance in section Hand-off constraints of $::env(SPECIFICATION)"
}
proc read_rows {file} {
    if {![file exists $file]} {
        error "handoff_sdc: $file is missing; run the working session first"
    }
    set source [open $file]
    set found {}
    foreach line [split [string trim [read $source]] "\n"] {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            error "handoff_sdc: unreadable line in $file: $line"
        }
        lappend found $line
    }
    close $source
    return $found
}
set working [read_rows $out/working.txt]

proc worst {rows} {
    set groups {}
    foreach row $rows {
        lassign $row kind clock pin slack
        foreach key [list $kind [list $kind $clock]] {
            if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
                dict set groups $key [list $slack $pin]
            }
        }
    }
    return $groups
}
set ours [worst $rows]
set theirs [worst $working]
set failures 0
proc fail {text} {
    incr ::failures
    puts "compare: $::label FAIL $text"
}
proc ps {value} {
    format %+.1f $value
}

# against sign-off, class by class
set report [json::json2dict [read [open $::env(REPORT)]]]
set signoff_largest 0.0
set items {}
foreach item [dict get $report checks slack items] {
    dict set items [dict get $item name] [dict get $item text]
}
foreach kind {setup hold output_setup output_hold recovery removal gating_setup gating_hold} {
    set name $kind/$mode/$corner
    set have [dict exists $ours $kind]
    if {![dict exists $items $name]} {
        if {$have} {
            puts "compare: $label $kind: sign-off reports no $name; compared with the working session only"
        }
        continue
    }
    if {![regexp {^(-?[0-9.eE+-]+) ns} [dict get $items $name] -> value]} {
        error "handoff_sdc: unreadable sign-off item $name: [dict get $items $name]"
    }
    # The report gives five significant digits, so half its last digit is
    # allowed on top.
    if {![regexp {^-?[0-9]*(?:\.([0-9]*))?(?:[eE]([+-]?[0-9]+))?$} $value -> digits exponent]} {
        error "handoff_sdc: unreadable sign-off figure $name: $value"
    }
    set exponent [expr {$exponent eq "" ? 0 : int($exponent)}]
    set rounding [expr {0.5e3 * 10.0 ** ($exponent - [string length $digits])}]
    set value [expr {1e3 * $value}]
    if {!$have} {
        fail "$kind: sign-off reports [ps $value] ps, the hand-off SDC times no such path"
        continue
    }
    lassign [dict get $ours $kind] slack pin
    set difference [expr {$slack - $value}]
    set signoff_largest [expr {max($signoff_largest, abs($difference))}]
    set verdict [expr {abs($difference) <= $tolerance + $rounding ? "" : " FAIL"}]
    puts "compare: $label $kind [ps $slack] ps at $pin, sign-off [ps $value] ps, difference [format %+.2f $difference] ps$verdict"
    if {$verdict ne ""} {
        incr failures
    }
}

# against the working SDC, by kind and capture clock
foreach key [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
    if {[llength $key] != 2} continue
    if {![dict exists $ours $key] || ![dict exists $theirs $key]} {
        fail "[join $key /]: timed in only one of the sessions"
        continue
    }
    set slack [lindex [dict get $ours $key] 0]
    set value [lindex [dict get $theirs $key] 0]
    set difference [expr {$slack - $value}]
    set verdict [expr {abs($difference) <= $tolerance ? "" : " FAIL"}]
    puts "compare: $label [join $key /] [ps $slack] ps, working [ps $value] ps, difference [format %+.2f $difference] ps$verdict"
    if {$verdict ne ""} {
        incr failures
    }
}

# endpoint by endpoint, each at the worst of its path groups
proc by_endpoint {rows} {
    set found {}
    foreach row $rows {
        lassign $row kind clock pin slack
        set key [list $kind $pin]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
            dict set found $key $slack
        }
    }
    return $found
}
set ends [by_endpoint $rows]
set working_ends [by_endpoint $working]
set largest 0.0
set where none
set missing 0
dict for {key slack} $ends {
    if {![dict exists $working_ends $key]} {
        incr missing
        continue
    }
    set difference [expr {$slack - [dict get $working_ends $key]}]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set where [join $key]
    }
}
foreach key [dict keys $working_ends] {
    if {![dict exists $ends $key]} {
        incr missing
    }
}
if {$missing} {
    fail "$missing endpoints are timed in only one of the sessions"
}
set verdict [expr {abs($largest) <= $tolerance ? "" : " FAIL"}]
puts "compare: $label endpoints [dict size $ends], largest difference from the working SDC [format %+.2f $largest] ps ($where)$verdict"
if {$verdict ne ""} {
    incr failures
}

if {$failures} {
    puts "handoff_sdc: $label FAIL, $failures comparisons beyond $tolerance ps"
    exit 1
}
puts [format "handoff_sdc: %s pass, within %s ps: sign-off's worst slacks up to %.2f ps, endpoints up to %.2f ps (%s)" \
    $label $tolerance $signoff_largest [expr {abs($largest)}] $where]
