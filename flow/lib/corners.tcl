# Slow and fast corners in one session, so that repair holds at both. The port
# budgets count from the mean clock arrival only once the tree is built.
proc open_stage_corners {odb {tree_built 1}} {
    define_corners slow fast
    foreach vt {LVT SLVT} {
        foreach lib [kit_libs $vt SS] {
            read_liberty -corner slow $lib
        }
        foreach lib [kit_libs $vt FF] {
            read_liberty -corner fast $lib
        }
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_db $odb
    set ::clock_tree_built $tree_built
    read_constraints $::sdc_func
    release_scan_enable
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
    set_dont_use $::place_dont_use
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
