# Slow and fast corners in one session, each with its own tile model, in
# func mode unless shift is named.
proc open_stage_corners {odb {tree_built 1} {mode func}} {
    define_corners slow fast
    foreach vt {LVT SLVT} {
        foreach lib [kit_libs $vt SS] {
            read_liberty -corner slow $lib
        }
        foreach lib [kit_libs $vt FF] {
            read_liberty -corner fast $lib
        }
    }
    foreach lib $::macro_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::macro_libs_fast {
        read_liberty -corner fast $lib
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_db $odb
    set ::clock_tree_built $tree_built
    if {$mode eq "func"} {
        read_constraints $::sdc_func
        release_scan_enable
    } else {
        read_constraints $::sdc_shift
    }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
    set_dont_use $::place_dont_use
}

# Once the chains are stitched, scan_en is timed as an ordinary input, so that
# repair buffers it and sees the shift paths for hold. The enable settles over
# idle shift cycles before a capture, so its own setup is not timed here.
proc release_scan_enable {} {
    set port [get_ports $::scan_enable]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival smp_clk] 0 $port
    set_false_path -setup -from $port
}

proc report_corners {name} {
    set file $::out/reports/$name.corners.rpt
    close [open $file w]
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $file
        report_clock_latency -scenes $corner -digits 1 >> $file
    }
    report_tns -digits 1 >> $file
}

# The clock root of a flip-flop (sample or apb), traced from its clock pin up
# through clock gates, buffers and inverters to the output of a root mux.
proc clock_root {inst} {
    set block [ord::get_db_block]
    set roots {}
    foreach {root cell} {sample u_smp_root.u_cell apb u_apb_root.u_cell} {
        dict set roots [[[[$block findInst $cell] findITerm Y] getNet] getName] $root
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[dict exists $roots [$net getName]]} {
            return [dict get $roots [$net getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    error "[$inst getName] traces to no clock root"
}

# The tile's own insertion delay at a corner, from the clock tree paths of its
# model, as the mean of the early and late rising values (ps).
proc tile_insertion {corner} {
    set lib [lindex [expr {$corner eq "slow" ? $::macro_libs : $::macro_libs_fast}] 0]
    set source [open $lib]
    set text [read $source]
    close $source
    set values {}
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
            error "no $type in $lib"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# Mean clock arrival (ps) at the top's own sample flip-flops, leaving out the
# few on the trunk taps, and at the tiles' leaves.
proc sample_latencies {corner} {
    set own {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] smp_clk] {
        if {[string match lane*.u_clock.* [get_full_name $pin]]} continue
        lappend own [expr {[dict get $corners $corner] * 1e12}]
    }
    set leaves {}
    for {set tile 0} {$tile < 8} {incr tile} {
        set vertex [lindex [[get_pins u_tile$tile/clk] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] smp_clk $corner]
        lappend leaves [expr {$arrival * 1e12 + [tile_insertion $corner]}]
    }
    list [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}] $own $leaves
}

proc report_latencies {name} {
    set file [open $::out/reports/$name.clocks.rpt w]
    puts $file "corner  registers                 count   min ps   mean ps   max ps"
    foreach corner {slow fast} {
        lassign [sample_latencies $corner] own_mean leaves_mean own leaves
        foreach {label values} [list "own sample flip-flops" $own "tile leaves (pin + model)" $leaves] {
            puts $file [format "%-7s %-25s %5d %8.1f %9.1f %8.1f" $corner $label [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
        set apb {}
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] apb_pclk] {
            lappend apb [expr {[dict get $corners $corner] * 1e12}]
        }
        puts $file [format "%-7s %-25s %5d %8.1f %9.1f %8.1f" $corner "own apb flip-flops" [llength $apb] \
            [tcl::mathfunc::min {*}$apb] [expr {[tcl::mathop::+ {*}$apb] / [llength $apb]}] [tcl::mathfunc::max {*}$apb]]
        puts $file [format "%-7s own sample mean less tile leaves mean: %.1f ps" $corner [expr {$own_mean - $leaves_mean}]]
    }
    close $file
}
