source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl

# Electrical limits after the second ECO round's routing, on that routing's
# own extraction. The second round routes every net afresh after its repairs,
# so no repair of the round sees the lengths that its routing gives. In top
# ECO trial 9 the net from _31794_/Y (AOI21x1) to one NOR3x1 input, 76 um
# long, read 13.3 fF in the flow's extraction at the round's start and
# 21.7 fF after its routing, and sign-off read 23.11 fF against the pin's
# limit of 23.04 fF at FF.
#
# Each driver whose load or slew lies within 10% of its limit in either mode,
# on the flow's extraction (which read 6% under sign-off on that net), is
# repaired by sizing or buffering. The wire model that the repair plans its
# buffers on is raised to 0.30 fF/um (sign-off read 0.28 fF/um on that net,
# the platform's estimate is 0.173). Only the changed cells move, and only
# the nets whose pins or cells changed are routed again: every other net
# keeps its wires, and so the extraction that this check read. With nothing
# to repair the database passes unchanged.
set eco_input 5_4_eco_final
set eco_parasitics_first 1
source flow/trg_top/eco_session.tcl
read_shift_constraints 5_5_eco_electrical.shift.before

lassign [eco_snapshot] insts_before nets_before
global_route -start_incremental

# the electrical checks of every scene, violators only
proc electrical_violators {name} {
    set file $::out/reports/$name.electrical.rpt
    set text ""
    foreach scene {slow fast slow_shift fast_shift} {
        sta::set_cmd_scene [sta::find_scene $scene]
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators
        append text "scene $scene\n" [sta::redirect_string_end] "\n"
    }
    sta::set_cmd_scene [sta::find_scene slow]
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    return $text
}
electrical_violators 5_5_eco_electrical.before
report_modes 5_5_eco_electrical.before {slow fast slow_shift fast_shift}

# test_mode is constant in each mode, and repair_design leaves a constant net
# alone; its case analysis is lifted for the repair, as in the first round.
foreach scene {slow slow_shift} {
    sta::set_cmd_scene [sta::find_scene $scene]
    unset_case_analysis [get_ports test_mode]
}
sta::set_cmd_scene [sta::find_scene slow]
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.30
repair_design -slew_margin 10 -cap_margin 10 -verbose
source $platform/setRC.tcl
set_case_analysis 0 [get_ports test_mode]
sta::set_cmd_scene [sta::find_scene slow_shift]
set_case_analysis 1 [get_ports test_mode]
sta::set_cmd_scene [sta::find_scene slow]

lassign [eco_snapshot] insts_after nets_after
set changed {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        lappend changed $name
    }
}
puts "eco_electrical: [llength $changed] instances new or resized by the repair"

if {[llength $changed]} {
    legalise_changed $insts_before

    # nets whose pins changed, and every net of a cell that changed or moved
    lassign [eco_snapshot] insts_after nets_after
    set moved {}
    dict for {name state} $insts_after {
        if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    set block [ord::get_db_block]
    set reroute {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {!$touched} continue
        if {[$net getSigType] eq "CLOCK"} {
            error "eco_electrical: the repair touched clock net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend reroute $name
    }
    puts "eco_electrical: [dict size $moved] instances new, resized or moved; [llength $reroute] nets routed again, the rest keep their wires"
    puts "eco_electrical: nets routed again: [lsort $reroute]"
    report_modes 5_5_eco_electrical.repaired {slow fast slow_shift fast_shift}

    global_route -end_incremental -congestion_report_file $out/reports/5_5_eco_electrical_congestion.rpt
    global_connect
    check_supplies
    set_routing_layers -signal M2-$top_routing_layer
    detailed_route -output_drc $out/reports/5_5_eco_electrical_drc.rpt -save_guide_updates -verbose 1
    set source [open $out/reports/5_5_eco_electrical_drc.rpt]
    set markers [llength [regexp -all -inline -line {^violation type} [read $source]]]
    close $source
    puts "eco_electrical: $markers violations after detailed routing"
    if {$markers} {
        write_db $out/5_5_eco_electrical.failed.odb
        error "ECO routing left $markers violations, database in 5_5_eco_electrical.failed.odb"
    }
} else {
    puts "eco_electrical: the repair changed no cell; the database passes unchanged"
}

check_slvt
save_stage 5_5_eco_electrical
report_corners 5_5_eco_electrical
