include = "signoff/trg_top.limits.toml"
design = "designs/trg_top.json"

[files]
synth = "build/trg_top/1_synth.v"
odb = "build/trg_top/6_final.odb"
gds = "build/trg_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.shift.sdc"]

[[macro]]
name = "trg_tile"
lef = "build/trg_tile/views/trg_tile.lef"
gds = "build/trg_tile/6_final.gds"
lib = { slow = "build/trg_tile/views/trg_tile_SS.lib", typical = "build/trg_tile/views/trg_tile_TT.lib", fast = "build/trg_tile/views/trg_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by placement after synthesis"
