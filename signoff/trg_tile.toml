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

# port budgets of the tile, derived from the top's in constraints/trg_tile.func.sdc
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [-0.025, 0.475]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [-0.040, 0.250]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [-0.040, 0.600]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[crossing]]
scheme = "static"
from = ["cfg_*"]
reason = "the top's APB registers, written only while the lane is disarmed and no sooner than the fifth sample edge after the disarm, the limit of Tartan-TRG interface, section Requests that meet, so the root clock gate is closed, with a restart of 16 cycles after every arm, and no edge of clk samples a changing value outside a sample reset and its restart, where section Status reads leaves a disarmed lane's status free"
