include = "signoff/trg_tile.limits.toml"
design = "designs/trg_tile.json"

[files]
synth = "build/trg_tile/1_synth.v"
odb = "build/trg_tile/6_final.odb"
gds = "build/trg_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"
