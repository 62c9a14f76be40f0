set level $::env(LEVEL)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

proc read_kit {} {
    foreach vt {LVT SLVT} {
        foreach lib [kit_libs $vt SS] {
            read_liberty $lib
        }
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
}

# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $text]
    if {$warnings} {
        error "$sdc: $warnings warnings while reading"
    }
}

# Open scan inputs are left out until the chains are stitched.
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins]} {
        error "[llength $pins] unconstrained endpoints: [lrange $pins 0 9]"
    }
}

# Every supply pin must be on a net, and with grid set, each supply grid must
# hold together.
proc check_supplies {{grid 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    if {!$grid} return
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "$net grid is not connected"
        }
    }
}

proc check_slvt {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master]} continue
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
    if {$share > $::slvt_limit} {
        error "SLVT cells exceed [expr {100 * $::slvt_limit}]% of the cells"
    }
}

proc open_stage {odb} {
    read_kit
    read_db $odb
    read_constraints $::sdc_func
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
    set_dont_use $::place_dont_use
}

proc save_stage {name} {
    global_connect
    write_db $::out/$name.odb.tmp
    file rename -force $::out/$name.odb.tmp $::out/$name.odb
}

proc report_stage {name} {
    set file $::out/reports/$name.rpt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file
}
