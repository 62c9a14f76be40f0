=====================================================================
make signoff run 4: tile flow run 14, top flow run 15, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 8614f71, on a fresh clone inside the project's folder (so that ``lock`` is judged) with an empty build folder, at 8 threads for both levels' flows and 6 cores for the tile's sign-off beside the top's flow. No committed file of the clone was changed while it ran. The tile's ``--release`` run ran beside the top's flow in the same clone, and the top's after the top's second sign-off (see Sign-off), both outside the make target. It started at 20:10 and the top's flow ended at 22:19 (2026-12-21). ``make ir-pictures`` ran in the clone after the target ended.

Changes against make signoff run 3
==================================

.. list-table::
   :header-rows: 1

   * - change
     - cause in run 3
     - effect in this run
   * - a second post-route ECO round (stage 5_4_eco_final, commit db8a8cc) on the first round's routing and extraction: the lane select's shift hold moved from the holding register's D pins to the select outputs, setup repair in both modes with no buffer removed, hold repair in both modes
     - status setup -37.0 ps, event register hold -9.7 ps, shift setup -12.5 ps
     - see Sign-off
   * - in that round, placement buffers that drive one pin within 5 um on setup paths within 30 ps are removed first (commit 8614f71)
     - top ECO trial 3: status -11.1 ps and T7 -6.9 ps through such buffers
     - 71 removed; see Sign-off
   * - make signoff runs the four-state runs beside the tile's sign-off and the project's checks beside the top's sign-off (commit d86145e)
     - 92 minutes of checks after the top's verdict
     - see Time

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 14
     - top flow run 15
   * - synthesis
     - 91 s, 55,568 cells
     - 19 s, 24,249 cells
   * - placement
     - 420 s global, 125 s repair, detail and scan; 8 chains of 461
     - 488 s; 8 scan output ports buffered
   * - clock tree and repair
     - 231 s, 2,771 hold buffers
     - 169 s and 207 s; 1,384 hold buffers (func) and 2,935 (shift)
   * - global route
     - 101 s, no overflow, 31.3% of the resource
     - 116 s, no overflow, 30.0% of the resource
   * - detailed route
     - 1,190 s, 0 markers
     - 1,104 s, 0 markers
   * - first post-route ECO round
     - none
     - 1,412 s: tiles' clock pins from 384.6 to 417.2 ps to 539.4 to 560.6 ps at SS against a target of 552.0 ps (49 BUFx4), event port registers at 682.1 to 696.7 ps against a mean of 694.4 ps (37), 34 APB outputs padded; 0 markers after routing again
   * - second post-route ECO round
     - none
     - 1,308 s: 39 hold cells removed from the holding register's D pins, one BUFx2 on each lane select output (select hold at FF in shift mode +13.2 ps), 71 placement buffers removed, 5 cells resized, 33 hold buffers; its session read func setup +23.5 ps at SS with the lane inputs left out; 0 markers after routing again
   * - final
     - 82 s
     - 118 s

Both flows rebuilt their predecessors' databases up to the first ECO round unchanged: tile flow run 14 equals tile flow run 12 and 13, and the top's database after the first round (5_3_eco) is byte for byte that of top flow run 14. The second round's database is byte for byte that of top ECO trial 4.

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record``: SIGNOFF PASS, 27 checks passed (lock among them), with the figures of run 3: func setup +4.0 ps at SS, hold +33.7 ps at SS and +6.5 ps at FF (shift), 19.51 mW, IR drop 0.17% (VDD) and 0.22% (VSS), port registers within 9.1 ps of their mean.

``signoff run -j 6 --release --out build/signoff/trg_tile_release signoff/trg_tile.toml``, beside the top's flow: SIGNOFF PASS, 28 checks passed, the record among them.

The top's sign-off ran beside the project's checks, as commit d86145e had arranged, and at 22:26 the kernel killed it for memory (``Out of memory: Killed process 27991 (python3) ... anon-rss:11329476kB``), beside three flat timing sessions of 8.2 GB each and a clock report session of 9.7 GB. Its log ends after the grid check, and ``make signoff`` closed at 23:16 with ``make signoff: failed: checks trg_top``. ``signoff run signoff/trg_top.toml --record`` then ran again at 23:25 in the same clone on the same databases, with nothing else running, and gave SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, rebuilt, faults, record). Commit 3d3ff4c puts the checks after the top's sign-off again.

.. list-table::
   :header-rows: 1

   * - item
     - top flow run 15 (make signoff run 4)
     - top flow run 14 (make signoff run 3)
   * - setup/func/SS
     - +8.0 ps, T7 to T8 (``lane[0].u_capture.a_last[6]_reg`` to ``u_merge.a_last_north[2]_reg``); status paths +30.9 ps, T7 registers +23.5 ps, lane inputs +10.0 ps (``lane4_data[614]``)
     - -37.0 ps on 11 status endpoints
   * - hold, func
     - +29.7 ps (SS), +20.5 ps (TT), +8.9 ps (FF, ``u_merge.t8_b_any[1]_reg`` to ``evt_data[118]_reg/SI``)
     - -8.4, -9.7 and -8.9 ps on three event registers
   * - setup/shift/SS
     - +20.1 ps (``lane[0].u_clock.u_arm_sync.u_hold`` to ``lane[0].u_capture.a_first[1]_reg``)
     - -12.5 ps
   * - hold, shift
     - +31.7 ps (SS), +20.5 ps (TT), +8.9 ps (FF)
     - as in func
   * - electrical
     - pass: slew 302.1 ps of 320 ps, capacitance 19.1 fF of 23.0 fF, every port buffered
     - fail on a stale pending row only
   * - clocks
     - pass: event port registers within 15.2 ps of the mean at SS and 16.3 ps at FF (limit 45.15 ps), shift 180.3 ps at SS (limit 250 ps), clock slew 50.6 ps (limit 60 ps)
     - pass, 19.2 ps; shift 179.4 ps
   * - ir
     - pass: VDD 0.93% (6.49 mV, in tile 7), VSS 0.70% (4.90 mV)
     - the same
   * - power
     - 167.5 mW, each tile at 19.51 mW
     - the same

The top's database after the second ECO round equals that of top ECO trial 4 byte for byte, and its sign-off slack and electrical figures equal the trial's.

Project checks
==============

``make -k -j 3 checks check-faults`` beside the top's first sign-off, 22:19 to 23:16, and the four-state runs beside the tile's sign-off, 20:51 to 20:56.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat``, six sessions)
     - FAIL. func SS: setup -15.2 ps on the lane inputs of tiles 1, 4 and 5 (``lane1_data[614]`` into ``u_tile1/sample0[614]_reg``; the top's sign-off reads them at +10.0 ps at worst), hold +15.1 ps; func TT: setup +131.7 ps, hold +3.4 ps, PASS; func FF: setup +214.6 ps, hold -4.1 ps (``u_tile4/sts_mean[42]_reg`` to ``status_data[44]_reg``, +9.9 ps in the top's sign-off); shift SS: setup +20.1 ps, hold +31.7 ps; shift TT: hold +20.5 ps; shift FF: hold +8.5 ps; the three shift sessions PASS. No miss lies inside a tile
   * - scan shift, tile
     - PASS: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors
   * - scan shift, top
     - PASS: 80 chains of 320 to 461 on 4 shift phases, 930 shifts, 34,649 cells checked, every bit out, every cell matched, no tile clock edge before its first phase edge
   * - SLVT share
     - PASS: tile 0.93% (582 of 62,900), top 1.51% (753 of 49,893, the tiles left out)
   * - clock reports
     - tiles' clock pins 536.9 to 559.1 ps at SS, 340.1 to 351.0 ps at FF; the tile's own tree 172.5 to 192.8 ps at SS
   * - idle power
     - PASS: armed 301.3 mW, idle 20.2 mW, 6.7% (limit 15%)
   * - IR maps, tile
     - PASS: func 0.31% (VDD) and 0.42% (VSS) at 36.48 mW, 0.39% and 0.52% at 1.25 times; shift 0.06% and 0.08% at 7.53 mW
   * - IR maps, top
     - PASS: func 0.52% and 0.77% at 301.03 mW, 0.64% and 0.96% at 1.25 times; shift 0.34% and 0.37% at 72.42 mW; ``make ir-pictures`` scales the shift maps to 1.25 times the functional load as well: top 1.76% and 1.94%, tile 0.36% and 0.47%
   * - four-state run
     - PASS: no unknown output in 583 sample cycles after reset; its ``--fault`` form fails
   * - ``check-faults``
     - each of the 10 own checks fails on its bad input

Diagnosis
=========

Both flat timing misses come from the tile's timing model (top ECO trial 5). Its clock-to-output arc for ``sts_mean[42]`` at FF is 202.6 ps (rise) and 205.2 ps (fall) at 4 fF, where the tile alone times the shortest path at 185.5 ps and the longest at 200.1 ps: each arc carries the tile's latest path, which makes hold from a tile output optimistic at the top. The lane inputs' setup check inside the model likewise carries the latest capture clock, and the top derates each arc as one, where flat timing derates the tile's clock and data paths apart. Flat timing reads the lane inputs' hold at FF at +38.7 ps.

Time
====

Tile flow and views 20:10 to 20:50, tile sign-off 20:51 to 21:06 and four-state runs 20:51 to 20:56 beside the top's flow 20:51 to 22:19 (the tile's ``--release`` run 21:21 to 21:36 beside it, outside the make target), top sign-off 22:19 to its kill at 22:26 with the project's checks beside it to 23:16, the top's sign-off again 23:25 to 00:06, the top's ``--release`` run 00:11 to 00:57 (2026-12-22): SIGNOFF PASS, 30 checks passed, the record among them.
