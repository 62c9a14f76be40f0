source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/5_5_eco_electrical.odb

# SLVT cells need the SLVT fillers beside them
set fill_cells {}
foreach cell {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} {
    lappend fill_cells $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# nets named after an instance, if any are left (see separate_net_names)
puts "final: [separate_net_names] nets renamed apart from their drivers"

# database and DEF first, since extraction drops the router's patches
write_db $out/6_final.odb.tmp
write_def $out/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}
report_corners 6_final
report_stage 6_final
report_latencies 6_final
file rename -force $out/6_final.odb.tmp $out/6_final.odb
