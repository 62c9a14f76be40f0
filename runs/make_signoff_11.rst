===========================================================================================================
make signoff run 11: the release 1.2 changes from a clean checkout, stopped at the top's first ECO round
===========================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 68eb020, on a fresh clone with an empty build folder on a newly installed build machine (the build folders of earlier runs were not on it), at 8 threads for both levels' flows. It is the first run with every change of release 1.2 from synthesis on: the tile's models with early and late clock-to-output arcs, the second ECO round without its 0.87 early derate, ``scan_en`` and ``test_mode`` built as trees in the clock stage, and the top's abstract, models and hand-off SDC files in ``make views``. It started at 17:57 (2026-12-23) and stopped at 19:38 with ``make signoff: failed: top_flow``: the top's first post-route ECO round stopped at the resizer's buffer limit.

Tile
====

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile flow, synthesis to GDS and views
     - 17:57 to 18:30; 55,568 cells at synthesis, as in make signoff run 9
   * - ``signoff run signoff/trg_tile.toml --record``, beside the top's flow
     - 18:30 to 18:47: SIGNOFF PASS, 27 checks passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults, record). The record check wrote its 16 figures to runs/signoff.csv and the file did not change: setup +8.3 ps, hold +6.9 ps, 19.166 mW, as in make signoff runs 9 and 10
   * - ``signoff run -j 4 --release --out build/signoff/release_tile signoff/trg_tile.toml``, beside the top's flow
     - 19:09 to 19:38: SIGNOFF PASS, 28 checks passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults)
   * - four-state run and its ``--fault`` form
     - PASS (no unknown output in 583 sample cycles after reset); the ``--fault`` form fails, as it must

The tile's flow and databases do not depend on the release 1.2 changes, which change only the tile's models (tile model hold 1).

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - make signoff run 11
     - make signoff run 9
   * - synthesis, cells
     - 24,257
     - 24,249
   * - global placement
     - 311 s
     - 416 s
   * - clock tree and repair
     - 168 s and 222 s; tile leaves (pin and model) 617.6 to 619.9 ps at SS against the own sample flip-flops' mean of 679.0 ps
     - 246 s and 248 s
   * - global route
     - 130 s; 29.69% of the resource, 0 overflow
     - 135 s; 29.5%, 0 overflow
   * - detailed route
     - 1,049 s, 9.3 GB peak, 0 violations
     - 1,303 s, 0 markers
   * - routed extraction, func setup at SS / hold at FF (flow session)
     - -48.9 / -56.9 ps
     - not recorded
   * - first post-route ECO round
     - stopped after 1,816 s with RSZ-0060 (buffer limit), see below
     - 1,747 s, 0 markers after routing again

In the first ECO round the clock balance moved the tiles' clock pins from 370.7 to 432.1 ps at SS to 522.7 to 544.3 ps (target 534.2 ps, 41 buffers), and 32 buffers set the event port registers at 664.0 to 687.0 ps (mean 676.6 ps). Setup repair reached +5.6 ps at SS. The hold repair (margin 15 ps, at most 20% new buffers) then found 6,449 endpoints, inserted 13,202 hold buffers, reached the limit with the worst endpoint at -18.5 ps, and the session stopped (``Error: eco.tcl, 130 RSZ-0060``).

Cause
=====

Two OpenROAD sessions of the round's own state on this run's ``5_2_route.odb`` and extraction (``flow/trg_top/eco_session.tcl`` and the round's clock balance, nothing written) counted the endpoints under 15 ps of hold at FF in func mode:

.. list-table::
   :header-rows: 1

   * - endpoints under 15 ps at FF
     - before the clock balance
     - after the clock balance
   * - all
     - 271
     - 6,448
   * - lane inputs into the tiles' ``smp_data`` and ``smp_valid``
     - 0
     - 6,130
   * - tile outputs into the top's registers
     - 102
     - 0
   * - other register endpoints (D, SI, ENA, a tile's ``rst_n``)
     - 106
     - 254
   * - APB outputs
     - 34
     - 34
   * - ``scan_en`` to scan enables and a tile's ``scan_en`` (nets kept from repair)
     - 29
     - 30

The lane inputs' delays count from the register nearest the sample clock's mean arrival, which the first round picks when it reads the SDC, before its extraction and its balance. The balance delays the tiles' clock pins, and with them the lane inputs' hold checks, by 102 to 172 ps at SS in this run. The comment of the round recorded at least 56.4 ps of lane input hold at FF on top flow run 12's database; here they read under 15 ps. The second ECO round repairs the lane inputs' hold last, against the reference that sign-off picks (its extraction is read before its SDC), to 4 ps, because each hold cell there costs their setup at SS. The worst of the first round's own endpoints, ``cfg_nominal[118]_reg/SI`` at -47.1 ps, is an APB path through a clock leaf of 137.7 ps at FF and was there before the balance.

Why the routed trunk reached the tiles 90 to 160 ps before the target in this run, against 435.5 to 477.0 ps in top flow run 12, was not traced.

Fix
===

Commit df0be00 (comments corrected in 941d51d and d05df27) sets a hold false path from the lane inputs around the first round's func hold repair, so that the lane inputs are repaired once, in the second round. On the same build folder, ``make top-gds top-final top-image top-handoff TILE_SOURCE=build/trg_tile/6_final.odb`` at that commit ran the top again from the first ECO round: its func hold repair found 319 endpoints and inserted 680 hold buffers, leaving -18.5 ps of hold on ``lane[0].u_capture.a_last[5]_reg/SE``, a scan enable on the kept ``scan_en`` tree, which neither mode times in sign-off. The round's shift hold repair, which repairs every scene, then found 6,132 endpoints (the worst -32.2 ps, ``u_tile5/smp_data[47]``), inserted 3,337 buffers and stopped at its own limit (RSZ-0060), because the exception had been removed before it. Commit e61cc33 keeps the exception through the shift repair; its run is top flow run 21 (runs/top_flow_21.rst).

Not done
========

Neither the top's sign-off nor the project's checks ran in this run, so it gives no figure for the README's tables.
