# usage: DESIGN=database NETLIST=file openroad -no_init -exit scripts/checks/netlist.tcl
# Taps, fill and decaps have no logic and no Liberty, so they are left out.
if {![file exists $::env(DESIGN)]} {
    error "netlist: $::env(DESIGN) is missing"
}
read_db $::env(DESIGN)
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
