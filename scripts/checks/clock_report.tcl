# usage: LEVEL=trg_tile DESIGN=database CORNER=SS|FF MODE=func|shift [SPEF=file]
#        KIT_LIB_DIR=build/lib/asap7 openroad -no_init -exit scripts/checks/clock_report.tcl
# One corner and one mode a session, since with two corners loaded a
# generated clock takes the slow latency at the fast corner too.
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [list $design [set sdc_$mode]] {
    if {![file exists $file]} {
        error "clock_report: $file is missing"
    }
}
if {$corner ni {SS TT FF}} {
    error "clock_report: unknown corner $corner"
}

# libraries of the corner, the tile by its own view at the top
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    set view [string map [list _SS.lib _${corner}.lib] $lib]
    if {![file exists $view]} {
        error "clock_report: $view is missing"
    }
    read_liberty $view
}
read_db $design
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, and the top's byte gates take scan_en there. A gate's delay does
# not depend on its enables, so in shift mode the report leaves scan_en free;
# test_mode, which selects the clock muxes, stays held.
if {$mode eq "shift"} {
    set port [get_ports -quiet scan_en]
    if {![llength $port]} {
        error "clock_report: no scan_en port"
    }
    unset_case_analysis $port
}

# the tree builder names its buffers clkbuf_*
if {![llength [get_cells -quiet clkbuf_*]]} {
    error "clock_report: $design has no clock tree buffers"
}

# parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "from $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Latency is taken without the SDC's derates, which belong to the timing
# checks and not to the tree.
unset_timing_derate

sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
if {![regexp {Design area (\S+) um\^2 (\S+)% utilization} $area -> cell_area utilisation]} {
    error "clock_report: no utilisation in '$area'"
}
set block [[ord::get_db_block] getName]
puts "clock_report: $block $mode $corner, $design, parasitics $parasitics"
puts [format "clock_report: cell area %.0f um2, utilisation %.1f%%" $cell_area $utilisation]

# A register on a port's net means that no tree was built.
# Each pin's latency is the arrival of the named clock alone, from the
# helper that the SDCs source, since a pin can see several clocks and the
# mode's case analysis stops some of them. A clock that reaches none of its
# registers in the mode is reported as stopped. In func mode one that
# reaches only some of them stops the check; in shift mode the sample and
# APB clocks are selected away from all but the few registers ahead of the
# clock muxes, and the rest are counted as stopped.
proc arrival_ps {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        return ""
    }
    set values [dict values [dict get $times $clock]]
    if {[llength $values] != 1} {
        error "clock_report: [get_full_name $pin] has [llength $values] corners for $clock"
    }
    return [expr {1e12 * [lindex $values 0]}]
}

proc summary {label clock pins} {
    set latencies {}
    set stopped {}
    foreach pin $pins {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            error "clock_report: [get_full_name $pin] hangs on a port's net, so the database has no clock tree"
        }
        set arrival [arrival_ps $pin $clock]
        if {$arrival eq ""} {
            lappend stopped [get_full_name $pin]
            continue
        }
        lappend latencies $arrival
    }
    if {[llength $stopped] && [llength $latencies] && $::mode eq "func"} {
        error "clock_report: $label reaches [llength $latencies] registers, and [llength $stopped] have no arrival, [lindex $stopped 0] among them"
    }
    if {![llength $latencies]} {
        puts "clock_report: $label stopped in this mode at all [llength $stopped] registers"
        return 0
    }
    set count [llength $latencies]
    set min [tcl::mathfunc::min {*}$latencies]
    set max [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set note [expr {[llength $stopped] ? ", [llength $stopped] stopped by case analysis" : ""}]
    puts [format "clock_report: %-22s %6d pins  latency min %6.1f max %6.1f mean %6.1f ps  skew %5.1f ps%s" \
        $label $count $min $max $mean [expr {$max - $min}] $note]
    return 1
}

# latency at the registers, per clock, once the arrivals are found
sta::worst_slack_cmd max
set measured 0
foreach measured_clock [all_clocks] {
    set name [get_name $measured_clock]
    set pins [all_registers -clock_pins -clock $name]
    if {![llength $pins]} {
        puts "clock_report: $name reaches no register"
        continue
    }
    incr measured [summary $name $name $pins]
}
if {!$measured} {
    error "clock_report: no clock reaches a register"
}

# the tiles' clock pins at the top, for each clock that reaches them
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [get_pins [$inst getName]/clk]
    }
}
foreach measured_clock [all_clocks] {
    set name [get_name $measured_clock]
    set reached {}
    foreach pin $macro_pins {
        if {[arrival_ps $pin $name] ne ""} {
            lappend reached $pin
        }
    }
    if {[llength $reached]} {
        summary "tile clk ($name)" $name $reached
    }
}
