source flow/lib/stage.tcl
open_stage $out/3_2_place_repair.odb

detailed_placement
optimize_mirroring

# legalisation moves cells off their repaired spots, so repair once more
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -incremental
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -placement
report_stage 3_3_place_detail
save_stage 3_3_place_detail
