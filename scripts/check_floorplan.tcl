# usage: LEVEL=trg_tile [ODB=database] openroad -exit scripts/check_floorplan.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/3_3_place_detail.odb"}]
if {![file exists $odb]} {
    error "check_floorplan: $odb is missing"
}
read_db $odb

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# outline
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set ratio [expr {$core_height / $core_width}]
judge [expr {abs($ratio - $aspect) <= 0.05}] \
    [format "core %.2f x %.2f um, aspect %.3f against %.2f +- 0.05" $core_width $core_height $ratio $aspect]

# utilisation of the placed cells, taps included
set cell_area 0.0
set outside 0
set unplaced 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    incr cells
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        incr outside
    }
}
set used [expr {$cell_area / ($core_width * $core_height)}]
judge [expr {$used >= $utilisation - 0.02 && $used <= $utilisation + 0.10}] \
    [format "utilisation %.1f%% of the core, against %.0f%% -2 +10 points for taps and repair" [expr {100 * $used}] [expr {100 * $utilisation}]]
judge [expr {$cells > 0 && $unplaced == 0}] "$cells cells, $unplaced unplaced"

# keep-out ring between core and die
judge [expr {$outside == 0}] "$outside cell centres in the [format %.2f $core_margin] um ring outside the core"

# pin sides and layers
set west_count 0
set east_count 0
set misplaced {}
set layer_faults {}
set clock_offset ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set west 1
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend layer_faults "$name on $layer"
            }
            if {$west && [$box xMin] != [$die xMin]} {
                lappend misplaced "$name (expected west)"
            } elseif {!$west && [$box xMax] != [$die xMax]} {
                lappend misplaced "$name (expected east)"
            }
            if {$name eq $clock_pin} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set clock_offset [expr {abs($centre - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
            }
        }
    }
    incr [expr {$west ? "west_count" : "east_count"}]
}
judge [expr {![llength $misplaced]}] \
    "$west_count west and $east_count east signal pins, [llength $misplaced] on the wrong side [lrange $misplaced 0 4]"
judge [expr {![llength $layer_faults]}] "pins on $pin_layers only [lrange $layer_faults 0 4]"
judge [expr {$clock_offset ne "" && $clock_offset <= 0.05}] \
    "$clock_pin within 5% of the height from the east centre (offset [expr {$clock_offset eq "" ? "none" : [format %.3f $clock_offset]}])"

# routing and supply layers against the locked limits
set limits [open signoff/$level.limits.toml]
set locked_layer ""
foreach line [split [read $limits] "\n"] {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> locked_layer
}
close $limits
judge [expr {$locked_layer ne "" && $locked_layer eq $top_routing_layer}] \
    "flow routes up to $top_routing_layer, locked top layer [expr {$locked_layer eq "" ? "not found" : $locked_layer}]"
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
judge [expr {![llength $high]}] "no wire above $top_routing_layer [lrange [lsort -unique $high] 0 4]"
set supply_pins {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend supply_pins "$net missing"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                lappend supply_pins "$net on [[$box getTechLayer] getName]"
            }
        }
    }
}
judge [expr {![llength $supply_pins]}] "supply pins on $supply_layer [lsort -unique $supply_pins]"

if {$failures} {
    error "check_floorplan: $failures of the floorplan targets missed"
}
puts "check_floorplan: every target met"
