source flow/lib/scan.tcl
source flow/lib/pins.tcl

# scan twins first, since they set the area
swap_scan_flops $scan_enable

# outline from the measured cell area
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
}
set core_width [expr {sqrt($cell_area / $utilisation / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_supplies 1

# west pins, sample 0 at the north and the valid at the centre
set samples [bus_bits smp_data]
set west [concat [lrange $samples 0 383] smp_valid [lrange $samples 384 end]]
place_edge_pins west $west {M4 M6}

# east pins, clk at the centre between equal halves
set centre [concat [bus_bits evt_valid] [bus_bits evt_lock] [bus_bits evt_hit] [bus_bits evt_index] \
    rst_n scan_en [bus_bits scan_in] clk [bus_bits scan_out] [bus_bits sts_state]]
set clk_index [lsearch $centre clk]
set others {}
foreach bus {cfg_term_pattern cfg_term_mask cfg_term_offset cfg_marker sts_mean sts_threshold
             cfg_frame_length cfg_lock_count cfg_loss_count cfg_gain cfg_nominal} {
    set others [concat $others [bus_bits $bus]]
}
set split [expr {([llength $others] + [llength $centre]) / 2 - $clk_index}]
set east [concat [lrange $others 0 [expr {$split - 1}]] $centre [lrange $others $split end]]
place_edge_pins east $east {M4 M6}
