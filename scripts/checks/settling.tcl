# usage: CORNER=SS|FF KIT_LIB_DIR=build/lib/asap7 sta -no_init -exit scripts/checks/settling.tcl
# Optional: TILE_NETLIST, TOP_NETLIST, TILE_SPEF, TOP_SPEF, OUT, and FAULT=chain,
# which puts 100 hold buffers between the scan_en port and its port buffer.
source flow/lib/kit.tcl
set corner $::env(CORNER)
set tiles 8
if {$corner ni {SS TT FF}} {
    error "settling: unknown corner $corner"
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Tartan-TRG specification, section Scan
set requirement_ns 5.0

set tile_netlist [setting TILE_NETLIST build/signoff/trg_tile/layout/final.v]
set top_netlist [setting TOP_NETLIST build/signoff/trg_top/layout/final.v]
set tile_spef [setting TILE_SPEF build/signoff/trg_tile/parasitics/$corner.spef]
set top_spef [setting TOP_SPEF build/signoff/trg_top/parasitics/$corner.spef]
set fault [setting FAULT ""]
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef] {
    if {![file exists $file]} {
        error "settling: $file is missing"
    }
}
set out [setting OUT build/checks/settling/$corner]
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
    if {![llength [get_cells -quiet u_tile$tile/*]]} {
        error "settling: u_tile$tile holds no cells after linking"
    }
}
read_spef $top_spef
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile $tile_spef
}

# Every driver on the way must carry parasitics. A driver whose net reaches
# nothing (an unread input, a dummy load of the clock tree) has none to read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "settling: no annotation counts in the annotation report"
}
set section 0
set listed 0
set missing {}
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
    incr listed
    set object [get_pins -quiet $name]
    if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "settling: unannotated driver $name is neither a pin nor a port"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
if {$listed != $unannotated} {
    error "settling: read $listed of $unannotated unannotated drivers from the listing"
}
if {[llength $missing] || $partial} {
    error "settling: drivers without full parasitics: [llength $missing] loaded, [lrange $missing 0 9], $partial partial"
}

# bad input: a chain of hold buffers after the scan_en port
if {$fault eq "chain"} {
    set port_net [get_nets scan_en]
    set loads [get_pins -of_objects $port_net -filter "direction==input"]
    set previous scan_en
    for {set index 0} {$index < 100} {incr index} {
        make_instance settling_fault$index [get_lib_cells */HB4xp67_ASAP7_75t_L]
        connect_pin $previous settling_fault$index/A
        make_net settling_fault${index}_net
        connect_pin settling_fault${index}_net settling_fault$index/Y
        set previous settling_fault${index}_net
    }
    foreach load $loads {
        set name [get_full_name $load]
        disconnect_pin scan_en $load
        connect_pin $previous $name
    }
    puts "settling: fault, 100 hold buffers after the scan_en port"
} elseif {$fault ne ""} {
    error "settling: unknown fault $fault"
}

# Both ports change with every clock stopped, so arrivals are counted from
# the port alone, driven as the SDC drives every input, with the late derate
# of sign-off. scan_en is timed first and test_mode after it, each alone.
create_clock -name settling -period 100
set ports [get_ports {scan_en test_mode}]
if {[llength $ports] != 2} {
    error "settling: scan_en or test_mode is not a port"
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ports
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_input_delay 0 -clock settling [get_ports scan_en]

# latest arrival (s), or -1e30 where the ports reach no edge
proc arrival {pin} {
    set late -1e30
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e9} {
            set late [expr {max($late, [sta::time_ui_sta $value])}]
        }
    }
    return $late
}

# The scan enables of every scan flip-flop and clock gate. One that scan_en
# does not reach must be tied (the lane root gates' test enables).
set classes {}
set tied 0
foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set name [get_full_name $pin]
    set late [arrival $pin]
    if {$late < -1e29} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
            continue
        }
        error "settling: scan_en does not reach $name"
    }
    set class [expr {[string match u_tile* $name] ? "scan enable, tiles" : "scan enable, top"}]
    dict lappend classes "scan_en|$class" [list $name $late $pin]
}

# Each tile's pin is a hierarchical pin without an arrival of its own, so it
# is read at the first cell inside the tile, for the integration notes.
for {set tile 0} {$tile < $tiles} {incr tile} {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets u_tile$tile/scan_en] -filter "direction==input"] {
        set late [arrival $pin]
        if {$late > -1e29 && [string match u_tile$tile/* [get_full_name $pin]]} {
            lappend first $late
        }
    }
    if {![llength $first]} {
        error "settling: scan_en reaches no cell inside u_tile$tile"
    }
    puts [format "settling: scan_en at the first cell of tile %d, %.3f ns" $tile [expr {[tcl::mathfunc::min {*}$first] * 1e9}]]
}
report_checks -from [get_ports scan_en] -unconstrained -path_delay max -group_path_count 4 \
    -fields {slew cap fanout} -digits 3 > $out/scan_en.rpt

set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock settling [get_ports test_mode]

# the select of each clock mux: its inverter and the phase side of its path
foreach pattern {*u_select/A *u_path1/B} {
    foreach pin [get_pins -hierarchical $pattern] {
        set name [get_full_name $pin]
        if {![regexp {(u_mux|u_smp_root|u_apb_root)\.u_(select|path1)/} $name]} continue
        set late [arrival $pin]
        if {$late < -1e29} {
            error "settling: test_mode does not reach $name"
        }
        dict lappend classes "test_mode|clock mux select" [list $name $late $pin]
    }
}
set selects [llength [dict get $classes "test_mode|clock mux select"]]
if {$selects != 20} {
    error "settling: $selects clock mux select pins, expected 20 (ten muxes)"
}

# every input of the divider that test_mode reaches, its clears among them
set divider_cells [get_cells -quiet {u_shift_clocks.johnson*_reg}]
if {[llength $divider_cells] != 2} {
    error "settling: [llength $divider_cells] divider flip-flops, expected 2"
}
foreach pin [get_pins -of_objects $divider_cells -filter "direction==input"] {
    set late [arrival $pin]
    if {$late < -1e29} continue
    dict lappend classes "test_mode|divider input" [list [get_full_name $pin] $late $pin]
}
if {![dict exists $classes "test_mode|divider input"] || [llength [dict get $classes "test_mode|divider input"]] < 2} {
    error "settling: test_mode reaches fewer than both divider clears"
}

set failed 0
dict for {key members} $classes {
    lassign [split $key |] port class
    lassign [lindex [lsort -real -decreasing -index 1 $members] 0] name late pin
    set late_ns [expr {$late * 1e9}]
    if {$late_ns > $requirement_ns} {
        incr failed
    }
    puts [format "settling: %s %s, %d pins, worst %.3f ns at %s, %s %.1f ns" $port $class [llength $members] \
        $late_ns $name [expr {$late_ns <= $requirement_ns ? "within" : "over"}] $requirement_ns]
}

# worst paths of test_mode, which is timed now
report_checks -from [get_ports test_mode] -unconstrained -path_delay max -group_path_count 4 \
    -fields {slew cap fanout} -digits 3 > $out/test_mode.rpt
puts "settling: $tied scan enables tied, not reached from scan_en"
if {$failed} {
    puts "settling: FAIL at $corner, $failed classes over $requirement_ns ns"
    exit 1
}
puts "settling: PASS at $corner, every class within $requirement_ns ns"
