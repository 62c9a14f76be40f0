source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
read_db $::env(TILE_DB)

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

write_timing_model -library_name trg_tile_$corner -cell_name trg_tile $lib.tmp
file rename -force $lib.tmp $lib
puts "timing model: $lib at $corner"
