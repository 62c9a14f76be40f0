# usage: ODB=database [TILE_MW=19.9] openroad -no_init -exit scripts/tile_grid_drop.tcl
# Static drop on VDD of the top's grid with only the eight tiles drawing
# current, each at TILE_MW milliwatts, fed over the grid's M9 pins. An aid
# for sizing the grid on a floorplan, not a sign-off figure: the top's own
# cells are removed, since before placement they are not yet on the rails.
# Layer and via resistances are the kit's figures per square and per cut.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    error "tile_grid_drop: set ODB to an existing database"
}
set tile_watts [expr {([info exists ::env(TILE_MW)] ? $::env(TILE_MW) : 19.9) / 1000.0}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tiles 0
foreach inst [$block getInsts] {
    if {[string match u_tile* [$inst getName]]} {
        incr tiles
    } else {
        odb::dbInst_destroy $inst
    }
}
if {$tiles != 8} {
    error "tile_grid_drop: $tiles tiles in $::env(ODB), expected 8"
}
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    psm::set_inst_power $inst [sta::cmd_scene] $tile_watts
}
analyze_power_grid -net VDD
