source flow/lib/kit.tcl
source flow/trg_top/top_model_steps.tcl
set corner $::env(CORNER)
set lib $::env(TOP_LIB)

# both levels, each tile timed from its own netlist and parasitics
foreach vt {LVT SLVT} {
    foreach kit_lib [kit_libs $vt $corner] {
        read_liberty $kit_lib
    }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trg_top
read_spef $::env(TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $::env(TILE_SPEF)
}

set model_sdc [file rootname $lib].sdc
model_constraints constraints/trg_top.func.sdc $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $lib]
write_level_model trg_top $corner $lib.tmp
foreach step $model_edits {
    $step $lib.tmp
}
file rename -force $lib.tmp $lib
puts "top model: $lib"
