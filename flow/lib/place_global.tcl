source flow/lib/stage.tcl
open_stage $out/2_floorplan.odb

set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$timing_driven -pad_left 1 -pad_right 1

global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_stage 3_1_place_global
save_stage 3_1_place_global
