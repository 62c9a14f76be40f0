=====================================================================
make signoff run 5: tile flow run 15, top flow run 16, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 8d7b05b, on a fresh clone inside the project's folder with an empty build folder, at 8 threads for both levels' flows and 6 cores for the tile's sign-off beside the top's flow. No committed file of the clone was changed while it ran. The tile's ``--release`` run ran beside the top's flow in the same clone, outside the make target, and ``make integration-figures INTEGRATION_TILE_VIEWS=build/trg_tile/views`` beside the top's sign-off. It started at 02:32 and the top's flow ended at 04:50 (2026-12-22).

A first attempt at commit 9e55ed3, 01:40 to 02:31, was stopped in the tile's sign-off, whose ``sdc`` check failed on the lane inputs: the SDC's new hold budget of -25 ps did not match the port budget of -45 ps declared in ``signoff/trg_tile.toml``. Commit 8d7b05b declares -25 ps, and the run above started afresh.

Changes against make signoff run 4
==================================

.. list-table::
   :header-rows: 1

   * - change
     - cause in run 4
     - effect in this run
   * - the second post-route ECO round repairs hold with the tiles' delay arcs derated at 0.87 early (commit 5d5f94a)
     - flat hold -4.1 ps at FF from ``u_tile4/sts_mean[42]``, +9.9 ps in the top's sign-off; the tile's model carries each clock-to-output arc's latest path (top ECO trials 5 and 6)
     - see Project checks
   * - the tile's lane input hold budget is -25 ps in place of -45 ps (commit 9e55ed3)
     - flat setup -15.2 ps at SS on the lane inputs, through three HB4xp67 pads (36 ps at FF, 90 ps at SS each), with +38.7 ps of flat hold at FF
     - the tile's hold repair inserted 2,006 cells (2,771 in run 4); see Sign-off

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 15
     - top flow run 16
   * - synthesis
     - 77 s, 55,568 cells
     - 21 s, 24,257 cells
   * - placement
     - 373 s global, 110 s repair, detail and scan; 8 chains of 461
     - 296 s global, 139 s repair, detail and scan
   * - clock tree and repair
     - 203 s, 2,006 hold buffers
     - 184 s and 226 s; 1,454 hold buffers (func) and 2,852 (shift)
   * - global route
     - 83 s, no overflow; setup -23.9 ps in the flow's view (-25.2 ps in run 4)
     - 120 s, no overflow; setup -113.3 ps and TNS -76.5 ns in the flow's view (-152.3 ps and -620.6 ns in run 4, most of it on the lane inputs)
   * - detailed route
     - 1,026 s, 0 markers
     - 1,213 s, 0 markers
   * - first post-route ECO round
     - none
     - 1,764 s: tiles' clock pins from 394.1 to 443.1 ps to 529.9 to 552.7 ps at SS against a target of 542.8 ps (40 BUFx4), event port registers at 673.2 to 695.2 ps against a mean of 685.8 ps (37), 13 APB outputs padded; func setup +5.3 ps at SS in its session (-14.9 ps in run 4); 0 markers after routing again
   * - second post-route ECO round
     - none
     - 1,624 s: 38 hold cells removed from the holding register's D pins, 20 placement buffers removed; its session read func setup +30.3 ps at SS with the lane inputs left out, +0.5 ps with them, and hold +10.1 ps at FF; 0 markers after routing again
   * - final
     - 79 s
     - 143 s

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record``: SIGNOFF PASS, 27 checks passed (lock among them). ``signoff run -j 6 --release --out build/signoff/trg_tile_release signoff/trg_tile.toml``, beside the top's flow: SIGNOFF PASS, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - item, tile
     - tile flow run 15 (make signoff run 5)
     - tile flow run 14 (make signoff run 4)
   * - setup/func/SS
     - +8.3 ps (``symbol2[59]_reg`` to ``first3[5]_reg``); lane inputs +49.5 ps
     - +4.0 ps, on the lane inputs
   * - hold, func
     - +33.4 ps (SS), +20.9 ps (TT), +10.3 ps (FF); lane inputs +21.8 ps at FF against -25 ps
     - +33.7, +20.5 and +13.0 ps; lane inputs +33.5 ps at FF against -45 ps
   * - shift
     - setup +780.1 ps, hold +20.1 ps (SS), +11.1 ps (TT), +6.9 ps (FF)
     - setup +765.1 ps, hold +19.6, +10.4 and +6.5 ps
   * - power, IR drop, port registers
     - 19.17 mW; 0.16% (VDD), 0.21% (VSS); port registers within 11.5 ps of their mean at SS
     - 19.51 mW; 0.17% and 0.22%; within 9.1 ps

``signoff run signoff/trg_top.toml --record``, 04:50 to 05:43: SIGNOFF FAIL, 28 checks passed, slack failed (not applicable: frozen, antenna, rebuilt, faults, record).

.. code-block:: text

   fail setup/func/SS: -0.005599 ns (at least 0), u_tile3/evt_hit[0] to lane[3].u_capture.a_first[4]_reg/D; 2 of 21458 endpoints miss, by 0.009001 ns in all
   fail hold/func/FF: -0.004497 ns (at least 0), lane[1].u_restart.restart_reg/QN to u_tile1/rst_n; 15 of 17039 endpoints miss, by 0.01802 ns in all

.. list-table::
   :header-rows: 1

   * - item, top
     - top flow run 16 (make signoff run 5)
     - top flow run 15 (make signoff run 4)
   * - setup/func/SS
     - -5.6 ps and -3.4 ps from ``u_tile3/evt_hit`` into two of lane 3's T7 registers; status paths +11.4 ps, T7 to T8 +27.3 ps, lane inputs +37.3 ps (tile 6) to +85.8 ps (tile 0)
     - +8.0 ps (T7 to T8); status +30.9 ps, lane inputs +10.0 ps
   * - hold, func
     - +9.9 ps (SS), +8.9 ps (TT), -4.5 ps (FF, ``lane[1].u_restart.restart_reg`` into ``u_tile1/rst_n``), and -2.2 ps to -0.1 ps on 13 lane inputs of tiles 3 and 0 at FF; lane inputs of tiles 4 to 7 +21.0 ps to +29.6 ps
     - +29.7, +20.5 and +8.9 ps; lane inputs +47.6 ps at FF
   * - shift
     - setup +26.7 ps; hold +29.2 ps (SS), +20.2 ps (TT), +10.5 ps (FF)
     - setup +20.1 ps; hold +31.7, +20.5 and +8.9 ps
   * - electrical
     - pass: slew 288.9 ps of 320 ps, capacitance 19.2 fF of 23.0 fF, every port buffered
     - pass: 302.1 ps, 19.1 fF
   * - clocks
     - pass: event port registers within 15.7 ps of the mean at SS and 16.0 ps at FF, shift 234.5 ps at SS (limit 250 ps)
     - pass: 15.2 and 16.3 ps, shift 180.3 ps
   * - ir, power
     - VDD 0.91% (in tile 7), VSS 0.64%; 164.3 mW, each tile at 19.17 mW
     - 0.93% and 0.70%; 167.5 mW

The lane inputs' setup at SS moved from +10.0 ps to at least +37.3 ps, as the tile's smaller hold budget intended. Their hold at FF fell by more than the 20 ps given up. ``make integration-figures`` on the final databases puts the tiles' clock pins at 505.4 to 555.8 ps at SS and 335.9 to 366.4 ps at FF, a spread of 50.4 ps and 30.5 ps, where run 4 had 536.9 to 559.1 ps and 340.1 to 351.0 ps. The first ECO round had balanced them to 529.9 to 552.7 ps at SS in its own session. Both rounds then route every net again, the clock nets included, and the spread that sign-off reads comes after the last routing, which no session timed. The tiles whose pins ended latest at FF (tiles 0 to 3) lost their lane input hold, and tile 3's event outputs are launched early enough, against T7 registers that are not, to miss setup. This was not traced pin by pin.

Project checks
==============

``make -k -j 4 checks check-faults`` after the top's sign-off, 05:43 to 06:42, and the four-state runs beside the tile's sign-off. ``make signoff`` closed with ``make signoff: failed: trg_top checks``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat``, six sessions)
     - FAIL. func SS: setup +1.1 ps (``u_tile3/terms[0].u_term.evt_hit_reg`` into ``lane[3].u_capture.a_first[4]_reg``, -5.6 ps in the top's sign-off), no lane input among the 20 worst paths of the sample clock, hold +9.1 ps, PASS; func TT: setup +157.3 ps, hold +4.8 ps, PASS; func FF: hold -7.2 ps (``lane[1].u_restart.restart_reg`` into ``u_tile1/u_lock.locked4_reg``), -3.4 ps to -1.5 ps on lane inputs of tiles 3 and 0 and on tile 1's reset, -2.5 ps from ``u_tile4/sts_mean[36]_reg`` into ``status_data[38]_reg`` (+13.6 ps in the top's sign-off); shift SS: setup +26.7 ps, hold +29.2 ps; shift TT: hold +15.1 ps; shift FF: hold +3.3 ps; the three shift sessions PASS. No miss lies inside a tile
   * - scan shift, tile
     - PASS: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors
   * - scan shift, top
     - PASS: 80 chains of 320 to 461 on 4 shift phases, 930 shifts, every bit out, every cell matched, every tile clock pin on its phase
   * - SLVT share
     - PASS: tile 0.94% (582 of 62,137), top 0.49% (244 of 49,930, the tiles left out)
   * - clock reports
     - tiles' clock pins 505.4 to 555.8 ps at SS (spread 50.4 ps) and 335.9 to 366.4 ps at FF (30.5 ps); run 4 had 536.9 to 559.1 ps and 340.1 to 351.0 ps; the tile's own tree 173.2 to 193.6 ps at SS
   * - idle power
     - PASS: armed 298.2 mW, idle 17.2 mW, 5.8% (limit 15%)
   * - IR maps, tile
     - PASS: func 0.31% (VDD) and 0.41% (VSS) at 36.17 mW, 0.38% and 0.51% at 1.25 times; shift 0.06% and 0.08% at 7.47 mW
   * - IR maps, top
     - PASS: func 0.57% and 0.72% at 298.01 mW, 0.71% and 0.90% at 1.25 times; shift 0.42% and 0.39% at 71.58 mW. ``make ir-pictures`` was not run on this run, so the shift maps were not scaled to the functional load
   * - four-state run
     - PASS: no unknown output in 583 sample cycles after reset; its ``--fault`` form fails
   * - ``check-faults``
     - each of the 10 own checks fails on its bad input

Time
====

Tile flow 02:32 to 03:04 and views to 03:08, tile sign-off 03:08 to 03:25 and four-state runs 03:08 to 03:16 beside the top's flow 03:08 to 04:50, the tile's ``--release`` run 03:36 to 03:53, top sign-off 04:50 to 05:43, project checks 05:43 to 06:42, and ``make signoff`` closed with ``make signoff: failed: trg_top checks``. The top's ``--release`` run was not made, because the top's sign-off failed.
