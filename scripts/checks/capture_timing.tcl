# usage: CORNER=SS|FF KIT_LIB_DIR=build/lib/asap7 sta -no_init -exit scripts/checks/capture_timing.tcl
# Optional: SDC, TILE_NETLIST, TOP_NETLIST, TILE_SPEF, TOP_SPEF, OUT.
source flow/lib/kit.tcl
set corner $::env(CORNER)
set tiles 8
if {$corner ni {SS FF}} {
    error "capture_timing: unknown corner $corner"
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set tile_netlist [setting TILE_NETLIST build/signoff/trg_tile/layout/final.v]
set top_netlist [setting TOP_NETLIST build/signoff/trg_top/layout/final.v]
set tile_spef [setting TILE_SPEF build/signoff/trg_tile/parasitics/$corner.spef]
set top_spef [setting TOP_SPEF build/signoff/trg_top/parasitics/$corner.spef]
set sdc [setting SDC constraints/trg_top.capture.sdc]
foreach file [list $tile_netlist $top_netlist $sdc $tile_spef $top_spef] {
    if {![file exists $file]} {
        error "capture_timing: $file is missing"
    }
}
set out [setting OUT build/checks/capture/$corner]
file mkdir $out

# both levels, the tile linked into each of its instances
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design trg_top
for {set tile 0} {$tile < $tiles} {incr tile} {
    if {[llength [get_cells -quiet u_tile$tile/*]] == 0} {
        error "capture_timing: u_tile$tile holds no cells after linking"
    }
}

# The SDC's port budgets read the clock arrivals, and its loads must come
# after the parasitics, so the parasitics are read before and after it.
proc read_parasitics {} {
    read_spef $::top_spef
    for {set tile 0} {$tile < $::tiles} {incr tile} {
        read_spef -path u_tile$tile $::tile_spef
    }
}
read_parasitics

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
set sdc_warnings [regexp -all -line {^(Warning \d+|\[WARNING STA-\d+\])} $sdc_text]
if {$sdc_warnings} {
    error "capture_timing: $sdc_warnings warnings on reading $sdc"
}
set_propagated_clock [all_clocks]

# phase order of a capture
# The divider raises phase k on the (k+1)-th test_clk edge after the last
# shift, so within each 5 ns phase period the phases rise in the order 0, 1,
# 2, 3, one test_clk period apart. Every relation below is timed from these
# edges, so an SDC that orders them otherwise is refused.
set test_period [[get_clocks test_clk] period]
for {set phase 0} {$phase < 4} {incr phase} {
    set clock [get_clocks -quiet shift_clk$phase]
    if {![llength $clock]} {
        error "capture_timing: no clock shift_clk$phase in $sdc"
    }
    set rise [lindex [$clock waveform] 0]
    set period [$clock period]
    set expected [expr {$phase * $test_period}]
    if {abs($period - 4 * $test_period) > 1e-12 || abs($rise - $expected) > 1e-12} {
        error [format "capture_timing: shift_clk%d rises at %.0f ps in a %.0f ps period, the capture order gives %.0f ps in %.0f ps" \
            $phase [expr {$rise * 1e12}] [expr {$period * 1e12}] [expr {$expected * 1e12}] [expr {4 * $test_period * 1e12}]]
    }
}
puts [format "capture_timing: phases rise at 0, %.0f, %.0f and %.0f ps of a %.0f ps period" \
    [expr {$test_period * 1e12}] [expr {2 * $test_period * 1e12}] [expr {3 * $test_period * 1e12}] [expr {4 * $test_period * 1e12}]]

# parasitics after the SDC, every loaded driver annotated
read_parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "capture_timing: no annotation count in the annotation report"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial} {
    error "capture_timing: $partial partially unannotated drivers"
}
# A driver whose net reaches nothing has no parasitics to read.
set dangling 0
set missing {}
set section 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
        set section 1
        continue
    }
    if {[regexp {Found \d+ partially unannotated drivers} $line]} {
        set section 0
        continue
    }
    if {!$section || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "capture_timing: unannotated driver $name is neither a pin nor a port"
    }
    if {![llength $net] || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr dangling
    } else {
        lappend missing $name
    }
}
if {$dangling + [llength $missing] != $unannotated} {
    error "capture_timing: read [expr {$dangling + [llength $missing]}] of $unannotated unannotated drivers from the listing"
}
if {[llength $missing]} {
    error "capture_timing: [llength $missing] loaded drivers without parasitics, [lrange $missing 0 9]"
}
puts "capture_timing: $dangling drivers with nothing to drive left without parasitics"

# every clock gate passes a rising edge
set blocked {}
foreach pin [get_pins -quiet -hierarchical */GCLK] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise] || abs($rise) > 1e9} {
        lappend blocked [get_full_name $pin]
    }
}
if {[llength $blocked]} {
    error "capture_timing: [llength $blocked] clock gates pass no clock, [lrange $blocked 0 4]"
}

# classes of path in a capture
# Each class is a set of launch and capture clock pairs. An endpoint whose
# worst path starts at one of the top's configuration registers and ends in a
# tile is counted with the configuration, because those registers change in
# a capture only when it writes their byte. The synchroniser first stages are
# taken apart from the rest of phase 0. The verdict is that of Tartan-TRG
# integration, section Capture cycle: a met class must meet setup and hold
# at this corner, and a masked one is reported with the endpoints that
# pattern generation must mask. A masked class fails when more of its
# endpoints miss setup, or more miss hold, than the notes list for masking
# at that corner.
set first_stages {u_status.u_request_sync.u_meta/D u_status.u_acknowledge_sync.u_meta/D u_merge_sync.u_meta/D}
foreach pin $first_stages {
    if {![llength [get_pins -quiet $pin]]} {
        error "capture_timing: no synchroniser first stage $pin"
    }
}
if {![llength [get_cells -quiet cfg_*_reg]]} {
    error "capture_timing: no configuration registers named cfg_*_reg"
}
set classes {
    phase0           {{shift_clk0 shift_clk0}} other  met  "phase 0: top, tiles 0 and 1"
    first_stages     {{shift_clk0 shift_clk0}} first  mask "phase 0 into the synchroniser first stages"
    config_to_phase0 {{shift_clk0 shift_clk0}} config met  "configuration into tiles 0 and 1"
    phase1           {{shift_clk1 shift_clk1}} all    met  "phase 1: tiles 2 and 3"
    phase2           {{shift_clk2 shift_clk2}} all    met  "phase 2: tiles 4 and 5"
    phase3           {{shift_clk3 shift_clk3}} all    met  "phase 3: tiles 6 and 7"
    top_to_phase1    {{shift_clk0 shift_clk1}} other  met  "top to tiles 2 and 3"
    top_to_phase2    {{shift_clk0 shift_clk2}} other  met  "top to tiles 4 and 5"
    top_to_phase3    {{shift_clk0 shift_clk3}} other  met  "top to tiles 6 and 7"
    config_to_phase1 {{shift_clk0 shift_clk1}} config mask "configuration into tiles 2 and 3"
    config_to_phase2 {{shift_clk0 shift_clk2}} config met  "configuration into tiles 4 and 5"
    config_to_phase3 {{shift_clk0 shift_clk3}} config met  "configuration into tiles 6 and 7"
    phase1_to_top    {{shift_clk1 shift_clk0}} all    met  "tiles 2 and 3 to the top"
    phase2_to_top    {{shift_clk2 shift_clk0}} all    met  "tiles 4 and 5 to the top"
    phase3_to_top    {{shift_clk3 shift_clk0}} all    met  "tiles 6 and 7 to the top"
    smp_held         {{smp_clk smp_clk} {smp_clk shift_clk0} {shift_clk0 smp_clk}} all met "registers held on smp_clk, bounded"
    divider          {{test_clk test_clk}}     all    met  "test_clk divider"
}
set mask_limits {
    first_stages     {SS {setup 0 hold 3} FF {setup 0 hold 3}}
    config_to_phase1 {SS {setup 193 hold 0} FF {setup 0 hold 0}}
}

# one path an endpoint, each with its part
proc path_ends {from to delay} {
    set key "$from $to $delay"
    if {![info exists ::ends($key)]} {
        set ::ends($key) {}
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [[$end vertex] pin]]
            set start [file dirname [get_full_name [[[$end path] start_path] pin]]]
            if {$endpoint in $::first_stages} {
                set part first
            } elseif {[regexp {^cfg_[a-z_]+\[\d+\]_reg$} $start] && [string match u_tile* $endpoint]} {
                set part config
            } else {
                set part other
            }
            lappend ::ends($key) [list $endpoint $part [sta::time_sta_ui [$end slack]]]
        }
    }
    return $::ends($key)
}

# Each class's worst path is also written by report_checks and read back, so
# that a report that cannot be read stops the check.
proc report_slack {file from to delay endpoint} {
    set target [get_clocks $to]
    if {$endpoint ne ""} {
        set target [get_pins -quiet $endpoint]
        if {![llength $target]} {
            set target [get_ports $endpoint]
        }
    }
    sta::redirect_file_begin $file
    report_checks -path_delay $delay -from [get_clocks $from] -to $target -digits 1
    sta::redirect_file_end
    set source [open $file]
    set text [read $source]
    close $source
    set slacks [regexp -all -inline -line {^\s*(-?\d+\.\d)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
        error "capture_timing: no slack in $file"
    }
    set worst ""
    foreach {line slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set covered {}
set failed {}
foreach {name pairs part verdict title} $classes {
    set figures {}
    foreach delay {max min} {
        set count 0
        set under {}
        set worst ""
        foreach pair $pairs {
            lassign $pair from to
            lappend covered "$from $to"
            foreach end [path_ends $from $to $delay] {
                lassign $end endpoint end_part slack
                if {$part ne "all" && $part ne $end_part} continue
                incr count
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pair $pair
                    set worst_endpoint $endpoint
                }
                if {$slack < 0} {
                    lappend under $endpoint
                }
            }
        }
        if {!$count} {
            error "capture_timing: class $name has no $delay paths"
        }
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        lassign $worst_pair from to
        set reported [report_slack $out/${name}_$kind.rpt $from $to $delay \
            [expr {$part eq "all" ? "" : $worst_endpoint}]]
        if {abs($reported - $worst) > 0.1} {
            error "capture_timing: $name $kind reads $reported ps in $out/${name}_$kind.rpt against $worst ps"
        }
        set list [open $out/${name}_${kind}_under.txt w]
        puts -nonewline $list [join [lsort $under] "\n"]
        close $list
        lappend figures [format "%s %d endpoints, worst %+.1f ps, %d under 0" $kind $count $worst [llength $under]]
        set misses($name,$kind) [llength $under]
    }
    set missed [expr {$misses($name,setup) + $misses($name,hold)}]
    if {$verdict eq "met"} {
        set judged "met"
        if {$missed} {
            set judged "NOT MET"
            lappend failed $name
        }
    } else {
        set limit [dict get $mask_limits $name $corner]
        set judged "listed for masking"
        foreach kind {setup hold} {
            if {$misses($name,$kind) > [dict get $limit $kind]} {
                set judged [format "%d setup and %d hold endpoints to mask, %d and %d listed" \
                    $misses($name,setup) $misses($name,hold) [dict get $limit setup] [dict get $limit hold]]
                lappend failed $name
            }
        }
    }
    puts "capture_timing: $corner $name ($title): [join $figures {; }]: $judged"
}

# a clock pair with paths that no class covers
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set pair "[get_name $from] [get_name $to]"
        if {$pair in $covered} continue
        foreach delay {max min} {
            set count [llength [path_ends [get_name $from] [get_name $to] $delay]]
            if {$count} {
                puts "capture_timing: $corner unclassified paths from [get_name $from] to [get_name $to] ($delay, $count endpoints)"
                lappend failed "[get_name $from] to [get_name $to]"
            }
        }
    }
}

if {[llength $failed]} {
    puts "capture_timing: FAIL at $corner, [join [lsort -unique $failed] {, }], paths in $out"
    exit 1
}
puts "capture_timing: PASS at $corner"
