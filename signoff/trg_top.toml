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

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_clock.arm_reg", "merge_enable_reg", "u_status.acknowledge_reg", "u_status.request_reg"]
reason = "each arm bit, the merge enable and the status request and acknowledge cross as one bit into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_apb_smp_reset_sync.u_release0", "u_apb_smp_reset_sync.u_release1", "u_smp_reset_sync.u_release0", "u_smp_reset_sync.u_release1"]
reason = "the sample reset clears its two synchronisers, one in each domain, which release on their own clocks"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.u_release0", "u_apb_reset_sync.u_release1"]
reason = "the APB reset clears its synchroniser, which releases on apb_pclk"

[[crossing]]
scheme = "static"
from = ["cfg_*_reg"]
to = ["u_tile*.cfg_*"]
reason = "a lane's configuration is written only while the lane is disarmed and no sooner than the fifth sample edge after the disarm, the limit of Tartan-TRG interface, section Requests that meet, so its root clock gate is closed and a restart of 16 cycles follows every arm before the tile's registers use it; in a sample reset and its restart every gate is open, and a disarmed lane's status is then free, as section Status reads states"

[[crossing]]
scheme = "static"
from = ["a_mask[*]_reg", "b_mask[*]_reg"]
reason = "the A and B masks are written only while the merge is disabled and no sooner than the fifth sample edge after the write that disabled it, the limit of Tartan-TRG interface, section Requests that meet, by which the disable has reached T8 through its own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_status.lane_select[*]_reg"]
to = ["status_data[*]_reg"]
reason = "the lane select is set with the status request and held until the acknowledge returns, and the holding register captures only after the request's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["status_data[*]_reg"]
to = ["apb_prdata[*]_reg"]
reason = "the APB side reads the holding register only after the acknowledge's synchroniser, and the register is not captured again until the next request"

[[crossing]]
scheme = "static"
from = ["scan_in", "cfg_*_reg", "apb_prdata[*]_reg"]
to = ["u_tile*.scan_in", "scan_out"]
reason = "scan paths between chains and their ports, which carry data only in shift mode; in func mode scan_en is 0 and they are never sampled"

[[allow]]
what = "constant_output"
names = ["evt_data[67]", "evt_data[68]", "evt_data[72]", "evt_data[73]", "evt_data[77]", "evt_data[78]", "evt_data[82]", "evt_data[83]", "evt_data[87]", "evt_data[88]", "evt_data[92]", "evt_data[93]", "evt_data[97]", "evt_data[98]", "evt_data[102]", "evt_data[103]", "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]"]
reason = "the event word keeps five hit bits a lane whatever TERMS is, and its top five bits are reserved; at TERMS 3 the hit bits of terms 3 and 4 and the reserved bits are 0, as Tartan-TRG interface, section Event word, defines them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "registers are whole words, so the byte address is not decoded; the slave decodes each transfer in its setup phase and ends it after one wait state, so penable carries nothing it uses; no register is protected, so pprot is not checked"
