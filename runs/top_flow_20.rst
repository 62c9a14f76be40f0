=====================================================
Top flow run 20: scan_en and test_mode as test trees
=====================================================

Top flow run 20 rebuilt the top from its clock stage with commit 1471117 and its follow-up (supplies connected before the tree's cells are kept), with ``make top-gds top-final top-image top-handoff TILE_SOURCE=build/trg_tile/6_final.odb`` at ``THREADS=8 TOP_THREADS=8``, on a copy of make signoff run 10's build folder. The tile's databases are run 10's and were not rebuilt (no tile recipe ran). The placement stages were not redone, since their stamps were unchanged. The stages ran from 14:44 to 16:45 (2026-12-23).

Cause
=====

Placement repair lifts the case analysis of ``scan_en`` and ``test_mode`` so that repair_design buffers them. On the 5,721 loads of ``scan_en`` it peeled loads off one buffer after another and left 72 ``load_slew`` and 25 ``wire`` BUFx24 in series, 80 deep (``3_2_place_repair.odb``). Every later stage kept that chain, and the first ECO round added a BUFx2 hold cell at the port, replaced by an HB1xp67 in the second round (``5_3_eco.odb``, ``6_final.odb``). ``test_mode`` had 9 repair buffers, 11 deep. Both modes hold the two nets by case analysis, so no stage and no sign-off check saw the delay. The settling check on make signoff run 10's sign-off netlists and parasitics reads 7.679 ns at SS to the top's last scan enable (``lane[7].u_registers.marker[3].u_high.u_gate.u_cell/SE``) and 8.909 ns to the last one inside a tile (``u_tile7/sample0[3]_reg/SE``), with the 5% late derate, and fails.

Fix
===

The clock stage now removes the repair buffers of both nets and builds each as a tree from its north port buffer (flow step test_nets). A trunk of BUFx12f runs down the spine, one buffer at the height of each tile's ``scan_en`` pin. Each trunk buffer drives the next one, a BUFx4 beside its tile's pin and, for ``scan_en``, a BUFx12f tap for the top's own loads of its band. The band's loads are sliced along the longer side of their box into at most eight parts, each driven by a BUFx8 at its centre, and again into leaves of at most 16 loads driven by a BUFx4. The 501 buffers and their nets are marked dont_touch, so no later repair buffers, sizes or removes them. In ``6_final.odb`` the trees are as built: ``scan_en`` has 486 buffers with its port buffer, at most 12 from the port to a load, and ``test_mode`` 16 tree buffers besides its port buffer. All 501 cells are kept, and no repair cell lies on either net.

The first attempt stopped in clock repair with ``1002 supply pins are unconnected``, because global connection skips a dont_touch cell. The supplies are now connected before the cells are kept.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage (flow sessions)
     - top flow run 20
     - make signoff run 10
   * - clock repair, setup at SS / hold at FF
     - -35.7 / +18.7 ps
     - -36.3 / +18.4 ps
   * - global route, resource used, overflow
     - 29.71%, 0
     - 29.52%, 0
   * - global route, setup at SS / hold at FF
     - -118.1 / -50.1 ps
     - -113.3 / -63.8 ps
   * - detailed route, time, markers
     - 953 s, 0
     - 1,305 s, 0
   * - first ECO round, repaired scenes: setup slow, hold fast, hold fast shift
     - +5.0, +15.0, +10.3 ps
     - +5.3, +15.0, +10.3 ps
   * - second ECO round, the same
     - +25.9, +4.0, +10.1 ps
     - +23.3, +4.1, +10.4 ps
   * - second ECO round, lane inputs' hold at FF before their repair
     - -5.2 ps, 227 cells added
     - +1.9 ps, 22 cells added
   * - final, setup at SS / hold at FF (func)
     - +17.8 / +0.8 ps
     - +18.5 / +9.1 ps
   * - routing markers after every routed stage
     - 0
     - 0

The final stage's own session reads func hold at FF at +0.8 ps against +9.1 ps in run 10. That session is not sign-off, whose figure for run 10 was +2.7 ps.

Settling
========

``scripts/checks/settling.tcl`` at SS and FF, flat, the tile from its sign-off netlist and parasitics of run 10. For this run the top was read from the flow's ``6_final.v`` and ``6_final.spef`` (one set of extraction rules in ASAP7), since the top's sign-off had not finished when the figures were taken.

.. list-table::
   :header-rows: 1

   * - net and class (latest arrival from the port)
     - top flow run 20, SS
     - top flow run 20, FF
     - make signoff run 10, SS
   * - ``scan_en``, scan enables of the top (5,713)
     - 0.967 ns (``cfg_term_pattern[1391]_reg/SE``)
     - 0.759 ns
     - 7.679 ns
   * - ``scan_en``, scan enables in the tiles (29,504)
     - 2.168 ns (``u_tile7/sample0[3]_reg/SE``)
     - 1.510 ns
     - 8.909 ns
   * - ``scan_en``, first cell inside tile 0 / tile 7
     - 0.135 / 0.860 ns
     - 0.081 / 0.689 ns
     - not read
   * - ``test_mode``, clock mux selects (20)
     - 0.633 ns (``lane[7].u_clock.u_mux.u_path1/B``)
     - 0.470 ns
     - 0.841 ns
   * - ``test_mode``, divider inputs (6)
     - 0.388 ns (``u_shift_clocks.johnson[1]_reg/RESETN``)
     - 0.281 ns
     - 0.444 ns
   * - verdict against 5.0 ns
     - PASS
     - PASS
     - FAIL (two classes over)

Eight scan enables are tied (the lane root gates' test enables) and are not reached from ``scan_en``, as intended. Each session took about 3 minutes and 4.5 GB.

Trial sign-off
==============

The first full ``signoff run signoff/trg_top.toml --out build/signoff/trg_top_trial -j 8``, started at 16:56, was stopped before its end to free the machine. ``signoff run --only slack,electrical,clocks,corners --out build/signoff/trg_top_trial -j 6`` then ran on this run's databases (about 35 minutes, the clocks check 29 of them) and gave SIGNOFF PARTIAL with all four checks passed:

.. list-table::
   :header-rows: 1

   * - check and figure
     - top flow run 20
     - limit
   * - slack: func setup at SS
     - +22.8 ps
     - 0
   * - slack: func hold at SS / TT / FF
     - +26.9 / +19.4 / +6.4 ps
     - 0
   * - slack: shift setup at SS
     - +42.7 ps
     - 0
   * - slack: shift hold at FF
     - +5.2 ps
     - 0
   * - electrical: worst slew
     - 295.4 to 296.4 ps
     - 320 ps
   * - electrical: worst capacitance
     - 20.1 fF
     - 23.04 fF
   * - clocks: worst clock slew (its other figures were not kept)
     - 53.4 ps
     - the sign-off configuration's
   * - corners
     - passed
     -

These figures were read off the run's report on the day; its folder was on a build machine that was since replaced, so the report is not kept. The run's databases were built with the tile's views of make signoff run 10 (latest arcs only) and the second ECO round's 0.87 early derate, both since replaced (tile model hold 1).

Not done
========

The checks drc, lvs, antenna, ir, crossings, coverage and the rest of the sign-off configuration were not run on this run's databases. The check's bad input (``make check-faults-settling``, 100 hold buffers after the port) was not run, because each session needs 4.5 GB and the flow's ECO sessions needed 13 GB. Its netlist edit was tried on a two-cell netlist, where the chain added 6.1 ns at SS. The check was seen to fail on a real bad input, make signoff run 10's sign-off netlist, as above. The project's other checks (flat timing, scan shift simulation, IR maps) were not run on this run's databases.
