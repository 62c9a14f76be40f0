source flow/lib/stage.tcl
open_stage $out/3_1_place_global.odb
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

report_stage 3_2_place_repair
save_stage 3_2_place_repair
