source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl

# Post-route ECO on extracted parasitics. The tree is balanced and the hold
# repair sized on placement parasitics, and extraction reads the routed trunk
# faster than that estimate, so the last setup, hold, slew and capacitance
# misses are mended here on the routed database: repair func mode, then shift
# hold, legalise only new and resized cells, and route again on the guides of
# an incremental global route.

set eco_input 5_2_route
source flow/trg_top/eco_session.tcl

report_corners 5_3_eco.before

lassign [eco_snapshot] insts_before nets_before
set block [ord::get_db_block]

global_route -start_incremental

# Clock balance on the routed extraction. The trunk and the own tree were
# balanced on placement parasitics. Routed, the tiles' clock pins of top flow
# run 12 spread from 435.5 ps (tile 0) to 477.0 ps (tile 2) at SS, since the
# router took each of the trunk's 137 um runs on M5 or on M7, and the lane
# inputs' setup followed each tile's pin (-38.4 ps at tile 0, -0.6 ps at
# tile 2). Its 108 event port registers sat up to 54 ps before the sample
# mean, against the 45.15 ps that sign-off allows. The lane inputs count from
# the mean, and in run 12 their setup at SS was 0.91 ps for each ps of the
# tile's pin, and -0.6 ps with the pin 25.3 ps before the mean less the tile
# model's insertion (153.7 ps). With the target at the mean less the
# insertion less 5 ps, make signoff run 2 read them at -1.5 ps, about 20 ps
# below that estimate. Each tile is delayed here to the mean less the
# insertion plus tile_margin, and each event register that is early
# by more than half a buffer to the mean, by buffers in its own clock net, one
# buffer a round and measured again after each. The tiles' status and event
# paths into the top had at least 44.6 ps of setup at SS in run 12, and the
# lane inputs' hold at least 56.4 ps at FF.
set balance_buffer BUFx4_ASAP7_75t_L
set tile_margin 15.0
proc slow_arrival {pin} {
    sta::worst_slack_scene [sta::find_scene slow] max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times smp_clk slow]} {
        error "eco: no slow arrival of smp_clk at [get_full_name $pin] ($times)"
    }
    expr {1e12 * [dict get $times smp_clk slow]}
}
proc tile_arrivals {} {
    set result {}
    for {set tile 0} {$tile < 8} {incr tile} {
        dict set result $tile [slow_arrival [get_pins u_tile$tile/clk]]
    }
    return $result
}
proc event_registers {} {
    set pins {}
    foreach inst [get_cells {evt_data*_reg evt_valid_reg}] {
        lappend pins [get_pins [get_full_name $inst]/CLK]
    }
    if {[llength $pins] != 108} {
        error "eco: [llength $pins] event port registers, expected 108"
    }
    return $pins
}

set before [tile_arrivals]
set target [expr {[mean_clock_arrival smp_clk slow] - [tile_insertion slow] + $tile_margin}]
set added 0
for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    dict for {tile arrival} [tile_arrivals] {
        if {$target - $arrival < 13.0} continue
        set input [[[$block findInst clock_smp_tile$tile] findITerm A] getNet]
        insert_buffer -buffer_cell $balance_buffer -net [get_nets [$input getName]] \
            -location [inst_location [get_cells clock_smp_tile$tile]] \
            -buffer_name clock_balance_tile${tile}_$round -net_name clock_balance_tile${tile}_${round}_net
        incr inserted
    }
    incr added $inserted
    if {!$inserted} break
}
dict for {tile arrival} [tile_arrivals] {
    puts [format "eco: tile %d clock pin %.1f ps at SS, was %.1f ps (target %.1f ps)" \
        $tile $arrival [dict get $before $tile] $target]
}
puts "eco: $added buffers balance the tiles' clock pins"

set added 0
set mean [mean_clock_arrival smp_clk slow]
for {set round 0} {$round < 8} {incr round} {
    set early {}
    foreach pin [event_registers] {
        set gap [expr {$mean - [slow_arrival $pin]}]
        if {$gap >= 13.0} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
        insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
            -location [inst_location [get_cells -of_objects [lindex $pins 0]]] \
            -buffer_name clock_balance_event${added} -net_name clock_balance_event${added}_net
        incr added
    }
    set mean [mean_clock_arrival smp_clk slow]
}
set arrivals [lmap pin [event_registers] {slow_arrival $pin}]
puts [format "eco: %d buffers delay event port registers; they lie at %.1f to %.1f ps at SS, the mean at %.1f ps" \
    $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
report_corners 5_3_eco.balanced

# test_mode is constant in func mode, so repair_design would leave its net
# alone: the routed top of top flow run 10 had 438.5 ps of slew at SS on its
# last branch, at lane 7's clock mux select. Its case analysis is lifted
# for the repair, as in placement repair.
unset_case_analysis [get_ports test_mode]

# repair_design sizes each fix with the platform's wire estimate of 0.173
# fF/um, where a routed scan input reads 0.27 (scan_in[45], 208.7 fF over 772
# um, top flow run 11), and it left BUFx3 repeaters 148 um apart at 366 ps of
# slew. The estimate is raised for this repair only.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.27
repair_design -slew_margin 10 -cap_margin 10
source $platform/setRC.tcl
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100
# The balance buffers' new nets have no parasitics in this session, and the
# routed event registers' hold at FF read 12 ps less in sign-off than here
# (make signoff run 2: -1.9 ps from u_merge.t9_hit[12]_reg).
# The lane inputs are left out of this repair and the shift repair, which
# repairs the func scenes too. Their hold counts from the
# register nearest the mean, which this session picks before the extraction
# and the clock balance, and the second round repairs them last against the
# reference that sign-off picks. In make signoff run 11 the balance delayed
# the tiles' clock pins by 102 to 172 ps at SS, 6,448 endpoints then read
# under 15 ps at FF (271 before the balance), 6,130 of them lane inputs, and
# this repair stopped at its buffer limit (RSZ-0060) after 13,202 hold
# buffers.
set lane_ports [get_ports {lane*_data[*] lane*_valid}]
set_false_path -hold -from $lane_ports
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# The APB outputs' hold is counted from the register nearest the APB mean
# arrival. Sign-off picks it at FF alone, this session at both corners at
# once, and top flow run 12 read apb_prdata[10] at +18.4 ps here and at
# -2.5 ps in sign-off: the ungated read data registers are clocked about
# 43 ps before the mean at FF. These outputs have over 2.5 ns of setup, so
# each whose hold at FF reads under 30 ps here gets a hold buffer before its
# port.
proc output_hold_slack {port} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes fast -to $port -format end
    set text [sta::redirect_string_end]
    if {![regexp -line "^[string map {[ \\[ ] \\]} [get_full_name $port]] \\(output\\)\\s+\\S+\\s+\\S+\\s+(-?\\d+\\.\\d+)" $text -> slack]} {
        error "eco: no hold slack for [get_full_name $port] in '$text'"
    }
    return $slack
}
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
set padded 0
foreach port [get_ports {apb_prdata[*] apb_pready apb_pslverr}] {
    if {[output_hold_slack $port] >= 30.0} continue
    # the port's net takes the port's name
    set net [get_nets [get_full_name $port]]
    if {[llength [get_pins -of_objects $net -filter "direction==output"]] != 1} {
        error "eco: no single driver on [get_full_name $port]"
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net $net \
        -location [inst_location [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]] \
        -buffer_name apb_output_hold$padded -net_name apb_output_hold${padded}_net
    incr padded
}
puts "eco: $padded APB outputs padded for hold"
set func_setup [func_setup_slack]

# shift mode
read_shift_constraints 5_3_eco.shift.before

unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
sta::set_cmd_scene [sta::find_scene slow]
unset_path_exceptions -hold -from $lane_ports

# func again after the shift repair
set shift_setup [func_setup_slack]
puts [format "eco: func setup at the slow corner %.1f ps before the shift repair, %.1f ps after" $func_setup $shift_setup]
report_corners 5_3_eco.repaired
report_modes 5_3_eco.repaired {slow fast slow_shift fast_shift}

legalise_changed $insts_before
reroute 5_3_eco $insts_before
