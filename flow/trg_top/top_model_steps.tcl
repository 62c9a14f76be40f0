source flow/lib/model_config.tcl

# lines of an SDC, with the expected number of matches of each pattern
proc take_lines {lines pattern count what} {
    set found [lsearch -all -regexp $lines $pattern]
    if {[llength $found] != $count} {
        error "top model: expected $count $what, found [llength $found]"
    }
    return [lsearch -all -inline -not -regexp $lines $pattern]
}

# Model constraints from the func SDC
#
# write_timing_model keeps no case analysis and no mode, so one model carries
# both modes: test_mode and scan_en are left free, and both the functional
# clocks and the shift phases reach the registers. It makes check and
# clock-to-output arcs only for clocks whose source is a port of the block,
# and the phases are generated on the divider's buffers. Each phase is
# therefore defined on test_clk as well, so that its arcs are written against
# that pin. The driving cell, whose delay would be counted into every arc, the
# derates, which the chip applies to the model's arcs itself, and the output
# load, which the chip's own load on the model's pins replaces, are left out.
# So are the func bounds on the scan ports, which would hold their shift arcs
# to the func bound, and the bound to the tiles' cfg_* pins, which are module
# pins once the tiles are linked in and which no port path passes.
proc model_constraints {sdc model_sdc} {
    set source [open $sdc]
    set lines [split [read $source] "\n"]
    close $source
    set lines [take_lines $lines {^set_(driving_cell|timing_derate|load) } 4 "driving cell, derate and load lines"]
    set lines [take_lines $lines {^set_case_analysis 0 \[get_ports (test_mode|scan_en)\]$} 2 "case analysis lines"]
    set lines [take_lines $lines {^set_max_delay 2850 -ignore_clock_latency -from \$scan_inputs$|^set_false_path -hold -from \$scan_inputs$|^set_false_path -setup -to \$scan_outputs$} 3 "scan port bounds"]
    set lines [take_lines $lines {^set_max_delay 903 -ignore_clock_latency -to \$tile_config$} 1 "configuration bounds"]
    set found [lsearch -all -regexp $lines {^\s+-edges \[lindex \$phase_edges \$phase\] \[get_pins u_shift_clocks\.u_phase\$phase\.u_cell/Y\]$}]
    if {[llength $found] != 1} {
        error "top model: expected one definition of the shift phases in $sdc"
    }
    set index [lindex $found 0]
    set lines [lreplace $lines $index $index \
        {        -edges [lindex $phase_edges $phase] -add -master_clock test_clk [list [get_pins u_shift_clocks.u_phase$phase.u_cell/Y] [get_ports test_clk]]}]
    set target [open $model_sdc w]
    puts $target [join $lines "\n"]
    close $target
}

# Liberty edits applied in order to the written model
proc limit_top_inputs {lib} {
    limit_input_transition $lib 320
}
set model_edits {limit_top_inputs}
