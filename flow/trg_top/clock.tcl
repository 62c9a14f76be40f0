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

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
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

# Each root mux sits beside the buffer that feeds it. Placed apart, a NAND2x1
# of the sample root drove 11 fF of wire and reached its gate with a slew that
# cost 60 ps of late latency at SS. Both paths of every mux take the larger
# drive.
set nand2 [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
foreach mux {u_smp_root u_apb_root lane[0].u_clock.u_mux lane[1].u_clock.u_mux lane[2].u_clock.u_mux
             lane[3].u_clock.u_mux lane[4].u_clock.u_mux lane[5].u_clock.u_mux lane[6].u_clock.u_mux
             lane[7].u_clock.u_mux} {
    foreach path {u_path0 u_path1} {
        [find_inst $mux.$path] swapMaster $nand2
    }
}
set apb_port [[find_inst port_buffer_apb_pclk] getBBox]
set apb_x [expr {[$apb_port xMin] / double($units) - 6.0}]
set apb_y [expr {[$apb_port yMin] / double($units)}]
foreach {mux x y} [list u_smp_root [expr {$pin_x + 1.0}] $centre_y u_apb_root $apb_x $apb_y] {
    foreach cell {u_select u_path0 u_path1 u_cell} {
        [find_inst $mux.$cell] setLocation [um $x] [um $y]
        set x [expr {$x + 1.0}]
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
# The 272 um from the centre to each half takes one repeater at its midpoint,
# and the 68 um legs to a pair and on to its two tiles none. A pair buffer
# drives its tiles' root gates and arm registers directly, as a tap buffer at
# each tile only added a stage. Repeaters every 68 um gave
# the tiles' clock pins about 590 ps of insertion at SS, mostly buffer delay,
# since a BUFx12f on 136 um of M5 (2.6 kohm, 23 fF) adds about 30 ps of wire
# delay against about 40 ps for a buffer at SS (top flow run 11).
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
        set target [lindex $::half_y $half]
        set y [expr {($::centre_y + $target) / 2}]
        set net [clock_buffer ${prefix}_half${half}_repeater $::trunk_buffer $x $y $source_net]
        set half_net [clock_buffer ${prefix}_half$half $::trunk_buffer $x $target $net]
        for {set pair [expr {2 * $half}]} {$pair < 2 * $half + 2} {incr pair} {
            set pair_net [clock_buffer ${prefix}_pair$pair $::trunk_buffer $x [lindex $::pair_y $pair] $half_net]
            foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                dict set taps $tile $pair_net
            }
        }
    }
    return $taps
}

# sample clock from its west port along the centre channel to the spine, one
# run of about 110 um
set port_buffer_inst [find_inst port_buffer_smp_clk]
$port_buffer_inst swapMaster [[ord::get_db] findMaster $trunk_buffer]
set port_net [[$port_buffer_inst findITerm Y] getNet]
set loads [$port_net getITerms]
set root_net [clock_buffer clock_smp_root $trunk_buffer $sample_x $centre_y $port_net]
set taps [trunk clock_smp $sample_x $root_net]

# Each tile's clock pin (11.5 fF) is driven by a buffer after its lane's mux,
# since the mux's NAND2x2 alone gave it a slew near the 320 ps limit at SS.
for {set tile 0} {$tile < 8} {incr tile} {
    set clock_pin [[find_inst u_tile$tile] findITerm clk]
    set mux_net [$clock_pin getNet]
    set tile_net [clock_buffer clock_smp_tile$tile $trunk_buffer [expr {$pin_x + 0.5}] [lindex $pin_y $tile] $mux_net]
    move_load $clock_pin $tile_net
}

# Lane loads move to their pair's net, and the top's own root mux stays at the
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
    set target [lindex $half_y $half]
    set net [clock_buffer clock_shift${phase}_half_repeater $trunk_buffer $phase_x \
        [expr {($centre_y + $target) / 2}] $start]
    set net [clock_buffer clock_shift${phase}_half $trunk_buffer $phase_x $target $net]
    set pair_net [clock_buffer clock_shift${phase}_pair $trunk_buffer $phase_x [lindex $pair_y $phase] $net]
    foreach tile [list [expr {2 * $phase}] [expr {2 * $phase + 1}]] {
        dict set phase_taps $tile $pair_net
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

# Trees below the top's own roots. The lane root gates drive one clock mux
# each and get no tree. Named nets keep the trunks as they are. A byte's clock
# gate drives at most eight flip-flops beside it and is a sink of its root's
# tree, so that the tree builder balances the gates with the ungated
# flip-flops instead of building a tree of its own below each gate, which it
# does not balance against the rest (top scan and clock tree run 1: ungated
# flip-flops at 266 ps, gated ones at 600 to 700 ps).
set tree_nets {}
foreach cell {u_smp_root.u_cell u_apb_root.u_cell} {
    lappend tree_nets [[[find_inst $cell] findITerm Y] getNet]
}
lappend tree_nets [[[find_inst port_buffer_test_clk] findITerm Y] getNet]
set byte_gates 0
set byte_loads 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^lane\\?\[\d\\?\]\.u_clock\.u_gate} [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set loads [llength [input_loads $net]]
    if {$loads <= 8} {
        incr byte_gates
        set byte_loads [expr {max($byte_loads, $loads)}]
    } else {
        lappend tree_nets $net
    }
}
puts "clock: $byte_gates byte clock gates without a tree, up to $byte_loads flip-flops each"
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
# at the slow corner. The byte gates form a tree of their own, apart from the
# flip-flops, and are clustered by the macro settings, whose default diameter
# left one gate 480 um from its leaf buffer.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $trunk_buffer \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
    -macro_clustering_size 10 -macro_clustering_max_diameter 20 \
    -apply_ndr none

# The tree builder hangs a few sinks on a leaf buffer far away (one pair of
# byte gates 450 um from its leaf), and repair_clock_nets then strings wire
# buffers to them, which left those bytes 300 ps late. Each sink whose driver
# lies more than 25 um away moves to the nearest leaf buffer of its own tree,
# and the buffers that are left without loads are removed.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($::units)}
}

proc upstream_leaf {sink} {
    set net [$sink getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
        dict lappend leaves $tree $inst
    }
}
set moved 0
set own_leaves 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || [distance [$driver getInst] $inst] <= 25.0} continue
    set leaf [upstream_leaf $clock]
    if {$leaf eq ""} {
        # A flip-flop that the tree builder hung on an inner net, far from
        # its driver, gets a leaf of its own there: lanes 6 and 7's arm
        # registers, placed beside their synchronisers, were otherwise
        # reached through repeaters with up to 95 ps of slew at TT.
        if {![string match clkbuf_* [[$driver getInst] getName]]} continue
        lassign [$inst getLocation] x y
        set own_leaf [clock_buffer clock_own_leaf$own_leaves $::tap_buffer \
            [expr {$x / double($::units)}] [expr {$y / double($::units)}] [$clock getNet]]
        move_load $clock $own_leaf
        puts [format "clock: %s, %.1f um from its driver on an inner net, gets a leaf of its own" \
            [$inst getName] [distance [$driver getInst] $inst]]
        incr own_leaves
        continue
    }
    regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree
    set nearest ""
    foreach candidate [dict get $leaves $tree] {
        set gap [distance $candidate $inst]
        if {$nearest eq "" || $gap < $best} {
            set nearest $candidate
            set best $gap
        }
    }
    if {$best > 25.0} {
        # A sink placed apart, such as a restart register beside its tile's
        # pin, gets a leaf buffer of its own beside it, fed from the nearest
        # leaf's input (lane 0's restart register had 153 ps of slew at TT
        # at 56 um from its leaf).
        lassign [$inst getLocation] x y
        set feed [[$nearest findITerm A] getNet]
        set own_leaf [clock_buffer clock_own_leaf$own_leaves $::tap_buffer \
            [expr {$x / double($::units)}] [expr {$y / double($::units)}] $feed]
        move_load $clock $own_leaf
        puts [format "clock: %s, %.1f um from the nearest leaf, gets a leaf of its own" [$inst getName] $best]
        incr own_leaves
        continue
    }
    move_load $clock [[$nearest findITerm Y] getNet]
    incr moved
}
set removed 0
set found 1
while {$found} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [input_loads $output]] || [llength [$output getBTerms]]} continue
        lappend idle $inst $output
    }
    foreach {inst output} $idle {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    set found [llength $idle]
}
puts "clock: $moved sinks moved to a nearer leaf, $removed buffers removed"

repair_clock_nets

# A leaf buffer with many sinks spread over the spine gave them 61 to 67 ps
# of slew at TT on placement parasitics, against the limit of 60 ps: the
# leaves with six or more sinks take the trunk's buffer.
set upsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    if {[llength [input_loads [[$inst findITerm Y] getNet]]] < 6} continue
    $inst swapMaster [[ord::get_db] findMaster $trunk_buffer]
    incr upsized
}
puts "clock: $upsized leaf buffers with six or more sinks take $trunk_buffer"
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Clock arrival (ps) at the slow corner, the mean of the top's own sample
# flip-flops and of each lane's flip-flops on its pair buffer.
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
# returned net. A chain that drives more than four flip-flops ends on a leaf
# buffer: the APB chains' last BUFx4 drove up to 12 flip-flops with up to
# 164 ps of slew at TT, against the limit of 60 ps (top flow run 10).
proc delay_chain {net loads count prefix box} {
    if {[llength $box] == 2} {
        lassign $box x y
    } else {
        set x [expr {[$box xMin] / double($::units)}]
        set y [expr {[$box yMin] / double($::units)}]
    }
    for {set step 0} {$step < $count} {incr step} {
        set master $::delay_buffer
        if {$step == $count - 1 && [llength $loads] > 4} {
            set master $::tap_buffer
        }
        set net [clock_buffer ${prefix}_$step $master $x $y $net]
    }
    foreach iterm $loads {
        move_load $iterm $net
    }
    return $net
}


# The tile's leaves are its clock pin's arrival plus the insertion delay that
# its model gives. Every flip-flop of the top's sample domain is delayed to
# their mean at the slow corner: its own flip-flops by a chain after their
# root mux, which serves both modes, and each lane's arm synchroniser and gate
# enable by a chain after its pair buffer. The root gate itself stays on that net. The
# chains are sized from an estimate, then once more from the measured step.
set delay_buffer BUFx4_ASAP7_75t_L
lassign [sample_latencies slow] own leaves
set smp_root [find_inst u_smp_root.u_cell]
set chain_end(own) [[$smp_root findITerm Y] getNet]
set chain_loads(own) [input_loads $chain_end(own)]
set chain_box(own) [$smp_root getBBox]
for {set tile 0} {$tile < 8} {incr tile} {
    set gate [find_inst lane\[$tile\].u_clock.u_gate.u_cell]
    set chain_end(lane$tile) [[$gate findITerm CLK] getNet]
    set chain_loads(lane$tile) {}
    foreach cell {u_arm_sync.u_meta u_arm_sync.u_hold gate_enable_reg} {
        lappend chain_loads(lane$tile) [[find_inst lane\[$tile\].u_clock.$cell] findITerm CLK]
    }
    set chain_box(lane$tile) [$gate getBBox]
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

# Registers clocked after the sample mean, each group behind a chain of delay
# buffers on each of its leaf nets.
proc delay_registers {label pattern delay} {
    set loads {}
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        dict lappend loads [[$iterm getNet] getName] $iterm
    }
    if {![dict size $loads]} {
        error "clock: no $label register found"
    }
    set count [expr {round($delay / $::step)}]
    set index 0
    dict for {name members} $loads {
        set net [$::block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        delay_chain $net $members $count clock_${label}_delay$index [$driver getBBox]
        incr index
    }
    puts "clock: [tcl::mathop::+ {*}[lmap {name members} $loads {llength $members}]] $label flip-flops delayed by $count buffers"
}

# The lane inputs count from the sample mean, and the post-route ECO puts the
# tiles' clock pins where the lane inputs get their margin (make signoff run 2:
# 49 to 124 ps after the routed trunk). What the tiles send to the top moves
# with them, so the registers that take it are delayed alike.
#
# T7, beside each tile, takes the tile's event outputs and had 15.9 ps of
# setup at SS (make signoff run 2): about 44 ps.
#
# T8, in the merge, takes T7 of all eight lanes, up to 480 um away along the
# spine, and the own tree reaches the outer lanes' T7 registers later than
# the merge (top flow run 12: lane 0's a_first[4]_reg at 722.9 ps, the north
# merge at 623 to 651 ps at SS, -51.8 ps of setup). With 70 ps of delay T7 to
# T8 read -1.6 ps in run 2, and T8 onward to T9 had at least 277.6 ps in run
# 12: about 134 ps, 90 ps after T7.
#
# The status holding register takes the addressed lane's status from as far
# as the outer tiles, and its only reader is the APB domain, under a bound
# that ignores clock latency. With 150 ps sign-off read the status paths at
# +79.2 ps of setup at SS and their hold at +0.3 ps (run 12), flat timing
# their hold at -27.7 ps; with 125 ps and the tiles balanced +29.7 ps and
# +9.9 ps at FF (run 2): about 170 ps, 44 ps more as the tiles move.
delay_registers capture {^lane\[\d\]\.u_capture\.} 44.0
delay_registers merge {^u_merge\.[ab]_(first|last)_(north|south)\[\d+\]_reg$} 134.0
delay_registers status {^status_data} 170.0

# The ungated APB flip-flops sit one clock gate ahead of the gated ones. Each
# that is more than half a delay buffer early is moved with its leaf net's
# other early flip-flops behind a chain that delays them to the gated mean.
proc apb_latencies {} {
    set result {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] apb_pclk] {
        set name [string map {\\ ""} [get_full_name $pin]]
        set inst [find_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set iterm [$inst findITerm CLK]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set gated [string match ICG* [[$driver getMaster] getName]]
        dict set result $iterm [list $gated [expr {[dict get $corners slow] * 1e12}]]
    }
    return $result
}
set gated_sum 0.0
set gated_count 0
set apb [apb_latencies]
dict for {iterm entry} $apb {
    lassign $entry gated latency
    if {$gated} {
        set gated_sum [expr {$gated_sum + $latency}]
        incr gated_count
    }
}
if {!$gated_count} {
    error "clock: no gated APB flip-flops found"
}
set gated_mean [expr {$gated_sum / $gated_count}]
set early {}
dict for {iterm entry} $apb {
    lassign $entry gated latency
    if {!$gated && $latency < $gated_mean - $step / 2} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $latency]
    }
}
# The early flip-flops of one net can lie along the spine, some hanging on an
# inner net of the tree: one chain for them all, at the net's driver, left
# up to 13 flip-flops on 130 um of wire with 132 ps of slew at TT (limit
# 60 ps). They are split, north to south, into groups no taller than 20 um,
# and each group gets its own chain at its centre.
proc spatial_groups {members} {
    set sorted [lsort -real -index 2 [lmap member $members {
        lassign [[[lindex $member 0] getInst] getLocation] x y
        list {*}$member [expr {$y / double($::units)}] [expr {$x / double($::units)}]
    }]]
    set groups {}
    set group {}
    foreach member $sorted {
        if {[llength $group] && ([lindex $member 2] - [lindex $group 0 2] > 20.0 || [llength $group] >= 8)} {
            lappend groups $group
            set group {}
        }
        lappend group $member
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}
set index 0
dict for {name members} $early {
    set net [$block findNet $name]
    foreach group [spatial_groups $members] {
        set latencies [lmap member $group {lindex $member 1}]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set count [expr {round(($gated_mean - $mean) / $step)}]
        if {!$count} continue
        set ys [lmap member $group {lindex $member 2}]
        set xs [lmap member $group {lindex $member 3}]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        delay_chain $net [lmap member $group {lindex $member 0}] $count clock_apb_delay${index} $centre
        puts [format "clock: %d ungated apb flip-flops at %.1f ps on %s delayed by %d buffers to %.1f ps" \
            [llength $group] $mean $name $count $gated_mean]
        incr index
    }
}

source flow/trg_top/test_nets.tcl
detailed_placement
estimate_parasitics -placement
set spread {}
dict for {iterm entry} [apb_latencies] {
    lassign $entry gated latency
    dict lappend spread $gated $latency
}
dict for {gated latencies} $spread {
    puts [format "clock: %s apb flip-flops %d, %.1f to %.1f ps at the slow corner" \
        [expr {$gated ? "gated" : "ungated"}] [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
save_stage 4_1_clock_tree
