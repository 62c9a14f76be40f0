# usage: LEVEL=trg_tile DESIGN=database MODE=func|shift VCD=file SCOPE=bench/instance OUT=folder
#        [TILE_LOADS=tile maps folder, at the top]
#        KIT_LIB_DIR=build/lib/asap7 openroad -no_init -exit scripts/checks/ir_maps.tcl
#        MODE=compare OUT=folder openroad -no_init -exit scripts/checks/ir_maps.tcl
# One mode a session, each with its own SDC and activity. The map of each
# rail is its voltage file, one row per cell supply pin.
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

# the shift load must be the lower one on both rails
if {$mode eq "compare"} {
    foreach each {func shift} {
        set file $out/$each.txt
        if {![file exists $file]} {
            error "ir_maps: $file is missing"
        }
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^(\w+) power_w (\S+) drop_mv (\S+)$} $line -> net watts drop]} {
                set result($each,$net) $drop
                set load($each) $watts
            }
        }
        close $handle
    }
    set higher {}
    foreach net {VDD VSS} {
        foreach each {func shift} {
            if {![info exists result($each,$net)]} {
                error "ir_maps: no $net drop in $out/$each.txt"
            }
        }
        puts [format "ir_maps: %s func %.2f mV, shift %.2f mV" $net $result(func,$net) $result(shift,$net)]
        if {$result(shift,$net) >= $result(func,$net)} {
            lappend higher $net
        }
    }
    puts [format "ir_maps: load func %.2f mW, shift %.2f mW" [expr {1e3 * $load(func)}] [expr {1e3 * $load(shift)}]]
    if {[llength $higher]} {
        puts "ir_maps: FAIL, shift drops at least as far as func on $higher"
        exit 1
    }
    puts "ir_maps: PASS, shift drops less than func on both rails"
    exit 0
}

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set sdc [set sdc_$mode]
foreach file [list $::env(DESIGN) $::env(VCD) $sdc] {
    if {![file exists $file]} {
        error "ir_maps: $file is missing"
    }
}

foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt TT] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty [string map {_SS.lib _TT.lib} $lib]
}
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $sdc
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 20 [all_clocks]
    puts "ir_maps: no clock tree, so ideal clocks with a 20 ps edge and no clock network"
}
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
read_vcd -scope $::env(SCOPE) $::env(VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "ir_maps: no annotation count in '$annotation'"
}
if {$annotated < 0.95 * ($annotated + $unannotated)} {
    error "ir_maps: activity on only $annotated of [expr {$annotated + $unannotated}] pins"
}

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "ir_maps: no total in the power report"
}

# At the top, each tile draws its own measured load of the same mode, from
# the tile's maps (TILE_LOADS, the tile's output folder), as a current over
# its supply pins; the tile's timing view carries no power.
if {$::env(LEVEL) eq "trg_top"} {
    if {![info exists ::env(TILE_LOADS)]} {
        error "ir_maps: the top needs TILE_LOADS, the tile's maps folder"
    }
    set tile_file $::env(TILE_LOADS)/$mode.txt
    if {![file exists $tile_file]} {
        error "ir_maps: $tile_file is missing"
    }
    set handle [open $tile_file]
    set tile_text [read $handle]
    close $handle
    if {![regexp -line {^VDD power_w (\S+) drop_mv} $tile_text -> tile_watts]} {
        error "ir_maps: no VDD load in $tile_file"
    }
    set tiles 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "trg_tile"} continue
        psm::set_inst_power $inst [sta::cmd_scene] $tile_watts
        incr tiles
    }
    if {$tiles != 8} {
        error "ir_maps: $tiles tiles in $::env(DESIGN), expected 8"
    }
    puts [format "ir_maps: %s top's own cells %.2f mW, each tile %.2f mW" $mode [expr {1e3 * $watts}] [expr {1e3 * $tile_watts}]]
    set watts [expr {$watts + $tiles * $tile_watts}]
}

# static drop of each rail, fed over the top layer of the grid
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021) at the top, whose mesh lies on them. They take the values of the
# kit's extraction rules.
if {$::env(LEVEL) eq "trg_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $out/$mode.txt w]
foreach net {VDD VSS} {
    set map $out/${mode}_$net.csv
    analyze_power_grid -net $net -voltage_file $map -source_type FULL
    set handle [open $map]
    gets $handle
    set worst 0.0
    set rows 0
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
        }
        incr rows
    }
    close $handle
    if {$rows == 0} {
        error "ir_maps: $map is empty"
    }
    puts $summary "$net power_w $watts drop_mv [expr {1e3 * $worst}]"
    puts [format "ir_maps: %s %s %.2f mW, worst drop %.2f mV (%.2f%% of %.2f V), %.2f%% at 1.25 times the load" \
        $mode $net [expr {1e3 * $watts}] [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply \
        [expr {125 * $worst / $supply}]]
}
close $summary
