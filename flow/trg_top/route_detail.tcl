source flow/trg_top/stage.tcl
open_stage $out/5_1_global_route.odb

set_routing_layers -signal M2-$top_routing_layer
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -save_guide_updates -verbose 1
set source [open $out/reports/5_2_route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $source]]]
close $source
puts "route: $markers violations after detailed routing"
if {$markers} {
    write_db $out/5_2_route.failed.odb
    error "detailed routing left $markers violations, database in 5_2_route.failed.odb"
}

puts "route: [separate_net_names] nets renamed apart from their drivers"
save_stage 5_2_route
