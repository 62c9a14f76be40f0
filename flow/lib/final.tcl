source flow/lib/stage.tcl
source flow/lib/stitch.tcl
source flow/lib/corners.tcl
open_stage_corners $out/5_2_route.odb

# SLVT cells need the SLVT fillers beside them
set fillers {}
foreach cell $fill_cells {
    lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# database and DEF first, since extraction drops the router's patches
write_db $out/6_final.odb.tmp
write_def $out/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}
report_corners 6_final
report_stage 6_final
report_clock_skew -digits 1 >> $out/reports/6_final.rpt
file rename -force $out/6_final.odb.tmp $out/6_final.odb
