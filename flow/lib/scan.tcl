# Each flip-flop becomes its scan twin in place, with SE on the scan enable
# and SI open until the chains are stitched after global placement. Instances
# that match a pattern in plain keep their master.
proc swap_scan_flops {enable {plain {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable] getNet]
    set count 0
    foreach {flop scan_flop} $::scan_twin {
        set twin($flop) [$db findMaster $scan_flop]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![info exists twin($master)]} continue
        set name [$inst getName]
        set keep 0
        foreach pattern $plain {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {$keep} continue
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin($master) $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    puts "scan: $count flip-flops swapped for their scan twins"
    return $count
}
