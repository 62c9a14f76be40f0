read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set supply_layer M9

proc microns {value} {
    set text [format %.3f [expr {$value / $::units}]]
    return [regsub {\.?0+$} $text ""]
}

proc rect {box} {
    return "RECT [join [lmap value $box {microns $value}]] ;"
}

# pins of the final database
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![llength $shapes]} {
        error "top abstract: [$bterm getName] has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [list $bterm $shapes]
    } else {
        lappend signal_pins [list $bterm $shapes]
    }
}

# Each signal pin lies on an edge. Its cut-out is the pin grown by the layer's
# minimum spacing on every side and clipped to the outline, so that a chip
# router can reach the pin from outside on its own layer and the blockage
# keeps the minimum spacing to it.
set cutouts [dict create]
set depth [dict create]
foreach pin $signal_pins {
    foreach shape [lindex $pin 1] {
        lassign $shape layer box
        lassign $box x0 y0 x1 y1
        if {$layer ni $blocked_layers} {
            error "top abstract: [[lindex $pin 0] getName] on $layer, above the blocked layers"
        }
        set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : ""}]
        if {$side eq ""} {
            error "top abstract: [[lindex $pin 0] getName] is not on an edge"
        }
        set space [[$tech findLayer $layer] getSpacing]
        set cut [list [expr {max(0, $x0 - $space)}] [expr {max(0, $y0 - $space)}] \
            [expr {min($width, $x1 + $space)}] [expr {min($height, $y1 + $space)}]]
        dict lappend cutouts $layer [list $side $cut]
        set reach [expr {$side in {west east} ? $x1 - $x0 + $space : $y1 - $y0 + $space}]
        if {![dict exists $depth $layer $side] || $reach > [dict get $depth $layer $side]} {
            dict set depth $layer $side $reach
        }
    }
}

# intervals of 0..length left after the spans are taken out
proc subtract {length spans} {
    set left {}
    set start 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $start} {
            lappend left [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $length} {
        lappend left [list $start $length]
    }
    return $left
}

# Blockage of a layer: the outline less an edge strip as deep as the deepest
# cut-out on each side that has pins, then each strip less its cut-outs. The
# east and west strips run the full height, and the north and south strips
# lie between them.
proc layer_blockage {layer} {
    set width $::width
    set height $::height
    foreach side {west east south north} {
        set reach($side) [expr {[dict exists $::depth $layer $side] ? [dict get $::depth $layer $side] : 0}]
        set spans($side) {}
    }
    if {[dict exists $::cutouts $layer]} {
        foreach cutout [dict get $::cutouts $layer] {
            lassign $cutout side box
            lassign $box x0 y0 x1 y1
            if {$side in {west east}} {
                lappend spans($side) [list $y0 $y1]
            } else {
                lappend spans($side) [list [expr {$x0 - $reach(west)}] [expr {$x1 - $reach(west)}]]
            }
        }
    }
    set rects [list [list $reach(west) $reach(south) [expr {$width - $reach(east)}] [expr {$height - $reach(north)}]]]
    foreach interval [subtract $height $spans(west)] {
        if {$reach(west)} { lappend rects [list 0 [lindex $interval 0] $reach(west) [lindex $interval 1]] }
    }
    foreach interval [subtract $height $spans(east)] {
        if {$reach(east)} { lappend rects [list [expr {$width - $reach(east)}] [lindex $interval 0] $width [lindex $interval 1]] }
    }
    set inner [expr {$width - $reach(west) - $reach(east)}]
    foreach interval [subtract $inner $spans(south)] {
        if {$reach(south)} {
            lappend rects [list [expr {$reach(west) + [lindex $interval 0]}] 0 [expr {$reach(west) + [lindex $interval 1]}] $reach(south)]
        }
    }
    foreach interval [subtract $inner $spans(north)] {
        if {$reach(north)} {
            lappend rects [list [expr {$reach(west) + [lindex $interval 0]}] [expr {$height - $reach(north)}] \
                [expr {$reach(west) + [lindex $interval 1]}] $height]
        }
    }
    return $rects
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# The blockage and the cut-outs must tile the outline exactly.
set blockages [dict create]
foreach layer $blocked_layers {
    set rects [layer_blockage $layer]
    set cuts [expr {[dict exists $cutouts $layer] ? [lmap cutout [dict get $cutouts $layer] {lindex $cutout 1}] : {}}]
    # cut-outs filed by the 2 um square that they start in, since none is larger
    set grid 2000
    set filed [dict create]
    foreach cut $cuts {
        dict lappend filed [expr {[lindex $cut 0] / $grid}],[expr {[lindex $cut 1] / $grid}] $cut
    }
    set covered 0
    foreach rect $rects {
        set covered [expr {$covered + [area $rect]}]
        lassign $rect x0 y0 x1 y1
        for {set column [expr {$x0 / $grid - 1}]} {$column <= $x1 / $grid} {incr column} {
            for {set row [expr {$y0 / $grid - 1}]} {$row <= $y1 / $grid} {incr row} {
                if {![dict exists $filed $column,$row]} continue
                foreach cut [dict get $filed $column,$row] {
                    if {[overlap $rect $cut]} {
                        error "top abstract: $layer blockage $rect covers the cut-out $cut"
                    }
                }
            }
        }
    }
    foreach cut $cuts {
        set covered [expr {$covered + [area $cut]}]
    }
    if {$covered != $width * $height} {
        error "top abstract: $layer blockage and cut-outs cover $covered of [expr {$width * $height}] nm2"
    }
    dict set blockages $layer $rects
}

# LEF
set lef $::env(TOP_LEF)
file mkdir [file dirname $lef]
set out [open $lef.tmp w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS [expr {int($units)}] ;\nEND UNITS\n"
puts $out "MACRO trg_top\n  CLASS BLOCK ;\n  FOREIGN trg_top 0 0 ;\n  ORIGIN 0 0 ;\n  SIZE [microns $width] BY [microns $height] ;"

foreach pin [concat $signal_pins $supply_pins] {
    lassign $pin bterm shapes
    set name [$bterm getName]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
    puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
    if {$use in {POWER GROUND}} {
        puts $out "    SHAPE ABUTMENT ;"
    }
    puts $out "    PORT"
    foreach shape $shapes {
        lassign $shape layer box
        if {$use in {POWER GROUND} && $layer ne $supply_layer} {
            error "top abstract: supply pin $name on $layer"
        }
        puts $out "      LAYER $layer ;\n        [rect $box]"
    }
    puts $out "    END\n  END $name"
}

puts $out "  OBS"
dict for {layer rects} $blockages {
    puts $out "    LAYER $layer ;"
    foreach box $rects {
        puts $out "      [rect $box]"
    }
}
puts $out "  END\nEND trg_top\n\nEND LIBRARY"
close $out

# read back
read_lef -library $lef.tmp
set master [[ord::get_db] findMaster trg_top]
if {$master eq "NULL" || [$master getWidth] != $width || [$master getHeight] != $height} {
    error "top abstract: trg_top read back from $lef.tmp with another outline"
}
set checked 0
foreach pin [concat $signal_pins $supply_pins] {
    lassign $pin bterm shapes
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
        error "top abstract: [$bterm getName] missing on reading back"
    }
    set read {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend read [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {[lsort $read] ne [lsort $shapes]} {
        error "top abstract: [$bterm getName] reads back as $read, the database has $shapes"
    }
    incr checked
}
file rename -force $lef.tmp $lef
set summary {}
dict for {layer rects} $blockages {
    lappend summary "$layer [llength $rects]"
}
puts "top abstract: [llength $signal_pins] signal and [llength $supply_pins] supply pins read back as written, blockage rectangles [join $summary {, }]"
puts [format "top abstract: trg_top %.3f x %.3f um from %s" [expr {$width / $units}] [expr {$height / $units}] $::env(TOP_DB)]
