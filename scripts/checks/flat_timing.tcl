# usage: MODE=func|shift CORNER=SS|TT|FF KIT_LIB_DIR=build/lib/asap7 sta -no_init -exit scripts/checks/flat_timing.tcl
# Optional: TILE_NETLIST, TOP_NETLIST, TILE_SPEF, TOP_SPEF, or SPEF=none for a
# dry run of the linking without parasitics.
source flow/lib/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set tiles 8
if {$corner ni {SS TT FF}} {
    error "flat_timing: unknown corner $corner"
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# the final netlists and parasitics that signoff extracts
set tile_netlist [setting TILE_NETLIST build/signoff/trg_tile/layout/final.v]
set top_netlist [setting TOP_NETLIST build/signoff/trg_top/layout/final.v]
set tile_spef [setting TILE_SPEF build/signoff/trg_tile/parasitics/$corner.spef]
set top_spef [setting TOP_SPEF build/signoff/trg_top/parasitics/$corner.spef]
set dry_run [expr {[setting SPEF ""] eq "none"}]
set sdc constraints/trg_top.$mode.sdc
set inputs [list $tile_netlist $top_netlist $sdc]
if {!$dry_run} {
    lappend inputs $tile_spef $top_spef
}
foreach file $inputs {
    if {![file exists $file]} {
        error "flat_timing: $file is missing"
    }
}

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
    set cells [llength [get_cells -quiet u_tile$tile/*]]
    if {$cells == 0} {
        error "flat_timing: u_tile$tile holds no cells after linking"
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
if {!$dry_run} {
    read_parasitics
}
# The top's SDC bounds the configuration route only to the tile's cfg_* pins,
# which are a module's pins once the tile is linked in, and the tile's own SDC
# bounds the rest (two sample periods from the pin). Flat, the one bound is
# laid through those pins over the whole route, the sum of both shares, and
# hold is not checked on a static input, as at the tile's pin.
set source [open $sdc]
set sdc_lines [split [read $source] "\n"]
close $source
set pattern {^set_max_delay 903 -ignore_clock_latency -to \$tile_config$}
set found [lsearch -all -regexp $sdc_lines $pattern]
if {[llength $found] != 1} {
    error "flat_timing: expected one configuration bound in $sdc, found [llength $found]"
}
set sdc_lines [lreplace $sdc_lines [lindex $found 0] [lindex $found 0] \
    "set_max_delay [expr {903 + 1806}] -ignore_clock_latency -through \$tile_config" \
    "set_false_path -hold -through \$tile_config"]
set out [setting OUT build/checks/flat/${mode}_$corner]
file mkdir $out
set flat_sdc $out/flat.sdc
set copy [open $flat_sdc w]
puts $copy [join $sdc_lines "\n"]
close $copy

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $flat_sdc
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
set sdc_warnings [regexp -all -line {^(Warning \d+|\[WARNING STA-\d+\])} $sdc_text]
set_propagated_clock [all_clocks]
if {!$dry_run} {
    read_parasitics
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "flat_timing: no annotation count in '$annotation'"
    }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    # A driver whose net reaches nothing (an unread input port, a dummy load
    # of the clock tree) has no parasitics to read and is counted apart.
    set dangling 0
    set missing {}
    if {$unannotated} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set listing [sta::redirect_string_end]
        set section 0
        foreach line [split $listing "\n"] {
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
                error "flat_timing: unannotated driver $name is neither a pin nor a port"
            }
            if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
                incr dangling
            } else {
                lappend missing $name
            }
        }
        if {$dangling + [llength $missing] != $unannotated} {
            error "flat_timing: read [expr {$dangling + [llength $missing]}] of $unannotated unannotated drivers from the listing"
        }
    }
    puts "flat_timing: $dangling drivers with nothing to drive left without parasitics"
    if {[llength $missing] || [info exists partial] && $partial} {
        error "flat_timing: drivers without full parasitics: [llength $missing] loaded, [lrange $missing 0 9]; $annotation"
    }
}

# Every clock gate must pass a rising clock edge. The kit's own ICG arcs
# carry a condition under which a held test enable passes none, which left
# the top's gated flip-flops untimed in shift mode.
set blocked {}
foreach pin [get_pins -quiet -hierarchical */GCLK] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise] || abs($rise) > 1e9} {
        lappend blocked [get_full_name $pin]
    }
}
if {[llength $blocked]} {
    error "flat_timing: [llength $blocked] clock gates pass no clock, [lrange $blocked 0 4]"
}

# slack across both levels
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold.rpt
report_checks -path_delay min -through [get_pins u_tile*/*] -group_path_count 20 -digits 1 > $out/hold_boundary.rpt
report_checks -path_delay max -through [get_pins u_tile*/*] -group_path_count 20 -digits 1 > $out/setup_boundary.rpt
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps%s" $mode $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] \
    [expr {$dry_run ? ", dry run without parasitics" : ""}]]

# setup is judged at SS, hold at every corner, as sign-off judges them
set failed {}
if {$sdc_warnings} {
    lappend failed "$sdc_warnings warnings on reading $sdc"
}
if {$corner eq "SS" && $setup < 0} {
    lappend failed "setup missed"
}
if {$hold < 0} {
    lappend failed "hold missed"
}
if {[llength $failed]} {
    puts "flat_timing: FAIL, [join $failed {, }], paths in $out"
    exit 1
}
puts "flat_timing: PASS"
