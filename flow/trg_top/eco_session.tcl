# Session and procedures shared by the post-route ECO rounds (eco.tcl and
# eco_final.tcl). The caller sources stage.tcl and corners.tcl and sets
# eco_input to the routed stage whose database and extraction it reads.

# Both modes share the session, each at both corners, in place of
# open_stage_corners. The timer drops an unnamed default mode with its SDC once
# a second mode is made, and the parasitic estimator keeps RC only for the
# scenes that exist when setRC.tcl is read (adding two later aborted the hold
# repair), so all four scenes are made before anything else is read. set_mode
# makes a mode but does not return to one that exists, so the command mode is
# chosen by its scene (sta::set_cmd_scene).
set_mode func
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs {*}[kit_libs $vt $kit_corner]
    }
    lappend libs {*}[expr {$corner eq "slow" ? $macro_libs : $macro_libs_fast}]
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    set scene_libs($corner) $libs
}
set_mode shift
foreach corner {slow fast} {
    define_scene ${corner}_shift -mode shift -liberty $scene_libs($corner)
}
sta::set_cmd_scene [sta::find_scene slow]

# The routed database's parasitics come from a session of their own
# (extract.tcl), since extraction drops the router's patches.
proc read_eco_parasitics {} {
    foreach scene {slow fast slow_shift fast_shift} {
        read_spef -corner $scene $::out/$::eco_input.spef
    }
}

# The port delays count from the register nearest the mean clock arrival
# (at_mean_arrival), which the SDC picks from the timing at the moment it is
# read. Sign-off reads the extraction first and picks at each corner alone
# (evt_data[81]_reg for the sample clock at FF in make signoff run 8). With
# the SDC read before the extraction, this session read the lane inputs'
# hold at FF 21 ps better than sign-off on run 8's final database (+19.8 ps
# against -1.2 ps into u_tile5/smp_data[47]); with the extraction read
# first, -2.7 ps. With eco_parasitics_first set, the session reads the
# extraction before the SDC. The first round leaves it unset: its clock
# balance moves the registers after the SDC is read, and its margins and
# APB output padding were set on the older reading.
if {![info exists eco_parasitics_first]} {
    set eco_parasitics_first 0
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $out/$eco_input.odb
if {$eco_parasitics_first} {
    read_eco_parasitics
}
set clock_tree_built 1
read_constraints $sdc_func
release_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use $place_dont_use
if {!$eco_parasitics_first} {
    read_eco_parasitics
}

# every instance's master and place, and every net's pins
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    list $insts $nets
}

# worst and total negative slack of every scene
proc report_modes {name scenes} {
    set file [open $::out/reports/$name.modes.rpt w]
    puts $file "scene        setup ps   setup tns ps    hold ps   hold tns ps"
    foreach scene $scenes {
        set values {}
        foreach side {max min} {
            set found [sta::find_scene $scene]
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
        }
        puts $file [format "%-10s %10.1f %14.1f %10.1f %13.1f" $scene {*}$values]
    }
    close $file
    report_checks -path_delay min -group_path_count 5 -format end >> $::out/reports/$name.modes.rpt
}

# an instance's location in microns
proc inst_location {cell} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set units [expr {double([[ord::get_db_block] getDefUnits])}]
    list [expr {$x / $units}] [expr {$y / $units}]
}

proc func_setup_slack {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}

# shift mode
# Its SDC is read once func is repaired, into the shift scenes, so that the
# hold repair keeps func setup in view. The SDC helper refuses a second input
# delay with a reference pin on one port, across modes too, so its record of
# the func delays is cleared first.
proc read_shift_constraints {report} {
    sta::set_cmd_scene [sta::find_scene slow_shift]

    set ::clock_arrival::referenced {}
    sta::redirect_string_begin
    set failed [catch {read_sdc $::sdc_shift} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    if {[regexp -all -line {^\[WARNING STA-\d+\]} $text]} {
        error "$::sdc_shift: warnings while reading"
    }
    report_modes $report {slow fast slow_shift fast_shift}
}

# Cells that the repair left as they were are locked while the new and
# resized ones are legalised.
proc legalise_changed {insts_before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} continue
        if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Every signal wire is removed and the design routed afresh on the guides
# that global routing keeps. Routing only the nets whose pins changed left the
# router without an access point on untouched neighbours' pins (DRT-1231), and
# a second routing in the same session left 432 shorts and spacing markers
# (top flow run 7's database).
# With nets_before given, a clock net whose pins and whose cells are all as
# they were keeps its wires, so that the clock balance that the extraction
# read holds. Routed afresh in make signoff run 5, the second round moved the
# clock pins of tiles 4 to 7 about 40 ps earlier at SS and spread the eight
# over 50.4 ps, against 20.0 ps on the first round's extraction.
proc reroute {stage insts_before {nets_before {}}} {
    set block [ord::get_db_block]
    lassign [eco_snapshot] insts_after nets_after
    set changed 0
    set moved {}
    dict for {name state} $insts_after {
        if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
            incr changed
            dict set moved $name 1
        }
    }
    set destroyed 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [dict size $nets_before]} {
            set name [$net getName]
            set same [expr {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]}]
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set same 0
                }
            }
            if {$same} {
                incr kept
                continue
            }
        }
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: $changed instances new, resized or moved; wires of $destroyed nets removed, of $kept clock nets kept"

    global_route -end_incremental -congestion_report_file $::out/reports/${stage}_congestion.rpt
    global_connect
    check_supplies

    set_routing_layers -signal M2-$::top_routing_layer
    detailed_route -output_drc $::out/reports/${stage}_drc.rpt -save_guide_updates -verbose 1
    set source [open $::out/reports/${stage}_drc.rpt]
    set markers [llength [regexp -all -inline -line {^violation type} [read $source]]]
    close $source
    puts "eco: $markers violations after detailed routing"
    if {$markers} {
        write_db $::out/$stage.failed.odb
        error "ECO routing left $markers violations, database in $stage.failed.odb"
    }

    check_slvt
    save_stage $stage
    estimate_parasitics -global_routing
    report_stage $stage
    report_latencies $stage
}
