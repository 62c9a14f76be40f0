# usage: VIEW=flat|model MODE=func|shift CORNER=SS|FF OUT=dir KIT_LIB_DIR=build/lib/asap7 sta -no_init -exit scripts/checks/top_model.tcl
# VIEW=model reads MODEL_LIB and the flat session's ports.sdc and flat.txt in FLAT (OUT unless given).
source flow/lib/kit.tcl
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set tiles 8
if {$view ni {flat model} || $mode ni {func shift} || $corner ni {SS TT FF}} {
    error "top_model: unknown session $view $mode $corner"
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
set model_lib [setting MODEL_LIB build/trg_top/views/trg_top_$corner.lib]
set flat_dir [setting FLAT $out]
set inputs [list $top_netlist]
if {$view eq "flat"} {
    lappend inputs $tile_netlist $tile_spef $top_spef
} else {
    lappend inputs $model_lib $flat_dir/ports.sdc $flat_dir/flat.txt doc/specification.rst
}
foreach file $inputs {
    if {![file exists $file]} {
        error "top_model: $file is missing"
    }
}
file mkdir $out

# Any warning while constraints are read stops the session.
proc read_checked {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "top_model: $sdc: $message"
    }
    if {[regexp -line {^(Warning \d+|\[WARNING STA-\d+\])} $text]} {
        error "top_model: warnings while reading $sdc"
    }
}

proc write_text {file text} {
    set stream [open $file w]
    puts $stream $text
    close $stream
}

# ports as the top's netlist declares them
set source [open $top_netlist]
set header {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    append header $line "\n"
}
close $source
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $header]
if {[llength $declarations] < 40} {
    error "top_model: [expr {[llength $declarations] / 4}] port declarations read from $top_netlist"
}

# cells, design and parasitics
foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
if {$view eq "flat"} {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design trg_top
    for {set tile 0} {$tile < $tiles} {incr tile} {
        if {![llength [get_cells -quiet u_tile$tile/*]]} {
            error "top_model: u_tile$tile holds no cells after linking"
        }
    }
} else {
    read_liberty $model_lib
    set names {}
    set lines {}
    foreach {all direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    write_text $out/wrapper.v "module trg_top_model ([join $names {, }]);\n[join $lines "\n"]\n  trg_top u_top ([join $connections {, }]);\nendmodule"
    read_verilog $out/wrapper.v
    link_design trg_top_model
    if {[get_property [get_cells u_top] ref_name] ne "trg_top"} {
        error "top_model: the wrapper's u_top is not linked to the trg_top model"
    }
}

# The SDC's budgets read the clock arrivals, and its loads must come after
# the parasitics, so the parasitics are read before and after it.
proc read_parasitics {} {
    if {$::view ne "flat"} return
    read_spef $::top_spef
    for {set tile 0} {$tile < $::tiles} {incr tile} {
        read_spef -path u_tile$tile $::tile_spef
    }
}
read_parasitics

# clocks
# The flat netlist needs the shift phases on the divider's buffers, where the
# working SDC defines them. The model has no such pins, so the same waveforms
# are clocks on its test_clk pin, from which its shift arcs count.
set phase_edges {{0 2500} {1250 3750} {2500 5000} {3750 6250}}
set clocks {}
if {$mode eq "func"} {
    append clocks "create_clock -name smp_clk -period 903 \[get_ports smp_clk\]\n"
    append clocks "set_clock_uncertainty -setup 27 \[get_clocks smp_clk\]\nset_clock_uncertainty -hold 8 \[get_clocks smp_clk\]\n"
    append clocks "create_clock -name apb_pclk -period 10000 \[get_ports apb_pclk\]\n"
    append clocks "set_clock_uncertainty -setup 300 \[get_clocks apb_pclk\]\nset_clock_uncertainty -hold 8 \[get_clocks apb_pclk\]\n"
    append clocks "set_case_analysis 0 \[get_ports test_mode\]\nset_case_analysis 0 \[get_ports scan_en\]\n"
} elseif {$view eq "flat"} {
    append clocks "create_clock -name test_clk -period 1250 \[get_ports test_clk\]\n"
    for {set phase 0} {$phase < 4} {incr phase} {
        set first [expr {2 * $phase + 1}]
        append clocks "create_generated_clock -name shift_clk$phase -source \[get_ports test_clk\] -edges {$first [expr {$first + 4}] [expr {$first + 8}]} \[get_pins u_shift_clocks.u_phase$phase.u_cell/Y\]\n"
    }
    append clocks "set_case_analysis 1 \[get_ports test_mode\]\nset_case_analysis 1 \[get_ports scan_en\]\n"
} else {
    for {set phase 0} {$phase < 4} {incr phase} {
        append clocks "create_clock -name shift_clk$phase -period 5000 -waveform {[lindex $phase_edges $phase]} -add \[get_ports test_clk\]\n"
    }
}
if {$mode eq "shift"} {
    append clocks "set_clock_uncertainty -setup 150 \[get_clocks shift_clk*\]\nset_clock_uncertainty -hold 8 \[get_clocks shift_clk*\]\n"
}
append clocks "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \[all_inputs\]\nset_load 4 \[all_outputs\]\n"
write_text $out/clocks_$view.sdc $clocks
set ::clock_tree_built 1
read_checked $out/clocks_$view.sdc
set_propagated_clock [all_clocks]

# port classes
proc bits {name from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names $name\[$bit\]
    }
    return $names
}
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr}
set event_outputs {evt_data[*] evt_valid}
if {$mode eq "func"} {
    set classes [list \
        lane_inputs input {lane*_data[*] lane*_valid} smp_clk \
        event_outputs output $event_outputs smp_clk \
        apb_inputs input $apb_inputs apb_pclk \
        apb_outputs output $apb_outputs apb_pclk \
        scan_outputs output {scan_out[*]} smp_clk]
} else {
    set classes [list \
        event_outputs output $event_outputs shift_clk0 \
        apb_inputs input $apb_inputs shift_clk0 \
        apb_outputs output $apb_outputs shift_clk0]
    for {set phase 0} {$phase < 4} {incr phase} {
        set in [bits scan_in [expr {16 * $phase}] [expr {16 * $phase + 15}]]
        set out_bits [bits scan_out [expr {16 * $phase}] [expr {16 * $phase + 15}]]
        if {$phase == 0} {
            set in [concat $in [bits scan_in 64 79]]
            set out_bits [concat $out_bits [bits scan_out 64 79]]
        }
        lappend classes scan_inputs_phase$phase input $in shift_clk$phase scan_outputs_phase$phase output $out_bits shift_clk$phase
    }
}

# port constraints, written by the flat session with each reference resolved
# to its clock arrival in ps, and read unchanged by the model session
if {$view eq "flat"} {
    source /opt/signoff/sdc.tcl
    proc reference_arrival {clock} {
        lassign [at_mean_arrival $clock] option name option pin
        if {$option ne "-reference_pin"} {
            error "top_model: no reference register for $clock"
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set values [dict values [dict get $times $clock]]
        if {[llength $values] != 1} {
            error "top_model: [get_full_name $pin] has [llength $values] arrivals of $clock"
        }
        set latency [format %.1f [expr {1e12 * [lindex $values 0]}]]
        puts "top_model: reference of $clock [get_full_name $pin] at $latency ps"
        return [list $latency [get_full_name $pin]]
    }
    set budgets [dict create func {lane_inputs {400 0} event_outputs {450 0} apb_inputs {5500 0} apb_outputs {5500 0} scan_outputs {0 0}}]
    # The flat netlist adds a generated phase's insertion up to the divider's
    # buffer to every port delay against it, which the reference arrival
    # already holds, so the shift delays are marked as including it.
    set included [expr {$mode eq "shift" ? " -source_latency_included -network_latency_included" : ""}]
    set ports {}
    set references [dict create]
    foreach {class direction patterns clock} $classes {
        if {![dict exists $references $clock]} {
            dict set references $clock [reference_arrival $clock]
            append ports "# $clock reference [lindex [dict get $references $clock] 1]\n"
        }
        set latency [lindex [dict get $references $clock] 0]
        if {$mode eq "func"} {
            lassign [dict get $budgets func $class] max min
        } else {
            lassign {2000 0} max min
        }
        if {$direction eq "input"} {
            set values [list [expr {$max + $latency}] [expr {$min + $latency}]]
            set command set_input_delay
        } else {
            set values [list [expr {$max - $latency}] [expr {$min - $latency}]]
            set command set_output_delay
        }
        append ports "$command -clock $clock$included -max [lindex $values 0] \[get_ports {$patterns}\]\n"
        append ports "$command -clock $clock$included -min [lindex $values 1] \[get_ports {$patterns}\]\n"
    }
    if {$mode eq "func"} {
        append ports "set_false_path -setup -to \[get_ports {scan_out\[*\]}\]\n"
    } else {
        # each scan port belongs to one phase, and no port path crosses phases
        foreach from {0 1 2 3} {
            foreach to {0 1 2 3} {
                if {$from != $to} {
                    append ports "set_false_path -from \[get_clocks shift_clk$from\] -to \[get_clocks shift_clk$to\]\n"
                }
            }
        }
    }
    write_text $flat_dir/ports.sdc $ports
}
read_checked $flat_dir/ports.sdc
read_parasitics

# worst slack of each class, with the pin where the worst path ends
proc worst {direction patterns side} {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {![llength $found] || $slack < [lindex $found 0]} {
            set pin [get_property $path endpoint]
            set start [get_property [get_property $path startpoint] full_name]
            set found [list $slack "$start>[get_full_name $pin]"]
        }
    }
    if {![llength $found]} {
        return {untimed -}
    }
    return $found
}

# Every port delay here is a number that includes its clock's latency, so no
# clock path is common to a port path's launch and capture. In the flat
# netlist OpenSTA still credits the reconvergence pessimism of a shift
# phase's generated source path through the divider to such a path (3.4 ps
# at SS on a one-flop divider between two BUFx4). The model's output arcs
# are measured arrivals, which carry no such credit, so the flat session of
# shift mode judges its output classes without it. Its input classes keep
# it, since the model's input checks come from write_timing_model, whose
# treatment of the credit was not measured; each class prints the other
# figure too.
set results {}
foreach {class direction patterns clock} $classes {
    if {$view eq "flat" && $mode eq "shift"} {
        set crpr_states [expr {$direction eq "output" ? {0 1} : {1 0}}]
    } else {
        set crpr_states {1}
    }
    foreach side {max min} {
        if {$mode eq "func" && $class eq "scan_outputs" && $side eq "max"} continue
        set figures {}
        foreach state $crpr_states {
            set ::sta_crpr_enabled $state
            lassign [worst $direction $patterns $side] slack path
            if {$slack ne "untimed"} {
                set slack [format %.1f $slack]
            }
            lappend figures $slack $path
        }
        set ::sta_crpr_enabled 1
        lassign $figures slack path
        lappend results [list $class [dict get {max setup min hold} $side] $slack $path]
        set credited ""
        if {[llength $figures] > 2} {
            set credited [format ", %s ps %s the reconvergence credit" [lindex $figures 2] [expr {[lindex $crpr_states 1] ? "with" : "without"}]]
        }
        puts "top_model: $view $mode $corner $class [dict get {max setup min hold} $side] $slack ps ($path)$credited"
    }
}
set lines [lmap result $results {join $result " "}]
write_text $out/$view.txt [join $lines "\n"]
if {$view eq "flat"} {
    foreach result $results {
        if {[lindex $result 2] eq "untimed"} {
            error "top_model: flat $mode $corner [lindex $result 0] [lindex $result 1] is untimed"
        }
    }
    puts "top_model: flat $mode $corner written to $out/flat.txt"
    exit 0
}

# against flat timing, within the tolerance that the specification states
set source [open doc/specification.rst]
set specification [read $source]
close $source
if {![regexp {tolerance of ([0-9.]+) ps} $specification -> tolerance]} {
    error "top_model: no tolerance found in doc/specification.rst"
}
set source [open $flat_dir/flat.txt]
set flat {}
foreach line [split [string trim [read $source]] "\n"] {
    if {[llength $line] != 4} {
        error "top_model: unparsed line '$line' in $flat_dir/flat.txt"
    }
    dict set flat [lindex $line 0],[lindex $line 1] [lindex $line 2]
}
close $source
if {[dict size $flat] != [llength $results]} {
    error "top_model: $flat_dir/flat.txt holds [dict size $flat] results, the model [llength $results]"
}
# CLASSES, if given, limits the judgement to those classes
set judged [setting CLASSES ""]
set misses {}
set compared 0
foreach result $results {
    lassign $result class check slack path
    if {[llength $judged] && $class ni $judged} continue
    incr compared
    if {![dict exists $flat $class,$check]} {
        error "top_model: $flat_dir/flat.txt has no $class $check"
    }
    set reference [dict get $flat $class,$check]
    if {$slack eq "untimed"} {
        set verdict "MISS, untimed in the model"
        lappend misses "$class $check"
    } else {
        set difference [expr {$slack - $reference}]
        set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "MISS"}]
        if {$verdict ne "agrees"} {
            lappend misses "$class $check"
        }
        set verdict [format "%s, model %+.1f ps" $verdict $difference]
    }
    puts [format "top_model: %s %s %-22s %-5s flat %8s ps, model %8s ps, %s" $mode $corner $class $check $reference $slack $verdict]
}
if {[llength $misses]} {
    puts "top_model: FAIL $mode $corner, [llength $misses] of $compared outside $tolerance ps: [join $misses {, }]"
    exit 1
}
if {!$compared} {
    error "top_model: none of the classes $judged in $mode"
}
puts "top_model: PASS $mode $corner, $compared class checks within $tolerance ps of flat timing"
