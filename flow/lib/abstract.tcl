source flow/lib/stage.tcl
read_db $out/6_final.odb

# Every layer that the tile uses is blocked over its whole outline, so the top
# routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $out/views/$design.lef.tmp
file rename -force $out/views/$design.lef.tmp $out/views/$design.lef
