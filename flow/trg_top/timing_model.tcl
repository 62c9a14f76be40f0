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

# The driving cell on the tile's inputs is left out, because the model would
# count its delay into every arc and the top drives these pins itself.
set source [open constraints/trg_tile.func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
if {[llength $lines] - [llength $kept] != 1} {
    error "timing model: expected one set_driving_cell in constraints/trg_tile.func.sdc"
}
set lib $::env(TILE_LIB)
file mkdir [file dirname $lib]
set sdc [file rootname $lib].sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $sdc

source $platform/setRC.tcl
estimate_parasitics -placement
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name trg_tile_$corner -cell_name trg_tile $lib.tmp

# The tile's set_max_delay on cfg_* cannot be written into a model, which
# carries the whole route inside the tile as a setup time against clk instead,
# so that the top would check it a second time against its own bound to the
# pin. The setup arcs of cfg_* are set to zero. They are kept, because the
# timer accepts a set_max_delay -to a macro pin only where the pin has a check.
set source [open $lib.tmp]
set lines [split [read $source] "\n"]
close $source
set config_pin 0
set config_pins 0
set zeroed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set config_pin [string match cfg_* $pin]
        incr config_pins $config_pin
    } elseif {$config_pin && [regexp {^\s*timing_type : (\S+);} $line -> type] && $type ne "setup_rising"} {
        error "timing model: $pin has a $type arc"
    } elseif {$config_pin && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        set line "${head}0.0$tail"
        incr zeroed
    }
    lappend edited $line
}
if {!$config_pins || $zeroed != 2 * $config_pins} {
    error "timing model: $zeroed setup values zeroed on $config_pins cfg_* pins"
}
set target [open $lib.tmp w]
puts -nonewline $target [join $edited "\n"]
close $target
file rename -force $lib.tmp $lib
puts "timing model: setup of $config_pins cfg_* pins set to zero"
puts "timing model: $lib at $corner"
