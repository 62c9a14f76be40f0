# Tartan-TRG

Tartan-TRG is the PAM4 serial pattern trigger of an oscilloscope's acquisition ASIC. Eight lane tiles (`trg_tile`, placed as `u_tile0` to `u_tile7`) each take 96 interpolated 8-bit samples per cycle from one lane, slice them against three thresholds held by a decision-directed loop, invert the precoder and Gray-decode, hunt and lock to a 32-symbol frame marker and match TERMS trigger terms under mask. The top (`trg_top`) merges the lanes' hits with a 64-bit timestamp, runs A-then-B qualification, sends one event word per cycle to the acquisition memory controller and holds the APB registers, the root clock gates and the shift clock divider. It is built in ASAP7 for 1.107 GHz at SS (0.63 V, 100 C) with staggered-shift scan.

![Placed tile](doc/images/trg_tile_placed.png)

The placed tile (flow run 8): input registers in red along the west edge, logic in green, buffers in amber. The picture is drawn by `scripts/layout_image.py` from `build/trg_tile/3_3_place_detail.odb` (`make tile-image`).

## Targets and results

Figures are from the design and flow of commit `8fabddc`; later commits changed only documents and the list of open items. Each figure names the run that gave it, and runs/ has the records.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput | 212.5 Gb/s | 212.6 Gb/s | bench run workload, `signoff run --only lock,design,bench,goals` |
| trigger latency, every lane and mode | 11 cycles | 11 on every run that measures it | bench runs workload and flit |
| threshold loop latency | 8 cycles | 8 | bench run workload |
| bench runs on the RTL of both levels | all pass | 11 of 11 | `signoff run --only lock,design,bench` (trg_tile, trg_top) |
| line and branch coverage | 90% each | 100% and 99.5% (trg_top), 100% and 100% (trg_tile) | CI trial of `.ci/run`, `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 100% (trg_top), 93% and 95% (trg_tile) | CI trial of `.ci/run`, `signoff run --only mutants` |
| tile cells at synthesis | plan 27,000 | 56,406 at TERMS 4, 55,568 at TERMS 3 | tile flow runs 1 and 5 |
| top cells at synthesis, tile a black box | plan 14,000 | 23,962 | `make top-synth` |
| tile outline at 54% | plan 74 x 96 um | core 101.03 x 131.22 um (54.1%) | tile flow run 5 |
| top die | plan 90 x 815 um | 120.42 x 1103.49 um | top placement run 1 |
| tile setup at SS, placed, ideal clock | WNS no worse than -45 ps | 0.0 ps, TNS 0 | tile flow run 5 |
| tile, routed and extracted, func | setup at SS, hold at SS and FF | setup +13.4 ps, hold +18.2 ps (SS) and +3.0 ps (FF) | sign-off of tile flow run 8 |
| tile, routed and extracted, shift | setup at SS, hold at SS and FF | setup +833.6 ps, hold +17.7 ps (SS) and +3.0 ps (FF) | sign-off of tile flow run 8 |
| tile DRC, LVS, routing | clean | router 0 markers; drc passes on the run 7 layout, lvs and routing on run 8 | sign-off of tile flow runs 7 and 8 |
| tile port registers against the mean clock arrival | 5% of the period or 30 ps | within 11 ps at SS and FF | tile flow run 7 |
| top setup at SS, placed, ideal clock (smp_clk) | met | +3.0 ps | top scan and clock tree run 1 |
| top, after the clock tree | setup and hold met | setup -119.5 ps, hold -352.3 ps; hold repair ran out of buffers | top scan and clock tree run 1 |
| SLVT share | at most 32% | 1.1% (tile, routed), 3.7% (top's own cells, placed) | tile flow run 8, `scripts/checks/slvt_share.tcl` |
| static IR drop, tile | 0.6% of the supply | 0.48% at 1.25 times the functional load, estimate from the clock tree database at TT | `scripts/checks/ir_maps.tcl` |
| idle power | at most 15% of full load | 8.1%, estimate from placed databases at TT without the top's clock tree | `scripts/checks/idle_power.py` |
| scan chains, tile | 8 chains within 5% | 8 of 461; every bit shifts through in simulation of the clock tree netlist | tile flow run 7, `scripts/checks/scan_shift.py` |
| scan chains, top | no longer than a tile's, one root each | 14 of 320 or 321 (APB), 2 of 332 (sample) | top scan and clock tree run 1 |

## Status

The design is not signed off. No level has a SIGNOFF PASS.

Closed: the specification, the interface and the design review table; the reference model and the self-checking testbench, which passes on the RTL of both levels; the RTL of both levels; the constraints of both levels in both modes; the tile's flow from RTL to GDS and views; the top's flow through placement, scan stitching and its clock trunk; CI.

Open:
- The tile is 2.06 times its planned cell count even at TERMS 3, so its outline and the top's die are larger than planned (the record of tile flow run 1 gives the cause).
- The top's hold repair after the clock tree runs out of buffers on the skew of its APB tree (byte-gated against ungated flip-flops), so the top is not routed and has no GDS, and its sign-off has not run.
- The sample clock's insertion at the top reaches 745 ps at SS at the tiles' leaves through the designed trunk (top scan and clock tree run 1), against the 350 ps planned. The interpolator and the controller must clock their port registers at that latency, and the figure will be restated per corner from the routed top.
- The tile's second whole sign-off run, on tile flow run 8, passed lock, design, size, structure, placement, crossings, equiv, rtl, lvs, grid, parasitics, electrical, slack, corners, routing, power and bench before this state was recorded. Its gatesim, coverage, mutants, drc, clocks, sdc, constrained, exceptions, ir, goals and record had not been judged. The items known to be open stand in signoff/pending with their reasons, as do all layout checks of the top.
- The RTL is not frozen.
- Five mutants survive: see Verification below.
- The top's scan shift simulation and the flat timing of both levels wait for the top's final netlist.

## Verification

The testbench (`tb/trg_top_tb.sv`) compares every event word and every register read with the reference model (`model/trg_model.sv`), which was written from the specification. It has eleven runs:

| run | covers |
|---|---|
| workload | eight lanes of random PAM4, every term armed; prints the throughput and both latencies |
| flit | FLIT mode, 70% gaps, 1,024-symbol frames |
| lock | lock, loss of lock and relock, frame lengths 128 and 4,096, arming from power-up with skewed nominal levels |
| smp_reset | a sample reset alone in mid-traffic, status reads across it, lane data and a status read in the first cycle after it |
| apb_reset | an APB reset alone in mid-traffic and an access in the first cycle after it |
| rearm | disarm with a hit in flight, re-arm mid-frame |
| order | A and B in one word in both orders, equal indices, and an A after a B in one word |
| registers | reset values, strobes, refused writes, status reads with the sample clock stopped |
| loop | level steps at every gain, means and thresholds read after each |
| gray | marker and term programmed with the link's bits from the transmitter's definition |
| shift | the shift phase output after `test_mode` rises |

A four-state Icarus run of the RTL from power-up (`scripts/four_state.sh`) arms lane 0 with every lane's words valid and finds no unknown output in 583 sample cycles after reset. Its `--fault` form removes the reset of the lock state machine in a copy of the RTL and fails (370 cycles with an unknown output).

Known weaknesses of the bench, each a surviving mutant that still needs a better test:

| module | mutant | why it survives |
|---|---|---|
| `trg_status_bridge` | the request's hold term stuck at 0, so the request pulses and is raised again until answered | the status reads still complete with data from within the capture window that the bench accepts; only the exact wait count and capture cycle change |
| `trg_clock_mux` (lane 1) | the shift-phase input inverted | it acts only in shift mode, where the RTL has no chains to show a tile's clock at the ports |
| `trg_shift_clocks` | phase 3 stuck | the same: phase 3 clocks tiles 6 and 7 only in shift mode |
| `trg_tile_first` | a constant bit and an OR term of the lowest-match tree | no run puts two marker matches in one hunting word at the offsets that these bits separate |
| `trg_tile_shifter` | one OR term of the mean's gain shift stuck at 0 | no run reaches that mean bit at that gain |

The shift-mode survivors are left to the scan shift simulation of the final netlists, which is not written yet.

## Running it

The test command that CI calls is:

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` (goals too at the top) on both levels beside `make tile-place-global`, `make tile-check-floorplan`, `make top-synth` and `signoff run --early` on the placed tile and the synthesised top. Build results go to `build/`.

| make target | result |
|---|---|
| `tile-synth`, `tile-floorplan`, `tile-place-global`, `tile-place` | the tile's stages, one database each under `build/trg_tile/` |
| `tile-check-floorplan` | holds the placed tile and the flow's settings to the floorplan targets |
| `top-synth` | the top with the tile as a black box |
| `top-views` | the tile's LEF abstract and Liberty models, one session a corner |
| `top-floorplan`, `top-place-global`, `top-place` | the top's stages under `build/trg_top/` |

A stage is rebuilt when the content of its inputs changes, not their dates.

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

doc/ holds the Tartan-TRG specification (the design, pipeline, clocking, floorplan and the derivation of its sizes and margins), the Tartan-TRG interface (ports, event word, registers and every outcome seen at them) and the Tartan-TRG design review (the review findings and the run that covers each). runs/ holds the table of runs and a record of each run that decided something.
