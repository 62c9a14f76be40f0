# clk, the tile's shift phase
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# every register shifts
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# The top holds its scan ports to 2.0 ns against the chain's phase. The route
# from the north ports down the spine to tile 7 is about 800 um, buffered at
# about 60 ps for each 100 um at SS, which adds 500 ps, rounded up to 600 ps.
# That leaves 5000 - 2600 - 150 = 2250 ps inside the tile each way.
set scan_ports [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 2600 $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max 2600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# No register takes its D input while scan_en is 1, so these carry nothing
# that is captured. They keep the budget of the scan ports so that every port
# is timed.
set data_inputs [get_ports {smp_data[*] smp_valid rst_n cfg_*}]
set_input_delay {*}$outside -max 2600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {evt_* sts_*}]
set_output_delay {*}$outside -max 2600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
