source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/4_cts.odb

# Signals route on M2 to M7 in the spine, the channels and the strip, and on
# M7 alone over the tiles. M8 and M9 carry the supply mesh only.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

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
report_latencies 5_1_global_route
save_stage 5_1_global_route
