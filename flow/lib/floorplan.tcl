source flow/lib/stage.tcl

read_kit
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $design
read_constraints $sdc_func

source flow/$level/floorplan.tcl

report_design_area
save_stage 2_floorplan
