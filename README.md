# Tartan-TRG

Tartan-TRG is the PAM4 serial pattern trigger of an oscilloscope's acquisition ASIC. Eight lane tiles (`trg_tile`, placed as `u_tile0` to `u_tile7`) each take 96 interpolated 8-bit samples per cycle from one lane, slice them against three thresholds held by a decision-directed loop, invert the precoder and Gray-decode, hunt and lock to a 32-symbol frame marker and match TERMS trigger terms under mask. The top (`trg_top`) merges the lanes' hits with a 64-bit timestamp, runs A-then-B qualification, sends one event word per cycle to the acquisition memory controller and holds the APB registers, the root clock gates and the shift clock divider. It is built in ASAP7 for 1.107 GHz at SS (0.63 V, 100 C) with staggered-shift scan.

![Routed tile](doc/images/trg_tile_routed.png)

The routed tile of tile flow run 13 (make signoff run 3), drawn from its GDS by `scripts/gds_image.py` (`make tile-image-routed`): M5 in violet and M6 in cyan (the supply straps), with M2 to M4 beneath. The placed tile in doc/images/trg_tile_placed.png (`make tile-image`) is from tile flow run 8.

<img src="doc/images/trg_top_routed.png" alt="Routed top" height="600">

The routed top of top flow run 14 (make signoff run 3, `make top-image`): the eight tiles stacked north to south, the 24 um spine on the east side with its M7 routing (magenta), and the M8 and M9 supply mesh.

## Targets and results

Every figure comes from make signoff run 3 (runs/make_signoff_3.rst): `make signoff SIGNOFF_FLAGS=--record` at commit b114dc3 from an empty build folder, tile flow run 13 and top flow run 14, unless a row names top ECO trial 3 (runs/top_eco_trial_3.rst), the second post-route ECO round on run 3's routed top, which was committed after run 3 and has not yet run through a make signoff run.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (lock among them); `--release` SIGNOFF PASS, 28 passed | `signoff run signoff/trg_tile.toml --record`, then `--release`, make signoff run 3 |
| lane throughput | 212.5 Gb/s | 212.6 Gb/s | bench run workload, in the sign-offs of make signoff run 3 |
| trigger latency, every lane and mode | 11 cycles | 11 on every run that measures it, spread 0 | bench runs workload and flit |
| threshold loop latency | 8 cycles | 8 | bench run workload |
| bench runs on the RTL of both levels | all pass | 11 of 11 | both sign-offs of make signoff run 3 |
| line and branch coverage | 90% each | tile 100% and 100%, top 100% and 99.47% | the same runs |
| mutants caught | 85% of 30, 70% of 20 in control | 50 of 50 at each level | the same runs |
| tile cells at synthesis | plan 27,000 | 55,568 at TERMS 3 | tile flow run 13 |
| top cells at synthesis, tile a black box | plan 14,000 | 24,249 | top flow run 14 |
| tile outline | 13,785 to 13,786 um2 (locked goal) | 103.23 x 133.55 um, 13,785 um2 | tile sign-off, make signoff run 3 |
| top die | plan 90 x 815 um | 132.46 x 1,103.49 um (spine 24 um) | top flow run 14 |
| tile, extracted, func | setup at SS, hold at SS, TT and FF | setup +4.0 ps, hold +33.7 ps (SS), +20.5 ps (TT), +13.0 ps (FF) | tile sign-off, make signoff run 3 |
| tile, extracted, shift | setup at SS, hold at SS, TT and FF | setup +765.1 ps, hold +19.6 ps (SS), +10.4 ps (TT), +6.5 ps (FF) | tile sign-off, make signoff run 3 |
| tile power, sign-off workload | | 19.51 mW | tile sign-off, make signoff run 3 |
| tile DRC, LVS, routing, IR drop, clocks, electrical | clean, 0.6% | pass; IR drop 0.17% (VDD), 0.22% (VSS) | tile sign-off, make signoff run 3 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass (lock, drc, lvs, routing, ir, grid, power, clocks, crossings, equiv, gatesim, sdc, constrained, exceptions, mutants and levels among them); electrical fails only on its pending row of run 2 (port_buffers passes); slack open | `signoff run signoff/trg_top.toml --record`, make signoff run 3 |
| top global route | no overflow | 0 overflows, 30.0% of the resource | top flow run 14 |
| top detailed route | 0 markers | 0 markers (1,568 s at 8 threads), then 0 after the ECO's routing (2,181 s for the whole ECO) | top flow run 14 |
| top, extracted, func | setup at SS, hold at SS, TT and FF | setup -37.0 ps on 11 status endpoints, lane inputs +10.9 ps; hold -8.4 ps (SS), -9.7 ps (TT), -8.9 ps (FF) on three event registers | top sign-off, make signoff run 3 |
| top, extracted, shift | setup at SS, hold at SS, TT and FF | setup -12.5 ps (lane 7's arm synchroniser into T7); hold as in func | top sign-off, make signoff run 3 |
| top, second ECO round | the same | setup at SS -11.1 ps on 4 endpoints (tile 0 into the status holding register, `u_tile0/sts_mean[27]` to `status_data[29]_reg`, and tile 3 into lane 3's T7, -6.9 ps), lane inputs +11.6 ps; hold at FF -2.3 ps on one endpoint (lane 3's restart register to `u_tile3/rst_n`); every other hold and shift setup met (+23.2 ps) | `signoff run --only slack,electrical`, top ECO trial 3 |
| top electrical | within limits | no pin over its slew or capacitance limit, every port buffered | top sign-off, make signoff run 3 |
| top clocks | port registers within 45.15 ps of the mean (250 ps in shift) | event port registers within 19.2 ps at SS and 14.5 ps at FF; 179.4 ps in shift at SS | top sign-off, make signoff run 3 |
| top static drop, sign-off | 1.8% | VDD 0.93%, VSS 0.70%, each tile at 19.51 mW | top sign-off, make signoff run 3 |
| top power, sign-off workload | | 167.5 mW | top sign-off, make signoff run 3 |
| sample clock at the tiles' clock pins | | 543.2 to 564.6 ps at SS, 342.7 to 352.3 ps at FF, after the post-route balance (384.6 to 417.2 ps at SS before it); the tile adds 172.5 to 192.8 ps at SS | `make check-clock`, make signoff run 3 |
| scan shift simulation of the final netlists | every bit of every chain out, four phases, no tile clock edge before its first phase edge | tile: 8 chains, 930 shifts, 3,688 cells, 0 errors; top: 80 chains of 320 to 461, 930 shifts, every bit out, every cell matched, every tile clock pin on its phase | `make check-scan-tile`, `check-scan-top`, make signoff run 3 |
| SLVT share | at most 32% | tile 0.93% (582 of 62,900 cells), top 1.51% of its own cells (753 of 49,967) | `make check-slvt`, make signoff run 3 |
| idle power against full load | at most 15% | 6.7% (armed 301.2 mW, idle 20.2 mW, TT, simulation of both final netlists) | `make check-power`, make signoff run 3 |
| static IR drop, project's maps, at 1.25 times the higher load | tile 0.6%, top 2.25%, sum 3% | both modes scaled to 1.25 times the functional load: tile 0.39% (VDD) and 0.52% (VSS) func, 0.36% and 0.47% shift, at 45.61 mW; top 0.64% and 0.96% func, 1.76% and 1.94% shift, at 376.3 mW with each tile's load spread along its straps; worst sum 2.46% (VSS); see IR drop below | `make check-ir-tile`, `check-ir-top`, make signoff run 3 |
| flat timing, both levels | setup at SS, hold at every corner | func setup -30.3 ps at SS (the status paths); hold -8.4 ps (SS), -9.7 ps (TT), -8.9 ps (FF) in both modes (the event registers of top sign-off); the check judged hold at SS and FF only in this run | `make check-flat`, make signoff run 3 |
| four-state run of the RTL | no unknown output after reset | no unknown output in 583 sample cycles after reset; its `--fault` form fails | `scripts/four_state.sh`, make signoff run 3 |
| `check-faults` | every own check fails on its bad input | each fails on its bad input | make signoff run 3 |

### IR drop

`make ir-pictures` draws each level's static drop maps of make signoff run 3 (`scripts/ir_pictures.py`, TT, 0.7 V), VDD on the left and VSS on the right, each scaled to 1.25 times the functional peak (every lane at 106.25 GBd with random PAM4 and every term armed), the higher of the two loads. The shift load is every chain shifting random data.

| level, mode | load of the map | scaled to | worst VDD | worst VSS | picture |
|---|---|---|---|---|---|
| tile, func | 36.48 mW | 45.61 mW | 2.71 mV, 0.39%, at (14.09, 52.65) um | 3.66 mV, 0.52%, at (8.91, 111.78) um | doc/images/ir_trg_tile_func.png |
| tile, shift | 7.53 mW | 45.61 mW | 2.51 mV, 0.36%, at (4.46, 19.71) um | 3.27 mV, 0.47%, at (8.91, 111.78) um | doc/images/ir_trg_tile_shift.png |
| top, func | 301.02 mW | 376.27 mW | 4.51 mV, 0.64%, at (12.26, 248.79) um | 6.71 mV, 0.96%, at (130.25, 579.96) um | doc/images/ir_trg_top_func.png |
| top, shift | 72.41 mW | 376.27 mW | 12.34 mV, 1.76%, at (108.81, 274.59) um | 13.57 mV, 1.94%, at (130.87, 534.06) um | doc/images/ir_trg_top_shift.png |

The shares are 0.6% for the tile and 2.25% for the top at 1.25 times, and 3% for their sum. Both shift worst points lie in the spine, where the top's own cells draw 12.20 mW in shift against 9.14 mW in func, so the shift map scaled to the functional load is the worst at the top.

<img src="doc/images/ir_trg_top_func.png" alt="Top IR drop, func" height="400"> <img src="doc/images/ir_trg_top_shift.png" alt="Top IR drop, shift" height="400"> <img src="doc/images/ir_trg_tile_func.png" alt="Tile IR drop, func" height="130"> <img src="doc/images/ir_trg_tile_shift.png" alt="Tile IR drop, shift" height="130">

## Status

The design is not signed off. The tile is: `signoff run signoff/trg_tile.toml` gives SIGNOFF PASS in make signoff run 3, with its locked outline, and `signoff run --release` gives SIGNOFF PASS on it as well. The top gives SIGNOFF FAIL there with 27 checks passing: slack is open, and electrical fails only on a pending row of run 2 under which nothing failed any more (removed). Flat timing fails with it. Release 1.0 waits for a make signoff run in which both levels and the project's checks pass, so this README has no section Release 1.0 yet.

The RTL was last changed in commit 0514cc9, after the freeze, for a review finding that the scan shift simulation showed: the shift phases now start low, so no tile sees an extra clock edge when `test_mode` rises. The tile's outline and the top's die are in the specification, sections Tile outline and Top outline. A further RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface and the design review table; the reference model and the self-checking testbench, with no surviving mutant; the RTL of both levels; the constraints of both levels in both modes; the tile from RTL to GDS and views, signed off and passing `--release`; the top's DRC, LVS, routing, static drop, clocks, crossings and electrical limits, with every port buffered; the lane inputs and T7 to T8 in the top's sign-off; the scan shift simulation of both final netlists, idle power, SLVT share, the IR maps of both levels and modes, the four-state run and every own check's bad input (make signoff run 3); hand-off views from `make views`; CI (749 s).

Open:
- Top slack (trg_top:slack), make signoff run 3: setup at SS -37.0 ps on 11 status endpoints from tiles 0 and 7, through hold cells that the clock stage put at the holding register's D pins, which the lane select's hold in shift mode needs; hold -9.7 ps on three event registers behind the first ECO round's balance buffers; setup in shift mode -12.5 ps on the bound from lane 7's arm synchroniser into T7. The second ECO round (stage 5_4_eco_final, committed after run 3) gave on run 3's routed top setup -11.1 ps on 4 endpoints (status from tile 0, tile 3 into its T7) and hold -2.3 ps on one tile reset pin (top ECO trial 3). Its session read the status paths at +28.7 ps before routing: routing every net again, the clock nets among them, moved them by about 40 ps. The next steps are a routing of the changed nets only with the clock wires kept, the lane select's shift hold put on the select outputs by the clock stage, and the placement buffers that the round keeps on the status paths.
- Flat timing (flat_timing): the same status, event and shift misses, and the lane inputs of tile 5 at -14.7 ps at SS, which the top's sign-off reads at +10.9 ps: flat timing sees the tile's own derates, which the tile's timing model leaves out. Not run on the trial's databases.
- The integration notes give the figures of make signoff run 2; `make integration-figures` was not run on run 3.
- The specification's figures of the top's timing quote runs up to make signoff run 3 and top ECO trial 3, each named; no release run exists.

Weaknesses found and not yet addressed:
- `scan_en` reaches the top's last scan enable through a chain of about 80 buffers at 7.4 ns at SS, and 8.5 ns at tile 7's last flip-flop. Both modes hold it constant, so no mode times it, and Tartan-TRG integration asks for 10 ns before `test_clk` starts. The divider's recovery from `test_mode` is not timed either.
- Flat timing and the top's sign-off count the scan ports of phases 1 to 3 from different references (the tiles' register mean against the tiles' clock pins), about 164 ps apart.
- The project's IR maps tie each tile's strap middles together through the tool's 1 mohm pin links, a small optimistic shunt.
- The tile's timing models carry no derate on the tile's own paths, which the top's sign-off therefore leaves out (the lane inputs read 25.6 ps apart, see Open).
- The flow's sessions read the lane inputs about 33 ps below sign-off (-22.0 ps against +10.9 ps in run 3), so the second ECO round leaves them out of its setup repair.
- The post-route clock balance works in steps of one BUFx4 (about 28 ps at a tile's pin), so a tile can stay up to 13 ps before its target (tile 1 at 12.6 ps in run 3).
- Both ECO rounds route every net again, which moves the status paths by 16 to 40 ps (top ECO trial 3).
- Until the commit after make signoff run 3, flat timing judged hold at SS and FF only, and printed PASS at TT with -9.7 ps of hold; it now judges every corner.
- The first ECO round's session and routing moved into `flow/trg_top/eco_session.tcl` with their commands unchanged after make signoff run 3, and that round has not run since.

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
| `top-floorplan`, `top-place-global`, `top-place`, `top-scan`, `top-cts`, `top-route-global`, `top-route`, `top-eco`, `top-eco-final`, `top-final`, `top-gds` | the top's stages under `build/trg_top/`; `top-cts` repairs hold in both modes, `top-eco` balances the clocks of the routed top and repairs it on its extracted parasitics, `top-eco-final` repairs again on the extraction of that routing, each routing again, and `top-final` also writes the top's scan chain description |
| `top-image` | the picture of the routed top |
| `checks` | the project's own checks on the final databases: scan shift of both levels, SLVT share, clock reports, flat timing, idle power, IR maps |
| `check-faults` | runs each own check on its bad input, and fails if one passes |
| `ir-pictures` | the IR pictures in doc/images from the maps of `check-ir-tile` and `check-ir-top`, with each rail's worst point (`scripts/ir_pictures.py`) |
| `signoff` | everything from a clean checkout: both levels to GDS and hand-off views, `signoff run` on each level (the tile's beside the top's flow), the four-state run and its `--fault` form beside the tile's sign-off, then `checks` and `check-faults` four at a time (SIGNOFF_CHECK_JOBS) after the top's sign-off |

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
