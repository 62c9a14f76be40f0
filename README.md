# Tartan-TRG

Tartan-TRG is the PAM4 serial pattern trigger of an oscilloscope's acquisition ASIC. Eight lane tiles (`trg_tile`, placed as `u_tile0` to `u_tile7`) each take 96 interpolated 8-bit samples per cycle from one lane, slice them against three thresholds held by a decision-directed loop, invert the precoder and Gray-decode, hunt and lock to a 32-symbol frame marker and match TERMS trigger terms under mask. The top (`trg_top`) merges the lanes' hits with a 64-bit timestamp, runs A-then-B qualification, sends one event word per cycle to the acquisition memory controller and holds the APB registers, the root clock gates and the shift clock divider. It is built in ASAP7 for 1.107 GHz at SS (0.63 V, 100 C) with staggered-shift scan.

![Routed tile](doc/images/trg_tile_routed.png)

The routed tile of tile flow run 9, drawn from its GDS by `scripts/gds_image.py` (`make tile-image-routed`): M5 in violet and M6 in cyan (the supply straps), with M2 to M4 beneath. The placed tile in doc/images/trg_tile_placed.png (`make tile-image`) is from tile flow run 8, which run 9 repeated exactly.

<img src="doc/images/trg_top_routed.png" alt="Routed top" height="600">

The routed top of top flow run 10 (`make top-image`): the eight tiles stacked north to south, the 24 um spine on the east side with its M7 routing (magenta), and the M8 and M9 supply mesh.

## Targets and results

Each figure names the run that gave it, and runs/ has the records. The tile figures are from the design and flow of this commit; its hand-off views were written again by this commit's views script, which keeps the scan ports' setup arcs. The top figures are from top flow run 10 and its sign-off, which had this commit's RTL and flow; its func SDC has since widened the scan inputs' bound from 903 ps to 2,850 ps, whose effect on the same database is given separately (runs/top_flow_10.rst).

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff run signoff/trg_tile.toml` on tile flow run 9 |
| lane throughput | 212.5 Gb/s | 212.6 Gb/s | bench run workload, `signoff run --only lock,design,bench,coverage,mutants,goals` on trg_top |
| trigger latency, every lane and mode | 11 cycles | 11 on every run that measures it, spread 0 | bench runs workload and flit |
| threshold loop latency | 8 cycles | 8 | bench run workload |
| bench runs on the RTL of both levels | all pass | 11 of 11 | as above, and the tile's sign-off |
| line and branch coverage | 90% each | pass on both levels | the same runs |
| mutants caught | 85% of 30, 70% of 20 in control | pass on both levels | the same runs |
| tile cells at synthesis | plan 27,000 | 55,568 at TERMS 3 | tile flow run 9 |
| top cells at synthesis, tile a black box | plan 14,000 | 24,013 | `make top-synth` |
| tile outline at 54% | plan 74 x 96 um | core 101.03 x 131.22 um, die 103.23 x 133.55 um | tile flow run 5 |
| top die | plan 90 x 815 um | 132.46 x 1,103.49 um (spine 24 um) | top flow run 6 |
| tile, extracted, func | setup at SS, hold at SS and FF | setup +13.4 ps, hold +18.2 ps (SS) and +3.0 ps (FF) | tile sign-off |
| tile, extracted, shift | setup at SS, hold at SS and FF | setup +833.6 ps, hold +17.7 ps (SS) and +3.0 ps (FF) | tile sign-off |
| tile port registers against the mean clock arrival | 45.2 ps | 7.2 ps at SS | tile sign-off |
| tile static IR drop | 0.6% | 0.21% (VDD), 0.19% (VSS) | tile sign-off |
| tile DRC, LVS, routing | clean | pass | tile sign-off |
| SLVT share | at most 32% | 1.1% (tile, routed) | tile flow run 9 |
| scan chains, tile | 8 chains within 5% | 8 of 461; the scan shift simulation of the final netlist passes every chain (930 shifts) | tile flow run 9, `make check-scan-tile` |
| top setup and hold after the clock tree, placement parasitics | met at SS and FF | setup +10.9 ps (SS); hold +21.9 ps (APB, SS), +18.7 ps (sample, SS); shift hold met | top flow run 10 |
| top global route | no overflow | 0 overflows, 28.0% of the resource; setup at SS -7.3 ps | top flow run 10 |
| top detailed route | 0 markers | 0 markers (1,208 s at 8 threads), then 0 after the ECO's routing (1,467 s for the whole ECO) | top flow run 10 |
| top post-route ECO, flow's extraction | met | setup at SS -30.6 ps before, -19.6 ps after; hold at FF -41.3 ps before, -4.6 ps after | top flow run 10 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; slack, clocks, electrical and ir open; routing, drc, lvs, levels and record fail only on the pending rows that they now pass | `signoff run signoff/trg_top.toml --record` on top flow run 10 |
| top, extracted, func | setup at SS, hold at SS and FF | setup -1,149.6 ps (24 scan inputs under the old bound of 903 ps; -51.8 ps with the bound of this commit, lane 7's arm), T7 to T8 -14.3 ps; hold met at SS, -34.6 ps at FF (4,031 lane inputs), -17.3 ps at TT | top sign-off; `signoff run --only slack` with this commit's SDC |
| top, extracted, shift | setup at SS, hold at SS and FF | setup -51.8 ps (lane 7's arm); hold -154.5 ps (SS) and -105.6 ps (FF) on the top's own scan inputs, 3 and 13 endpoints | top sign-off |
| top electrical | within limits | 13 pins over the slew limit at SS (worst 438.5 ps, lane 7's clock mux select), 2 over the capacitance limit (196.7 fF, scan input buffers) | top sign-off |
| top clock pin slew at TT | 60 ps | 235.1 ps, 351 of 5,186 pins over | top sign-off |
| top static IR drop | 1.8% | VDD 2.418% at tile 0, each tile at its own run's power; VSS passes | top sign-off |
| top DRC, LVS, routing, grid, placement, macros | clean | pass (the DRC deck on 311 of 1,554 windows, as sign-off draws them) | top sign-off |
| top structure, crossings, equivalence, gatesim, bench, coverage, mutants, power, corners, parasitics, sdc, constrained, exceptions, levels, goals | pass | pass | top sign-off |
| scan chains, top | no longer than a tile's, one root each | 16 of 320 to 332 | top flow run 10 |
| scan shift simulation of the final netlists | every bit of every chain out, four phases | 80 chains of 320 to 461, 930 shifts, 34,649 cells checked, 0 errors, with the lane inputs at random on every falling test clock edge | `make check-scan-top` on top flow run 10 and tile flow run 9 |
| SLVT share, top | at most 32% | 0.68% of the top's own cells (298 of 43,899) | top flow run 10, `make check-slvt` |
| idle power against full load | at most 15% | 7.6% (armed 302.9 mW, idle 23.1 mW, TT, simulation of both final netlists) | `make check-power` on top flow run 10 and tile flow run 9 |
| tile clock tree, extracted | port registers near the mean | 3,688 sinks, 184.1 to 202.7 ps at SS (skew 18.6 ps), 106.8 to 121.3 ps at FF; utilisation 60.0% | `make check-clock` on tile flow run 9 |
| top clock trees, extracted | balanced | func at SS: sample 702 sinks 536.2 to 891.4 ps (status holding register delayed by design), APB 4,490 sinks 499.3 to 676.8 ps, tile clock pins 536.2 to 589.1 ps; shift at SS: phase 0 5,162 sinks 906.7 to 1,297.8 ps, tile clock pins of the four phases 876.0 to 932.6 ps; utilisation 81.0% | `make check-clock` on top flow run 10 |
| flat timing, both levels, func | setup at SS, hold at SS and FF | setup -51.8 ps (SS, lane 7's arm); hold -26.7 ps (SS) and -37.4 ps (FF), worst on APB scan paths (`a_mask` and `b_mask` into configuration registers); TT passes the script's test | `make check-flat` on the sign-off netlists and parasitics of tile flow run 9 and top flow run 10, with this commit's SDC |
| flat timing, both levels, shift | setup at SS, hold at SS and FF | setup -62.4 ps (SS); hold +24.9 ps (SS) and -10.2 ps (FF, lane select into the status holding register) | the same runs |
| static IR drop, tile, project's maps | 0.6% at 1.25 times the load | func 0.46% (VDD) and 0.42% (VSS) at 36.85 mW; shift 0.08% and 0.09% at 7.28 mW, so shift is the lower load (estimate, TT, 0.7 V, supply fed over all top straps) | `make check-ir-tile` on tile flow run 9 |
| static IR drop, top, project's maps | 1.8% at 1.25 times the load, shift the lower load | func 0.78% (VDD) and 1.37% (VSS) at 7.85 mW of the top's own cells; shift 0.76% and 0.71% at 10.74 mW, with the lane inputs toggled at random in the shift run, so shift drops less on both rails; the tiles' current through the top's grid is left out of both (estimate, TT) | `make check-ir-top` on top flow run 10 |
## Status

The design is not signed off. The tile is: `signoff run signoff/trg_tile.toml` gives SIGNOFF PASS on tile flow run 9. The top is routed to GDS (top flow run 10), and its whole sign-off run has a recorded verdict (runs/signoff.csv): SIGNOFF FAIL, with 21 checks passing, slack, clocks, electrical and ir open, and routing, drc, lvs, levels and record failing only because the pending rows that had covered them, from the earlier killed run, were still listed (removed since). The misses stand in signoff/pending with their figures and causes.

The RTL is frozen as of commit ef8c839, the last to change rtl/. That change rewrote the T7 lane reduction for timing (proven equal to the previous RTL, see runs/top_clock_2.rst). The tile's outline and the top's die are in the specification, sections Tile outline and Top outline. After the freeze an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface and the design review table; the reference model and the self-checking testbench; the RTL of both levels; the constraints of both levels in both modes; the tile from RTL to GDS and views, signed off; the top from RTL to GDS; CI.

Open:
- The top's timing (signoff/pending, trg_top:slack). Func hold at FF misses by 34.6 ps on 4,031 lane inputs: sign-off's fast corner takes minimum RC, while the flow repaired hold on one extraction for both corners, and the lane inputs' budget of 0 ps against the mean leaves them no margin. Lane 7's arm misses its 903 ps bound into its synchroniser by 51.8 ps in both modes, and T7 to T8 by up to 14.3 ps. The top's own scan inputs miss hold in shift mode by up to 154.5 ps: the func SDC no longer times their hold, and the flow's setup repair chased their old bound of 903 ps.
- The post-route ECO repairs on the extracted parasitics and then routes again on the kept guides, which moves the T7 to T8 paths by 20 to 50 ps. A second round on run 10's database with margins of 25 ps (setup) and 15 ps (hold) still read -25.9 ps of setup at SS after its routing, so the last setup paths need placement, not margin.
- Clock pin slew on the top's APB flip-flops (235.1 ps at TT against 60 ps), 13 slew and 2 capacitance pins, and the top's static drop of 2.418% on VDD against its share of 1.8% with the tiles' current (signoff/pending).
- The sample clock reaches the tiles' pins at about 560 ps at SS (extracted, top flow run 10), against the 350 ps planned to the port registers. The interpolator and the controller must clock their port registers at the mean arrival, which the hand-off states per corner once the top is signed off.
- `make signoff` has been run stage by stage (each make target and each check named in runs/), not yet as one run from a clean checkout.
- Five mutants survive: see Verification below.
- Tiles 4 to 7 see one extra clock edge when `test_mode` rises, because phases 2 and 3 are high while the divider is held clear (found by the scan shift simulation). It repeats the first bit of their chains, so the check passes, but pattern generation must allow for it.
- The project's IR maps of the top count only the top's own cells. OpenROAD's grid analysis takes a macro's power (set_pdnsim_inst_power) as a current at one M1 node at the macro's centre; tried on top flow run 7 with each tile at 36.85 mW, it gave 4.24% on VDD, highest in the channels between the tiles, which says nothing of how the current enters the tiles' own grids, so the maps leave the tiles out. Sign-off's worst drop lies at the same point, tile 0's centre; how much of its 2.418% that model contributes has not been separated.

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

The shift-mode survivors act on the RTL only through the clock muxes and the divider, which the RTL bench cannot see at its ports. The scan shift simulation of the netlists (`scripts/checks/scan_shift.py`) exercises every phase and mux, but it runs on netlists, not on the mutated RTL, so it does not kill them.

## Running it

The test command that CI calls is:

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` (goals too at the top) on both levels beside `make tile-place-global`, `make tile-check-floorplan`, `make top-synth` and `signoff run --early` on the placed tile and the synthesised top. Build results go to `build/`.

| make target | result |
|---|---|
| `tile-synth`, `tile-floorplan`, `tile-place-global`, `tile-place`, `tile-scan`, `tile-cts`, `tile-route-global`, `tile-route`, `tile-final`, `tile-gds` | the tile's stages, one database each under `build/trg_tile/` |
| `tile-views` | the tile's hand-off views: LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, SDC of each mode, scan chain description, GDS |
| `tile-check-floorplan` | holds the placed tile and the flow's settings to the floorplan targets |
| `tile-image`, `tile-image-routed` | the pictures in doc/images |
| `top-synth` | the top with the tile as a black box |
| `top-views` | the top's own copies of the tile's LEF abstract and Liberty models, one session a corner |
| `top-floorplan`, `top-place-global`, `top-place`, `top-scan`, `top-cts`, `top-route-global`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's stages under `build/trg_top/`; `top-cts` repairs hold in both modes, `top-eco` repairs the routed top on its extracted parasitics and routes it again, and `top-final` also writes the top's scan chain description |
| `top-image` | the picture of the routed top |
| `checks` | the project's own checks on the final databases: scan shift of both levels, SLVT share, clock reports, flat timing, idle power, IR maps |
| `check-faults` | runs each own check on its bad input, and fails if one passes |
| `signoff` | everything from a clean checkout: both levels to GDS and views, `signoff run` on each level, `checks`, `check-faults` and the four-state run |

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
