=====================================================================================
make signoff run 12: the head of main from a clean checkout, checks run on its views
=====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 5d22677, on a fresh clone with an empty build folder, at 8 threads for both levels' flows. It is the first run to build the top with every change of release 1.2 from synthesis to its views: the trees of ``scan_en`` and ``test_mode``, the first ECO round that leaves the lane inputs to the second, the tile's and the top's models with early and late arcs, the abstract and the hand-off SDC files. It started at 06:27 (2026-12-26).

While it wrote the top's models, the top's final database was extracted by the sign-off command alone, ``signoff run signoff/trg_top.toml --only parasitics`` into a folder of its own (296 s, SIGNOFF PARTIAL with the parasitics check passed), and the project's new checks ran on that netlist and parasitics with the tile's sign-off netlist and parasitics, each session as its make target runs it, with ``TOP_NETLIST`` and ``TOP_SPEF`` naming the extraction's files.

Tile
====

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile flow, synthesis to GDS and views
     - 06:27 to 07:11; 55,568 cells at synthesis, detailed route 1,424 s, as in make signoff runs 9 to 11
   * - ``signoff run signoff/trg_tile.toml --record``, beside the top's flow
     - SIGNOFF PASS, 27 checks passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults, record); setup +8.3 ps, hold +6.9 ps, 19.166 mW, the figures of runs 9 to 11
   * - four-state run and its ``--fault`` form
     - PASS; the ``--fault`` form fails, as it must

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - time, peak memory
     - result
   * - synthesis to detailed route
     - 07:11 to 07:56; detailed route 1,245 s, 9.4 GB
     - 0 violations after detailed routing
   * - clock stage
     - 235 s
     - ``scan_en``: 96 repair buffers removed, 486 buffers with its port buffer, at most 12 from the port to any of its 5,721 loads; ``test_mode``: 9 removed, 16 tree buffers besides its port buffer to its 24 loads. Each later database has the same buffers by master on both nets and the same depth, read by a walk from each port
   * - first ECO round
     - 2,025 s, 22.4 GB
     - tiles' clock pins 370.7 to 432.1 ps at SS before the balance and 522.7 to 544.3 ps after it (target 534.2 ps, 41 buffers); event port registers 664.0 to 687.0 ps (32 buffers); 34 APB outputs padded; 939 instances new, resized or moved; 0 violations after routing
   * - second ECO round
     - 1,707 s, 13.1 GB
     - 30 hold cells removed from the lane select's holding register, 75 single-pin placement buffers removed (func setup at SS, lane inputs included, +3.6 ps before and +4.4 ps after), 1,889 clock tree cells held at their masters, the lane inputs' hold at FF +2.0 ps before their repair and +4.2 ps after (11 cells)
   * - electrical stage
     - 1,067 s
     - 9 instances new or resized, 14 nets routed again, 0 violations
   * - final, GDS
     - 09:22 and 09:24
     -
   * - top models
     - SS 1,768 s, 7.7 GB; TT 1,570 s; FF 1,395 s; each beside the checks below
     -

``signoff run signoff/trg_top.toml --record`` then ran from 10:51 to 11:46: SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults, record), with setup +22.1 ps and hold +2.2 ps as its worst slacks, 164.14 mW and 24,249 cells at synthesis among its figures.

Every figure that the top's stages print equals top flow run 21's (runs/top_flow_21.rst), which built the same commit's top from make signoff run 11's routed database.

Checks on the run's databases
=============================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-capture`` with the script of commit 5d22677
     - FAIL at SS on the configuration into tiles 2 and 3 (193 setup misses, 181 listed) and the synchroniser first stages (3 hold misses, 2 listed); FAIL at FF on the first stages (3, 2 listed). The configuration into tiles 0 and 1 misses nothing (+56.4 ps of hold at SS, +12.5 ps at FF, 12 listed at FF)
   * - ``check-capture`` with the script of commit 4c425fe (the listing of this run)
     - PASS at SS and FF, 17 classes judged at each
   * - ``check-settling``
     - PASS at SS: ``scan_en`` 0.996 ns to the top's last scan enable (``cfg_term_pattern[1396]_reg/SE``) and 2.198 ns inside tile 7 (``u_tile7/sample0[3]_reg/SE``), ``test_mode`` 0.651 ns to the clock mux selects and 0.410 ns to the divider; PASS at FF: 0.783, 1.536, 0.489 and 0.304 ns
   * - ``check-tile-model``
     - PASS in all four sessions; the largest hold difference over the 20 endpoints worst flat of each class 1.4 ps (shift SS, ``sts_*``)
   * - flat timing
     - func: setup +8.3 ps at SS, hold +32.8 ps (SS), +16.4 ps (TT), +4.3 ps (FF); shift: setup +22.7 ps at SS, hold +17.2 ps (SS), +16.6 ps (TT), +8.1 ps (FF); PASS in all six sessions
   * - ``check-top-model``
     - PASS in func and shift mode at SS and FF, every class within 16 ps; the largest differences are 15.4 ps on inputs (pessimistic, the hold of phase 1's scan inputs at SS) and 5.8 ps on outputs (optimistic, the event word's hold at SS in func mode)
   * - bad inputs
     - each fails, with the verdict that make signoff's summary of this commit printed under the check's name: ``settling: FAIL at SS, 2 classes over 5.0 ns`` (9.121 and 10.323 ns with 100 hold buffers after the port), the capture SDC with phases 1 and 2 swapped refused for its order, ``tile_model_hold: FAIL, beyond 2.0 ps`` (``lane[2].u_capture.lock_reg/D`` +8.5 ps first) with the FF model without its early arcs, and ``top_model: FAIL func FF, 1 of 9 outside 16 ps: lane_inputs setup`` (-1,146.9 ps) with one arc raised to 900 ps

The capture figures and the sessions that read the other paths into the masked endpoints are in Tartan-TRG integration, section Capture cycle.

Not run
=======

The project's checks that make signoff runs after the top's sign-off (the scan shift simulation of both netlists, SLVT share, clock reports, idle power, IR maps and the hand-off SDC check) had not finished when the run was stopped, apart from the SLVT share (PASS: tile 0.94%, 582 of 62,137 cells; top 0.39%, 198 of 50,241) and the clock reports of the tile, and ``signoff run --release`` did not run on the top, so the run did not reach its closing line. The record check's 17 figures were written to the clone's runs/signoff.csv and are not committed; runs/signoff.csv still holds make signoff run 9's.
