# Chains are cut from the placement. The scan flip-flops are split north to
# south into one band per chain, and each band into stripes that are walked
# alternately west and east. With an even number of stripes every chain starts
# and ends at the east edge, beside its ports. Chain lengths differ by one at
# most.
proc stitch_scan_chains {inputs outputs stripes buffer} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]
    set chains [llength $inputs]
    if {$stripes % 2} {
        error "scan: $stripes stripes would end a chain at the west edge"
    }

    # the tie cell that held the unstitched outputs low
    set tie_nets {}
    foreach output $outputs {
        set bterm [$block findBTerm $output]
        if {[$bterm getNet] ne "NULL"} {
            dict set tie_nets [[$bterm getNet] getName] [$bterm getNet]
            $bterm disconnect
        }
    }
    dict for {name net} $tie_nets {
        if {[llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set size [llength $band]
        set order {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set part [lrange $band [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
            set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
            lappend order {*}[lsort -integer $direction -index 1 $part]
        }

        set input [$block findBTerm [lindex $inputs $chain]]
        set previous [port_buffer $input $buffer scan_in_buffer_$chain]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        set output [$block findBTerm [lindex $outputs $chain]]
        set output_net [odb::dbNet_create $block [$output getName]]
        $output connect $output_net
        set last_buffer [port_buffer $output $buffer scan_out_buffer_$chain]
        [$last_buffer findITerm A] connect $previous
        puts "scan: chain $chain from [$input getName] to [$output getName], $size flip-flops"
    }
}

# A buffer beside a port pin, inside the core. For an input it is put between
# the port and its loads and its output net is returned. For an output it
# drives the port and the buffer is returned, its input still open.
proc port_buffer {bterm master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set port_net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block ${name}_out]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $inner
        return $inner
    }
    [$inst findITerm Y] connect $port_net
    return $inst
}

# The flow times scan_en as an ordinary input once the chains are stitched, so
# that repair buffers the enable and sees the shift paths for hold. Sign-off
# holds it by case analysis in each mode. The enable settles over idle shift
# cycles before a capture, so its own setup is not timed here.
proc release_scan_enable {} {
    set port [get_ports $::scan_enable]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival $::clock_pin] 0 $port
    set_false_path -setup -from $port
}
