source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set work $::env(WORK)
set output $::env(HANDOFF)
set sdc [file normalize [set sdc_$mode]]
if {$corner ni {SS TT FF}} {
    error "handoff_sdc: unknown corner $corner"
}
set tile_lib ""
if {$level eq "trg_top"} {
    set tile_lib $::env(TILE_LIB_DIR)/trg_tile_$corner.lib
}
foreach file [concat [list $out/6_final.odb $out/6_final.spef $sdc] $tile_lib] {
    if {![file exists $file]} {
        error "handoff_sdc: $file is missing"
    }
}
file mkdir $work

# libraries, layout, parasitics
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
if {$tile_lib ne ""} {
    read_liberty $tile_lib
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

namespace eval handoff {
    variable exceptions {}
}

# exceptions with the line of the working SDC that made each
proc handoff::names {value} {
    set named {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(Pin|Port|Instance|Clock|Net)$} $item -> type]} {
            return $value
        }
        switch $type {
            Pin {lappend named pin:[get_full_name $item]}
            Port {lappend named port:[get_full_name $item]}
            Instance {lappend named cell:[get_full_name $item]}
            Net {lappend named net:[get_full_name $item]}
            Clock {lappend named clock:[get_name $item]}
        }
    }
    return $named
}

proc handoff::record {command op} {
    variable exceptions
    set line 0
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::sdc} {
            set line [dict get $frame line]
            break
        }
    }
    if {!$line} {
        error "handoff_sdc: [lindex $command 0] outside $::sdc"
    }
    set words [list [lindex $command 0]]
    foreach word [lrange $command 1 end] {
        lappend words [names $word]
    }
    lappend exceptions [list $line $words]
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    create_generated_clock set_disable_timing set_clock_groups set_clock_latency set_sense}
foreach command $exception_commands {
    trace add execution $command enter handoff::record
}

# the working SDC, warnings fatal
# It is sourced, as sign-off reads it, rather than read_sdc, whose line-by-line
# reader hides each command's line from the trace.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    error "handoff_sdc: $sdc: $message"
}
if {[regexp -all -line {^\[WARNING STA-\d+\]} $text]} {
    error "handoff_sdc: warnings while reading $sdc"
}
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# one command of written SDC into words of object names
proc handoff::parse {words} {
    set command [lindex $words 0]
    set parsed [dict create command $command flags {} value {} from {} to {} through {} objects {} name {} \
        source {} master_clock {} edges {} divide_by {} multiply_by {}]
    set rest [lrange $words 1 end]
    while {[llength $rest]} {
        set rest [lassign $rest word]
        switch -regexp -- $word {
            {^-(from|to|through|rise_from|fall_from|rise_to|fall_to)$} {
                set rest [lassign $rest objects]
                dict set parsed [string map {rise_ {} fall_ {}} [string range $word 1 end]] [lsort -unique [join $objects]]
            }
            {^-(name|source|master_clock|edges|divide_by|multiply_by|comment|group)$} {
                set rest [lassign $rest value]
                set value [join $value]
                if {$word eq "-master_clock"} {
                    set value [string map {clock: {}} $value]
                }
                dict set parsed [string range $word 1 end] $value
            }
            {^-} {
                dict lappend parsed flags $word
            }
            default {
                if {[string is double -strict $word] && [dict get $parsed value] eq ""} {
                    dict set parsed value [expr {double($word)}]
                } else {
                    dict set parsed objects [lsort -unique [concat [dict get $parsed objects] [join $word]]]
                }
            }
        }
    }
    dict set parsed flags [lsort [dict get $parsed flags]]
    return $parsed
}

# whether a written exception holds all of a working one
proc handoff::covers {written working} {
    foreach key {command flags value name source master_clock edges divide_by multiply_by} {
        set a [dict get $written $key]
        set b [dict get $working $key]
        if {[string is double -strict $a] && [string is double -strict $b]} {
            if {abs($a - $b) > 1e-6} {
                return 0
            }
        } elseif {$a ne $b} {
            return 0
        }
    }
    foreach key {from to through objects} {
        set a [dict get $written $key]
        set b [dict get $working $key]
        if {($a eq "") != ($b eq "")} {
            return 0
        }
        foreach item $b {
            if {$item ni $a} {
                return 0
            }
        }
    }
    return 1
}

# the comment block nearest above a line of the working SDC
set source [open $sdc]
set working_lines [split [read $source] "\n"]
close $source
proc handoff::comment {line} {
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::working_lines $index]]
        if {[string match #* $text]} {
            set block [linsert $block 0 $text]
        } elseif {[llength $block]} {
            break
        }
    }
    return $block
}

set written $work/${level}_$corner.$mode.written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set written_text [read $source]
close $source

# commands of the written file, and the objects each names
set reader [interp create -safe]
foreach {command kind} {get_ports port get_pins pin get_cells cell get_nets net get_clocks clock} {
    $reader eval [list proc $command {args} [format {
        set names {}
        foreach pattern [lindex $args end] { lappend names %s:$pattern }
        return $names
    } $kind]]
}
foreach command $exception_commands {
    $reader eval [list proc $command {args} {return $args}]
}
set commands {}
set pending ""
foreach line [split $written_text "\n"] {
    append pending $line "\n"
    if {[info complete $pending] && ![string match {*\\} $line]} {
        lappend commands $pending
        set pending ""
    }
}
if {[string trim $pending] ne ""} {
    error "handoff_sdc: the written SDC ends in an incomplete command"
}

set matched {}
set parsed_commands {}
foreach text $commands {
    set words [string trim $text]
    set command [lindex [regexp -inline {^[^\s\\]+} $words] 0]
    if {$command ni $exception_commands} {
        lappend parsed_commands {}
        continue
    }
    lappend parsed_commands [handoff::parse [concat $command [$reader eval $words]]]
}

# write_sdc drops comments, so the written reason of each exception is copied
# from the working SDC. Every exception of the working SDC must be in a written
# one, and each written one must be made of working ones, object for object.
set working_parsed {}
foreach exception $handoff::exceptions {
    lassign $exception line words
    lappend working_parsed [list $line [handoff::parse $words]]
}
set comments {}
for {set index 0} {$index < [llength $commands]} {incr index} {
    set written [lindex $parsed_commands $index]
    if {$written eq ""} continue
    set lines {}
    set union {}
    foreach item $working_parsed {
        lassign $item line working
        if {![handoff::covers $written $working]} continue
        lappend lines $line
        dict set matched $line 1
        foreach key {from to through objects} {
            dict lappend union $key {*}[dict get $working $key]
        }
    }
    if {![llength $lines]} {
        error "handoff_sdc: write_sdc wrote an exception that the working SDC does not hold: [string range [lindex $commands $index] 0 200]"
    }
    foreach key {from to through objects} {
        set have [lsort -unique [dict get $written $key]]
        set want [expr {[dict exists $union $key] ? [lsort -unique [dict get $union $key]] : {}}]
        if {$have ne $want} {
            error "handoff_sdc: write_sdc changed the $key objects of the exceptions of $sdc lines [lsort -unique $lines]"
        }
    }
    set block {}
    foreach line [lsort -integer -unique $lines] {
        foreach text [handoff::comment $line] {
            if {$text ni $block} {
                lappend block $text
            }
        }
    }
    dict set comments $index $block
}
foreach item $working_parsed {
    lassign $item line working
    if {![dict exists $matched $line]} {
        error "handoff_sdc: write_sdc lost the [dict get $working command] of $sdc line $line"
    }
}

# the registers that the helper picked
set lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] - - means
    set times [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set time [lindex [dict values [dict get $times $clock]] 0]
    lappend lines [format "# %s: %s, %.1f ps after the clock port (mean of the clock's registers %.1f ps)" \
        $clock $label [expr {1e12 * $time}] [expr {1e12 * [lindex [dict values $means] 0]}]]
}
if {![llength $lines]} {
    error "handoff_sdc: $sdc picked no reference register"
}

# every register of those clocks by its arrival, for the check's bad input
set rows {}
foreach clock [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]] {
    lassign [::clock_arrival::measure $clock] - pins
    dict for {pin corners} $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times $clock]} {
            lappend rows [list $clock [format %.2f [expr {1e12 * [lindex [dict values [dict get $times $clock]] 0]}]] [get_full_name $pin]]
        }
    }
}
set target [open $work/${level}_$corner.$mode.registers w]
puts $target [join [lsort -real -index 1 $rows] "\n"]
close $target

# hand-off file
set target [open $output.tmp w]
puts $target "# $level $mode mode constraints at $corner, written by flow/lib/handoff_sdc.tcl with"
puts $target "# write_sdc from the working constraints read on the final database and parasitics"
puts $target "# at $corner. Times are in ps and capacitances in fF. Port delays count from the"
puts $target "# clock arrival at the register nearest the mean arrival of the clock's registers"
puts $target "# at $corner. Arrivals below are midway between early and late, with the derates:"
foreach line $lines {
    puts $target $line
}
for {set index 0} {$index < [llength $commands]} {incr index} {
    if {[dict exists $comments $index] && [llength [dict get $comments $index]]} {
        puts $target ""
        puts $target [join [dict get $comments $index] "\n"]
    }
    puts -nonewline $target [lindex $commands $index]
}
close $target
file rename -force $output.tmp $output
puts "handoff_sdc: $output, [llength $commands] commands, [llength $working_parsed] exceptions with [dict size $comments] comments"
puts [join [lmap line $lines {string replace $line 0 1 "handoff_sdc: "}] "\n"]
