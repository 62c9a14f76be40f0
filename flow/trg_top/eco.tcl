source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/5_2_route.odb

# Post-route ECO on extracted parasitics. The tree is balanced and the hold
# repair sized on placement parasitics, and extraction reads the routed trunk
# faster than that estimate, so the last setup, hold, slew and capacitance
# misses are mended here on the routed database: repair on the extracted
# parasitics of both corners, legalise only new and resized cells, and reroute
# only the nets whose pins changed or moved.

# The routed database's parasitics come from a session of their own
# (extract.tcl), since extraction drops the router's patches.
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_2_route.spef
}
report_corners 5_3_eco.before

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

lassign [eco_snapshot] insts_before nets_before
set block [ord::get_db_block]

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

# Cells that the repair left as they were are locked while the new and
# resized ones are legalised.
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

# Wires go from every net whose pins changed, or whose cells were resized or
# moved, so that the router connects them afresh.
lassign [eco_snapshot] insts_after nets_after
set changed_insts {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        dict set changed_insts $name 1
    }
}
set destroyed 0
dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$touched} {
        foreach pin $pins {
            if {[dict exists $changed_insts [file dirname $pin]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $changed_insts] instances new, resized or moved; wires of $destroyed nets removed"

global_route -end_incremental -congestion_report_file $out/reports/5_3_eco_congestion.rpt
global_connect
check_supplies

# The router can stop with DRT-1231 on a pin whose net the ECO did not touch,
# when a new neighbour takes the access point that its old wire ends on. That
# net's wire is then removed too and the routing run again, three times at
# most.
set_routing_layers -signal M2-$top_routing_layer
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -save_guide_updates -verbose 1} message]} {
        break
    }
    # the message names the pin only in the log, which it reaches at once
    set log $out/logs/5_3_eco.log
    set found ""
    if {$message eq "DRT-1231" && [file exists $log]} {
        catch {set found [exec grep -o {Pin [^ ]* does not have access point} $log | tail -1]}
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $found -> pin]} {
        error "eco: detailed routing stopped: $message"
    }
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: detailed routing stopped on $pin, whose instance is not found: $message"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: routing attempt $attempt stopped on $pin without access point; wire of [$net getName] removed"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set source [open $out/reports/5_3_eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $source]]]
close $source
puts "eco: $markers violations after detailed routing"
if {$markers} {
    write_db $out/5_3_eco.failed.odb
    error "ECO routing left $markers violations, database in 5_3_eco.failed.odb"
}

check_slvt
save_stage 5_3_eco
estimate_parasitics -global_routing
report_stage 5_3_eco
report_latencies 5_3_eco
