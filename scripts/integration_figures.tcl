# usage: LEVEL=trg_top|trg_tile MODE=func|shift CORNER=SS|TT|FF DESIGN=database SPEF=file
#        [TILE_LIB=file] [TILE_FIGURES=log of the tile's func session at CORNER]
#        KIT_LIB_DIR=build/lib/asap7 openroad -no_init -exit scripts/integration_figures.tcl
source flow/lib/kit.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "trg_top"}]
if {$level ni {trg_top trg_tile}} {
    error "integration_figures: unknown level $level"
}
source flow/$level/setup.tcl
foreach name {MODE CORNER DESIGN SPEF} {
    if {![info exists ::env($name)]} {
        error "integration_figures: $name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set design $::env(DESIGN)
set spef $::env(SPEF)
if {$corner ni {SS TT FF}} {
    error "integration_figures: unknown corner $corner"
}
if {$mode ni {func shift}} {
    error "integration_figures: unknown mode $mode"
}
if {$level eq "trg_tile" && $mode ne "func"} {
    error "integration_figures: the tile's figures are taken in func mode only"
}
set sdc [set sdc_$mode]

# the tile by its own view of the corner
set tile_libs {}
if {$level eq "trg_top"} {
    if {[info exists ::env(TILE_LIB)]} {
        set tile_libs [list $::env(TILE_LIB)]
    } else {
        foreach lib $macro_libs {
            lappend tile_libs [string map [list _SS.lib _${corner}.lib] $lib]
        }
    }
    if {![llength $tile_libs]} {
        error "integration_figures: no Liberty view of the tile"
    }
}
foreach file [concat [list $design $spef $sdc] $tile_libs] {
    if {![file exists $file]} {
        error "integration_figures: $file is missing"
    }
}

# the tile's insertion to T0, from its own session at this corner
if {$level eq "trg_top" && $mode eq "func"} {
    if {![info exists ::env(TILE_FIGURES)] || ![file exists $::env(TILE_FIGURES)]} {
        error "integration_figures: TILE_FIGURES, the log of the tile's func session at $corner, is missing"
    }
    set source [open $::env(TILE_FIGURES)]
    set tile_log [read $source]
    close $source
    set pattern "\nintegration: func/$corner/clk/t0_registers (\\S+) (\\S+) \\d+\n"
    if {![regexp $pattern "\n$tile_log" -> tile_t0_min tile_t0_max]} {
        error "integration_figures: no func/$corner/clk/t0_registers line in $::env(TILE_FIGURES)"
    }
}

# libraries, layout, parasitics
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach lib $tile_libs {
    read_liberty $lib
}
read_db $design
set block [[ord::get_db_block] getName]
if {$block ne $level} {
    error "integration_figures: $design holds $block, not $level"
}
set ::clock_tree_built 1
if {![llength [get_cells -quiet clkbuf_*]]} {
    error "integration_figures: $design has no clock tree buffers"
}

# The SDC picks its reference registers from the clock arrivals, and its
# output loads are timed only once the parasitics are read after them, so the
# parasitics are read before and after the SDC.
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Arrivals are read without the SDC's derates, which belong to the timing
# checks and not to the tree.
unset_timing_derate
sta::worst_slack_cmd max
puts "integration: session $level $mode $corner, $design, parasitics from $spef"

# one line a figure, times in ps after the clock or input port
proc say {name args} {
    puts "integration: $::mode/$::corner/$name [join $args]"
}

proc ps {seconds} {
    format %.1f [expr {1e12 * $seconds}]
}

# rising arrival of one clock at a pin, as the SDCs' helper reads it
proc arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        error "integration_figures: [get_full_name $pin] has no arrival of $clock"
    }
    set values [dict values [dict get $times $clock]]
    if {[llength $values] != 1} {
        error "integration_figures: [get_full_name $pin] has [llength $values] corners for $clock"
    }
    return [lindex $values 0]
}

proc spread {name clock pins} {
    if {![llength $pins]} {
        error "integration_figures: no pins for $name"
    }
    set times {}
    foreach pin $pins {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            error "integration_figures: [get_full_name $pin] hangs on a port's net, so the database has no clock tree"
        }
        lappend times [arrival $pin $clock]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say $name [ps $low] [ps $high] [llength $pins]
    return [list $low $high]
}

# the register that the SDC's at_mean_arrival chose for a clock
proc reference {clock} {
    set labels [array names ::clock_arrival::chosen $clock,*]
    if {[llength $labels] != 1} {
        error "integration_figures: the SDC chose [llength $labels] reference registers for $clock"
    }
    set pin $::clock_arrival::chosen([lindex $labels 0])
    set time [arrival $pin $clock]
    say $clock/reference [ps $time] [get_full_name $pin]
    return $time
}

proc register_clock_pins {ports} {
    set pins {}
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            lappend pins $pin
        } elseif {[sta::pin_direction $pin] ne "output"} {
            error "integration_figures: [get_full_name $pin] reaches $ports with no register between"
        }
    }
    return $pins
}

# A static input is timed from a virtual clock once its case analysis is
# lifted, since neither mode times it. Only the latest arrival is read.
proc static_arrival {pin} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max static_input [v^]} [$path tag]]} {
                continue
            }
            set time [$path arrival]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

proc latest_static {name pins} {
    set latest ""
    set missing 0
    foreach pin $pins {
        set time [static_arrival $pin]
        if {$time eq ""} {
            incr missing
            continue
        }
        if {$latest eq "" || $time > $latest} {
            set latest $time
            set last $pin
        }
    }
    if {$latest eq ""} {
        error "integration_figures: no arrival at any of the [llength $pins] pins of $name"
    }
    if {$missing} {
        error "integration_figures: $missing of the [llength $pins] pins of $name have no arrival"
    }
    say $name [ps $latest] [get_full_name $last]
}

proc time_static {ports} {
    foreach port $ports {
        unset_case_analysis [get_ports $port]
    }
    create_clock -name static_input -period 100000
    set_input_delay 0 -clock static_input [get_ports $ports]
    sta::worst_slack_cmd max
}

set tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set tile_pins [$inst getName] [get_pins [$inst getName]/clk]
    }
}
if {$level eq "trg_top" && [dict size $tile_pins] != 8} {
    error "integration_figures: [dict size $tile_pins] tiles in $design, not 8"
}

if {$level eq "trg_tile"} {
    # tile: insertion to the lane port registers, scan enable inside
    set t0 {}
    foreach pin [get_fanout -from [get_ports {smp_data[*] smp_valid}] -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {![llength $clock_pin]} {
            error "integration_figures: [get_full_name $pin] is no register input with a CLK pin"
        }
        lappend t0 $clock_pin
    }
    spread clk/t0_registers clk $t0

    time_static scan_en
    latest_static scan_en/last_pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
} elseif {$mode eq "func"} {
    # func: sample and APB insertion
    reference smp_clk
    lassign [spread smp_clk/tile_pins smp_clk [dict values $tile_pins]] pin_min pin_max
    say smp_clk/t0_registers [ps [expr {$pin_min + 1e-12 * $tile_t0_min}]] [ps [expr {$pin_max + 1e-12 * $tile_t0_max}]]
    spread smp_clk/t10_registers smp_clk [register_clock_pins {evt_data[*] evt_valid}]

    reference apb_pclk
    spread apb_pclk/output_registers apb_pclk [register_clock_pins {apb_prdata[*] apb_pready apb_pslverr}]
    set apb_registers {}
    foreach pin [all_registers -clock_pins -clock apb_pclk] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend apb_registers $pin
        }
    }
    spread apb_pclk/registers apb_pclk $apb_registers

    # static nets, once the clocks are read
    time_static {test_mode scan_en}
    set scan_enables [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
    latest_static scan_en/last_pin $scan_enables
    set tile_enables {}
    foreach pin $scan_enables {
        if {[string match u_tile*/scan_en [get_full_name $pin]]} {
            lappend tile_enables $pin
        }
    }
    latest_static scan_en/last_tile_pin $tile_enables
    set selects {}
    foreach mux [get_cells -quiet *u_path1] {
        lappend selects [get_pins [get_full_name $mux]/B]
    }
    foreach mux [get_cells -quiet *u_select] {
        lappend selects [get_pins [get_full_name $mux]/A]
    }
    latest_static test_mode/last_clock_mux $selects
    latest_static test_mode/divider [get_pins -quiet u_shift_clocks.*_reg/RESETN]
} else {
    # shift: forwarded phase 0, its reference and the tiles of phases 1 to 3
    set forwarded [arrival [sta::get_port_pin_error pin shift_clk0_out] shift_clk0_out]
    say shift_clk0_out/port [ps $forwarded]
    set phase0 [reference shift_clk0]
    say shift_clk0/reference_offset [ps [expr {$phase0 - $forwarded}]]

    set later {}
    dict for {name pin} $tile_pins {
        if {![regexp {^u_tile(\d)$} $name -> tile]} {
            error "integration_figures: unexpected tile instance $name"
        }
        set phase [expr {$tile / 2}]
        if {$phase > 0} {
            lappend later [arrival $pin shift_clk$phase]
        }
    }
    if {[llength $later] != 6} {
        error "integration_figures: [llength $later] tiles on phases 1 to 3, not 6"
    }
    set low [tcl::mathfunc::min {*}$later]
    set high [tcl::mathfunc::max {*}$later]
    say phases_1_3/tile_pins [ps $low] [ps $high] 6
    say phases_1_3/tile_pins_offset [ps [expr {$low - $forwarded}]] [ps [expr {$high - $forwarded}]]
}
