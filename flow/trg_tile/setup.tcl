set design trg_tile

# sources
set rtl_files [lsort [glob -nocomplain rtl/tile/*.v]]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}
set rtl_include rtl
set blackboxes {}
set blackbox_parameters {}
set wrapped_modules {}
set cell_wrappers {}
set macro_lefs {}
set macro_libs {}

# the threshold copies, one per quarter of the samples, must survive synthesis
set kept_registers {*part*copy}
set kept_register_bits 96
set abc_period 903

# constraints
set sdc_func constraints/trg_tile.func.sdc
set sdc_shift constraints/trg_tile.shift.sdc

# floorplan
set utilisation 0.54
set aspect 1.3
set core_margin 1.08
set scan_enable scan_en

# scan
set scan_input scan_in
set scan_output scan_out
set scan_stripes 4

# placement
set place_density 0.62
set slvt_limit 0.32

# pins and layers
set west_pins {smp_data* smp_valid}
set clock_pin clk
set pin_layers {M4 M6}
set port_buffer BUFx2_ASAP7_75t_L
set supply_layer M6
set top_routing_layer M6

# routing and fill
set global_route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
