# usage: VIEW=model|flat MODE=func|shift CORNER=SS|FF KIT_LIB_DIR=build/lib/asap7 sta -no_init -exit scripts/checks/tile_model_hold.tcl
# Each view lists every endpoint reached from the tiles' evt_* and sts_* pins
# with its hold and setup slack, the model view in OUT/model.txt and the flat
# view in OUT/flat.txt. The flat view then compares the two, as does
# VIEW=compare on its own. Hold must agree within TOLERANCE on the worst
# endpoint of each class and on the ENDPOINTS worst flat. Setup is reported.
# Optional: TILE_LIB, TILE_NETLIST, TOP_NETLIST, TILE_SPEF, TOP_SPEF, OUT,
# ENDPOINTS (default 20), TOLERANCE (ps, default 2).
source flow/lib/kit.tcl
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set tiles 8
if {$view ni {model flat compare} || $mode ni {func shift} || $corner ni {SS TT FF}} {
    error "tile_model_hold: unknown view, mode or corner '$view $mode $corner'"
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# flat against the model, endpoint by endpoint
proc compare_listings {} {
    global out mode corner endpoints tolerance
    set model [slacks $out/model.txt]
    set flat [slacks $out/flat.txt]
    set failed {}
    set report [open $out/compare.txt w]
    puts $report [format "%-5s %-6s %-48s %9s %9s %7s" class check endpoint model flat diff]
    foreach class {evt sts} {
        foreach check {hold setup} {
            set key $class,$check
            if {![dict exists $model $key] || ![dict exists $flat $key]} {
                error "tile_model_hold: no $class $check endpoint in one of the listings"
            }
            set ranked [lsort -real -stride 2 -index 1 [dict get $flat $key]]
            set compared 0
            set missing {}
            set worst_diff 0
            foreach {endpoint flat_slack} $ranked {
                if {![dict exists $model $key $endpoint]} {
                    lappend missing $endpoint
                    continue
                }
                if {$compared < $endpoints} {
                    set model_slack [dict get $model $key $endpoint]
                    set diff [expr {$model_slack - $flat_slack}]
                    puts $report [format "%-5s %-6s %-48s %9.2f %9.2f %7.2f" $class $check $endpoint $model_slack $flat_slack $diff]
                    if {$check eq "hold" && abs($diff) > $tolerance} {
                        lappend failed "$endpoint [format %+.1f $diff] ps"
                    }
                    if {abs($diff) > abs($worst_diff)} {
                        set worst_diff $diff
                    }
                }
                incr compared
            }
            set worst_model [tcl::mathfunc::min {*}[dict values [dict get $model $key]]]
            set worst_flat [lindex $ranked 1]
            puts [format "tile_model_hold: %s %s %s_* worst %s %.1f ps with the model, %.1f ps flat; largest difference %+.1f ps over the %d endpoints worst flat" \
                $mode $corner $class $check $worst_model $worst_flat $worst_diff [expr {min($endpoints, $compared)}]]
            # setup is reported beside hold and not judged
            if {$check ne "hold"} continue
            if {[llength $missing]} {
                lappend failed "[llength $missing] $class endpoints timed flat and not with the model, [lindex $missing 0] first"
            }
            if {abs($worst_model - $worst_flat) > $tolerance} {
                lappend failed "worst $class [format %+.1f [expr {$worst_model - $worst_flat}]] ps"
            }
        }
    }
    close $report
    if {[llength $failed]} {
        puts "tile_model_hold: FAIL, beyond $tolerance ps: [lrange $failed 0 5], see $out/compare.txt"
        exit 1
    }
    puts "tile_model_hold: PASS, $mode $corner hold from every tile output class within $tolerance ps of flat, see $out/compare.txt"
}

proc slacks {file} {
    set source [open $file]
    set rows [split [string trim [read $source]] "\n"]
    close $source
    set table {}
    foreach row $rows {
        if {[llength $row] != 4} {
            error "tile_model_hold: unparsed line '$row' in $file"
        }
        lassign $row class check endpoint slack
        dict set table $class,$check $endpoint $slack
    }
    return $table
}

set tile_lib [setting TILE_LIB build/trg_tile/views/trg_tile_$corner.lib]
set tile_netlist [setting TILE_NETLIST build/signoff/trg_tile/layout/final.v]
set top_netlist [setting TOP_NETLIST build/signoff/trg_top/layout/final.v]
set tile_spef [setting TILE_SPEF build/signoff/trg_tile/parasitics/$corner.spef]
set top_spef [setting TOP_SPEF build/signoff/trg_top/parasitics/$corner.spef]
set out [setting OUT build/checks/tile_model/${mode}_$corner]
set endpoints [setting ENDPOINTS 20]
set tolerance [setting TOLERANCE 2.0]
if {$view eq "compare"} {
    compare_listings
    exit 0
}
set sdc constraints/trg_top.$mode.sdc
set inputs [list $top_netlist $top_spef $sdc]
if {$view eq "model"} {
    lappend inputs $tile_lib
} else {
    lappend inputs $tile_netlist $tile_spef $out/model.txt
}
foreach file $inputs {
    if {![file exists $file]} {
        error "tile_model_hold: $file is missing"
    }
}
file mkdir $out

# the top with its tiles as the model, as sign-off reads it, or flat
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
if {$view eq "model"} {
    read_liberty $tile_lib
} else {
    read_verilog $tile_netlist
}
read_verilog $top_netlist
link_design trg_top
if {$view eq "flat" && ![llength [get_cells -quiet u_tile0/*]]} {
    error "tile_model_hold: u_tile0 holds no cells after linking"
}

proc read_parasitics {} {
    read_spef $::top_spef
    if {$::view eq "flat"} {
        for {set tile 0} {$tile < $::tiles} {incr tile} {
            read_spef -path u_tile$tile $::tile_spef
        }
    }
}
read_parasitics

# Flat, the configuration bound runs through the tile's pins over both
# levels' shares, as in the project's flat timing.
set source [open $sdc]
set sdc_lines [split [read $source] "\n"]
close $source
if {$view eq "flat"} {
    set found [lsearch -all -regexp $sdc_lines {^set_max_delay 903 -ignore_clock_latency -to \$tile_config$}]
    if {[llength $found] != 1} {
        error "tile_model_hold: expected one configuration bound in $sdc, found [llength $found]"
    }
    set sdc_lines [lreplace $sdc_lines [lindex $found 0] [lindex $found 0] \
        "set_max_delay [expr {903 + 1806}] -ignore_clock_latency -through \$tile_config" \
        "set_false_path -hold -through \$tile_config"]
}
set session_sdc $out/$view.sdc
set copy [open $session_sdc w]
puts $copy [join $sdc_lines "\n"]
close $copy
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $session_sdc
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
if {[regexp -all -line {^(Warning \d+|\[WARNING STA-\d+\])} $sdc_text]} {
    error "tile_model_hold: warnings while reading $session_sdc"
}
set_propagated_clock [all_clocks]
read_parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "tile_model_hold: drivers with partial parasitics: $annotation"
}

# every endpoint that a class reaches, with its worst hold and setup slack
set listing [open $out/$view.txt w]
foreach class {evt sts} {
    foreach {side check} {min hold max setup} {
        set ends [find_timing_paths -path_delay $side -through [get_pins u_tile*/${class}_*] \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "tile_model_hold: no $check path from the tiles' ${class}_* pins in $mode mode"
        }
        foreach path_end $ends {
            puts $listing [list $class $check [get_full_name [$path_end pin]] [format %.2f [sta::time_sta_ui [$path_end slack]]]]
        }
    }
}
close $listing
puts "tile_model_hold: $mode $corner $view, endpoints in $out/$view.txt"
if {$view eq "model"} {
    exit 0
}
compare_listings
