=====================================================================
make signoff run 3: tile flow run 13, top flow run 14, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit b114dc3, on a fresh clone inside the project's folder (so that ``lock`` is judged) with an empty build folder, at 8 threads for both levels' flows and 6 cores for the tile's sign-off beside the top's flow. No committed file of the clone was changed while it ran; the tile's ``--release`` run and ``make ir-pictures`` ran beside it in the same clone. It started at 13:55, the top's flow ended at 16:14 and its verdict came at 17:16 (2026-12-21).

Changes against make signoff run 2
==================================

.. list-table::
   :header-rows: 1

   * - change (commit e8560a1)
     - cause in run 2
     - effect in this run
   * - T7 capture registers clocked 44 ps late, T8 merge 134 ps, status holding register 170 ps
     - T7 to T8 from lane 0 at -1.6 ps; the three groups follow the tiles' clock pins, which the balance moves later
     - T7 to T8 passes (no miss); status setup -37.0 ps, see Sign-off
   * - post-route balance target: the mean less the tile model's insertion plus 15 ps (was less 5 ps)
     - lane inputs of tiles 3 and 7 at -1.5 and -0.3 ps
     - lane inputs +10.9 ps at worst (tile 5)
   * - ECO hold margin 15 ps (was 10)
     - one event register at -1.9 ps at FF behind a balance buffer
     - three event registers at -9.7 ps at worst, see Sign-off
   * - the scan stage buffers every output port that a tile pin drives
     - ``scan_out[0]`` to ``scan_out[7]`` without a port buffer
     - 8 port buffers; port_buffers passes

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 13
     - top flow run 14
   * - synthesis
     - 107 s, 55,568 cells
     - 30 s, 24,249 cells
   * - placement
     - 444 s global, 129 s repair, detail and scan; 8 chains of 461
     - 551 s; 8 scan output ports buffered
   * - clock tree and repair
     - 229 s, 2,771 hold buffers
     - 311 s and 352 s; 1,384 hold buffers (func) and 2,935 (shift)
   * - global route
     - 90 s, no overflow, 31.3% of the resource
     - 190 s, no overflow, 30.0% of the resource
   * - detailed route
     - 1,309 s, 0 markers
     - 1,568 s, 0 markers
   * - post-route ECO
     - none
     - 2,181 s: tiles' clock pins from 384.6 to 417.2 ps to 539.4 to 560.6 ps at SS against a target of 552.0 ps (49 BUFx4), event port registers to 682.1 to 696.7 ps against a mean of 694.4 ps (37), 210 cells resized, 520 hold buffers (func), 34 APB outputs padded, 8 shift hold buffers; 0 markers after routing again
   * - final
     - 100 s
     - 182 s; flow's own extraction: setup -37.0 ps (SS, status), hold -8.9 ps (FF)

Tile flow run 13 rebuilt tile flow run 12's database: the same cell count, hold buffers, global route usage and sign-off figures.

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record``: SIGNOFF PASS, 27 checks passed (lock among them). Func setup +4.0 ps at SS, hold +33.7 ps at SS and +6.5 ps at FF (shift); 19.51 mW; IR drop 0.17% (VDD) and 0.22% (VSS); port registers within 9.1 ps of their mean.

``signoff run -j 6 --release --out build/signoff/trg_tile_release signoff/trg_tile.toml``, beside the top's flow: SIGNOFF PASS, 28 checks passed, the record among them (its figures within 2% of this run's).

``signoff run signoff/trg_top.toml --record`` (62 minutes, all cores): SIGNOFF FAIL, 27 checks passed, among them drc, lvs, routing, ir, grid, power, clocks, crossings, equiv, gatesim and lock. electrical fails only on its pending row of run 2, under which nothing fails (port_buffers passes). slack stays open:

.. list-table::
   :header-rows: 1

   * - item
     - top flow run 14
     - top flow run 13 (make signoff run 2)
   * - setup/func/SS
     - -37.0 ps on 11 endpoints, 146.1 ps in all: tiles 0 and 7 into the status holding register (``u_tile7/sts_threshold[5]`` to ``status_data[71]_reg``); lane inputs +10.9 ps (``lane5_data[614]``); T7 to T8 no miss
     - -1.6 ps on 8 endpoints (T7 to T8, lane inputs)
   * - hold at SS, TT and FF, both modes
     - -9.7 ps at TT, -8.9 ps at FF, -8.4 ps at SS, on two or three event port registers (``u_merge.t9_valid_reg`` to ``evt_data[80]_reg``)
     - -1.9 ps at FF on one event register
   * - setup/shift/SS
     - -12.5 ps on 11 endpoints: the bound of one sample period from lane 7's arm synchroniser into its T7 registers (``lane[7].u_clock.u_arm_sync.u_hold`` to ``lane[7].u_capture.b_last[2]_reg``), and lane 0's (-4.9 ps)
     - +17.0 ps
   * - clocks
     - pass: event port registers within 19.2 ps of the sample mean at SS (limit 45.15 ps), 14.5 ps at FF; shift 179.4 ps at SS (limit 250 ps)
     - pass, 16.4 ps; shift 96.6 ps
   * - ir
     - pass: VDD 0.93% (6.49 mV, in tile 7), VSS 0.70% (4.91 mV, at ``evt_data[22]_reg``)
     - VDD 0.93%, VSS 0.64%
   * - power
     - 167.5 mW, each tile at 19.51 mW
     - 167.8 mW

Diagnosis
=========

Status setup. The worst path leaves tile 7's pin at 598.6 ps, takes 381.0 ps through the tile's model and 730 ps along the spine, and ends through a BUFx2 with 30.1 fF of routed load (133.9 ps of slew into the select gate) and an HB4xp67 hold cell at the holding register's D pin (82.6 ps at SS). That hold cell is in the clock stage's database (4_cts), from its hold repair. In shift mode the lane select and the holding register both shift on phase 0, and the 170 ps delay of the holding register's clock raised a hold that the select's five buffers do not cover; the repair padded the D pins, which the tiles' status paths share (top ECO trial 3: removing the 39 cells that drive a D pin alone took the select's hold at FF in shift mode from +21.5 to +3.9 ps). The first ECO round read the path at no worse than -14.9 ps before routing it again.

Event register hold. The three registers sit behind the ECO's balance buffers, whose nets that session times without parasitics. The first round's hold margin of 15 ps did not cover the difference on these three.

Shift setup. The bound of one sample period from each lane's arm synchroniser into its T7 registers runs through five hold buffers that func mode needs there. The first round repairs setup in func mode only, before the shift SDC is read, and its own session read this path at -6.4 ps.

Fix: a second ECO round (``flow/trg_top/eco_final.tcl``, stage 5_4_eco_final) on the first round's routed database and its own extraction: setup in func mode with 20 ps of margin by sizing and new buffers (no buffer is removed), hold in func mode, hold and then setup in shift mode with both modes in the session, hold again, and routing again. See top ECO trial 3.

Project checks
==============

``make -k -j 4 checks check-faults`` and the four-state runs, after both sign-offs. The closing line is ``make signoff: failed: trg_top checks``: the top's sign-off and flat timing fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat``, six sessions)
     - FAIL. func SS: setup -30.3 ps (``u_tile7/sts_threshold[5]_reg`` to ``status_data[71]_reg``), lane inputs of tile 5 at -14.7 ps (the top's sign-off reads +10.9 ps), hold -8.4 ps; func TT: setup +133.7 ps, hold -9.7 ps; func FF: setup +216.3 ps, hold -8.9 ps; shift SS: setup -12.5 ps, hold -8.4 ps; shift TT and FF: hold -9.7 and -8.9 ps. Every hold miss is one of the three event registers of sign-off; no hold miss lies inside a tile. The check judged hold at SS and FF only in this run, so its TT sessions printed PASS; from the next commit it judges hold at every corner, as sign-off does
   * - scan shift, tile
     - PASS: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors
   * - scan shift, top
     - PASS: 80 chains of 320 to 461 on 4 shift phases, 930 shifts, every bit out, every cell matched, every tile clock pin on its phase
   * - SLVT share
     - PASS: tile 0.93% (582 of 62,900), top 1.51% (753 of 49,967, the tiles left out)
   * - clock reports
     - tiles' clock pins 543.2 to 564.6 ps at SS, 342.7 to 352.3 ps at FF; the tile's own tree 172.5 to 192.8 ps at SS
   * - idle power
     - PASS: armed 301.2 mW, idle 20.2 mW, 6.7% (limit 15%)
   * - IR maps, tile
     - PASS: func 0.31% (VDD) and 0.42% (VSS) at 36.48 mW, 0.39% and 0.52% at 1.25 times; shift 0.06% and 0.08% at 7.53 mW
   * - IR maps, top
     - PASS: func 0.52% and 0.77% at 301.02 mW, 0.64% and 0.96% at 1.25 times; shift 0.34% and 0.37% at 72.41 mW; ``make ir-pictures`` scales the shift maps to 1.25 times the functional load as well: top 1.76% and 1.94%, tile 0.36% and 0.47%
   * - four-state run
     - PASS: no unknown output in 583 sample cycles after reset; its ``--fault`` form fails
   * - ``check-faults``
     - each of the 10 own checks fails on its bad input

Time
====

Tile flow and views 13:55 to 14:39, tile sign-off 14:39 to 15:03 beside the top's flow 14:39 to 16:14 (the tile's ``--release`` run 15:23 to 16:03 beside it, outside the make target), top sign-off 16:14 to 17:16, project checks 17:16 to 18:41, four-state runs to 18:48: 4 hours 53 minutes in all.
