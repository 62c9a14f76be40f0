source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/4_cts.odb

# Signals route on M2 to M7 in the spine, the channels and the strip, and on
# M7 alone over the tiles. M8 and M9 carry the supply mesh only.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# slew and capacitance repair on global-route parasitics, rerouting only what
# changed; the first routed top left 14 port buffers over the capacitance
# limit on the long scan input nets
estimate_parasitics -global_routing
global_route -start_incremental
# test_mode is constant in func mode, so repair_design would leave its net
# alone: the routed top of top flow run 10 had 438.5 ps of slew at SS on its
# last branch, at lane 7's clock mux select. Its case analysis is lifted
# for the repair, as in placement repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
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
report_latencies 5_1_global_route
save_stage 5_1_global_route
