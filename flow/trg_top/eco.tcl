source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/5_2_route.odb

# Post-route ECO on extracted parasitics. The tree is balanced and the hold
# repair sized on placement parasitics, and extraction reads the routed trunk
# faster than that estimate, so the last setup, hold, slew and capacitance
# misses are mended here on the routed database: repair on the extracted
# parasitics of both corners, legalise only new and resized cells, and route
# again on the guides of an incremental global route.

# The routed database's parasitics come from a session of their own
# (extract.tcl), since extraction drops the router's patches.
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_2_route.spef
}
report_corners 5_3_eco.before

# every instance's master and place, and every net's pins
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    list $insts $nets
}

lassign [eco_snapshot] insts_before nets_before
set block [ord::get_db_block]

global_route -start_incremental
# test_mode is constant in func mode, so repair_design would leave its net
# alone: the routed top of top flow run 10 had 438.5 ps of slew at SS on its
# last branch, at lane 7's clock mux select. Its case analysis is lifted
# for the repair, as in placement repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

# Cells that the repair left as they were are locked while the new and
# resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} continue
    if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is removed and the design routed afresh on the guides
# that global routing keeps. Routing only the nets whose pins changed left the
# router without an access point on untouched neighbours' pins (DRT-1231), and
# a second routing in the same session left 432 shorts and spacing markers
# (top flow run 7's database).
lassign [eco_snapshot] insts_after nets_after
set changed 0
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        incr changed
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $changed instances new, resized or moved; wires of $destroyed nets removed"

global_route -end_incremental -congestion_report_file $out/reports/5_3_eco_congestion.rpt
global_connect
check_supplies

set_routing_layers -signal M2-$top_routing_layer
detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -save_guide_updates -verbose 1
set source [open $out/reports/5_3_eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $source]]]
close $source
puts "eco: $markers violations after detailed routing"
if {$markers} {
    write_db $out/5_3_eco.failed.odb
    error "ECO routing left $markers violations, database in 5_3_eco.failed.odb"
}

check_slvt
save_stage 5_3_eco
estimate_parasitics -global_routing
report_stage 5_3_eco
report_latencies 5_3_eco
