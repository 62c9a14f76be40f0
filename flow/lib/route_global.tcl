source flow/lib/stage.tcl
source flow/lib/stitch.tcl
source flow/lib/corners.tcl
open_stage_corners $out/4_cts.odb

set_global_routing_layer_adjustment M2-$top_routing_layer $global_route_adjustment
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# slew repair on global-route parasitics, rerouting only what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_incremental.rpt
check_placement -verbose

# The kit has no antenna rules and no diode cell, so any finding stops here.
if {[check_antennas -report_file $out/reports/5_1_antenna.rpt]} {
    error "antenna violations with no diode cell to repair them"
}

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -global_routing
report_corners 5_1_global_route
report_stage 5_1_global_route
save_stage 5_1_global_route
