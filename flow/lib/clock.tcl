source flow/lib/stage.tcl

# hold is repaired at the fast corner as well, so both are loaded here
define_corners slow fast
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt SS] {
        read_liberty -corner slow $lib
    }
    foreach lib [kit_libs $vt FF] {
        read_liberty -corner fast $lib
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $out/3_3_place_detail.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use $place_dont_use

source flow/$level/clock.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 >> $out/reports/4_cts.rpt
report_clock_latency -digits 1 >> $out/reports/4_cts.rpt
save_stage 4_cts
