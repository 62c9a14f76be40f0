=====================================================================
make signoff run 7: tile flow run 16 and tile sign-off, stopped early
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit e08479a, on a fresh clone with an empty build folder, at 8 threads for both levels' flows and 6 cores for the tile's sign-off beside the top's flow, started at 11:21 (2026-12-22). It was stopped in the top's detailed route stage, before either ECO round, when the working time ran out; the top has no result from it. A clean clone of main at commit 4d1679d passed ``.ci/run`` beside it (8 steps, 12:10 to 12:31, at a lower priority).

Machine
=======

The machine was new for this run, and each stage took 1.7 to 3.3 times its time in make signoff run 5 on the same inputs. At that rate the whole target takes about 9 hours in place of about 4.2.

.. list-table::
   :header-rows: 1

   * - stage
     - make signoff run 7
     - make signoff run 5
   * - tile synthesis
     - 136 s
     - 77 s
   * - tile global placement
     - 562 s
     - 373 s
   * - tile global route
     - 200 s
     - 83 s
   * - tile detailed route
     - 2,315 s, 9.4 GB peak
     - 1,026 s
   * - tile final
     - 205 s
     - 79 s
   * - top global placement
     - 762 s, beside the tile's sign-off
     - 296 s
   * - top clock tree and repair
     - 677 s and 674 s
     - 184 s and 226 s
   * - top global route
     - 396 s
     - 120 s

Tile
====

``signoff run -j 6 signoff/trg_tile.toml --record``: SIGNOFF PASS, 27 checks passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults, record). Its figures equal make signoff run 5's, as the tile's inputs and thread count are unchanged:

.. code-block:: text

   synth_cells=55568 die_area_um2=13785 cell_area_um2=7895.6 power_mw=19.166 period_ns=0.903
   setup_slack_ns=0.008281 hold_slack_ns=0.006932 timed_endpoints=14984 exceptions=6
