# scan_en and test_mode trees

# Placement repair buffers scan_en while its case analysis is lifted, and
# repair_design peels the 5,700 loads off one after another into a chain of
# about 80 BUFx24 along the spine (7.3 ns at SS to the top's last scan enable
# in make signoff run 9). Both nets are built again here as trees from their
# north ports: a trunk buffer at each tile's scan_en pin height, a branch to
# the tile's pin and a tap for the top's own loads of that band.
set test_trunk_buffer BUFx12f_ASAP7_75t_L
set test_tap_buffer BUFx12f_ASAP7_75t_L
set test_inner_buffer BUFx8_ASAP7_75t_L
set test_leaf_buffer BUFx4_ASAP7_75t_L
set test_tile_buffer BUFx4_ASAP7_75t_L
set test_leaf_loads 16
set test_fanout 8

proc test_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    lappend ::test_cells $inst
    lappend ::test_net_list $output
    return $output
}

proc load_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc centre {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The loads below a port buffer, with the buffers that an earlier repair put
# between them, which are removed. Cells of the design's own hierarchy stay.
proc strip_repair_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string first . [$inst getName]] >= 0} {
            lappend loads $iterm
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend loads {*}[strip_repair_buffers $output]
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr ::test_removed
    }
    return $loads
}

# Loads are cut into equal slices along the longer side of their box, each
# slice gets a buffer at its centre, and slices of more than a leaf's loads
# are cut again.
proc branch {name net loads} {
    if {[llength $loads] <= $::test_leaf_loads} {
        lassign [centre $loads] x y
        set leaf [test_buffer $name $::test_leaf_buffer $x $y $net]
        foreach load $loads {
            move_load [lindex $load 0] $leaf
        }
        return
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$height >= $width ? 2 : 1}] $loads]
    set count [llength $sorted]
    set parts [expr {min($::test_fanout, ($count + $::test_leaf_loads - 1) / $::test_leaf_loads)}]
    for {set part 0} {$part < $parts} {incr part} {
        set slice [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        if {[llength $slice] <= $::test_leaf_loads} {
            branch ${name}_$part $net $slice
        } else {
            lassign [centre $slice] x y
            branch ${name}_$part [test_buffer ${name}_$part $::test_inner_buffer $x $y $net] $slice
        }
    }
}

# One trunk down the spine from the port buffer. Each load joins the band of
# the nearest trunk buffer, a tile's pin through a buffer beside it.
proc test_tree {port x} {
    set source [[[find_inst port_buffer_$port] findITerm Y] getNet]
    set ::test_removed 0
    set loads [strip_repair_buffers $source]
    set bands {}
    set tile_pins {}
    foreach iterm $loads {
        lassign [load_location $iterm] load_x load_y
        set band 0
        for {set tile 1} {$tile < 8} {incr tile} {
            if {abs($load_y - [lindex $::test_tap_y $tile]) < abs($load_y - [lindex $::test_tap_y $band])} {
                set band $tile
            }
        }
        if {[string match u_tile* [[$iterm getInst] getName]]} {
            dict lappend tile_pins $band [list $iterm $load_x $load_y]
        } else {
            dict lappend bands $band [list $iterm $load_x $load_y]
        }
    }
    puts [format "test_nets: %s, %d loads, %d repair buffers removed" $port [llength $loads] $::test_removed]

    set net $source
    for {set tile 0} {$tile < 8} {incr tile} {
        set y [lindex $::test_tap_y $tile]
        set net [test_buffer test_${port}_trunk$tile $::test_trunk_buffer $x $y $net]
        if {[dict exists $tile_pins $tile]} {
            foreach pin [dict get $tile_pins $tile] {
                lassign $pin iterm pin_x pin_y
                move_load $iterm [test_buffer test_${port}_tile$tile $::test_tile_buffer [expr {$pin_x + 1.0}] $pin_y $net]
            }
        }
        if {[dict exists $bands $tile]} {
            set band [dict get $bands $tile]
            if {[llength $band] <= $::test_leaf_loads} {
                branch test_${port}_band$tile $net $band
            } else {
                set tap [test_buffer test_${port}_tap$tile $::test_tap_buffer [expr {$x + 1.0}] $y $net]
                branch test_${port}_band$tile $tap $band
            }
            puts [format "test_nets: %s band %d, %d loads" $port $tile [llength $band]]
        }
    }
}

# Trunk buffers sit at the height of each tile's scan_en pin, 137.7 um apart
# and 66 um below the ports. That length of M5 (2.7 kohm, 24 fF on the
# extracted 0.173 fF/um) costs a BUFx12f about 50 ps of wire and 40 ps of
# its own at SS, so the eighth tile's pin is about 0.8 ns from the port.
set test_tap_y {}
for {set tile 0} {$tile < 8} {incr tile} {
    set box [[[find_inst u_tile$tile] findITerm scan_en] getBBox]
    lappend test_tap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set spine_x [expr {[[[find_inst u_tile0] getBBox] xMax] / double($units)}]
set test_cells {}
set test_net_list {}
test_tree $scan_enable [expr {$spine_x + 10.0}]
test_tree test_mode [expr {$spine_x + 16.0}]

# Repairs would buffer these nets again as ordinary ones (a chain after
# placement, hold cells at the port in the ECO rounds), so every net and
# buffer of both trees is kept as built. Their settling is held by its own
# check instead (Tartan-TRG specification, section Scan).
# supplies first, since global connection skips a cell kept as built
global_connect
set test_ports {}
foreach port [list $scan_enable test_mode] {
    lappend test_ports [[[find_inst port_buffer_$port] findITerm A] getNet] [[[find_inst port_buffer_$port] findITerm Y] getNet]
}
foreach net [concat $test_net_list $test_ports] {
    $net setDoNotTouch 1
}
foreach inst [concat $test_cells [list [find_inst port_buffer_$scan_enable] [find_inst port_buffer_test_mode]]] {
    $inst setDoNotTouch 1
}
puts "test_nets: [llength $test_cells] buffers on [llength $test_net_list] nets kept from repair"
