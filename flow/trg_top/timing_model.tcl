source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
read_db $::env(TILE_DB)

# A tile with its clock tree is modelled with propagated clocks, so that the
# arcs carry the insertion delay that the top's tree balances against.
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}

# The model leaves out the driving cell, whose delay it would count into every
# arc, the derates, which the top applies to the model's arcs itself, and the
# output load, which the top's load axis adds, as the tile's hand-off views do.
set source [open constraints/trg_tile.func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^set_(driving_cell|timing_derate|load) }]
if {[llength $lines] - [llength $kept] != 4} {
    error "timing model: expected one set_driving_cell, two set_timing_derate and one set_load line in constraints/trg_tile.func.sdc"
}
# The scan ports keep their setup arcs, which the func SDC drops, so that
# the top's flow times the scan routes into the tiles in shift mode. Without
# them the routes to tiles 4 to 7 were left unbuffered (make signoff run 1).
set scan_setup {^set_false_path -setup -(from \$scan_inputs|to \$scan_outputs)$}
if {[llength [lsearch -all -regexp $kept $scan_setup]] != 2} {
    error "timing model: expected the two scan port setup exceptions in constraints/trg_tile.func.sdc"
}
set kept [lsearch -all -inline -not -regexp $kept $scan_setup]
set lib $::env(TILE_LIB)
file mkdir [file dirname $lib]
set sdc [file rootname $lib].sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $sdc

# a routed tile brings its extracted parasitics, an earlier one is estimated
set spef [file rootname $::env(TILE_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is left free, as in the hand-off views, so that the model keeps the
# scan_in and scan_out arcs on which the top repairs shift hold
set scan_port [get_ports scan_en]
unset_case_analysis $scan_port
set_input_delay {*}[at_mean_arrival clk] 0 $scan_port
set_false_path -setup -from $scan_port

source flow/lib/model_config.tcl
write_level_model trg_tile $corner $lib.tmp
zero_config_setup $lib.tmp
limit_input_transition $lib.tmp 320
file rename -force $lib.tmp $lib
puts "timing model: $lib at $corner"
