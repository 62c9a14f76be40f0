source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/4_cts.func.odb 1 shift

# Hold repair at both corners against the shift SDC, on placement parasitics,
# after the func repair of the same stage. Setup in shift mode has ns of
# margin, and func setup is judged again at global route and in the ECO.
estimate_parasitics -placement
report_corners 4_cts.shift.before
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_corners 4_cts.shift
save_stage 4_cts
file delete $out/4_cts.func.odb
