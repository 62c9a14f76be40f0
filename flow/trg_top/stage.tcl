source flow/lib/stage.tcl

# the tile's abstract and timing view join the kit, since the top's
# databases hold the tile as a macro
proc read_kit {} {
    foreach vt {LVT SLVT} {
        foreach lib [kit_libs $vt SS] {
            read_liberty $lib
        }
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# Open scan inputs are left out until the chains are stitched. In func mode
# the scan outputs have no setup check by the SDC's own exception, and the
# forwarded shift phase is static and timed in shift mode only.
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} continue
        if {[string match */SI $pin] || [string match {scan_out\[*\]} $pin] || $pin eq "shift_clk0_out"} continue
        lappend pins $pin
    }
    if {[llength $pins]} {
        error "[llength $pins] unconstrained endpoints: [lrange $pins 0 9]"
    }
}

# The clock stage names each buffer's output net after the buffer. A netlist
# reader refuses a cell and a net of one name, and a SPEF reader takes such a
# net's nodes for the cell's pins, so those nets take a suffix once routed.
proc separate_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}
