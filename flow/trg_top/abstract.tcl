set_thread_count $::env(THREADS)
read_db $::env(TILE_DB)

# every layer that the tile uses is blocked over its whole outline, so the top
# routes over it on M7 only
set lef $::env(TILE_LEF)
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef.tmp
file rename -force $lef.tmp $lef

set die [[ord::get_db_block] getDieArea]
set units [expr {double([[ord::get_db_block] getDefUnits])}]
puts [format "abstract: trg_tile %.3f x %.3f um from %s" \
    [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] $::env(TILE_DB)]
