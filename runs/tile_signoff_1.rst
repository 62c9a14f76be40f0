=====================================================
Tile flow run 9 and its whole sign-off
=====================================================

The tile was rebuilt from a clean checkout with the flow of tile flow run 8 (8 threads), and `signoff run signoff/trg_tile.toml` was run on the result twice: once with ``--record``, which wrote runs/signoff.csv, and once plainly after the rows that no longer failed were taken out of signoff/pending.

Run 9 repeated run 8 exactly: 63,235 cells at 60% of the core, global-route setup at SS -17.9 ps, 0 router markers, and the same extracted slack.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - 1_synth
     - 103 s
   * - 3_1_place_global
     - 402 s
   * - 4_cts
     - 217 s
   * - 5_1_global_route
     - 115 s
   * - 5_2_route
     - 1,246 s, 9.0 GB
   * - 6_final
     - 111 s
   * - views, one session a corner
     - 56 to 60 s each

The plain run ended::

    SIGNOFF PASS trg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Excerpts of its report:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup/func/SS
     - +13.4 ps, sts_mean[9]_reg/QN to sts_mean[1]_reg/D
   * - hold/func/SS, hold/func/FF
     - +18.2 ps (scan_in[0] to a window register's SI), +3.0 ps (match3[94]_reg/QN to match3[95]_reg/SI)
   * - setup/shift/SS, hold/shift/FF
     - +833.6 ps, +3.0 ps
   * - port_skew/func/SS/clk
     - 7.2 ps (at most 45.2), mean arrival 191.4 ps, 0 of 1,146 port registers over
   * - clock slew at TT
     - 20.1 ps (at most 60)
   * - drop/VDD, drop/VSS
     - 0.21%, 0.19% (at most 0.6%)
   * - power at TT, workload
     - 19.94 mW
   * - mutants
     - pass; survivors include u_marker.u_first.any[142] stuck at 0
   * - drc
     - pass on 36 of 154 windows; 12,380 markers in 11 rules that stock blocks break too are not judged

The run with ``--record`` failed only on the three pending rows (gatesim, ir, record) under which nothing failed any more, which the check requires to be removed. The earlier gatesim miss (the divider's clear in func mode) and the ir miss (a net named like a twin buffer) had been fixed in tile flow run 8.
