source flow/lib/stage.tcl
source flow/lib/stitch.tcl
set corner $::env(CORNER)
set views $out/views

foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

# The model leaves out the driving cell, whose delay it would count into every
# arc, the derates, which the top applies to the model's arcs itself, and the
# output load. In an OpenROAD session the writer kept that load in its
# arrivals and its load axis added the top's load on top of it (5.5 ps at FF
# in make signoff run 10's views).
set source [open $sdc_func]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^set_(driving_cell|timing_derate|load) }]
if {[llength $lines] - [llength $kept] != 4} {
    error "views: expected one set_driving_cell, two set_timing_derate and one set_load line in $sdc_func"
}
# It keeps the scan ports' setup arcs, which the func SDC drops, so that the
# top times scan_in setup in shift mode and bounds it in func mode.
set scan_setup {^set_false_path -setup -(from \$scan_inputs|to \$scan_outputs)$}
if {[llength [lsearch -all -regexp $kept $scan_setup]] != 2 && $design eq "trg_tile"} {
    error "views: expected the two scan port setup exceptions in $sdc_func"
}
set kept [lsearch -all -inline -not -regexp $kept $scan_setup]
set model_sdc $views/model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_constraints $model_sdc

# scan_en is left free, so that the model keeps the scan_in and scan_out arcs
# that the top times in shift mode
release_scan_enable

source flow/lib/model_config.tcl
write_level_model $design $corner $views/${design}_$corner.lib.tmp
if {$design eq "trg_tile"} {
    zero_config_setup $views/${design}_$corner.lib.tmp
    limit_input_transition $views/${design}_$corner.lib.tmp 320
}
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"
