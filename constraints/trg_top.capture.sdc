# smp_clk
create_clock -name smp_clk -period 903 [get_ports smp_clk]
set_clock_uncertainty -setup 27 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# test_clk and its four phases
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 37.5 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# The phases are defined on the buffers after the divider, because a clock on
# the divider's own register output stops the tree builder. The edges are
# also the order of a capture: the last shift ends on a phase 3 edge, and the
# next four test_clk edges raise phases 0, 1, 2 and 3 in turn.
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

# capture: the phases at every clock mux, scan flip-flops on their D inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports against their chain's phase
# Tiles 2p and 2p+1 shift on phase p and the top on phase 0. Every timed port
# is held to 2.0 ns each way against the phase of the registers behind it.
# Phase 0 reaches the top's own registers, and its ports count from their mean
# arrival. Phases 1 to 3 reach no register outside the tiles when the tile is
# read as its timing model, so the mean arrival has no register to count, and
# each tile's ports then count from the tile's clock pin once the tree is
# built; the model carries the tile's own insertion delay from that pin to its
# registers. Timed flat, the tiles' registers give the mean as for phase 0.
# In a capture the lane inputs reach the tiles' D inputs, so they are timed
# with the scan inputs of their tile.
proc tile_phase_reference {phase tile} {
    set reference [at_mean_arrival shift_clk$phase]
    if {[llength $reference] > 2 || !([info exists ::clock_tree_built] && $::clock_tree_built)} {
        return $reference
    }
    return [list -clock shift_clk$phase -reference_pin [get_pins u_tile$tile/clk]]
}
for {set tile 0} {$tile < 8} {incr tile} {
    set reference [tile_phase_reference [expr {$tile / 2}] $tile]
    set inputs [list lane${tile}_data[*] lane${tile}_valid]
    set outputs {}
    for {set bit [expr {8 * $tile}]} {$bit < 8 * $tile + 8} {incr bit} {
        lappend inputs scan_in[$bit]
        lappend outputs scan_out[$bit]
    }
    set_input_delay {*}$reference -max 2000 [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
    set_output_delay {*}$reference -max 2000 [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
}

set phase0 [at_mean_arrival shift_clk0]
set inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
set outputs {evt_data[*] evt_valid apb_prdata[*] apb_pready apb_pslverr}
for {set bit 64} {$bit < 80} {incr bit} {
    lappend inputs scan_in[$bit]
    lappend outputs scan_out[$bit]
}
set top_inputs [get_ports $inputs]
set top_outputs [get_ports $outputs]
set_input_delay {*}$phase0 -max 2000 $top_inputs
set_input_delay {*}$phase0 -min 0 $top_inputs
set_output_delay {*}$phase0 -max 2000 $top_outputs
set_output_delay {*}$phase0 -min 0 $top_outputs

# asynchronous resets
# Each reset port reaches only its synchronisers, which clear at once and
# release on their own clock. The bound keeps the route to them short, and hold
# has no meaning on an asynchronous input.
set_input_delay -clock shift_clk0 0 [get_ports {smp_rst_n apb_presetn}]
set reset_ports [get_ports {smp_rst_n apb_presetn}]
set_max_delay 903 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# arm synchroniser first stages
# They are clocked by smp_clk, which is held low throughout test mode, while
# their APB source runs on phase 0. The bound of func mode keeps the route
# short, and hold has no meaning between unrelated clocks. The other first
# stages take phase 0 like their sources in test mode and are timed as such.
set arm_synchronisers [get_pins lane*.u_clock.u_arm_sync.u_meta/D]
set_max_delay 903 -ignore_clock_latency -to $arm_synchronisers
set_false_path -hold -to $arm_synchronisers

# registers left on smp_clk
# The arm synchronisers and the gate-enable flip-flops are on no chain and stay
# on smp_clk, which is held low throughout test mode, so they capture nothing
# in a capture cycle and their outputs are static while the phases pulse. The
# synchronised arm reaches phase 0 registers at D inputs, and the gate enable
# only opens the gated branch that each tile clock mux leaves unselected in
# test mode. The bound of func mode keeps each route short, and hold has no
# meaning between unrelated clocks.
set smp_held [get_cells {lane*.u_clock.u_arm_sync.u_hold lane*.u_clock.gate_enable_reg}]
set_max_delay 903 -ignore_clock_latency -from $smp_held -to [get_clocks shift_clk0]
set_false_path -hold -from $smp_held -to [get_clocks shift_clk0]
set_max_delay 903 -ignore_clock_latency -from [get_clocks shift_clk0] -to $smp_held
set_false_path -hold -from [get_clocks shift_clk0] -to $smp_held
