=====================================================================
make signoff run 1: tile flow run 10, top flow run 11, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 67f9de0, with an empty build folder, at 8 threads for both levels' flows (TOP_THREADS 8) and 6 cores for the tile's sign-off beside the top's flow. It rebuilt both levels from RTL to GDS and views, ran ``signoff run`` on each level and then the project's own checks. The changes that it carries against top flow run 10 were each read from run 10's reports (runs/top_flow_10.rst) and are listed below with their effect.

A first attempt on commit 9cd7b92 stopped at the tile's global route: with the tile's new hold budget on its lane inputs and the kit's BUFx2 alone, hold repair had inserted 7,939 buffers at the west edge and global routing overflowed on 1,974 edges. Commit 67f9de0 lets the tile's hold repair use the kit's hold buffers, and the run was started again from an empty folder.

Changes against run 10
======================

.. list-table::
   :header-rows: 1

   * - change
     - cause in run 10
     - effect in this run
   * - tile lane inputs budgeted -60 ps for hold; tile hold repair may use HB cells
     - lane input hold at the top -34.6 ps at FF on 4,031 inputs: the top counts them from its own flip-flops with early derate and the tile's clock pin with late derate, with no common-path credit across the reference pin
     - lane input hold met at every corner (+16.6 ps at FF); lane input setup at SS -31.4 ps on 8 inputs (``smp_data[5]`` of every tile, four HB cells in the tile), see the specification, section Port paths
   * - top M8 straps 2 um wide at a quarter of the bump pitch
     - VDD drop 2.418% at the tiles' centres against 1.8%
     - see Sign-off, ir
   * - byte gates and their flip-flops gathered, arm register beside its synchroniser, arm and gate enable inverters in their lane's region
     - lane 7's arm -51.8 ps against its 903 ps bound, through the spine's centre; byte clock nets along 100 um of a lane region
     - the arm paths have +258.8 ps (flow's extraction after the ECO); see Sign-off, clocks
   * - own leaf buffers for far sinks, BUFx12f leaves with six or more sinks, APB delay chains by groups of 20 um
     - 351 of 5,186 clock pins over 60 ps of slew at TT
     - see Sign-off, clocks
   * - test_mode's case analysis lifted for slew repair at global route and in the ECO
     - 438.5 ps of slew at lane 7's clock mux select
     - that pin is no longer over the limit
   * - ``make signoff`` runs the tile's sign-off beside the top's flow
     - the tile's sign-off waited for the top
     - both levels to their verdicts in one run

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 10
     - top flow run 11
   * - synthesis
     - 104 s, 55,568 cells
     - 27 s
   * - global placement
     - 408 s
     - 309 s; 568 byte gates gathered with their flip-flops
   * - clock tree and repair
     - 192 s; 2,408 hold cells
     - 225 s and 269 s; 119 sinks on leaves of their own, 105 leaves on BUFx12f, 1,431 hold buffers (1,084 func, 347 shift)
   * - global route
     - 111 s, no overflow, 31.1% of the resource
     - 232 s, no overflow, 28.5% of the resource
   * - detailed route
     - 1,268 s, 0 markers
     - 1,290 s, 0 markers
   * - post-route ECO
     - none
     - 1,876 s; 2,336 cells resized, 194 hold buffers, 0 markers after routing again
   * - extracted, flow's own timing
     - setup +11.3 ps (SS), hold +26.5 ps (FF)
     - setup -75.0 ps (SS), path delay +258.8 ps, hold +22.3 ps (FF, sample) and +20.2 ps (APB)
   * - utilisation
     - 60%, 7,992 um2
     - 81%, 116,676 um2

The top's flow reads the lane inputs' setup at SS 44 ps worse than its sign-off does (``u_tile1/smp_data[5]``, -75.2 ps against -31.4 ps). Its session loads both corners and its own extraction, where sign-off loads one corner a session and extracts afresh; which of these gives the difference has not been traced.

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record`` (beside the top's flow): SIGNOFF PASS, 25 checks passed. Func setup +11.3 ps at SS, hold +26.5 ps at SS and +6.2 ps at FF; shift setup +825.9 ps, hold +19.7 ps at SS and +5.1 ps at FF; port registers within 11.1 ps of the mean; static drop 0.20%; power 19.41 mW.

``signoff run signoff/trg_top.toml --record`` (1 hour 3 minutes, all cores): SIGNOFF FAIL, 24 checks passed, among them drc, lvs, routing, crossings, equiv, gatesim, sdc, constrained, exceptions, corners, parasitics, grid, power and levels. ir and clocks fail only on the pending rows of run 10's misses, which nothing fails under any more, and which are removed. Open:

.. list-table::
   :header-rows: 1

   * - item
     - run 11
     - run 10
   * - setup/func/SS
     - -56.3 ps on 29 endpoints, 0.41 ns in all: 7 status paths into the holding register (6 from tile 7, ``u_tile7/sts_mean[7]`` to ``status_data[9]_reg``), 12 T7 to T8 paths from lanes 0 and 7 (-14.0 ps), 2 tile 3 event paths (-11.1 ps), 8 lane inputs (``smp_data[5]`` of every tile, -31.4 ps)
     - -1,149.6 ps under the scan inputs' old bound; -51.8 ps with the bound of 2,850 ps (lane 7's arm)
   * - hold/func/FF, TT
     - met, +2.1 ps at FF; lane inputs +16.6 ps (FF) and +45.4 ps (TT)
     - -34.6 ps on 4,031 lane inputs (FF), -17.3 ps (TT)
   * - setup/shift/SS
     - met, +84.4 ps
     - -51.8 ps, lane 7's arm
   * - hold/shift/SS, TT, FF
     - -121.5 ps (2 endpoints), -95.0 ps (3), -90.1 ps (5): ``scan_in[64]`` to ``cfg_term_pattern[51]_reg/SI`` and two more scan inputs
     - -154.5 ps (3), -123.0 ps, -105.6 ps (13)
   * - electrical
     - 6 slew pins at SS (365.9 ps at the repeater before ``scan_out[33]``, 362.5 ps on a configuration net), 3 capacitance pins (208.7 fF, scan input port buffers)
     - 13 slew pins (438.5 ps at lane 7's clock mux select), 2 capacitance pins (196.7 fF)
   * - clocks, clock pin slew at TT
     - pass, 50.2 ps, 0 of 5,186 pins over 60 ps
     - 235.1 ps, 351 pins over
   * - ir
     - pass, VDD 1.07%, VSS 0.58% (limit 1.8%), each tile at 19.41 mW
     - VDD 2.418%

Project's checks
================

make signoff runs the project's checks one after another once both sign-offs have ended. The scan shift simulations ran there; the SLVT share, clock reports, flat timing and idle power ran beside them as ``make -k -j 4 CHECKS=build/checks_par check-slvt check-clock check-flat check-power`` in the same checkout on the same databases, so that their figures were ready sooner; the IR maps ran with the script of the commit after this run, which carries the tiles' current, by its make recipe's commands on the same files. The make signoff run was stopped before its own copies of these checks and ``check-faults`` had finished, so the run has no closing line.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, tile
     - PASS: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors
   * - scan shift, top
     - PASS: 80 chains of 320 to 461 on four phases, 930 shifts, 34,649 cells, 0 errors, lane inputs at random
   * - SLVT share
     - PASS: tile 1.07% (669 of 62,553), top 4.53% (1,966 of 43,397 of its own cells)
   * - clock reports
     - tile 3,688 sinks, 180.9 to 198.4 ps at SS, 105.2 to 119.1 ps at FF; top func at SS: sample 575.6 to 908.7 ps, APB 495.6 to 668.9 ps, tile clock pins 575.6 to 602.8 ps; shift at SS: phase 0 932.9 to 1,326.4 ps, the four phases' tile clock pins 904.8 to 934.1 ps
   * - flat timing
     - FAIL: func setup at SS -721.7 ps and shift setup at SS -804.6 ps on scan input paths into tiles 4 to 7, each through one HB4xp67 cell read at 3.3 ns (not traced; both sign-offs time these paths as met); func hold at FF -2.2 ps, shift hold at FF -10.2 ps
   * - idle power
     - PASS: 6.8% (armed 300.1 mW, idle 20.3 mW)
   * - IR maps, tile
     - func 0.37% (VDD) and 0.36% (VSS) at 36.33 mW, 0.46% at 1.25 times the load; shift 0.07% and 0.08% at 7.49 mW; shift the lower load
   * - IR maps, top, each tile at its map's load
     - func 1.90% (VDD) and 0.64% (VSS) at 299.9 mW, 2.38% and 0.80% at 1.25 times the load; shift 0.39% and 0.38% at 71.7 mW; shift the lower load; VDD over the top's share of 1.8%

Time
====

The tile's flow took 43 minutes to its views and picture, the tile's sign-off 22 minutes beside the top's flow, the top's flow 1 hour 22 minutes from synthesis to GDS (the ECO 31 minutes of it), and the top's sign-off 1 hour 3 minutes: 3 hours 8 minutes from an empty folder to both verdicts. The project's checks after them take about an hour more one after another; the scan shift simulation of the top alone took 37 minutes.
