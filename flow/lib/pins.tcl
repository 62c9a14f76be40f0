# Bits of one bus, lowest first.
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pin [$bterm getName]
        if {$pin eq $name} {
            lappend bits [list -1 $pin]
        } elseif {[regexp "^[string map {* .*} $name]\\\[(\\d+)\\\]$" $pin -> index]} {
            lappend bits [list $index $pin]
        }
    }
    if {![llength $bits]} {
        error "pins: no port matches $name"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Pins in the given order along one edge, north to south on the west and east
# edges and west to east on the north and south edges, within the span (um)
# or the core. Slots lie on every second track of each layer, clear of that
# layer's straps, and are taken from the first layer before the next one.
proc place_edge_pins {side pins layers {span {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set upright [expr {$side in {west east}}]
    switch $side {
        west {set edge [$die xMin]}
        east {set edge [$die xMax]}
        north {set edge [$die yMax]}
        south {set edge [$die yMin]}
    }
    if {[llength $span]} {
        lassign $span low high
        set low [expr {round($low * $units)}]
        set high [expr {round($high * $units)}]
    } elseif {$upright} {
        set low [$core yMin]
        set high [$core yMax]
    } else {
        set low [$core xMin]
        set high [$core xMax]
    }
    set count [llength $pins]

    set slots {}
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set width [$layer getWidth]
        set clearance [expr {$width + [$layer getSpacing]}]
        set blocked {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    if {$upright} {
                        lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                    } else {
                        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                    }
                }
            }
        }
        set grid [$block findTrackGrid $layer]
        set tracks [lsort -integer [expr {$upright ? [$grid getGridY] : [$grid getGridX]}]]
        set step 0
        foreach position $tracks {
            if {$position < $low || $position > $high} continue
            if {[incr step] % 2} continue
            set free 1
            foreach range $blocked {
                if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend slots [list $position $layer_name $width]
            }
        }
        if {[llength $slots] >= $count} break
    }
    if {[llength $slots] < $count} {
        error "pins: $count pins need [llength $slots] slots or more on the $side edge"
    }

    set slots [lsort -integer -index 0 {*}[expr {$upright ? "-decreasing" : ""}] $slots]
    set total [llength $slots]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {($i * $total + $total / 2) / $count}]] position layer_name width
        set along [expr {double($position) / $units}]
        set across [expr {double($edge) / $units}]
        set thickness [expr {double($width) / $units}]
        if {$upright} {
            set location [list $across $along]
            set size [list 0.2 $thickness]
        } else {
            set location [list $along $across]
            set size [list $thickness 0.2]
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
    }
}
