source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl

# hold is repaired at the fast corner as well, so both are loaded here
open_stage_corners $out/3_4_place_scan.odb 0

set block [ord::get_db_block]
set units [$block getDefUnits]
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L

proc um {value} {
    expr {round($value * $::units)}
}

# Instance names in the database keep the escapes of their generate blocks
# (lane\[0\]), which are dropped for matching and added for lookup.
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "clock: no instance $name"
    }
    return $inst
}

# A clock buffer at (x, y) um on an existing net, whose new output net is
# returned.
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# tile clock pins
set pin_y {}
for {set tile 0} {$tile < 8} {incr tile} {
    set box [[[find_inst u_tile$tile] findITerm clk] getBBox]
    set pin_x [expr {[$box xMax] / double($units)}]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set centre_y [expr {([lindex $pin_y 3] + [lindex $pin_y 4]) / 2}]
set sample_x [expr {$pin_x + 1.0}]
set phase_x [expr {$pin_x + 4.0}]
puts [format "clock: tile pins at x %.3f um, centre at y %.3f um" $pin_x $centre_y]

# The root gate, its enable register, the arm synchroniser and the clock mux
# of each lane are put beside its tile's clock pin, where the trunk ends.
for {set tile 0} {$tile < 8} {incr tile} {
    set y [lindex $pin_y $tile]
    set column [expr {$pin_x + 1.0}]
    foreach cell {u_gate.u_cell u_mux.u_path0 u_mux.u_path1 u_mux.u_cell u_mux.u_select
                  gate_enable_reg u_arm_sync.u_meta u_arm_sync.u_hold} {
        set inst [find_inst lane\[$tile\].u_clock.$cell]
        $inst setLocation [um $column] [um $y]
        set column [expr {$column + 1.5}]
    }
}
detailed_placement

# The moved cells leave long nets to their old neighbours, which are buffered
# here. The scan enable is released as in placement repair.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Trunk positions. Each branch is split in two at the midpoint of its four or
# two tiles' clock pins, so that every path from the centre is equally long.
# Runs of about 70 um get a repeater, three from the centre to each half and
# one on each branch to a pair of tiles.
set half_y [list \
    [expr {([lindex $pin_y 0] + [lindex $pin_y 3]) / 2}] \
    [expr {([lindex $pin_y 4] + [lindex $pin_y 7]) / 2}]]
set pair_y {}
for {set pair 0} {$pair < 4} {incr pair} {
    lappend pair_y [expr {([lindex $pin_y [expr {2 * $pair}]] + [lindex $pin_y [expr {2 * $pair + 1}]]) / 2}]
}

proc trunk {prefix x source_net} {
    set taps {}
    for {set half 0} {$half < 2} {incr half} {
        set net $source_net
        set target [lindex $::half_y $half]
        for {set step 1} {$step <= 3} {incr step} {
            set y [expr {$::centre_y + ($target - $::centre_y) * $step / 4.0}]
            set net [clock_buffer ${prefix}_half${half}_repeater$step $::trunk_buffer $x $y $net]
        }
        set half_net [clock_buffer ${prefix}_half$half $::trunk_buffer $x $target $net]
        for {set pair [expr {2 * $half}]} {$pair < 2 * $half + 2} {incr pair} {
            set y [expr {($target + [lindex $::pair_y $pair]) / 2}]
            set net [clock_buffer ${prefix}_pair${pair}_repeater $::trunk_buffer $x $y $half_net]
            set pair_net [clock_buffer ${prefix}_pair$pair $::trunk_buffer $x [lindex $::pair_y $pair] $net]
            foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                dict set taps $tile [clock_buffer ${prefix}_tap$tile $::tap_buffer $x [lindex $::pin_y $tile] $pair_net]
            }
        }
    }
    return $taps
}

# sample clock from its west port through the centre channel to the spine
set port_buffer_inst [find_inst port_buffer_smp_clk]
$port_buffer_inst swapMaster [[ord::get_db] findMaster $trunk_buffer]
set port_net [[$port_buffer_inst findITerm Y] getNet]
set loads [$port_net getITerms]
set channel_net [clock_buffer clock_smp_channel $trunk_buffer [expr {$sample_x / 2}] $centre_y $port_net]
set root_net [clock_buffer clock_smp_root $trunk_buffer $sample_x $centre_y $channel_net]
set taps [trunk clock_smp $sample_x $root_net]

# Lane loads move to their tile's tap, and the top's own root mux stays at the
# centre.
foreach iterm $loads {
    if {[$iterm isOutputSignal]} continue
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[regexp {^lane\[(\d)\]\.u_clock\.} $name -> tile]} {
        move_load $iterm [dict get $taps $tile]
    } elseif {$name eq "u_smp_root.u_path0"} {
        move_load $iterm $root_net
    } else {
        error "clock: unexpected load $name/[[$iterm getMTerm] getName] on smp_clk"
    }
}

# Each shift phase leaves the divider along a trunk of its own beside the
# sample trunk, with the same buffers at the same places, to the clock muxes
# of its two tiles. Phase 0 also clocks the top's roots at the centre.
for {set phase 0} {$phase < 4} {incr phase} {
    set phase_net [[[find_inst u_shift_clocks.u_phase$phase.u_cell] findITerm Y] getNet]
    set loads [$phase_net getITerms]
    set start [clock_buffer clock_shift${phase}_root $trunk_buffer $phase_x $centre_y $phase_net]
    set half [expr {$phase / 2}]
    set net $start
    set target [lindex $half_y $half]
    for {set step 1} {$step <= 3} {incr step} {
        set y [expr {$centre_y + ($target - $centre_y) * $step / 4.0}]
        set net [clock_buffer clock_shift${phase}_half_repeater$step $trunk_buffer $phase_x $y $net]
    }
    set net [clock_buffer clock_shift${phase}_half $trunk_buffer $phase_x $target $net]
    set net [clock_buffer clock_shift${phase}_pair_repeater $trunk_buffer $phase_x \
        [expr {($target + [lindex $pair_y $phase]) / 2}] $net]
    set pair_net [clock_buffer clock_shift${phase}_pair $trunk_buffer $phase_x [lindex $pair_y $phase] $net]
    foreach tile [list [expr {2 * $phase}] [expr {2 * $phase + 1}]] {
        dict set phase_taps $tile [clock_buffer clock_shift${phase}_tap$tile $tap_buffer $phase_x [lindex $pin_y $tile] $pair_net]
    }
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} continue
        set name [string map {\\ ""} [[$iterm getInst] getName]]
        if {[regexp {^lane\[(\d)\]\.u_clock\.u_mux\.u_path1$} $name -> tile]} {
            move_load $iterm [dict get $phase_taps $tile]
        } elseif {$phase == 0 && $name in {u_smp_root.u_path1 u_apb_root.u_path1}} {
            move_load $iterm $start
        } else {
            error "clock: unexpected load $name/[[$iterm getMTerm] getName] on shift phase $phase"
        }
    }
}
detailed_placement

# Trees below the top's own roots and their clock gates. The lane root gates
# drive one clock mux each and get no tree. Named nets keep the trunks as
# they are.
set tree_nets {}
foreach cell {u_smp_root.u_cell u_apb_root.u_cell} {
    lappend tree_nets [[[find_inst $cell] findITerm Y] getNet]
}
lappend tree_nets [[[find_inst port_buffer_test_clk] findITerm Y] getNet]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^lane\\?\[\d\\?\]\.u_clock\.u_gate} [$inst getName]]} continue
    lappend tree_nets [[$inst findITerm GCLK] getNet]
}
puts "clock: trees on [llength $tree_nets] nets"

# The tree builder looks the nets up by name, and a gate's net named after its
# generate block holds brackets and dots, so those nets are renamed first.
set index 0
foreach net $tree_nets {
    if {[regexp {[^A-Za-z0-9_]} [$net getName]]} {
        $net rename clock_tree_$index
        incr index
    }
}

set_wire_rc -clock -layer M5
# Leaf clusters are kept small, because a leaf buffer that drove four clock
# gates spread over the spine gave them a slew at which each gate took 600 ps
# at the slow corner.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $trunk_buffer \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
    -apply_ndr none
repair_clock_nets
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Clock arrival (ps) at the slow corner, the mean of the top's own sample
# flip-flops and of each lane's flip-flops on its trunk tap.
proc own_latencies {} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] smp_clk] {
        set name [string map {\\ ""} [get_full_name $pin]]
        set group [expr {[regexp {^lane\[(\d)\]\.u_clock\.} $name -> tile] ? "lane$tile" : "own"}]
        dict lappend sums $group [expr {[dict get $corners slow] * 1e12}]
    }
    dict map {group values} $sums {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
}

# count buffers in series between a net and the given loads, which end on the
# returned net
proc delay_chain {net loads count prefix box} {
    set x [expr {[$box xMin] / double($::units)}]
    set y [expr {[$box yMin] / double($::units)}]
    for {set step 0} {$step < $count} {incr step} {
        set net [clock_buffer ${prefix}_$step $::delay_buffer $x $y $net]
    }
    foreach iterm $loads {
        move_load $iterm $net
    }
    return $net
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The tile's leaves are its clock pin's arrival plus the insertion delay that
# its model gives. Every flip-flop of the top's sample domain is delayed to
# their mean at the slow corner: its own flip-flops by a chain after their
# root mux, which serves both modes, and each lane's arm synchroniser and gate
# enable by a chain after its tap. The root gate itself stays on the tap. The
# chains are sized from an estimate, then once more from the measured step.
set delay_buffer BUFx4_ASAP7_75t_L
lassign [sample_latencies slow] own leaves
set smp_root [find_inst u_smp_root.u_cell]
set chain_end(own) [[$smp_root findITerm Y] getNet]
set chain_loads(own) [input_loads $chain_end(own)]
set chain_box(own) [$smp_root getBBox]
for {set tile 0} {$tile < 8} {incr tile} {
    set tap [find_inst clock_smp_tap$tile]
    set chain_end(lane$tile) [[$tap findITerm Y] getNet]
    set chain_loads(lane$tile) {}
    foreach cell {u_arm_sync.u_meta u_arm_sync.u_hold gate_enable_reg} {
        lappend chain_loads(lane$tile) [[find_inst lane\[$tile\].u_clock.$cell] findITerm CLK]
    }
    set chain_box(lane$tile) [$tap getBBox]
}

set step 24.0
set before [own_latencies]
set counts {}
foreach pass {0 1} {
    set now [own_latencies]
    if {$pass == 1 && [dict get $counts own]} {
        set step [expr {([dict get $now own] - [dict get $before own]) / [dict get $counts own]}]
        puts [format "clock: %.1f ps a delay buffer" $step]
        if {$step < 5.0} {
            error "clock: a delay buffer adds only [format %.1f $step] ps"
        }
    }
    dict for {group latency} $now {
        puts [format "clock: %s flip-flops %.1f ps, tile leaves %.1f ps at the slow corner" $group $latency $leaves]
        set count [expr {max(0, round(($leaves - $latency) / $step))}]
        dict set counts $group $count
        if {!$count} continue
        set chain_end($group) [delay_chain $chain_end($group) $chain_loads($group) $count clock_${group}_delay$pass $chain_box($group)]
        set chain_loads($group) [input_loads $chain_end($group)]
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {group latency} [own_latencies] {
    puts [format "clock: %s flip-flops %.1f ps, tile leaves %.1f ps at the slow corner" $group $latency $leaves]
}

# The tree builder leaves the few ungated APB flip-flops about 400 ps ahead of
# the gated ones. Each leaf net whose registers are all over 100 ps early gets
# a chain that delays it to the mean.
set apb_pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] apb_pclk]
set apb_sum 0.0
dict for {pin corners} $apb_pins {
    set apb_sum [expr {$apb_sum + [dict get $corners slow] * 1e12}]
}
set apb_mean [expr {$apb_sum / [dict size $apb_pins]}]
set early_nets {}
set late_nets {}
dict for {pin corners} $apb_pins {
    set latency [expr {[dict get $corners slow] * 1e12}]
    set name [string map {\\ ""} [get_full_name $pin]]
    set inst [find_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set net [[$inst findITerm CLK] getNet]
    if {$latency < $apb_mean - 100.0} {
        dict lappend early_nets [$net getName] $latency
    } else {
        dict set late_nets [$net getName] 1
    }
}
set index 0
dict for {name latencies} $early_nets {
    if {[dict exists $late_nets $name]} continue
    set net [$block findNet $name]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set count [expr {round(($apb_mean - $mean) / $step)}]
    set driver [[$net getFirstOutput] getInst]
    delay_chain $net [input_loads $net] $count clock_apb_delay${index} [$driver getBBox]
    puts [format "clock: %d apb flip-flops at %.1f ps on %s delayed by %d buffers to %.1f ps" \
        [llength $latencies] $mean $name $count $apb_mean]
    incr index
}
detailed_placement
estimate_parasitics -placement
save_stage 4_1_clock_tree
