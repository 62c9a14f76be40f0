# Tartan-TRG

Tartan-TRG is the PAM4 serial pattern trigger of an oscilloscope's acquisition ASIC. Eight lane tiles (`trg_tile`, placed as `u_tile0` to `u_tile7`) each take 96 interpolated 8-bit samples per cycle from one lane, slice them against three thresholds held by a decision-directed loop, invert the precoder and Gray-decode, hunt and lock to a 32-symbol frame marker and match TERMS trigger terms under mask. The top (`trg_top`) merges the lanes' hits with a 64-bit timestamp, runs A-then-B qualification, sends one event word per cycle to the acquisition memory controller and holds the APB registers, the root clock gates and the shift clock divider. It is built in ASAP7 for 1.107 GHz at SS (0.63 V, 100 C) with staggered-shift scan.

![Routed tile](doc/images/trg_tile_routed.png)

The routed tile of tile flow run 12, drawn from its GDS by `scripts/gds_image.py` (`make tile-image-routed`): M5 in violet and M6 in cyan (the supply straps), with M2 to M4 beneath. The placed tile in doc/images/trg_tile_placed.png (`make tile-image`) is from tile flow run 8.

<img src="doc/images/trg_top_routed.png" alt="Routed top" height="600">

The routed top of top flow run 13 (`make top-image`): the eight tiles stacked north to south, the 24 um spine on the east side with its M7 routing (magenta), and the M8 and M9 supply mesh.

## Targets and results

Every figure comes from make signoff run 2 (runs/make_signoff_2.rst): `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, tile flow run 12 and top flow run 13, with the top's ECO and everything after it run again at commit 1e302de (the record says why). The commits after it change the top's flow for the misses below and have not yet run through it.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | `signoff run signoff/trg_tile.toml --record`, make signoff run 2 |
| lane throughput | 212.5 Gb/s | 212.6 Gb/s | bench run workload, in the sign-offs of make signoff run 2 |
| trigger latency, every lane and mode | 11 cycles | 11 on every run that measures it, spread 0 | bench runs workload and flit |
| threshold loop latency | 8 cycles | 8 | bench run workload |
| bench runs on the RTL of both levels | all pass | 11 of 11 | both sign-offs of make signoff run 2 |
| line and branch coverage | 90% each | tile 100% and 100%, top 100% and 99.47% | the same runs |
| mutants caught | 85% of 30, 70% of 20 in control | 50 of 50 at each level | the same runs |
| tile cells at synthesis | plan 27,000 | 55,568 at TERMS 3 | tile flow run 12 |
| top cells at synthesis, tile a black box | plan 14,000 | 24,249 | top flow run 13 |
| tile outline | 13,785 to 13,786 um2 (locked goal) | 103.23 x 133.55 um, 13,785 um2 | tile sign-off, make signoff run 2 |
| top die | plan 90 x 815 um | 132.46 x 1,103.49 um (spine 24 um) | top flow run 13 |
| tile, extracted, func | setup at SS, hold at SS and FF | setup +4.0 ps, hold +33.7 ps (SS) and +13.0 ps (FF) | tile sign-off, make signoff run 2 |
| tile, extracted, shift | setup at SS, hold at SS and FF | setup +765.1 ps, hold +19.6 ps (SS) and +6.5 ps (FF) | tile sign-off, make signoff run 2 |
| tile power, sign-off workload | | 19.51 mW | tile sign-off, make signoff run 2 |
| tile DRC, LVS, routing, IR drop, clocks, electrical | clean, 0.6% | pass | tile sign-off, make signoff run 2 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (drc, lvs, routing, ir, grid, power, equiv, gatesim, sdc, constrained, exceptions, mutants, levels among them); crossings and clocks fail only on pending rows of run 12 that no longer fail (removed); slack and electrical open, see Status | `signoff run signoff/trg_top.toml --record`, make signoff run 2 |
| top global route | no overflow | 0 overflows, 29.9% of the resource | top flow run 13 |
| top detailed route | 0 markers | 0 markers (1,707 s at 8 threads), then 0 after the ECO's routing (3,039 s for the whole ECO) | top flow run 13 |
| top, extracted, func | setup at SS, hold at SS, TT and FF | setup -1.6 ps on 8 endpoints (T7 to T8 from lane 0, lane inputs of tiles 3 and 7); hold +13.9 ps (SS), +6.4 ps (TT), -1.9 ps (FF, one event register) | top sign-off, make signoff run 2 |
| top, extracted, shift | setup at SS, hold at SS, TT and FF | setup +17.0 ps; hold +13.9 ps (SS), +6.4 ps (TT), -1.9 ps (FF, the same event register) | top sign-off, make signoff run 2 |
| top electrical | within limits | no pin over its slew or capacitance limit; 8 scan outputs of tile 0 without a port buffer | top sign-off, make signoff run 2 |
| top clocks | port registers within 45.15 ps of the mean | event port registers within 16.4 ps at SS and 19.4 ps at FF | top sign-off, make signoff run 2 |
| top static drop, sign-off | 1.8% | VDD 0.93%, VSS 0.64%, each tile at 19.51 mW | top sign-off, make signoff run 2 |
| sample clock at the tiles' clock pins | | 492.0 to 516.1 ps at SS, 309.6 to 332.1 ps at FF, after the post-route balance (374.7 to 443.5 ps at SS before it); the tile adds 172.5 to 192.8 ps at SS | `make check-clock`, make signoff run 2 |
| project checks: flat timing, scan shift simulation, SLVT share, idle power, IR maps, four-state run, `check-faults` | all pass | not obtained: the machine was shut down during them (runs/make_signoff_2.rst, Project checks) | make signoff run 2 |

## Status

The design is not signed off. The tile is: `signoff run signoff/trg_tile.toml` gives SIGNOFF PASS in make signoff run 2, with its locked outline. The top gives SIGNOFF FAIL there with 24 checks passing. Of its own misses, slack and electrical remain, each within a few picoseconds or buffers, and they stand in signoff/pending with their figures and causes. Release 1.0 waits for a make signoff run in which both levels pass.

The RTL was last changed in commit 0514cc9, after the freeze, for a review finding that the scan shift simulation showed: the shift phases now start low, so no tile sees an extra clock edge when `test_mode` rises. The tile's outline and the top's die are in the specification, sections Tile outline and Top outline. A further RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface, the integration notes (figures of make signoff run 2) and the design review table; the reference model and the self-checking testbench, with no surviving mutant; the RTL of both levels; the constraints of both levels in both modes; the tile from RTL to GDS and views, signed off; the top's DRC, LVS, routing, static drop, clocks (port register skew within its limit after the post-route clock balance), crossings (no chain ends on an arm register) and electrical limits on every pin; hand-off views from `make views`; CI.

Open (make signoff run 2):
- Setup at SS misses by 1.6 ps on 8 endpoints (trg_top:slack): T7 to T8 from lane 0 and the lane inputs of tiles 3 and 7 (-1.5 ps). The post-route balance took the lane inputs from -38.4 ps (run 12) but left them about 20 ps short of its estimate, and took the tiles' event paths into T7 to +15.9 ps. From commit e8560a1 the T7, T8 and status registers move with the tiles and the balance aims 20 ps later (runs/top_clock_4.rst, global route only).
- Hold at FF misses by 1.9 ps on one event register in both modes (trg_top:slack), whose clock the ECO delayed on new nets that its session had no parasitics for. The ECO's hold margin is 15 ps from commit e8560a1.
- `scan_out[0]` to `scan_out[7]` are driven straight by tile 0's pins beside their ports, with no port buffer (trg_top:electrical). The scan stage buffers them from commit e8560a1.
- The project's checks of make signoff run 2 (flat timing, scan shift simulation, idle power, IR maps, four-state run) were lost with its machine and have no figure.

Weaknesses found and not yet addressed:
- `scan_en` reaches the top's last scan enable through a chain of about 80 buffers at 7.4 ns at SS, and 8.5 ns at tile 7's last flip-flop. Both modes hold it constant, so no mode times it, and Tartan-TRG integration asks for 10 ns before `test_clk` starts. The divider's recovery from `test_mode` is not timed either.
- Flat timing and the top's sign-off count the scan ports of phases 1 to 3 from different references (the tiles' register mean against the tiles' clock pins), about 164 ps apart.
- The project's IR maps tie each tile's strap middles together through the tool's 1 mohm pin links, a small optimistic shunt.
- The tile's timing models carry no derate on the tile's own paths, which the top's sign-off therefore leaves out.
- The post-route clock balance works in steps of one BUFx4 (about 28 ps at a tile's pin), so a tile can stay up to 13 ps before its target (tile 3 in run 2).
- The ECO times the balance buffers' new nets without parasitics until they are routed.
- The `signoff` check `lock` reads N/A in a clone outside the project's own folder, where the locked limits it compares against are not found; the limits themselves are in signoff/ and are read by every run.

## Verification

The testbench (`tb/trg_top_tb.sv`) compares every event word and every register read with the reference model (`model/trg_model.sv`), which was written from the specification. It has eleven runs:

| run | covers |
|---|---|
| workload | eight lanes of random PAM4, every term armed; prints the throughput and both latencies |
| flit | FLIT mode, 70% gaps, 1,024-symbol frames |
| lock | lock, loss of lock and relock, frame lengths 128 and 4,096, arming from power-up with skewed nominal levels, and lane 0 hunting with its lowest marker match at word index 28, 29, 34 and 35 and a second match later in the word |
| smp_reset | a sample reset alone in mid-traffic, status reads across it, lane data and a status read in the first cycle after it |
| apb_reset | an APB reset alone in mid-traffic and an access in the first cycle after it |
| rearm | disarm with a hit in flight, re-arm mid-frame |
| order | A and B in one word in both orders, equal indices, and an A after a B in one word |
| registers | reset values, strobes, refused writes, status reads with the sample clock stopped |
| loop | level steps at every gain, means and thresholds read after each, and gain 14 with mean 0 above 64 |
| gray | marker and term programmed with the link's bits from the transmitter's definition |
| shift | the rising edges at every tile's clock pin from `test_mode` rising, then the shift phase output |

Every status read that ends without an error must return the status of the one sample cycle that the holding register captured. The capture is taken on the third rising edge of `smp_clk` after the request is raised, and since the specification does not say whether the first or the second APB edge of the transfer raises it, both cycles are accepted. A request that falls before its answer is raised again and captures a second time two APB cycles later, which this check rejects.

The shift run counts the rising edges at each tile's clock pin through the words that its tile takes. Every lane is disarmed and `smp_clk` is stopped, so the tile clocks are low. Each lane is then given words of one level from `test_mode` rising to just before its tile's first phase edge, of a second level around each rising edge of its phase, and of a third level at any other time. After 36 `test_clk` edges the means are read, and the mean of each level gives the number of that level's words that reached T6. Every tile must show no edge before its first phase edge, none off its phase and 3 on it. With the divider whose phases 2 and 3 are high while it is cleared (commit fe5fc48), the run fails with one edge before the first phase edge on each of tiles 4 to 7. With the divider that clears all four phases (commit 0514cc9) it passes. `scan_en` stays low in this part, because in the RTL it opens every configuration byte gate.

A four-state Icarus run of the RTL from power-up (`scripts/four_state.sh`) arms lane 0 with every lane's words valid and finds no unknown output in 583 sample cycles after reset. Its `--fault` form removes the reset of the lock state machine in a copy of the RTL and fails (370 cycles with an unknown output).

The mutation check catches every mutant that it draws, 50 of 50 at each level, with one more at each proved equivalent and replaced (`signoff run --only lock,design,bench,coverage,mutants` on both levels, with the divider of commit 0514cc9). Of the six survivors of make signoff run 1, the status request's hold term (`trg_status_bridge`) is now caught by the status capture check, lane 1's inverted shift phase (`trg_clock_mux`) by the shift run, the two in the lowest-match tree (`trg_tile_first`) by the lock run, and the OR term of the mean's gain shift (`trg_tile_shifter`) by the loop run. The sixth, phase 3 stuck in the old divider, is no longer drawn because the divider changed, and its counterpart in the new divider (phase 3 stuck at 1) is caught by the shift run.

Known weaknesses of the bench:

| check | weakness |
|---|---|
| status capture | either of two cycles, 11 sample cycles apart, is accepted, because the specification does not say which APB edge of the transfer raises the request |
| shift entry, RTL | runs with `scan_en` low, so a fault that gives a tile an extra edge only with `scan_en` high is not seen |
| shift entry, netlists | the cell models carry no delay, so pulses are measured on the ideal waveform and a runt that only the cell delays would form is not seen |

The scan shift simulation of the netlists (`scripts/checks/scan_shift.py`) also watches every tile's clock pin in test mode. It fails on a rising edge before the tile's first phase edge or off its phase, and on a pulse shorter than two `test_clk` periods (2.5 ns). Its `--entry` form stops the top after 12 `test_clk` edges and judges only the clock pins, in about two and a half minutes. On the final netlists of make signoff run 1 it fails with one early edge and one pulse under 2.5 ns at each of tiles 4 to 7, and none at tiles 0 to 3.

## Running it

The test command that CI calls is:

    bash .ci/run

It unpacks the kit's libraries, then runs four tracks side by side: `signoff run --only lock,design,bench,coverage,mutants` on the tile; the same with goals on the top; `make tile-place-global`, `make tile-check-floorplan` and `signoff run --early` on the placed tile; and `make top-synth` and `signoff run --early` on the synthesised top. Build results go to `build/`. On a clean clone with an empty HOME it took 749 s and passed 8 of 8 steps (2026-12-21, 15 cores, beside a tile flow at 8 threads); the four tracks end within a minute of each other: the tile's placement and early sign-off take 746 s, the top's function checks 730 s (361 s of them its mutants), the top's synthesis and early sign-off 686 s.

| step | time |
|---|---|
| kit_prepare | 3 s |
| tile_function | 344 s |
| top_function | 730 s |
| tile_place_global, tile_floorplan_targets, tile_early | 620 s, 3 s, 123 s |
| top_synth, top_early | 32 s, 654 s |

| make target | result |
|---|---|
| `tile-synth`, `tile-floorplan`, `tile-place-global`, `tile-place`, `tile-scan`, `tile-cts`, `tile-route-global`, `tile-route`, `tile-final`, `tile-gds` | the tile's stages, one database each under `build/trg_tile/` |
| `views` | every hand-off view of both levels from their final databases: `tile-views`, then `top-handoff` |
| `tile-views` | the tile's hand-off views: LEF, Liberty at SS, TT and FF (one session a corner, each input pin limited to the kit's 320 ps slew), netlist, SPEF at SS, TT and FF, SDC of each mode, scan chain description, GDS |
| `top-handoff` | the top's hand-off views: GDS, netlist, SPEF at SS, TT and FF, SDC of each mode, scan chain description |
| `tile-check-floorplan` | holds the placed tile and the flow's settings to the floorplan targets |
| `tile-image`, `tile-image-routed` | the pictures in doc/images |
| `top-synth` | the top with the tile as a black box |
| `top-views` | the top's own copies of the tile's LEF abstract and Liberty models, one session a corner |
| `top-floorplan`, `top-place-global`, `top-place`, `top-scan`, `top-cts`, `top-route-global`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's stages under `build/trg_top/`; `top-cts` repairs hold in both modes, `top-eco` repairs the routed top on its extracted parasitics and routes it again, and `top-final` also writes the top's scan chain description |
| `top-image` | the picture of the routed top |
| `checks` | the project's own checks on the final databases: scan shift of both levels, SLVT share, clock reports, flat timing, idle power, IR maps |
| `check-faults` | runs each own check on its bad input, and fails if one passes |
| `ir-pictures` | the IR pictures in doc/images from the maps of `check-ir-tile` and `check-ir-top`, with each rail's worst point (`scripts/ir_pictures.py`) |
| `signoff` | everything from a clean checkout: both levels to GDS and hand-off views, `signoff run` on each level, `checks` and `check-faults` four at a time (SIGNOFF_CHECK_JOBS), and the four-state run |

A stage is rebuilt when the content of its inputs changes, not their dates. The kit's Liberty files are unpacked to `build/lib/asap7` at run time, where the ICG cells' clock arcs lose their test-enable condition, under which OpenSTA passes no rising edge while `scan_en` holds SE at 1 (sign-off reads the cells the same way).

`make views` (and `make signoff`) build the hand-off views under `build/`. None is committed.

| view | tile | top |
|---|---|---|
| GDS | `build/trg_tile/6_final.gds` | `build/trg_top/6_final.gds`, with the tile's layout in each of its eight copies |
| LEF abstract | `build/trg_tile/views/trg_tile.lef` | not built |
| Liberty at SS, TT and FF | `build/trg_tile/views/trg_tile_{SS,TT,FF}.lib` | not built |
| netlist | `build/trg_tile/views/trg_tile.v` | `build/trg_top/views/trg_top.v` |
| SPEF at SS, TT and FF | `build/trg_tile/views/trg_tile_{SS,TT,FF}.spef` | `build/trg_top/views/trg_top_{SS,TT,FF}.spef` |
| SDC of each mode | `build/trg_tile/views/trg_tile.{func,shift}.sdc` | `build/trg_top/views/trg_top.{func,shift}.sdc` |
| scan chain description | `build/trg_tile/views/trg_tile.scan` | `build/trg_top/views/trg_top.scan` |

Tartan-TRG integration, section Views, says how each is written and read.

## Tools

| tool | version used |
|---|---|
| `signoff` (the project's sign-off command) | 1.6d |
| Yosys, with read_slang | 0.69 |
| OpenROAD and OpenSTA | 26Q2 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout, with its Python module (`$PYTHON_EXE`) | 0.30.8 |
| GNU make, bash, Tcl 8.6, Python 3 | |

The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.

## Documents

doc/ holds the Tartan-TRG specification (the design, pipeline, clocking, floorplan and the derivation of its sizes and margins), the Tartan-TRG interface (ports, event word, registers and every outcome seen at them), the Tartan-TRG integration notes (views, abstract, clock insertion, port and scan timing, supplies and resets for chip integration) and the Tartan-TRG design review (the review findings and the run that covers each). runs/ holds the table of runs and a record of each run that decided something.
