source flow/trg_top/stage.tcl
source flow/lib/stitch.tcl
source flow/lib/pins.tcl
source flow/trg_top/corners.tcl
open_stage $out/3_3_place_detail.odb

set block [ord::get_db_block]

set flops {sample {} apb {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend flops [clock_root $inst] [list $inst $x $y]
}

# chains shared between the roots by their flip-flops
set inputs [lrange [bus_bits scan_in] 64 end]
set outputs [lrange [bus_bits scan_out] 64 end]
set chains [llength $inputs]
set total [expr {[llength [dict get $flops sample]] + [llength [dict get $flops apb]]}]
set apb_chains [expr {max(1, min($chains - 1, round(double($chains) * [llength [dict get $flops apb]] / $total)))}]
set count {}
dict set count apb $apb_chains
dict set count sample [expr {$chains - $apb_chains}]
foreach root {sample apb} {
    set longest [expr {int(ceil(double([llength [dict get $flops $root]]) / [dict get $count $root]))}]
    puts "scan: [llength [dict get $flops $root]] flip-flops on the $root root in [dict get $count $root] chains of up to $longest"
    if {$longest > $scan_chain_limit} {
        error "scan: $root chains of $longest flip-flops exceed $scan_chain_limit"
    }
}

# the tie cells that held the unstitched outputs low
set tie_nets {}
foreach output $outputs {
    set bterm [$block findBTerm $output]
    if {[$bterm getNet] ne "NULL"} {
        dict set tie_nets [[$bterm getNet] getName] [$bterm getNet]
        $bterm disconnect
    }
}
dict for {name net} $tie_nets {
    if {[llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Each root's flip-flops are cut north to south into one band per chain. A
# chain runs south along the west half of its band and back north along the
# east half, so that it starts and ends near the north ports.
set chain 0
foreach root {apb sample} {
    set members [lsort -integer -decreasing -index 2 [dict get $flops $root]]
    set size [llength $members]
    set bands [dict get $count $root]
    for {set band 0} {$band < $bands} {incr band} {
        set part [lrange $members [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]]
        set part [lsort -integer -index 1 $part]
        set half [expr {[llength $part] / 2}]
        set order [concat \
            [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]] \
            [lsort -integer -increasing -index 2 [lrange $part $half end]]]

        # A chain must not end on a register that crosses into a
        # synchroniser, whose output would then reach a scan_out port as
        # well: lane 2's arm register ended chain 69 in top flow run 12, and
        # sign-off's crossings check failed on it. Such a last register
        # changes place with the one before it.
        set last [lindex $order end 0]
        if {[regexp {(u_clock\.arm_reg|merge_enable_reg|u_status\.(request|acknowledge)_reg)$} \
                [string map {\\ ""} [$last getName]]]} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
            puts "scan: chain [expr {64 + $chain}] no longer ends on [$last getName]"
        }

        set input [$block findBTerm [lindex $inputs $chain]]
        set previous [port_buffer $input $port_buffer scan_in_buffer_[expr {64 + $chain}]]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        set output [$block findBTerm [lindex $outputs $chain]]
        set output_net [odb::dbNet_create $block [$output getName]]
        $output connect $output_net
        set last_buffer [port_buffer $output $port_buffer scan_out_buffer_[expr {64 + $chain}]]
        [$last_buffer findITerm A] connect $previous
        puts "scan: chain [expr {64 + $chain}] on the $root root, [llength $order] flip-flops"
        incr chain
    }
}
# tile scan outputs
# The tiles' chains leave through the top's scan_out ports straight from the
# tile pins. Tile 0's eight lie next to their ports, so no repair buffered
# them, and sign-off's electrical check failed on eight unbuffered ports
# (make signoff run 2). Every output port driven by a tile pin gets a port
# buffer.
set tile_outputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    set name [string map {[ _ ] ""} [$bterm getName]]
    set inner [odb::dbNet_create $block ${name}_tile]
    $driver disconnect
    $driver connect $inner
    set buffer [port_buffer $bterm $port_buffer ${name}_buffer]
    [$buffer findITerm A] connect $inner
    incr tile_outputs
}
puts "scan: $tile_outputs output ports driven by tile pins get a port buffer"
if {!$tile_outputs} {
    error "scan: no output port is driven by a tile pin"
}

detailed_placement
global_connect

# scan enable tree, and the flip-flops that now drive a scan input too
release_scan_enable
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# The scan routes from the north ports to the tiles' pins now carry the tile
# model's slew limit, and their repeaters can fall over a tile, more than
# 27 um from a free row (DPL-0036 on one such buffer).
detailed_placement -incremental -max_displacement {2000 200}
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -placement
report_stage 3_4_place_scan
save_stage 3_4_place_scan
