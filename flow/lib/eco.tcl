source flow/lib/stage.tcl
open_stage $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

source flow/$level/eco.tcl

check_placement -verbose
estimate_parasitics -placement
report_stage 5_eco
save_stage 5_eco
