# Configuration pins of a tile timing model
#
# write_timing_model cannot carry the tile's set_max_delay on cfg_*. It writes
# the whole route inside the tile as a setup time against clk instead, so that
# a top would check that share a second time against its own bound to the pin.
# The setup arcs of cfg_* are set to zero and kept, because the timer accepts a
# set_max_delay -to a macro pin only where the pin has a check. Any other arc
# type on a cfg_* pin stops the edit.
proc zero_config_setup {lib} {
    set source [open $lib]
    set lines [split [read $source] "\n"]
    close $source
    set config_pin 0
    set config_pins 0
    set zeroed 0
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set config_pin [string match cfg_* $pin]
            incr config_pins $config_pin
        } elseif {$config_pin && [regexp {^\s*timing_type : (\S+);} $line -> type] && $type ne "setup_rising"} {
            error "timing model: $pin has a $type arc"
        } elseif {$config_pin && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
            set line "${head}0.0$tail"
            incr zeroed
        }
        lappend edited $line
    }
    if {!$config_pins || $zeroed != 2 * $config_pins} {
        error "timing model: $zeroed setup values zeroed on $config_pins cfg_* pins"
    }
    set target [open $lib w]
    puts -nonewline $target [join $edited "\n"]
    close $target
    puts "timing model: setup of $config_pins cfg_* pins set to zero"
}

# Input pin slew of a tile timing model
#
# The model gives its input pins no max_transition, so neither the top's
# repair nor sign-off limited the slew at a tile pin: an unbuffered 789 um
# scan route reached tile 6's scan input with 6.2 ns of slew at SS (make
# signoff run 1), where the cell behind the pin is characterised to 320 ps.
# Every input pin gets the kit's limit.
proc limit_input_transition {lib limit} {
    set source [open $lib]
    set lines [split [read $source] "\n"]
    close $source
    set limited 0
    set edited {}
    foreach line $lines {
        lappend edited $line
        if {[regexp {^(\s*)direction : input;} $line -> indent]} {
            lappend edited "${indent}max_transition : $limit;"
            incr limited
        }
    }
    if {!$limited} {
        error "timing model: no input pin in $lib"
    }
    set target [open $lib w]
    puts -nonewline $target [join $edited "\n"]
    close $target
    puts "timing model: max_transition $limit on $limited input pins"
}

# Clock-to-output arcs of a level's timing model
#
# write_timing_model gives each clock-to-output arc the latest arrival of its
# transition, taken at the clock pin slew of the session, and the top then
# reads hold from the model's outputs at that latest path. The kit's pin
# capacitance ranges alone put the earliest path of a tile output 7 to 16 ps
# under the latest at FF. This proc writes the model and then measures every
# clocked output, rising and falling, at its earliest and latest arrival
# over a range of clock pin slews, in the same session and state as the
# writer. Each arc's delay tables become two-dimensional in clock pin slew
# and load, and a second arc with the same tables at the earliest arrivals
# follows it. OpenSTA takes the earlier of the two parallel arcs for hold and
# the later for setup, and keeps them apart only if they differ in an
# attribute, so the early arc carries sdf_cond "early", which only an SDF
# writer reads. The output slew tables stay those of the latest path.
# The session must carry no load or driving cell on the level's ports, so that
# the load axis adds the top's load once.
#
# Several clocks can share a clock pin (the top's shift phases on test_clk).
# The writer then makes one arc a pin and edge for each of them, and keeps only
# one. The arc is checked against the clock that it was written from, and is
# rewritten to the latest arrival of every clock on the pin, its early twin to
# the earliest. An arc related to the output itself, from a clock defined on
# the output port, is kept as written.
proc write_level_model {level corner lib {clock_slews {0 15 30 60 120}}} {
    if {[lindex $clock_slews 0] != 0} {
        error "timing model: the first clock pin slew must be 0, the writer's own"
    }
    write_timing_model -library_name ${level}_$corner -cell_name $level $lib
    rewrite_clocked_outputs $lib $clock_slews
}

proc rewrite_clocked_outputs {lib clock_slews} {
    set source [open $lib]
    set lines [split [read $source] "\n"]
    close $source

    # each clocked output arc, from the written model
    set outputs {}
    set kept {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
        if {[regexp {^\s*timing_type : (rising|falling)_edge;} $line -> edge]} {
            if {$related eq $pin} {
                lappend kept "$pin $edge"
            } else {
                dict lappend outputs $related [list $pin $edge]
            }
        }
    }
    if {![dict size $outputs]} {
        error "timing model: no clock-to-output arc in $lib"
    }
    if {[llength $kept]} {
        puts "timing model: arcs of clocks defined on the output kept as written: [join $kept {, }]"
    }

    # earliest and latest arrival of each arc, a row a clock pin slew, and the
    # latest of each clock at the first slew
    set arrivals {}
    set writer {}
    dict for {clock_pin arcs} $outputs {
        set clocks {}
        foreach clock [all_clocks] {
            if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $clock_pin] >= 0} {
                lappend clocks [get_full_name $clock]
            }
        }
        if {![llength $clocks]} {
            error "timing model: no clock on $clock_pin"
        }
        # OpenSTA keeps a generated clock's source latency from the first
        # timing update when only a port's transition changes (a divider
        # flip-flop between two BUFx4 at SS: 103.1 ps at the phase buffer
        # whether the port's transition was set to 0 or 120 ps afterwards,
        # 129.4 ps with 120 ps set first), so every arrival is invalidated.
        foreach slew $clock_slews {
            set_input_transition $slew [get_ports $clock_pin]
            sta::arrivals_invalid
            sta::find_timing
            foreach arc $arcs {
                lassign $arc pin edge
                set mark [dict get {rising ^ falling v} $edge]
                set vertex [lindex [[sta::get_port_pin [get_ports $pin]] vertices] 0]
                foreach side {min max} {
                    foreach transition {rise fall} {
                        set found {}
                        set paths [$vertex path_iterator $transition $side]
                        while {[$paths has_next]} {
                            set path [$paths next]
                            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock clock_edge]} continue
                            if {$clock_edge ne $mark || $clock ni $clocks} continue
                            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time [dict get {^ rise v fall} $mark]]}]]
                            if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
                                dict set found $clock $time
                            }
                        }
                        $paths finish
                        if {![dict size $found]} {
                            error "timing model: no $side arrival at $pin ($transition) from the $edge edge of $clock_pin"
                        }
                        set times [dict values $found]
                        set worst [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
                        dict lappend arrivals "$pin $clock_pin $edge,$side,$transition" $worst
                        if {$slew == 0 && $side eq "max"} {
                            dict set writer "$pin $clock_pin $edge,$transition" $found
                        }
                    }
                }
            }
        }
        set_input_transition 0 [get_ports $clock_pin]
    }

    # two-dimensional templates beside the writer's load templates
    set edited {}
    set templates {}
    set pin ""
    set capacitance 0
    set early {}
    set arcs 0
    set worst_offset 0
    set shared {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^(\s*)lu_table_template\((\w+)\) \{$} $line -> indent name]} {
            set axis [lindex $lines [expr {$index + 2}]]
            if {[string match "*variable_1 : total_output_net_capacitance;*" [lindex $lines [expr {$index + 1}]]]
                    && [regexp {index_1\("([^"]+)"\)} $axis -> loads]} {
                dict set templates $name $loads
                lappend edited "${indent}lu_table_template(clock_$name) \{" \
                    "${indent}  variable_1 : input_net_transition;" \
                    "${indent}  variable_2 : total_output_net_capacitance;" \
                    "${indent}  index_1(\"[join $clock_slews {, }]\");" \
                    "${indent}  index_2(\"$loads\");" \
                    "${indent}\}"
            }
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set capacitance 0
        }
        regexp {^\s*capacitance : ([-\d.eE]+);} $line -> capacitance
        if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]
                && [regexp {related_pin : "([^"]+)";} [lindex $lines [expr {$index + 1}]] -> related]
                && [regexp {timing_type : (rising|falling)_edge;} [lindex $lines [expr {$index + 2}]] -> edge]
                && $related ne $pin} {
            set key "$pin $related $edge"
            set late [list $line]
            set early [list $line]
            incr index
            while {[set line [lindex $lines $index]] ne "$indent\}"} {
                if {[regexp {^(\s*)cell_(rise|fall)\((\w+)\) \{$} $line -> inner transition name]} {
                    regexp {index_1\("([^"]+)"\)} [lindex $lines [expr {$index + 1}]] -> loads
                    regexp {values\("([^"]+)"\)} [lindex $lines [expr {$index + 2}]] -> values
                    if {![dict exists $templates $name] || [lindex $lines [expr {$index + 3}]] ne "$inner\}"} {
                        error "timing model: unexpected cell_$transition table of $pin in $lib"
                    }
                    set loads [split [string map {" " ""} $loads] ,]
                    set values [split [string map {" " ""} $values] ,]
                    set latest [dict get $arrivals $key,max,$transition]
                    set earliest [dict get $arrivals $key,min,$transition]

                    # the clock that the writer kept, and its latest arrival
                    set written [interpolate $loads $values $capacitance]
                    set offset ""
                    dict for {clock time} [dict get $writer $key,$transition] {
                        if {$offset eq "" || abs($written - $time) < abs($offset)} {
                            set offset [expr {$written - $time}]
                            set base $time
                        }
                    }
                    set worst_offset [expr {max($worst_offset, abs($offset))}]
                    if {abs($offset) > 0.1} {
                        error [format "timing model: %s %s arc %.2f ps from the latest arrival of every clock on %s" $pin $transition $offset $related]
                    }
                    if {[dict size [dict get $writer $key,$transition]] > 1} {
                        dict set shared $key 1
                    }
                    foreach {group rows} [list late $latest early $earliest] {
                        set table {}
                        foreach arrival $rows {
                            lappend table [join [lmap value $values {format %.5f [expr {$value + $arrival - $base}]}] ,]
                        }
                        lappend $group "${inner}cell_$transition\(clock_$name\) \{" \
                            "$inner  index_1(\"[join $clock_slews {, }]\");" \
                            "$inner  index_2(\"[join $loads {, }]\");" \
                            "$inner  values(\"[join $table {", "}]\");" \
                            "$inner\}"
                    }
                    incr index 3
                } else {
                    lappend late $line
                    lappend early $line
                    if {[regexp {^(\s*)timing_type : } $line -> inner]} {
                        lappend early "${inner}sdf_cond : \"early\";"
                    }
                }
                incr index
            }
            lappend late $line
            lappend early $line
            lappend edited {*}$late {*}$early
            incr arcs
            continue
        }
        lappend edited $line
    }
    set expected [llength [concat {*}[dict values $outputs]]]
    if {$arcs != $expected} {
        error "timing model: $arcs clocked output arcs edited of $expected"
    }
    set target [open $lib w]
    puts -nonewline $target [join $edited "\n"]
    close $target
    if {[dict size $shared]} {
        puts "timing model: [dict size $shared] arcs from a clock pin that carries several clocks, each at the latest and earliest of them"
    }
    puts [format "timing model: %d clocked outputs with early and late arcs over clock pin slews %s ps, latest path within %.3f ps of the writer's" \
        $arcs [join $clock_slews {, }] $worst_offset]
}

# linear in load between the axis points, and beyond the ends from the nearest two
proc interpolate {axis values x} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $axis $i]
    set x1 [lindex $axis [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
