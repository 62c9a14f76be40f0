# clk
create_clock -name clk -period 903 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in func mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west lane bus
# The top times these inputs from the mean arrival of its own sample
# flip-flops, which its tree delays to the tile's leaves, to the tile's clock
# pin, with late derate on one and early derate on the other and no
# common-path credit across the reference pin. On top flow run 11's tree that
# cost 45.7 ps of setup at SS (smp_data[5]: +14.3 ps in the tile, -31.4 ps at
# the top) and 43.4 ps of hold at FF (+16.6 ps at the top with a budget of
# -60 ps) beyond the tile's own timing. The setup budget is the top's 400 ps
# plus 30 ps for its strip buffer and 45 ps for the derates, and the hold
# budget covers the derates at FF, so that the tile's hold repair can pad no
# input past what the top's setup leaves.
# With a hold budget of -45 ps, flat timing of make signoff run 4 read the
# lane inputs at +38.7 ps of hold at FF and -15.2 ps of setup at SS, through
# three HB4xp67 cells of about 36 ps each at FF and 90 ps at SS. The hold
# budget of -25 ps gives up 20 ps of that hold, about 50 ps at SS.
set lane_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 475 $lane_inputs
set_input_delay {*}$outside -min -25 $lane_inputs

# reset from the top's restart sequencer
# Its register sits in the spine beside the tile. 60 ps clock to output, 100 ps
# of spine route and buffering and 50 ps of skew between the spine and the
# tile leaves give 210 ps, rounded up to 250 ps. That leaves 626 ps for the
# reset tree inside the tile.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# event outputs to the spine
# These feed the top's T7 registers beside the tile. 30 ps of spine wire and
# buffer, 25 ps for the arm and restart mask, 40 ps of setup at SS and 50 ps of
# skew give 145 ps. 250 ps keeps 105 ps for the top's repair. For hold, 30 ps
# of skew and 10 ps of hold at FF give -40 ps.
set event_outputs [get_ports {evt_*}]
set_output_delay {*}$outside -max 250 $event_outputs
set_output_delay {*}$outside -min -40 $event_outputs

# status outputs to the spine
# The status holding register at the spine's centre takes these from up to
# 480 um away, a route of about 740 ps at SS with its lane select (top flow
# run 11). With 250 ps the tile left its status registers up to 100 um from
# its east edge, 311 ps from the mean clock arrival to the pin. 600 ps holds
# that part to 276 ps.
set status_outputs [get_ports {sts_*}]
set_output_delay {*}$outside -max 600 $status_outputs
set_output_delay {*}$outside -min -40 $status_outputs

# static configuration
# The cfg_* pins come from the top's APB registers, in another clock domain. A
# lane is written only while it is disarmed and no sooner than the fifth sample
# edge after the disarm, the limit on writes of Tartan-TRG interface, section
# Requests that meet, so its root clock gate is closed, and every arm is
# followed by a restart of 16 cycles. No edge of clk then samples a changing
# value outside a sample reset and its restart, where every gate is open and a
# disarmed lane's status is free (section Status reads). The pins are
# asynchronous static inputs and have no input delay.
set config_inputs [get_ports {cfg_*}]

# The bound keeps the configuration routes short. Two sample periods leave room
# for cfg_gain and cfg_frame_length, which reach the mean update and the frame
# counter through their own arithmetic, and lie well inside the restart.
set_max_delay 1806 -ignore_clock_latency -from $config_inputs

# A static input has no hold requirement.
set_false_path -hold -from $config_inputs

# scan ports
# In func mode scan_en is 0, so scan_in reaches only the unselected mux input
# and scan_out repeats the last register of each chain, which nothing reads.
# Setup is dropped, and hold is kept because the ports are clocked.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 0 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 0 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs
