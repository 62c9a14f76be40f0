set design trg_top

# sources, with the tile as a black box and the wrappers as kit cells
set rtl_files [concat \
    [lsort [glob -nocomplain rtl/lib/*.v]] \
    [lsort [glob -nocomplain rtl/top/*.v]] \
    [lsort [glob -nocomplain rtl/tile/*.v]]]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}
set rtl_include rtl
set blackboxes {trg_tile}
# the netlist reader of the timer takes no parameters on a black box
set blackbox_parameters {trg_tile {TERMS term}}
set wrapped_modules {trg_clock_buf trg_clock_gate trg_clock_mux trg_sync trg_reset_sync}
set cell_wrappers {flow/lib/asap7_wrappers.v}
set kept_registers {}
set kept_register_bits 0
set abc_period 903

# tile views, written by the top's own rules from a tile database
set macro_lefs {build/trg_top/tile_views/trg_tile.lef}
set macro_libs {build/trg_top/tile_views/trg_tile_SS.lib}
set macro_libs_fast {build/trg_top/tile_views/trg_tile_FF.lib}

# constraints
set sdc_func constraints/trg_top.func.sdc
set sdc_shift constraints/trg_top.shift.sdc

# floorplan (um)
set core_margin 1.08
set strip_width 3.0
# The spine was planned at 12 um. Global routing of the first routed top found
# 700 to 1,300 nets crossing each cut of it against about 600 vertical tracks
# on M3, M5 and M7, so it is twice as wide.
set spine_width 24.0
set channel 4.0
set centre_channel 8.0
set tile_halo 0.54
set scan_enable scan_en
set port_buffer BUFx2_ASAP7_75t_L

# Synchroniser first stages, reset synchronisers and the shift divider stay
# plain, and so does every flip-flop on the unmuxed smp_clk branch (both arm
# synchroniser stages and the gate enable), which sees no shift phase.
set plain_flops {*u_meta *reset_sync* *u_shift_clocks* *.u_clock.u_arm_sync.u_hold *.u_clock.gate_enable_reg}

# The top's chains are no longer than the tile's longest chain.
set scan_chain_limit 461

# placement
set place_density 0.60
set slvt_limit 0.32

# pins and layers
set supply_layer M9
set top_routing_layer M7

