source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl

# Second post-route ECO round, on the first round's routed database and its
# own extraction. The first round times the clock balance buffers' new nets
# and its own repairs without parasitics, and routes every net afresh. In
# make signoff run 3 sign-off then read three classes that its session had
# not seen or not repaired:
#   hold at SS, TT and FF, -9.7 ps at worst, from u_merge.t9_valid_reg into
#   event port registers behind the balance buffers;
#   setup at SS, -37.0 ps, from tiles 0 and 7 into the status holding
#   register, through a BUFx2 left with 30 fF of routed load and the HB
#   cells that the clock stage put at the register's D pins for the lane
#   select's hold in shift mode;
#   setup at SS in shift mode, -12.5 ps, on the bound from lane 7's arm
#   synchroniser into its T7 registers.
# Every net here has extracted parasitics but the few that this round adds.
# Setup is repaired by sizing and new buffers, and hold after it in both
# modes.
set eco_input 5_3_eco
set eco_parasitics_first 1
source flow/trg_top/eco_session.tcl

report_corners 5_4_eco_final.before

lassign [eco_snapshot] insts_before nets_before

# Both modes are in the session from here on, so that each repair sees both.
read_shift_constraints 5_4_eco_final.shift.before

# The APB outputs' hold at FF, in either mode, is padded to 30 ps here too.
# The first round pads them in func mode alone, on a reading that picks the
# outputs' reference register before the extraction is read. In make signoff
# run 8 sign-off read seven of them under 30 ps at FF in shift mode
# (apb_prdata[21] +15.4 ps) and six in func mode (+20.0 ps), and flat
# timing, which counts them from a register inside a tile, read
# apb_prdata[21] at -1.6 ps in shift mode. These outputs have over 2.3 ns of
# setup at SS in both modes (run 8). Each whose hold at FF reads under 30 ps
# in either mode gets a hold cell before its port.
proc output_hold_slack {port scene} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes $scene -to $port -format end
    set text [sta::redirect_string_end]
    if {![regexp -line "^[string map {[ \\[ ] \\]} [get_full_name $port]] \\(output\\)\\s+\\S+\\s+\\S+\\s+(-?\\d+\\.\\d+)" $text -> slack]} {
        error "eco_final: no hold slack for [get_full_name $port] in $scene in '$text'"
    }
    return $slack
}
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
set padded 0
set worst_before 1e9
foreach port [get_ports {apb_prdata[*] apb_pready apb_pslverr}] {
    set slack [expr {min([output_hold_slack $port fast], [output_hold_slack $port fast_shift])}]
    set worst_before [expr {min($worst_before, $slack)}]
    if {$slack >= 30.0} continue
    # the port's net takes the port's name
    set net [get_nets [get_full_name $port]]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        error "eco_final: no single driver on [get_full_name $port]"
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net $net \
        -location [inst_location [get_cells -of_objects [lindex $drivers 0]]] \
        -buffer_name apb_output_hold_final$padded -net_name apb_output_hold_final${padded}_net
    incr padded
}
set worst_after 1e9
foreach port [get_ports {apb_prdata[*] apb_pready apb_pslverr}] {
    set worst_after [expr {min($worst_after, [output_hold_slack $port fast], [output_hold_slack $port fast_shift])}]
}
puts [format "eco_final: %d APB outputs padded for hold; their worst hold at FF in either mode %.1f ps before, %.1f ps after" \
    $padded $worst_before $worst_after]

# The lane select's hold in shift mode moves from the holding register's D
# pins, which the tiles' status paths share, to the select registers'
# outputs: the hold cells that drive a D pin alone are removed, and each
# select output gets BUFx2 stages until its hold at FF has 10 ps of margin.
# In func mode the select is static under its bound of 1,806 ps.
proc status_pin_hold_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        # odb names keep the netlist's escaped brackets
        if {![regexp {^status_data\[\d+\]_reg$} [string map {\\ ""} [$inst getName]]]} continue
        set iterm [$inst findITerm D]
        while 1 {
            set net [$iterm getNet]
            set terms [$net getITerms]
            if {[llength $terms] != 2 || [llength [$net getBTerms]]} break
            set driver [lsearch -inline -not [lmap term $terms {expr {[$term isOutputSignal] ? $term : ""}}] {}]
            if {$driver eq ""} break
            set cell [$driver getInst]
            if {![string match hold* [$cell getName]]} break
            lappend cells [$cell getName]
            set iterm [$cell findITerm A]
            if {$iterm eq "NULL"} {
                error "eco_final: [$cell getName] has no input A"
            }
        }
    }
    return $cells
}
proc select_hold_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene \
        -from [get_cells u_status.lane_select*_reg] -to [get_pins status_data*_reg/D]]
    if {![llength $paths]} {
        error "eco_final: no $side path from the lane select in $scene"
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}
set cells [status_pin_hold_cells]
if {[llength $cells]} {
    remove_buffers {*}[get_cells $cells]
}
puts [format "eco_final: %d hold cells removed from the holding register's D pins; select hold %.1f ps at FF (shift), bound %.1f ps at SS (func)" \
    [llength $cells] [select_hold_slack fast_shift min] [select_hold_slack slow max]]
set selects [get_cells u_status.lane_select*_reg]
if {[llength $selects] != 3} {
    error "eco_final: [llength $selects] lane select registers, expected 3"
}
set added 0
for {set round 0} {$round < 8 && [select_hold_slack fast_shift min] < 10.0} {incr round} {
    foreach select $selects {
        set pin [get_pins -of_objects $select -filter "direction==output"]
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net \
            -location [inst_location $select] \
            -buffer_name lane_select_hold${added} -net_name lane_select_hold${added}_net
        incr added
    }
}
puts [format "eco_final: %d select buffers; select hold %.1f ps at FF (shift), bound %.1f ps at SS (func)" \
    $added [select_hold_slack fast_shift min] [select_hold_slack slow max]]

# Placement buffers that drive a single pin beside them add a stage delay
# and isolate almost no load. Those on a setup path within 30 ps of its
# requirement, in either mode, from a register or a tile pin to a register
# of the top, are removed here, since the setup repair below removes no
# buffer. In run 3's database the worst status path ran through two such
# BUFx3 (45 ps) and the worst path into a T7 register through five BUFx6f
# (about 100 ps). Hold cells are not placement buffers and stay.
proc placement_buffer_singles {margin} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set found {}
    foreach scene {slow slow_shift} {
        foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max $margin \
                -group_path_count 20000 -endpoint_path_count 1] {
            set pins [[$end path] pins]
            set first [get_full_name [lindex $pins 0]]
            set last [get_full_name [lindex $pins end]]
            if {[string first / $first] < 0 || [string match u_tile* $last]} continue
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name [get_cells -of_objects $pin]]
                if {![string match place* $name] || [dict exists $found $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
                set net [[$inst findITerm Y] getNet]
                if {[llength [$net getBTerms]]} continue
                set sinks [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
                if {[llength $sinks] != 1} continue
                lassign [$inst getLocation] x0 y0
                lassign [[[lindex $sinks 0] getInst] getLocation] x1 y1
                if {(abs($x1 - $x0) + abs($y1 - $y0)) / $units > 5.0} continue
                dict set found $name 1
            }
        }
    }
    return [dict keys $found]
}
set func_before [func_setup_slack]
set singles [placement_buffer_singles 30]
if {[llength $singles]} {
    set cells [get_cells $singles]
    if {[llength $cells] != [llength $singles]} {
        error "eco_final: [llength $singles] placement buffers named, [llength $cells] found"
    }
    remove_buffers {*}$cells
}
puts [format "eco_final: %d placement buffers with a single pin beside them removed; worst func setup at the slow corner, lane inputs included, %.1f ps before and %.1f ps after" \
    [llength $singles] $func_before [func_setup_slack]]

# The first round's routing leaves guides that no longer reach every pin of
# some nets that it changed (RSZ-0074 on a placement buffer's net in run 3's
# database), so global routing runs afresh, as in the global route stage,
# once the hold cells have moved (an incremental route of a net that lost a
# buffer stopped with GRT-0703).
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $out/reports/5_4_eco_final_congestion_initial.rpt
global_route -start_incremental

# Setup in both modes by sizing and new buffers, then hold in both modes. No
# buffer is removed, so that no hold cell goes; with a dont_touch on the hold
# cells in its place the resizer stopped with RSZ-0074 on run 3's database.
# The lane inputs are left out of this setup repair: the flow's view of them
# reads about 33 ps below sign-off's (-22.0 ps against +10.9 ps in run 3),
# only their port buffers could change, and the repair spent its 1,200
# iterations on their 2,000 endpoints, leaving the status paths at +3.7 ps
# against a margin of 20 ps. The exception lives in this session only.
# The cells of the sample and APB clock trees keep their masters through the
# repairs. In make signoff run 5 this round's setup repair resized the shared
# sample trunk (the sample clock's port buffer BUFx12f_L to BUFx12f_SL, the
# root and one half driver to SLVT), which moved the clock pins of tiles 4
# to 7 about 38 ps earlier at SS, spread the eight pins to 50.4 ps and left
# top setup at -5.6 ps and FF hold at -4.5 ps. The first round resizes no
# clock cell. Each instance outside the tiles that drives a clock net is
# marked dont_touch here and released after the repairs, and a master that
# changed all the same stops the run.
proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend cells $inst [[$inst getMaster] getName]
                break
            }
        }
    }
    return $cells
}
set clock_cells [clock_cells]
if {![llength $clock_cells]} {
    error "eco_final: no cell drives a clock net"
}
foreach {inst master} $clock_cells {
    $inst setDoNotTouch 1
}
puts "eco_final: [expr {[llength $clock_cells] / 2}] clock tree cells held at their masters through the repairs"

# The lane inputs' hold in func mode is repaired last, to 4 ps in place of
# 10: with the extraction read before the SDC this session reads them 1.5 ps
# below sign-off (-2.7 ps against -1.2 ps on run 8's final database), and
# flat timing read them about 1.2 ps below sign-off in make signoff run 5
# (-3.4 ps against -2.2 ps). Each hold buffer there costs their setup at
# SS, which has the narrowest window in flat timing (-15.2 ps in make
# signoff run 4 with three HB4xp67 pads in the tile); sign-off read at
# least 149.6 ps of setup at SS on every lane input under 10 ps of hold at
# FF in run 8. The shift mode's lane inputs had over 10 ps there.
set lane_ports [get_ports {lane*_data[*] lane*_valid}]
sta::set_cmd_scene [sta::find_scene slow]
set_false_path -setup -from $lane_ports
set_false_path -hold -from $lane_ports
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set func_setup [func_setup_slack]
sta::set_cmd_scene [sta::find_scene slow_shift]
unset_dont_use [get_lib_cells HB*]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
sta::set_cmd_scene [sta::find_scene slow]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
unset_path_exceptions -hold -from $lane_ports
proc lane_hold_slack {} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes fast -from $::lane_ports -format end
    set text [sta::redirect_string_end]
    if {![regexp -line {^u_tile\d/smp_(?:data\[\d+\]|valid) \(trg_tile\)\s+\S+\s+\S+\s+(-?\d+\.\d+)} $text -> slack]} {
        error "eco_final: no hold slack on the lane inputs in '$text'"
    }
    return $slack
}
set lane_hold [lane_hold_slack]
set buffers_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
puts [format "eco_final: lane inputs' hold at FF %.1f ps before their repair, %.1f ps after, %d cells added" \
    $lane_hold [lane_hold_slack] [expr {[llength [[ord::get_db_block] getInsts]] - $buffers_before}]]

set shift_setup [func_setup_slack]
set resized 0
foreach {inst master} $clock_cells {
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne $master} {
        puts "eco_final: clock tree cell [$inst getName] changed from $master to [[$inst getMaster] getName]"
        incr resized
    }
}
if {$resized} {
    error "eco_final: $resized clock tree cells changed their masters in the repairs"
}
puts [format "eco_final: func setup at the slow corner %.1f ps before the shift repairs, %.1f ps after" $func_setup $shift_setup]
report_corners 5_4_eco_final.repaired
report_modes 5_4_eco_final.repaired {slow fast slow_shift fast_shift}
foreach {scene side pins} {
    slow max status_data*_reg/D
    slow_shift max lane*.u_capture.*_reg/D
    fast min evt_data*_reg/D
    fast_shift min evt_data*_reg/D
} {
    report_checks -path_delay $side -scenes $scene -to [get_pins $pins] -format end -group_path_count 3
}

legalise_changed $insts_before
reroute 5_4_eco_final $insts_before $nets_before
