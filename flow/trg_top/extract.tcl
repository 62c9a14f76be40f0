source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $::env(EXTRACT_INPUT)

# Parasitics of a routed database, in a session of their own, since
# extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT).tmp
file rename -force $::env(EXTRACT_OUTPUT).tmp $::env(EXTRACT_OUTPUT)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACT_OUTPUT)
}
report_corners [file rootname [file tail $::env(EXTRACT_OUTPUT)]]
