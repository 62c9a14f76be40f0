source flow/trg_top/stage.tcl
open_stage $out/2_floorplan.odb

# Timing-driven placement aborts in its rebuffering pass on this netlist
# (RequiredCmp::requiredsSave, at 4 and 8 threads alike), so the top is placed
# for wire length, and placement repair takes up timing.
global_placement -density $place_density -pad_left 1 -pad_right 1

global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_stage 3_1_place_global
save_stage 3_1_place_global
