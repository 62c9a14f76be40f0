# utilisation of the strip, channels and spine, over the rows of each
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set tile_west 1e12
set tile_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}]
        set tile_east [expr {max($tile_east, [[$inst getBBox] xMax])}]
    }
}
proc region_of {xmin xmax} {
    if {$xmax <= $::tile_west} {
        return strip
    } elseif {$xmin >= $::tile_east} {
        return spine
    }
    return channels
}
foreach region {strip channels spine} {
    set rows($region) 0.0
    set cells($region) 0.0
    set taps($region) 0.0
    set count($region) 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [region_of [$box xMin] [$box xMax]]
    set rows($region) [expr {$rows($region) + [$box dx] * [$box dy] / $units / $units}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set region [region_of [$box xMin] [$box xMax]]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[string match TAPCELL* [$master getName]]} {
        set taps($region) [expr {$taps($region) + $area}]
        continue
    }
    set cells($region) [expr {$cells($region) + $area}]
    incr count($region)
}
set file [open $out/reports/3_3_place_detail.rpt a]
puts $file "\nregion     cells   cell area um2   tap area um2   row area um2   utilisation with taps"
foreach region {strip channels spine} {
    puts $file [format "%-8s %7d %15.1f %14.1f %14.1f %12.1f%%" $region $count($region) $cells($region) \
        $taps($region) $rows($region) [expr {100 * ($cells($region) + $taps($region)) / $rows($region)}]]
}

# setup by path group, since the bound on the tile's cfg_* pins has its own
sta::redirect_string_begin
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1
set text [sta::redirect_string_end]
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
        lappend groups $group
        set worst($group) ""
        set failing($group) 0
        set tns($group) 0.0
    } elseif {[regexp {\s(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> slack state]} {
        if {$worst($group) eq ""} {
            set worst($group) $slack
        }
        if {$state eq "VIOLATED"} {
            incr failing($group)
            set tns($group) [expr {$tns($group) + $slack}]
        }
    }
}
if {![llength $groups]} {
    error "report: no path group in the setup report"
}
puts $file "\npath group        worst slack ps   failing endpoints   tns ps"
foreach group $groups {
    puts $file [format "%-16s %14.1f %19d %8.1f" $group $worst($group) $failing($group) $tns($group)]
}
close $file
