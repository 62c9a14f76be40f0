# Tartan-TRG

Tartan-TRG is the PAM4 serial pattern trigger of an oscilloscope's acquisition ASIC. Eight lane tiles (`trg_tile`, placed as `u_tile0` to `u_tile7`) each take 96 interpolated 8-bit samples per cycle from one lane, slice them against three thresholds held by a decision-directed loop, invert the precoder and Gray-decode, hunt and lock to a 32-symbol frame marker and match TERMS trigger terms under mask. The top (`trg_top`) merges the lanes' hits with a 64-bit timestamp, runs A-then-B qualification, sends one event word per cycle to the acquisition memory controller and holds the APB registers, the root clock gates and the shift clock divider. It is built in ASAP7 for 1.107 GHz at SS (0.63 V, 100 C) with staggered-shift scan.

![Routed tile](doc/images/trg_tile_routed.png)

The routed tile of tile flow run 11, drawn from its GDS by `scripts/gds_image.py` (`make tile-image-routed`): M5 in violet and M6 in cyan (the supply straps), with M2 to M4 beneath. The placed tile in doc/images/trg_tile_placed.png (`make tile-image`) is from tile flow run 8.

<img src="doc/images/trg_top_routed.png" alt="Routed top" height="600">

The routed top of top flow run 12 (`make top-image`): the eight tiles stacked north to south, the 24 um spine on the east side with its M7 routing (magenta), and the M8 and M9 supply mesh.

## Targets and results

Each figure names the run that gave it, and runs/ has the records. Tile flow run 11 and top flow run 12 (runs/top_flow_12.rst) carry every fix of the review of make signoff run 1 except the top's new power grid and its two-mode ECO, which were committed after run 12 and have not yet run through the flow. Both levels' sign-offs and the project's checks ran on run 12's databases. Make signoff run 1 (runs/make_signoff_1.rst, commit 67f9de0) was the last run from a clean checkout.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff run signoff/trg_tile.toml` on tile flow run 11 |
| lane throughput | 212.5 Gb/s | 212.6 Gb/s | bench run workload, in the tile's sign-off of tile flow run 11 |
| trigger latency, every lane and mode | 11 cycles | 11 on every run that measures it, spread 0 | bench runs workload and flit |
| threshold loop latency | 8 cycles | 8 | bench run workload |
| bench runs on the RTL of both levels | all pass | 11 of 11 | `signoff run --only lock,design,bench,coverage,mutants` at commit 0514cc9 and later |
| line and branch coverage | 90% each | tile 100% and 100%, top 100% and 99.47% | the same runs |
| mutants caught | 85% of 30, 70% of 20 in control | 50 of 50 at each level | the same runs |
| tile cells at synthesis | plan 27,000 | 55,568 at TERMS 3 | tile flow run 10 (netlist of run 11) |
| top cells at synthesis, tile a black box | plan 14,000 | 24,257 | top flow run 12 |
| tile outline | 13,785 to 13,786 um2 (locked goal) | 103.23 x 133.55 um, 13,785 um2 | tile sign-off, tile flow run 11 |
| top die | plan 90 x 815 um | 132.46 x 1,103.49 um (spine 24 um) | top flow run 6 |
| tile, extracted, func | setup at SS, hold at SS and FF | setup +4.0 ps, hold +33.7 ps (SS) and +13.0 ps (FF) | tile sign-off, tile flow run 11 |
| tile, extracted, shift | setup at SS, hold at SS and FF | setup +765.1 ps, hold +19.6 ps (SS) and +6.5 ps (FF) | tile sign-off, tile flow run 11 |
| tile power, sign-off workload | | 19.51 mW | tile sign-off, tile flow run 11 |
| tile DRC, LVS, routing, IR drop, clocks, electrical | clean, 0.6% | pass | tile sign-off, tile flow run 11 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (drc, lvs, ir, grid, power, equiv, gatesim, sdc, constrained, exceptions, mutants among them), and routing passes in a run of its own after the first was killed for memory; crossings and clocks fail, see Status; slack and electrical open | `signoff run signoff/trg_top.toml`, and `--only routing`, on top flow run 12 |
| top global route | no overflow | 0 overflows, 29.1% of the resource | top flow run 12 |
| top detailed route | 0 markers | 0 markers (1,738 s at 8 threads), then 0 after the ECO's routing (1,756 s for the whole ECO) | top flow run 12 |
| top, extracted, func | setup at SS, hold at SS, TT and FF | setup -51.8 ps (T7 to T8 from lane 0), lane inputs -38.4 ps; no status or event path misses; hold +0.3 ps (SS), +2.5 ps (TT), -2.5 ps (FF, APB read data outputs) | top sign-off timing, top flow run 12 |
| top, extracted, shift | setup at SS, hold at SS, TT and FF | setup +99.7 ps; hold +18.4 ps (SS), +5.6 ps (TT), -15.4 ps (FF, lane select into the status holding register) | top sign-off timing, top flow run 12 |
| top electrical | within limits | 5 pins over the 320 ps slew limit at SS (worst 404.7 ps), no capacitance pin and no tile pin over its limit | top sign-off timing, top flow run 12 |
| sample clock at the tiles' clock pins | planned 350 ps to the port registers | 435.5 to 477.0 ps at SS, 290.6 to 324.5 ps at FF (575.6 to 602.8 ps at SS in top flow run 11); the tile adds 172.5 to 192.8 ps at SS | `make check-clock` on top flow run 12 and tile flow run 11 |
| scan chains | tile 8 within 5%; top no longer than a tile's, one root each | tile 8 of 461; top 80 chains of 320 to 461 (16 of its own) | tile flow run 11, top flow run 12 |
| scan shift simulation of the final netlists | every bit of every chain out, four phases, no tile clock edge before its first phase edge | tile: 8 chains, 930 shifts, 3,688 cells, 0 errors; top: 80 chains, 930 shifts, 34,649 cells, 0 errors, no early or off-phase edge at any tile | `make check-scan-tile`, `check-scan-top` on tile flow run 11 and top flow run 12 |
| SLVT share | at most 32% | tile 0.93% (582 of 62,900 cells), top 3.87% of its own cells (1,827 of 47,234) | `make check-slvt`, the same runs |
| idle power against full load | at most 15% | 6.7% (armed 301.3 mW, idle 20.3 mW, TT, simulation of both final netlists) | `make check-power`, the same runs |
| static IR drop, project's maps, at 1.25 times the higher load | tile 0.6%, top 2.25%, sum 3% | tile 0.39% (VDD) and 0.52% (VSS) at 36.48 mW; top 0.93% (VDD) and 1.24% (VSS) at 301.1 mW with each tile's load spread along its straps; sum 1.32% and 1.76%; shift the lower load at both levels (estimate, TT, 0.7 V) | `make check-ir-tile`, `check-ir-top`, the same runs (the top's grid before commit 07355d9) |
| flat timing, both levels | setup at SS, hold at SS and FF | func setup -51.8 ps at SS (the T7 to T8 path); func hold -27.7 ps (SS) and -14.1 ps (FF) from tile 4's status registers into the holding register; shift setup +99.7 ps and hold +18.4 ps at SS, -15.4 ps at FF (the lane select path); TT not run | `make check-flat` on the sign-off netlists and parasitics of the same runs |
| `check-faults` | every own check fails on its bad input | each fails on its bad input | the same runs |

## Status

The design is not signed off. The tile is: `signoff run signoff/trg_tile.toml` gives SIGNOFF PASS on tile flow run 11, with its locked outline. The top of top flow run 12 gives SIGNOFF FAIL with 23 checks passing, and its misses stand in signoff/pending with their figures and causes. No make signoff run has been made since make signoff run 1, and the top's new power grid and two-mode ECO have not yet run through the flow.

The RTL was last changed in commit 0514cc9, after the freeze, for a review finding that the scan shift simulation showed: the shift phases now start low, so no tile sees an extra clock edge when `test_mode` rises. The tile's outline and the top's die are in the specification, sections Tile outline and Top outline. A further RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface, the integration notes and the design review table; the reference model and the self-checking testbench, with no surviving mutant; the RTL of both levels; the constraints of both levels in both modes, with the tile's lane input and status budgets derived from the top's tree; the tile from RTL to GDS and views, signed off; the top's status, event and scan input paths; the top's static drop in sign-off and in the project's maps; the scan shift simulation with every tile clock on its phase; hand-off views from `make views`; CI.

Open:
- T7 to T8 misses by 51.8 ps at SS (trg_top:slack). The top's own clock tree reaches lane 0's T7 registers through a long north branch about 75 ps after the merge registers at the centre. The repair margin of 25 ps after placement and after the tree did not hold it, and regions for the T7 registers between tile and merge left global routing unconverged (runs/top_clock_3.rst).
- The lane inputs miss setup by 38.4 ps at SS (trg_top:slack). The tile now carries the top's derates in its budgets and gave 44 ps more margin, and the sample trunk is 125 ps shorter, but the top's reference register, at the mean arrival of its sample registers, lies 74 ps after the tiles' leaves. The 90 status registers, clocked 150 ps late, raise that mean by 34 ps.
- Hold at FF: -2.5 ps on five APB read data outputs (func), and -15.4 ps from the lane select into the status holding register (shift), in a run whose ECO repaired func mode only.
- 5 pins over the slew limit at SS on spine nets whose repeaters were planned on the platform's wire capacitance (trg_top:electrical).
- Flat timing reads hold from tile 4's status registers into the holding register at -27.7 ps (SS), which the top's sign-off reads as met, since the tile's timing model carries no derate on the tile's own paths (flat_timing).
- Lane 2's arm register ended a scan chain, so its output reached a scan output as well as its synchroniser (crossings). The stitching no longer ends a chain on such a register, which has not yet run through the flow.
- The top's event port registers lie up to 53.8 ps from their mean arrival at SS against 45.15 ps (clocks); not traced.
- The interpolator and the controller must clock their port registers at the mean arrival, which Tartan-TRG integration gives per corner from make signoff run 1 until the top is signed off.

Weaknesses found and not yet addressed:
- `scan_en` reaches the top's last scan enable through a chain of 79 BUFx24 at 7.6 ns at SS (6.1 ns at FF). Both modes hold it constant, so no mode times it, and Tartan-TRG integration asks for 10 ns before `test_clk` starts. The divider's recovery from `test_mode` is not timed either.
- Flat timing and the top's sign-off count the scan ports of phases 1 to 3 from different references (the tiles' register mean against the tiles' clock pins), about 164 ps apart.
- The project's IR maps tie each tile's strap middles together through the tool's 1 mohm pin links, a small optimistic shunt.
- The tile's timing models carry no derate on the tile's own paths, which the top's sign-off therefore leaves out (flat_timing in signoff/pending).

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

It unpacks the kit's libraries, then runs four tracks side by side: `signoff run --only lock,design,bench,coverage,mutants` on the tile; the same with goals on the top; `make tile-place-global`, `make tile-check-floorplan` and `signoff run --early` on the placed tile; and `make top-synth` and `signoff run --early` on the synthesised top. Build results go to `build/`.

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

The views, with their paths, are listed in Tartan-TRG integration, section Views.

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
