source flow/lib/stage.tcl
source flow/lib/stitch.tcl
source flow/lib/pins.tcl
open_stage $out/3_3_place_detail.odb

stitch_scan_chains [bus_bits $scan_input] [bus_bits $scan_output] $scan_stripes $port_buffer
detailed_placement
global_connect

# scan enable tree, and the flip-flops that now drive a scan input too
release_scan_enable
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -incremental
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -placement
report_stage 3_4_place_scan
save_stage 3_4_place_scan
