source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set tables $::env(TABLES)
set sdc [file normalize [set sdc_$mode]]
set corners {SS TT FF}
if {$corner ni $corners} {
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
file mkdir $tables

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
    variable references {}
    variable exceptions {}
    variable objects {}
}

# One register stands for each clock's reference at every corner, so that the
# file holds at every corner. Each corner's session writes the early and late
# arrivals of the clock's registers and marks the one that the helper picks
# there. The slow corner's session, which runs last, takes the register whose
# early and late arrivals lie nearest those of each corner's own pick, since
# setup counts the late arrival of a reference and hold the early one. Ties go
# to the first name.
proc handoff::table {corner} {
    return $::tables/$::level.$::mode.$corner.arrivals
}
set arrivals_file [open [handoff::table $corner].tmp w]

# {pin early late mean own} for each register that the clock reaches upright
proc handoff::arrivals {clock own} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    set rows {}
    dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
                    dict lappend times $side $time
                }
            }
        }
        if {![dict exists $times min] || ![dict exists $times max]} continue
        set label [get_full_name $pin]
        dict set ::handoff::objects $label $pin
        lappend rows [list $label [tcl::mathfunc::min {*}[dict get $times min]] \
            [tcl::mathfunc::max {*}[dict get $times max]] $mean [expr {$label eq $own}]]
    }
    return $rows
}

proc handoff::read_table {file clock} {
    if {![file exists $file]} {
        error "handoff_sdc: $file is missing; run the TT and FF sessions first"
    }
    set source [open $file]
    set found {}
    foreach line [split [string trim [read $source]] "\n"] {
        if {[llength $line] != 6 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
            error "handoff_sdc: unreadable line in $file: $line"
        }
        if {[lindex $line 0] eq $clock} {
            lappend found [lrange $line 1 end]
        }
    }
    close $source
    if {![llength $found]} {
        error "handoff_sdc: $file holds no register of $clock"
    }
    return $found
}

proc handoff::at_mean_arrival {clock} {
    variable references
    set words [session_at_mean_arrival $clock]
    if {[llength $words] == 2} {
        return $words
    }
    set name [lindex $words 1]
    if {[dict exists $references $name]} {
        return [list -clock $name -reference_pin [dict get $references $name pin]]
    }
    set pin [lindex $words 3]
    set rows [arrivals $name [get_full_name $pin]]
    foreach row $rows {
        puts $::arrivals_file [concat $name $row]
    }
    if {$::corner ne "SS"} {
        dict set references $name [dict create pin $pin]
        return $words
    }

    # each corner's registers and its own pick
    set by_corner [dict create SS $rows]
    foreach corner {TT FF} {
        dict set by_corner $corner [read_table [table $corner] $name]
    }
    set own {}
    set times {}
    dict for {corner corner_rows} $by_corner {
        foreach row $corner_rows {
            lassign $row label early late mean chosen
            dict set times $label $corner [list $early $late $mean]
            if {$chosen} {
                dict set own $corner [list $label $early $late]
            }
        }
        if {![dict exists $own $corner]} {
            error "handoff_sdc: the $corner arrivals of $name mark no register"
        }
    }

    set ranked {}
    dict for {label corner_times} $times {
        if {[dict size $corner_times] != 3} continue
        set off 0.0
        dict for {corner values} $corner_times {
            lassign $values early late
            lassign [dict get $own $corner] - own_early own_late
            set off [expr {max($off, abs($early - $own_early), abs($late - $own_late))}]
        }
        lappend ranked [list $off $label]
    }
    if {![llength $ranked]} {
        error "handoff_sdc: no register of $name is timed at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label
    set pin [dict get $::handoff::objects $label]
    dict set references $name [dict create pin $pin name $label own $own times [dict get $times $label]]
    return [list -clock $name -reference_pin $pin]
}

# The helper is sourced from the SDC, so its at_mean_arrival is replaced each
# time a file has been sourced.
proc handoff::after_source {args} {
    if {[info procs ::at_mean_arrival] eq "" || [string match *handoff::* [info body ::at_mean_arrival]]} {
        return
    }
    catch {rename ::handoff::session_at_mean_arrival {}}
    rename ::at_mean_arrival ::handoff::session_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        return [handoff::at_mean_arrival $clock]
    }
}
trace add execution source leave handoff::after_source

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

# the working SDC, as sign-off reads it, warnings fatal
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

close $arrivals_file
file rename -force [handoff::table $corner].tmp [handoff::table $corner]
if {$corner ne "SS"} {
    puts "handoff_sdc: $level $mode $corner, arrivals of [dict keys $handoff::references]"
    exit
}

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

write_sdc -no_timestamp $tables/$level.$mode.written.sdc
set source [open $tables/$level.$mode.written.sdc]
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
    set command [lindex [regexp -inline {^\S+} $words] 0]
    if {$command ni $exception_commands} {
        lappend parsed_commands {}
        continue
    }
    lappend parsed_commands [handoff::parse [concat $command [$reader eval $words]]]
}

# Every exception of the working SDC must be in a written one, and each written
# one must be made of working ones, object for object.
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

# reference registers, and what fixing them moves at each corner
set lines {}
set summary {}
dict for {clock reference} $handoff::references {
    lappend lines "# $clock: [dict get $reference name] at every corner"
    set words {}
    foreach corner $corners {
        lassign [dict get $reference times $corner] early late mean
        lappend words [format "%s %.1f ps (mean %.1f ps)" $corner [expr {0.5e12 * ($early + $late)}] [expr {1e12 * $mean}]]
        lassign [dict get $reference own $corner] own own_early own_late
        lappend summary [format "handoff_sdc: %s %s %s %s sign-off picks %s, fixed register early %+.2f ps, late %+.2f ps" \
            $level $mode $clock $corner $own [expr {1e12 * ($early - $own_early)}] [expr {1e12 * ($late - $own_late)}]]
    }
    lappend lines "#   arrival after the clock port [join $words {, }]"
    lappend summary "handoff_sdc: $level $mode $clock [dict get $reference name]"
}

# hand-off file
set output $::env(HANDOFF)
set target [open $output.tmp w]
puts $target "# $level $mode mode constraints, written by flow/lib/handoff_sdc.tcl with write_sdc"
puts $target "# from the working constraints read on the final database and parasitics at SS."
puts $target "# Times are in ps and capacitances in fF. Port delays count from the clock"
puts $target "# arrival at one register of each clock, chosen near the mean arrival of the"
puts $target "# clock's registers at SS, TT and FF alike. The arrivals below are midway"
puts $target "# between early and late."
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

set target [open $tables/$level.$mode.references w]
puts $target [join $summary "\n"]
close $target
file rename -force $output.tmp $output
puts [join $summary "\n"]
puts "handoff_sdc: $output"
