source flow/trg_top/stage.tcl
open_stage $out/3_1_place_global.odb
estimate_parasitics -placement

# scan_en is constant in func mode, so repair_design would leave its 5,700
# loads on one net, and each later update of that net stalls timing repair.
# Its case analysis is lifted while the net is buffered, which shift mode
# needs anyway.
# test_mode reaches every clock mux and the divider across the whole spine,
# and left whole it reached them with a slew of 6.9 ns at SS, which the timer
# carries into every clock path through the muxes.
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

# Synthesis gives each constant one tie cell, and the lane gates' tied test
# enables then hung on one net along the spine with a slew of 1.9 ns. Each
# load gets a tie cell of its own.
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

report_stage 3_2_place_repair
save_stage 3_2_place_repair
