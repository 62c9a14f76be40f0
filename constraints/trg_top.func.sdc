# smp_clk
create_clock -name smp_clk -period 903 [get_ports smp_clk]
set_clock_uncertainty -setup 27 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# test_clk and its four phases, idle in func mode
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 37.5 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# The phases are defined on the buffers after the divider, because a clock on
# the divider's own register output stops the tree builder.
set phase_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
for {set phase 0} {$phase < 4} {incr phase} {
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
        -edges [lindex $phase_edges $phase] [get_pins u_shift_clocks.u_phase$phase.u_cell/Y]
}
set_clock_uncertainty -setup 150 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

# forwarded phase 0, the reference of the tester's scan timing
create_generated_clock -name shift_clk0_out -source [get_pins u_shift_clocks.u_phase0.u_cell/Y] \
    -master_clock shift_clk0 -divide_by 1 [get_ports shift_clk0_out]

# func mode selects the sample and APB roots at every clock mux
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival smp_clk]
set apb [at_mean_arrival apb_pclk]

# lane inputs
set lane_inputs [get_ports {lane*_data[*] lane*_valid}]
set_input_delay {*}$sample -max 400 $lane_inputs
set_input_delay {*}$sample -min 0 $lane_inputs

# event word
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$sample -max 450 $event_outputs
set_output_delay {*}$sample -min 0 $event_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb -max 5500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# asynchronous resets
# Each reset port reaches only its synchronisers, which clear at once and
# release on their own clock. The bound keeps the route to them short, and hold
# has no meaning on an asynchronous input. The input delays name no reference
# register, whose clock arrival (about 860 ps at SS) would otherwise count
# against the bound and leave 60 ps for the route from the port.
set_input_delay -clock smp_clk 0 [get_ports smp_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
set reset_ports [get_ports {smp_rst_n apb_presetn}]
set_max_delay 903 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan ports
# In func mode scan_en is 0, so scan_in reaches only unselected mux inputs and
# scan_out repeats the last register of each chain, which nothing reads. The
# specification gives the scan ports no budget in func mode. The inputs carry
# no data there and are held as the asynchronous inputs are, with no hold
# check, to the bound that shift mode leaves their route: 5,000 ps less the
# tester's 2,000 ps and 150 ps of uncertainty. One sample period failed by
# 1,149.6 ps on the route from the north edge into tile 6's first chain
# register (top flow run 10). The outputs keep zero delay with setup dropped.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock smp_clk 0 $scan_inputs
set_max_delay 2850 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_output_delay {*}$sample -max 0 $scan_outputs
set_output_delay {*}$sample -min 0 $scan_outputs
set_false_path -setup -to $scan_outputs

# synchronisers between apb_pclk and smp_clk
# The arm bits, the merge enable and the status request and acknowledge each
# cross as one bit into the first stage of a two-register synchroniser. The
# bound of one sample period keeps the route short.
set synchronisers [get_pins *u_meta/D]
set_max_delay 903 -ignore_clock_latency -to $synchronisers
set_false_path -hold -to $synchronisers

# static configuration into the tiles
# A lane is written only while it is disarmed and no sooner than the fifth
# sample edge after the disarm, the limit on writes of Tartan-TRG interface,
# section Requests that meet, so its root clock gate is closed and no tile edge
# samples a changing cfg_* pin. In a sample reset and its restart every gate is
# open, and a disarmed lane's status is then free (section Status reads). The
# crossing is split into one sample period from the configuration registers to
# the tile pin, bounded here, and two from the pin to the tile's registers,
# bounded by the tile's own constraints. The tile's timing model therefore
# gives these pins a setup time of zero and no hold check, so that this bound
# ends at the pin.
set tile_config [get_pins u_tile*/cfg_*]
set_max_delay 903 -ignore_clock_latency -to $tile_config

# merge masks into T7
# The A and B masks are written only while the merge is disabled. The limit on
# writes of Tartan-TRG interface, section Requests that meet, puts each mask
# write at least five sample edges after the write that disabled the merge and
# at least five before the write that enables it again. The merge enable
# reaches T8 through its own synchroniser, so T8 reads no word judged with a
# changing mask. The bound is two sample periods, the time the synchroniser
# alone gives.
set merge_masks [get_cells {a_mask*_reg b_mask*_reg}]
set_max_delay 1806 -ignore_clock_latency -from $merge_masks -to [get_clocks smp_clk]
set_false_path -hold -from $merge_masks -to [get_clocks smp_clk]

# status holding register
# The lane select is set with the request and held until the acknowledge
# returns, so it is static for the two synchroniser cycles before the capture.
# The holding register is read by the APB side two cycles after the
# acknowledge is seen there.
set lane_select [get_cells u_status.lane_select*_reg]
set holding [get_cells status_data*_reg]
set_max_delay 1806 -ignore_clock_latency -from $lane_select -to $holding
set_false_path -hold -from $lane_select -to $holding
set_max_delay 5000 -ignore_clock_latency -from $holding -to [get_clocks apb_pclk]
set_false_path -hold -from $holding -to [get_clocks apb_pclk]
