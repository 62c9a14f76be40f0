# Tartan-TRG

Tartan-TRG is the PAM4 serial pattern trigger of an oscilloscope's acquisition ASIC. Eight lane tiles (`trg_tile`, placed as `u_tile0` to `u_tile7`) each take 96 interpolated 8-bit samples per cycle from one lane, slice them against three thresholds held by a decision-directed loop, invert the precoder and Gray-decode, hunt and lock to a 32-symbol frame marker and match TERMS trigger terms under mask. The top (`trg_top`) merges the lanes' hits with a 64-bit timestamp, runs A-then-B qualification, sends one event word per cycle to the acquisition memory controller and holds the APB registers, the root clock gates and the shift clock divider. It is built in ASAP7 for 1.107 GHz at SS (0.63 V, 100 C) with staggered-shift scan.

![Routed tile](doc/images/trg_tile_routed.png)

The routed tile of tile flow run 18 (make signoff run 9), drawn from its GDS by `scripts/gds_image.py` (`make tile-image-routed`): M5 in violet and M6 in cyan (the supply straps), with M2 to M4 beneath. The placed tile in doc/images/trg_tile_placed.png (`make tile-image`) is from tile flow run 8.

<img src="doc/images/trg_top_routed.png" alt="Routed top" height="600">

The routed top of top flow run 18 (make signoff run 9, `make top-image`): the eight tiles stacked north to south, the 24 um spine on the east side with its M7 routing (magenta), and the M8 and M9 supply mesh.

## Targets and results

Every figure comes from make signoff run 9 (runs/make_signoff_9.rst): `make signoff SIGNOFF_FLAGS=--record` at commit 4914a1f from an empty build folder, tile flow run 18 and top flow run 18, except where a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (lock among them); the record wrote its figures to runs/signoff.csv | `signoff run signoff/trg_tile.toml --record`, make signoff run 9 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (lock, slack, electrical, drc, lvs, routing, ir, grid, power, clocks, crossings, equiv, gatesim, sdc, constrained, mutants and levels among them); the record wrote its figures to runs/signoff.csv | `signoff run signoff/trg_top.toml --record`, make signoff run 9 |
| lane throughput | 212.5 Gb/s | 212.6 Gb/s | bench run workload, in the sign-offs of make signoff run 9 |
| trigger latency, every lane and mode | 11 cycles | 11 on every run that measures it, spread 0 | bench runs workload and flit |
| threshold loop latency | 8 cycles | 8 | bench run workload |
| bench runs on the RTL of both levels | all pass | 11 of 11 | both sign-offs of make signoff run 9 |
| line and branch coverage | 90% each | tile 100% and 100%, top 100% and 99.47% | the same runs |
| mutants caught | 85% of 30, 70% of 20 in control | 50 of 50 at each level | the same runs |
| tile cells at synthesis | plan 27,000 | 55,568 at TERMS 3 | tile flow run 18 |
| top cells at synthesis, tile a black box | plan 14,000 | 24,249 | top flow run 18 |
| tile outline | 13,785 to 13,786 um2 (locked goal) | 103.23 x 133.55 um, 13,785 um2 | tile sign-off, make signoff run 9 |
| top die | plan 90 x 815 um | 132.46 x 1,103.49 um (spine 24 um) | top flow run 18 |
| tile, extracted, func | setup at SS, hold at SS, TT and FF | setup +8.3 ps (`symbol2[59]_reg` to `first3[5]_reg`); hold +33.4 ps (SS), +20.9 ps (TT), +10.3 ps (FF) | tile sign-off, make signoff run 9 |
| tile, extracted, shift | setup at SS, hold at SS, TT and FF | setup +780.1 ps, hold +20.1 ps (SS), +11.1 ps (TT), +6.9 ps (FF) | tile sign-off, make signoff run 9 |
| tile power, sign-off workload | | 19.17 mW | tile sign-off, make signoff run 9 |
| tile DRC, LVS, routing, IR drop, clocks, electrical | clean, 0.6% | pass; IR drop 0.16% (VDD), 0.21% (VSS) | tile sign-off, make signoff run 9 |
| top global route | no overflow | 0 overflows, 29.5% of the resource | top flow run 18 |
| top detailed route | 0 markers | 0 markers (1,303 s at 8 threads), then 0 after each ECO round's routing and after the electrical stage's routing of 9 nets | top flow run 18 |
| top, extracted, func | setup at SS, hold at SS, TT and FF | setup +18.5 ps (a status path, `u_tile7/sts_threshold[22]` to `status_data[88]_reg`), lane inputs +52.9 ps; hold +26.9 ps (SS), +18.6 ps (TT), +2.7 ps (FF, `lane4_data[51]` to `u_tile4/smp_data[51]`) | top sign-off, make signoff run 9 |
| top, extracted, shift | setup at SS, hold at SS, TT and FF | setup +40.1 ps (lane 0's arm synchroniser into T7); hold +26.9 ps (SS), +18.6 ps (TT), +9.1 ps (FF) | top sign-off, make signoff run 9 |
| top electrical | within limits | no pin over its slew (287.7 ps of 320 ps) or capacitance limit (19.15 fF of 23.04 fF), every port buffered | top sign-off, make signoff run 9 |
| top clocks | port registers within 45.15 ps of the mean (250 ps in shift), clock slew 60 ps | event port registers within 17.8 ps at SS and 16.4 ps at FF; 233.6 ps in shift at SS; slew 53.3 ps | top sign-off, make signoff run 9 |
| top static drop, sign-off | 1.8% | VDD 0.91%, VSS 0.64%, each tile at 19.17 mW | top sign-off, make signoff run 9 |
| top power, sign-off workload | | 164.3 mW | top sign-off, make signoff run 9 |
| sample clock at the tiles' clock pins | | 533.9 to 554.2 ps at SS (spread 20.3 ps), 339.7 to 361.4 ps at FF (21.7 ps), after the post-route balance and both ECO rounds; the tile adds 173.2 to 193.6 ps at SS | `make check-clock`, make signoff run 9 |
| scan shift simulation of the final netlists | every bit of every chain out, four phases, no tile clock edge before its first phase edge | tile: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors; top: 80 chains of 320 to 461 on 4 phases, 930 shifts, 34,649 cells checked, 0 errors, every bit out, every tile clock pin on its phase, 0 tile clock edges before the first phase edge | `make check-scan-tile`, `check-scan-top`, make signoff run 9 |
| SLVT share | at most 32% | tile 0.94% (582 of 62,137 cells), top 0.49% of its own cells (247 of 49,954) | `make check-slvt`, make signoff run 9 |
| idle power against full load | at most 15% | 5.8% (armed 298.2 mW, idle 17.18 mW, TT, simulation of both final netlists) | `make check-power`, make signoff run 9 |
| static IR drop, project's maps, at 1.25 times the higher load | tile 0.75%, top 2.25%, sum 3% | both modes scaled to 1.25 times the functional load: tile 0.38% (VDD) and 0.51% (VSS) func, 0.35% and 0.46% shift, at 45.22 mW; top 0.71% and 0.90% func, 1.79% and 1.69% shift, at 372.47 mW with each tile's load spread along its straps; worst sum 2.20% (VSS); see IR drop below | `make check-ir-tile`, `check-ir-top`, `make ir-pictures`, make signoff run 9 |
| flat timing, both levels | setup at SS, hold at every corner | PASS in all six sessions: func setup +8.4 ps at SS, hold +26.9 ps (SS), +13.7 ps (TT), +3.3 ps (FF, lane inputs); shift setup +40.1 ps at SS, hold +26.9 ps (SS), +18.6 ps (TT), +7.6 ps (FF) | `make check-flat`, make signoff run 9 |
| four-state run of the RTL | no unknown output after reset | no unknown output in 583 sample cycles after reset; its `--fault` form fails (370 cycles with an unknown output) | `scripts/four_state.sh`, make signoff run 9 |
| `check-faults` | every own check fails on its bad input | each of the 10 fails on its bad input | make signoff run 9 |

### IR drop

`make ir-pictures` draws each level's static drop maps of make signoff run 9 (`scripts/ir_pictures.py`, TT, 0.7 V), VDD on the left and VSS on the right, each scaled to 1.25 times the functional peak (every lane at 106.25 GBd with random PAM4 and every term armed), the higher of the two loads. The shift load is every chain shifting random data.

| level, mode | load of the map | scaled to | worst VDD | worst VSS | picture |
|---|---|---|---|---|---|
| tile, func | 36.17 mW | 45.22 mW | 2.69 mV, 0.38%, at (14.09, 52.65) um | 3.59 mV, 0.51%, at (8.91, 111.78) um | doc/images/ir_trg_tile_func.png |
| tile, shift | 7.47 mW | 45.22 mW | 2.43 mV, 0.35%, at (57.38, 48.87) um | 3.21 mV, 0.46%, at (8.91, 111.78) um | doc/images/ir_trg_tile_shift.png |
| top, func | 297.98 mW | 372.47 mW | 5.00 mV, 0.71%, at (129.95, 581.85) um | 6.27 mV, 0.90%, at (130.09, 574.02) um | doc/images/ir_trg_top_func.png |
| top, shift | 71.55 mW | 372.47 mW | 12.56 mV, 1.79%, at (108.81, 551.61) um | 11.80 mV, 1.69%, at (108.81, 551.88) um | doc/images/ir_trg_top_shift.png |

The shares are 0.75% for the tile and 2.25% for the top at 1.25 times (0.6% and 1.8% at the load, specification, section Power grid), and 3% for their sum; the worst sum is 2.20% (VSS, the tile's func map and the top's shift map). Both shift worst points of the top lie in the spine, where the top's own cells draw 11.79 mW in shift against 8.60 mW in func, so the shift map scaled to the functional load is the worst at the top.

<img src="doc/images/ir_trg_top_func.png" alt="Top IR drop, func" height="400"> <img src="doc/images/ir_trg_top_shift.png" alt="Top IR drop, shift" height="400"> <img src="doc/images/ir_trg_tile_func.png" alt="Tile IR drop, func" height="130"> <img src="doc/images/ir_trg_tile_shift.png" alt="Tile IR drop, shift" height="130">

## Status

Release 1.1 (commit 4914a1f) is signed off at both levels; the head of main is not yet signed off as a whole (see Release 1.2, in progress). make signoff run 9 (commit 4914a1f, runs/make_signoff_9.rst) ran from a clean clone with an empty build folder to its closing line in 4 h 14 min: `signoff run` gives SIGNOFF PASS on `trg_tile` (27 checks, with its locked outline) and on `trg_top` (29 checks; the record check writes its figures in a recorded run), and every project check passes, flat timing in all six sessions among them. After it, `signoff run --release` on its databases gave SIGNOFF PASS on the tile (28 checks) and on the top (30 checks), each with the record compared with run 9's figures. Against make signoff run 8, the second ECO round reads the extraction before the SDC and repairs the lane inputs' hold last (commit c14de8c), pads the APB outputs whose hold at FF reads under 30 ps in either mode, and a last ECO stage repairs the electrical limits on that round's own routing (commit 4914a1f): the top's func hold at FF reads +2.7 ps (was -1.2 ps), the worst load 19.15 fF of 23.04 fF, and flat timing's shift hold at FF +7.6 ps (was -1.6 ps).

Release 1.1 is that state (see Release 1.1). Release 1.0 was signed off: `signoff run` gives SIGNOFF PASS on `trg_tile` (27 checks, with its locked outline) and on `trg_top` (29 checks) in make signoff run 4, and `signoff run --release` gives SIGNOFF PASS on both levels (28 and 30 checks). The project's own flat timing check failed on two classes in that run (see After release 1.0), and the top's first sign-off was killed by the kernel for memory.

The RTL was last changed in commit 0514cc9, after the freeze, for a review finding that the scan shift simulation showed: the shift phases now start low, so no tile sees an extra clock edge when `test_mode` rises. The tile's outline and the top's die are in the specification, sections Tile outline and Top outline. A further RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface, the integration notes and the design review table; the reference model and the self-checking testbench, with no surviving mutant; the RTL of both levels; the constraints of both levels in both modes; both levels from RTL to GDS and views, signed off; the top's slack in both modes at every corner, DRC, LVS, routing, static drop, clocks, crossings and electrical limits, with every port buffered; flat timing of both levels in all six sessions; the scan shift simulation of both final netlists, idle power, SLVT share, the IR maps of both levels and modes, the four-state run and every own check's bad input (make signoff run 9); hand-off views from `make views`; the integration notes' figures (make signoff run 9); CI.

Open at the head of main: no `make signoff` has yet run to its closing line with the changes of Release 1.2 (in progress). make signoff run 12 (commit 5d22677, runs/make_signoff_12.rst) built both levels from a clean clone to GDS and every view, and both sign-offs passed: `trg_tile` SIGNOFF PASS (27 checks, its figures unchanged) and `trg_top` SIGNOFF PASS (29 checks; setup +22.1 ps, hold +2.2 ps). The project's older checks did not finish on it and `signoff run --release` did not run on the top. On its databases, with the top's sign-off extraction run alone, `check-capture` failed against the masking listed from make signoff run 10 and passes with the listing of run 12 (commit 4c425fe), and `check-settling`, `check-tile-model` and flat timing in all six sessions pass, as does `check-top-model` in both modes at SS and FF. The bad inputs of those four checks fail, each with the verdict that make signoff's summary of commit 5d22677 printed under its check's name. signoff/pending is empty. The weaknesses below stay listed.

Weaknesses found and not yet addressed:
- `scan_en` and `test_mode` are held constant by case analysis in both locked modes, so sign-off does not time them; `make check-settling` times them against the specification's 5.0 ns at SS in a session of its own. At release 1.1 (make signoff run 9) `scan_en` was a chain of about 80 buffers (7.7 ns at SS to the top's last scan enable); from the clock stage of commit 1471117 both nets are buffered trees (0.97 ns in top flow run 20).
- Flat timing and the top's sign-off count the scan ports of phases 1 to 3 from different references (the tiles' register mean against the tiles' clock pins), about 164 ps apart.
- The project's IR maps tie each tile's strap middles together through the tool's 1 mohm pin links, a small optimistic shunt.
- The tile's timing models carry early and late clock-to-output arcs from the head of main on (they carried the latest path alone at release 1.1, with a 0.87 early derate in the second ECO round, now removed). They carry no derate of the tile's own; `make check-tile-model` reads hold from the tiles' outputs within 1.4 ps of flat timing on make signoff run 10's databases (tile model hold 1).
- The flow's sessions read the lane inputs about 33 ps below sign-off (-22.0 ps against +10.9 ps in run 3), so the second ECO round leaves them out of its setup repair. A session of both corners picks one reference register for both, nearest both means, where sign-off picks one at each corner; with the extraction read first, the second round's session read the worst func setup at SS, lane inputs included, at -33.8 ps in top ECO trial 9, and those paths were not read. The first round still reads the SDC before its extraction, so its repairs and its APB output padding see the older reference.
- The post-route clock balance works in steps of one BUFx4 (about 28 ps at a tile's pin), so a tile can stay up to 13 ps before its target (tile 1 at 12.6 ps in runs 3 and 4).
- Both ECO rounds route every net again, which moved the T7 to T8 paths by 10 ps between top ECO trials 3 and 4, and one net from 13.3 fF to 21.7 fF in top ECO trial 9.
- The electrical stage judges the limits on the flow's extraction, which read 6% under sign-off on that net, with a margin of 10%. No timing repair follows its buffers; its session read the worst slack of every scene unchanged by them in make signoff run 9.
- The top's func hold at FF has 2.7 ps of margin in sign-off (lane inputs of tile 4) in make signoff run 9. The second ECO round repairs the lane inputs to 4 ps in its own session, which reads them 1 to 1.5 ps below sign-off, since each hold cell there costs their setup at SS.
- Flat timing counts the APB outputs from a register inside a tile and the top's sign-off from its own, about 17 ps apart at FF in shift mode; the second ECO round's pads cover the difference, and the references still differ.
- The second ECO round times the nets that it changes with the library's wire load model, since its session holds the first round's extraction and no estimate (EST-0027); their lengths were not measured.
- The top model check's flat session credits OpenSTA's clock reconvergence pessimism of the shift phases' generated source path to port paths that share no clock path with it. Its shift output classes are judged without the credit and its input classes with it. On make signoff run 12's databases the model's scan input checks at SS read within 2.2 ps of the flat figure without the credit (hold of phase 1's scan inputs 366.3 ps against 366.5 ps) and 10 to 15 ps below the judged figure with it, so the check reads those classes up to 15.4 ps pessimistic against its tolerance of 16 ps.
- In make signoff run 11 the routed clock trunk reached the tiles' clock pins 90 to 160 ps before the first ECO round's target at SS (370.7 to 432.1 ps against 534.2 ps), and the round's balance added 41 buffers; the cause was not traced.
- The flow's func sessions time `scan_en` as an ordinary input for hold, and its kept tree cannot take hold buffers: the first ECO round leaves scan enables at down to -18.5 ps of hold at FF in its own session (run 11's retry). Neither sign-off mode times `scan_en`.
- In a capture (Tartan-TRG integration, section Capture cycle) all three synchroniser first stages miss hold, by up to 40.5 ps at SS and 48.5 ps at FF, and 193 configuration endpoints of tiles 2 and 3 miss setup at SS, by up to 639.2 ps, on make signoff run 12's databases; on run 10's two first stages and 181 endpoints missed. Both are listed for masking in the integration notes, whose listing `make check-capture` holds, so a new layout whose misses differ fails the check until its endpoints are read and listed. At FF the same configuration paths meet setup by only 17.3 ps.
- `make signoff` ran the project's checks beside the top's sign-off from commit d86145e, and in run 4 the kernel killed the sign-off for memory; from commit 3d3ff4c the checks follow the sign-off again.

## Release 1.2 (in progress)

Release 1.2 is not yet released: no `make signoff` has run to its closing line with these changes, and `signoff run --release` has not run on them. On main after commit 0941b18:

| change for chip integration | where | covering check | state, run |
|---|---|---|---|
| LEF abstract of the top, `trg_top.lef` (6,539 pins on their edges and layers, M1 to M8 blocked with the pins cut free, M9 straps as VDD and VSS) | `make views`, flow/trg_top/top_abstract.tcl | read back and compared with the DEF in its session | built on make signoff run 10's and run 12's databases |
| Liberty models of the top, `trg_top_{SS,TT,FF}.lib`, one session a corner from both levels' netlists and parasitics, early and late arcs, both modes in one model | `make views`, flow/trg_top/top_model.tcl | `make check-top-model`, `check-faults-top-model` (tolerance 16 ps, specification, section Timing model of the top) | every class within 16 ps in both modes at SS and FF on make signoff run 12's databases (largest difference 15.4 ps, pessimistic, the hold of phase 1's scan inputs at SS); on run 10's databases and models shift SS failed on six output hold classes |
| tile models with early and late clock-to-output arcs; the 0.87 early derate of the second ECO round removed | flow/lib/model_config.tcl, flow/lib/views.tcl | `make check-tile-model` (2 ps), `check-faults-tile-model` | within 1.4 ps in both modes at SS and FF (tile model hold 1, and again on make signoff run 12's databases) |
| self-contained hand-off SDC files, one a level, mode and corner, every reference register resolved to its pin | `make views`, flow/lib/handoff_sdc.tcl | `make check-handoff-sdc` (0.1 ps), `check-faults-handoff-sdc` | all 12 within 0.05 ps of sign-off (make signoff run 10's databases) |
| `scan_en` and `test_mode` as buffered trees, settling within 5.0 ns at SS | flow/trg_top/test_nets.tcl in the clock stage | `make check-settling`, `check-faults-settling` | 0.97 ns at SS to the top's last scan enable, 2.17 ns inside tile 7 (top flow run 20); 1.00 ns and 2.20 ns at SS, 0.78 ns and 1.54 ns at FF, on make signoff run 12's databases |
| capture cycle: four `test_clk` edges with `scan_en` low, phases in order 0 to 3, cross-phase classes met or listed for masking | Tartan-TRG integration, section Capture cycle; constraints/trg_top.capture.sdc | `make check-capture`, `check-faults-capture` | every class met or listed on make signoff run 12's databases: the three synchroniser first stages (hold, up to -40.5 ps at SS and -48.5 ps at FF) and 193 configuration endpoints of tiles 2 and 3 (setup at SS, up to -639.2 ps) listed for masking |

make signoff run 11 (commit 68eb020) built the tile with these changes: SIGNOFF PASS under `--record` (27 checks, its figures unchanged) and under `--release` (28 checks). It stopped in the top's first ECO round (runs/make_signoff_11.rst); the round is changed, and top flow run 21 ran the top from it to GDS and every view with the lane inputs' hold repaired in the second round (+2.0 ps before, +4.2 ps after); its sign-off was not run.

make signoff run 12 (commit 5d22677) built both levels from a clean checkout to GDS and every view, with stage figures equal to top flow run 21's. The state column's figures of run 12 come from the project's checks on its databases, with the top's netlist and parasitics from `signoff run signoff/trg_top.toml --only parasitics` run alone; the top's sign-off then gave SIGNOFF PASS with 29 checks (setup +22.1 ps, hold +2.2 ps), and the scan shift simulation, the IR maps, idle power, SLVT share, clock reports and the hand-off SDC check did not finish on them (runs/make_signoff_12.rst).

Still to do for the release: a `make signoff` from a clean checkout with every check passing, `signoff run --release` on the top, and the documents' figures from that run.

## Release 1.1

Release 1.1 is the design and flow of commit 4914a1f, with make signoff run 9 (runs/make_signoff_9.rst): `make signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty build folder, to its closing line ("make signoff: every part passed") in 4 h 14 min. The commits after 4914a1f record that run and bring the documents to it; none changes the RTL, the constraints, the flow or a database. Every figure in Targets and results, in the IR drop section and in Tartan-TRG integration is that run's, or comes from `make integration-figures` on its build folder. make signoff run 10 (runs/make_signoff_10.rst) ran `make signoff` again at commit 4cd60ef, which records this release, from a clean clone with an empty build folder: every database equals run 9's byte for byte, both levels give SIGNOFF PASS and every project check passes with the same figures.

The design is signed off at both levels:

| level | `signoff run --record` (make signoff run 9) | `signoff run --release` on the same databases |
|---|---|---|
| `trg_tile` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks (2026-12-23, 00:54 to 01:25) |
| `trg_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (2026-12-23, 02:09 to 02:55) |

Every project check passes in that run: flat timing in all six sessions, the scan shift simulation of both final netlists with the four phases, the SLVT share, idle power, the IR maps of both levels and modes, the four-state run, and each own check on its bad input. signoff/pending is empty, so no row is listed. The weaknesses under Status stay listed; the smallest margin is the top's func hold at FF, +2.7 ps on the lane inputs of tile 4.

## Release 1.0

Release 1.0 is the design and flow of commit 8614f71, with make signoff run 4 (runs/make_signoff_4.rst) from a clean clone with an empty build folder. The commits after it up to adf150b change the make target's order (the project's checks after the top's sign-off, commit 3d3ff4c) and the documents, and no database or figure; the later ones change the design (see After release 1.0). Its figures are those of the run 4 column of After release 1.0 and of runs/make_signoff_4.rst.

Signed off: `trg_tile` and `trg_top`, each SIGNOFF PASS under `signoff run --record`. `signoff run --release` gives SIGNOFF PASS with 28 checks on the tile. On the top it gives SIGNOFF PASS with 30 checks, the record among them (00:11 to 00:57 on 2026-12-22, after the top's second sign-off and outside the make target).

Listed in signoff/pending at release 1.0: flat_timing, the project's flat timing check, with func setup -15.2 ps at SS on the lane inputs and func hold -4.1 ps at FF on one status path, both from the tile's timing model. Make signoff run 9 passes it (see Status).

## After release 1.0

Two changes on main address the flat timing misses of make signoff run 4. The second post-route ECO round repairs hold with the tiles' delay arcs derated at 0.87 early, since the tile's timing model carries each clock-to-output arc's latest path (commit 5d5f94a; top ECO trials 5 and 6). The tile's lane input hold budget is -25 ps in place of -45 ps, which gives up 20 ps of the lane inputs' flat hold at FF for about 50 ps of setup at SS (commits 9e55ed3 and 8d7b05b; specification, section Port paths). make signoff run 5 (runs/make_signoff_5.rst) ran at commit 8d7b05b from a clean clone with an empty build folder.

| item | make signoff run 9 | make signoff run 8 | make signoff run 5 | make signoff run 4 (release 1.0) |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 | the same |
| tile slack | equal to run 5 | equal to run 5 | setup +8.3 ps at SS, lane inputs +49.5 ps; hold +10.3 ps at FF, lane inputs +21.8 ps against -25 ps; shift hold +6.9 ps at FF | setup +4.0 ps on the lane inputs; hold +13.0 ps at FF; shift +6.5 ps |
| tile power, IR drop | equal to run 5 | equal to run 5 | 19.17 mW; 0.16% and 0.21% | 19.51 mW; 0.17% and 0.22% |
| top sign-off | SIGNOFF PASS, 29 checks | SIGNOFF FAIL on slack alone, 28 checks passed | SIGNOFF FAIL on slack alone, 28 checks passed | SIGNOFF PASS, 29 checks |
| top slack, func | setup +18.5 ps at SS (a status path), lane inputs +52.9 ps; hold +26.9 ps (SS), +18.6 ps (TT), +2.7 ps (FF, lane inputs of tile 4) | setup +18.2 ps at SS, status +20.7 ps, lane inputs +54.6 ps; hold +23.3 ps (SS), +15.4 ps (TT), -1.2 ps (FF, 11 lane inputs of tiles 4 and 5) | setup -5.6 ps at SS (2 endpoints from `u_tile3/evt_hit`), status +11.4 ps, lane inputs +37.3 ps; hold +9.9 ps (SS), +8.9 ps (TT), -4.5 ps (FF, 15 endpoints) | setup +8.0 ps, lane inputs +10.0 ps; hold +8.9 ps at FF |
| top slack, shift | setup +40.1 ps; hold +9.1 ps at FF | setup +42.8 ps; hold +9.1 ps at FF | setup +26.7 ps; hold +10.5 ps at FF | +20.1 ps; +8.9 ps |
| top clocks | event port registers within 17.8 ps of the mean at SS; shift 233.6 ps of 250 ps; tiles' clock pins spread 20.3 ps (SS) and 21.7 ps (FF) | event port registers within 17.4 ps of the mean at SS; shift 228.1 ps of 250 ps; tiles' clock pins spread 21.1 ps (SS) and 22.0 ps (FF) | event port registers within 15.7 ps of the mean at SS; shift 234.5 ps of 250 ps | 15.2 ps; 180.3 ps |
| top power, IR drop | 164.3 mW; 0.91% and 0.64% | 164.25 mW; 0.91% and 0.64% | 164.3 mW; 0.91% and 0.64% | 167.5 mW; 0.93% and 0.70% |
| flat timing | PASS in all six sessions (func setup +8.4 ps at SS, hold +3.3 ps at FF; shift hold +7.6 ps at FF) | FAIL: every func session passes (setup +8.4 ps at SS, hold +0.9 ps at FF), shift SS and TT pass; shift FF hold -1.6 ps on `apb_prdata[21]` | FAIL: func SS passes (setup +1.1 ps, the lane inputs not among the 20 worst); func FF hold -7.2 ps into tile 1's reset, -3.4 ps on lane inputs of tiles 3 and 0, -2.5 ps on one status path; func TT and every shift session pass | FAIL: func setup -15.2 ps at SS on the lane inputs, func hold -4.1 ps at FF on one status path |
| scan shift, both final netlists | PASS, every chain, every tile clock pin on its phase | PASS | PASS, every chain, every tile clock pin on its phase | PASS |
| SLVT share, idle power | tile 0.94%, top 0.49%; idle 5.8% | tile 0.94%, top 0.48%; idle 5.8% | tile 0.94%, top 0.49%; idle 5.8% | 0.93%, 1.51%; 6.7% |
| IR maps at 1.25 times each map's load | tile 0.38% and 0.51% func; top 0.71% and 0.90% func, shift 1.79% and 1.69% scaled to the functional load (0.43% and 0.40% at 1.25 times its own) | tile 0.38% and 0.51% func; top 0.71% and 0.90% func, shift 0.43% and 0.40% at its own load | tile 0.38% and 0.51% func; top 0.71% and 0.90% func, shift 0.53% and 0.49% at its own load (not scaled to the functional load) | tile 0.39% and 0.52%; top 0.64% and 0.96% func, 1.76% and 1.94% shift scaled to the functional load |
| four-state run, `check-faults` | PASS; each of 10 fails on its bad input | PASS; each of 10 fails on its bad input | PASS; each of 10 fails on its bad input | PASS; each of 10 fails on its bad input |

Run 5 shows that the hold budget closes the lane inputs' setup in flat timing, and that the top did not hold its tiles' clock pins together through its last routing. make signoff run 8 (runs/make_signoff_8.rst) ran at commit 77ccfca, whose second ECO round holds the clock tree cells at their masters (commit e08479a): the pins stay within 22.0 ps and every func session of flat timing passes. Its two misses, the top's lane input hold at FF and flat timing's APB output hold in shift mode, and the capacitance miss of top ECO trial 9 are closed at commit 4914a1f, and make signoff run 9 (runs/make_signoff_9.rst) passes both sign-offs and every project check.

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
| writes around a stopped sample clock and around resets | no test writes while `smp_clk` is stopped, writes a disarmed lane's configuration in a sample reset's restart, ends a transfer at the edges just after `apb_presetn` falls, or lets one reset fall within two APB edges of the other's rise. The edge counts that Tartan-TRG interface gives for these (sections Event word, Requests that meet and Resets) were read from directed RTL simulations with Icarus Verilog that are not part of the bench and are not kept; the free status after a write in a sample reset cannot show in RTL simulation, and the capture cycle's word counts (section Status reads) were read from the RTL's stages, not simulated |
| shift entry, netlists | the cell models carry no delay, so pulses are measured on the ideal waveform and a runt that only the cell delays would form is not seen |

The scan shift simulation of the netlists (`scripts/checks/scan_shift.py`) also watches every tile's clock pin in test mode. It fails on a rising edge before the tile's first phase edge or off its phase, and on a pulse shorter than two `test_clk` periods (2.5 ns). Its `--entry` form stops the top after 12 `test_clk` edges and judges only the clock pins, in about two and a half minutes. On the final netlists of make signoff run 1 it fails with one early edge and one pulse under 2.5 ns at each of tiles 4 to 7, and none at tiles 0 to 3.

## Running it

The test command that CI calls is:

    bash .ci/run

It unpacks the kit's libraries, then runs four tracks side by side: `signoff run --only lock,design,bench,coverage,mutants` on the tile; the same with goals on the top; `make tile-place-global`, `make tile-check-floorplan` and `signoff run --early` on the placed tile; and `make top-synth` and `signoff run --early` on the synthesised top. Build results go to `build/`. On a clean clone with an empty HOME it took 694 s and passed 8 of 8 steps (2026-12-22, 15 cores, beside the top's `signoff run --release`); the tile's placement and early sign-off take 667 s, the top's function checks 692 s, the top's synthesis and early sign-off 505 s.

| step | time |
|---|---|
| kit_prepare | 2 s |
| tile_function | 286 s |
| top_function | 692 s |
| tile_place_global, tile_floorplan_targets, tile_early | 549 s, 2 s, 116 s |
| top_synth, top_early | 30 s, 475 s |

| make target | result |
|---|---|
| `tile-synth`, `tile-floorplan`, `tile-place-global`, `tile-place`, `tile-scan`, `tile-cts`, `tile-route-global`, `tile-route`, `tile-final`, `tile-gds` | the tile's stages, one database each under `build/trg_tile/` |
| `views` | every hand-off view of both levels from their final databases: `tile-views`, then `top-handoff` |
| `tile-views` | the tile's hand-off views: LEF, Liberty at SS, TT and FF (one session a corner, early and late clock-to-output arcs, each input pin limited to the kit's 320 ps slew), netlist, SPEF at SS, TT and FF, SDC of each mode at SS, TT and FF (`flow/lib/handoff_sdc.tcl`), scan chain description, GDS |
| `top-handoff` | the top's hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF (one sta session a corner from both levels' netlists and parasitics, about 13 min and 8 GB each), netlist, SPEF at SS, TT and FF, SDC of each mode at SS, TT and FF, scan chain description |
| `tile-check-floorplan` | holds the placed tile and the flow's settings to the floorplan targets |
| `tile-image`, `tile-image-routed` | the pictures in doc/images |
| `top-synth` | the top with the tile as a black box |
| `top-views` | the top's own copies of the tile's LEF abstract and Liberty models, one session a corner |
| `top-floorplan`, `top-place-global`, `top-place`, `top-scan`, `top-cts`, `top-route-global`, `top-route`, `top-eco`, `top-eco-final`, `top-eco-electrical`, `top-final`, `top-gds` | the top's stages under `build/trg_top/`; `top-cts` repairs hold in both modes, `top-eco` balances the clocks of the routed top and repairs it on its extracted parasitics, `top-eco-final` repairs again on the extraction of that routing, each routing again, `top-eco-electrical` buffers the drivers within 10% of a slew or capacitance limit on the extraction of the second routing and routes only the nets that it changes, and `top-final` also writes the top's scan chain description |
| `top-image` | the picture of the routed top |
| `checks` | the project's own checks on the final databases: scan shift of both levels, SLVT share, clock reports, flat timing, idle power, IR maps, and the five below |
| `check-top-model` | the top's Liberty model against flat timing of both levels at every port class, func and shift at SS and FF (`scripts/checks/top_model.tcl`) |
| `check-tile-model` | hold from every tile output class read with the tile's model against flat timing, within 2 ps, func and shift at SS and FF (`scripts/checks/tile_model_hold.tcl`) |
| `check-handoff-sdc` | each hand-off SDC read alone on the views, its worst slacks by class, clock and endpoint against sign-off and the working SDC within 0.1 ps (`scripts/checks/handoff_sdc.tcl`) |
| `check-settling` | latest arrival from `scan_en` and `test_mode` at every scan enable, clock mux select and divider input, flat at SS and FF, against 5.0 ns (`scripts/checks/settling.tcl`) |
| `check-capture` | the capture state (`test_mode` 1, `scan_en` 0, four phases) flat at SS and FF, setup and hold of each class of phase crossing, met or listed for masking (`scripts/checks/capture_timing.tcl`, `constraints/trg_top.capture.sdc`) |
| `check-faults` | runs each own check on its bad input, and fails if one passes; each prints `CHECK: failed on its bad input, as it must`, with the bad input's own last lines indented under `bad input:` |
| `integration-figures` | the measured figures of Tartan-TRG integration (clock insertion, scan timing, the static nets' settling) from both levels' final databases, one OpenROAD session a corner and mode (`scripts/integration_figures.tcl`); the port slacks come from `scripts/integration_slacks.py` on the top's sign-off folder |
| `ir-pictures` | the IR pictures in doc/images from the maps of `check-ir-tile` and `check-ir-top`, with each rail's worst point (`scripts/ir_pictures.py`) |
| `signoff` | everything from a clean checkout: both levels to GDS and hand-off views, `signoff run` on each level (the tile's beside the top's flow), the four-state run and its `--fault` form beside the tile's sign-off, then `checks` and `check-faults` four at a time (SIGNOFF_CHECK_JOBS) after the top's sign-off |

A stage is rebuilt when the content of its inputs changes, not their dates. The kit's Liberty files are unpacked to `build/lib/asap7` at run time, where the ICG cells' clock arcs lose their test-enable condition, under which OpenSTA passes no rising edge while `scan_en` holds SE at 1 (sign-off reads the cells the same way).

`make views` (and `make signoff`) build the hand-off views under `build/`. None is committed.

| view | tile | top |
|---|---|---|
| GDS | `build/trg_tile/6_final.gds` | `build/trg_top/6_final.gds`, with the tile's layout in each of its eight copies |
| LEF abstract | `build/trg_tile/views/trg_tile.lef` | `build/trg_top/views/trg_top.lef`, pins on their edges, M1 to M8 blocked, the M9 straps as VDD and VSS |
| Liberty at SS, TT and FF | `build/trg_tile/views/trg_tile_{SS,TT,FF}.lib` | `build/trg_top/views/trg_top_{SS,TT,FF}.lib`, written from both levels' netlists and parasitics |
| netlist | `build/trg_tile/views/trg_tile.v` | `build/trg_top/views/trg_top.v` |
| SPEF at SS, TT and FF | `build/trg_tile/views/trg_tile_{SS,TT,FF}.spef` | `build/trg_top/views/trg_top_{SS,TT,FF}.spef` |
| SDC of each mode at SS, TT and FF | `build/trg_tile/views/trg_tile_{SS,TT,FF}.{func,shift}.sdc` | `build/trg_top/views/trg_top_{SS,TT,FF}.{func,shift}.sdc` |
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
