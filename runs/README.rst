=========
Runs
=========

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - tile flow run 1 (TERMS 4)
     - tile
     - detailed placement
     - -44.5
     - -1,038
     - -7.9, ideal clock
     - not routed
     - not run
     - 6,885 um2 at synthesis, 56,406 cells
   * - tile flow run 2 (TERMS 4)
     - tile
     - detailed placement
     - -5.2
     - -20.9
     - not repaired
     - not routed
     - not run
     - 57,602 cells at synthesis
   * - tile flow run 5 (TERMS 3)
     - tile
     - detailed placement
     - 0.0
     - 0
     - -7.9, ideal clock
     - not routed
     - not run
     - 7,170 um2 with scan flip-flops, 56.1% of 101.03 x 131.22 um
   * - tile clock tree trial
     - tile
     - clock tree
     - -4.6
     - -16.9
     - +9.9 after 3,745 hold buffers
     - not routed
     - not run
     - 62,218 cells, 59%
   * - top placement run 1
     - top
     - detailed placement
     - +32.6 (smp_clk), -476.6 (configuration bound)
     - -19,875
     - +34.3, ideal clock
     - not routed
     - not run
     - 120.42 x 1,103.49 um die, spine 34.1%
   * - tile flow run 7 (TERMS 3)
     - tile
     - GDS
     - -0.3, extracted
     - -0.3
     - +19.1 SS, +1.1 FF
     - 0
     - 0 router markers
     - 60% of the core
   * - tile flow run 8
     - tile
     - GDS and views
     - +13.4, extracted
     - 0
     - +20.0 SS, +3.0 FF
     - 0
     - 0 router markers
     - 7,972 um2, 60% of the core
   * - top scan and clock tree run 1
     - top
     - clock tree, repair failed
     - -119.5
     - -570
     - -352.3
     - not routed
     - not run
     - spine 32.9%
   * - tile flow run 9
     - tile
     - GDS, views, SIGNOFF PASS
     - +13.4, extracted
     - 0
     - +18.2 SS, +3.0 FF
     - 0
     - 0 router markers; drc passes
     - 7,915 um2, 60% of the core
   * - top clock tree runs 2 to 5
     - top
     - clock tree, then global route
     - -152.7 to -46.1 at the tree
     - not recorded
     - -157.7 (run 2, repair stopped) to +10.0
     - 162,083 (run 5)
     - not run
     - spine 12 um
   * - top flow run 6
     - top
     - GDS
     - -41.4 at global route, 0 markers after routing
     - not recorded
     - +15.6 SS after the tree
     - 0
     - 0 router markers
     - 132.46 x 1,103.49 um die, spine 24 um
   * - top flow run 7
     - top
     - GDS, whole sign-off run
     - -116.1, extracted (sign-off)
     - -2.44 ns over 60 endpoints (sign-off)
     - -17.7 SS, -34.1 FF (sign-off)
     - 0
     - 0 router markers
     - 116,954 um2 of cells with the tiles, 81% of the core
   * - top flow runs 8 and 9
     - top
     - stopped in detailed routing and at global route
     - not recorded
     - not recorded
     - not recorded
     - 0 (run 8)
     - not run
     - stopped for SDC changes, see runs/top_flow_10.rst
   * - top flow run 10
     - top
     - GDS after a post-route ECO, whole sign-off run
     - -1,149.6, extracted (sign-off); -51.8 with the later scan input bound
     - -11.22 ns over 39 endpoints (sign-off)
     - met at SS, -34.6 FF (sign-off)
     - 0
     - 0 router markers; drc, lvs and routing pass
     - 116,576 um2 of cells with the tiles, 81% of the core
   * - tile flow run 10 (make signoff run 1)
     - tile
     - GDS and views, signed off
     - +11.3, extracted (sign-off)
     - 0
     - +26.5 SS, +6.2 FF (sign-off)
     - 0
     - 0 router markers
     - 7,936 um2 of cells, 60% of the core
   * - top flow run 11 (make signoff run 1)
     - top
     - GDS after a post-route ECO, whole sign-off run
     - -56.3, extracted (sign-off)
     - -0.41 ns over 29 endpoints (sign-off)
     - met at SS, TT and FF (sign-off); shift -121.5 SS
     - 0
     - 0 router markers; drc, lvs and routing pass
     - 116,676 um2 of cells with the tiles, 81% of the core
   * - top clock trial 3
     - top
     - clock tree stage and global route on run 11's placement
     - tiles' leaves 734.8 to 628.3 ps at SS (placement parasitics); T7 regions stopped in global routing
     - not recorded
     - not recorded
     - 23 overflow iterations and stopped (T7 regions)
     - not run
     - see runs/top_clock_3.rst
   * - top ECO trial 1
     - top
     - ECO on a copy of run 11's routed database, stopped in detailed routing
     - -75.2, flow's extraction
     - not recorded
     - shift -117.6 to +20.5 SS, -87.0 to +10.0 FF
     - 0
     - 4,415 markers when stopped
     - see runs/top_eco_shift_1.rst
   * - top IR grid 1
     - top
     - grid rebuilt on a copy of run 11's routed database, maps only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - see runs/top_ir_grid_1.rst
   * - tile flow run 11
     - tile
     - GDS and views, signed off
     - +4.0, extracted (sign-off)
     - 0
     - +33.7 SS, +13.0 FF (sign-off)
     - 0
     - 0 router markers
     - 7,973 um2 of cells, 61% of the core
   * - top flow run 12
     - top
     - GDS after a post-route ECO (func), sign-off timing
     - -51.8, extracted (sign-off)
     - see runs/top_flow_12.rst
     - -2.5 FF; shift -15.4 FF (sign-off)
     - 0
     - 0 router markers
     - 117,074 um2 of cells with the tiles, 82% of the core
   * - top ECO trial 2
     - top
     - the top's flow on tile flow run 11's views to its ECO, at 4 threads, with the first form of the post-route clock balance (the latest tile plus 15 ps)
     - -83.1, flow's extraction before routing the ECO
     - not recorded
     - +10.0 FF, shift +10.0 FF (flow)
     - 0
     - 0 markers after the ECO's routing
     - see runs/make_signoff_2.rst
   * - tile flow run 12
     - tile
     - GDS and views, signed off (make signoff run 2)
     - +4.0, extracted (sign-off)
     - 0
     - +33.7 SS, +13.0 FF; shift +6.5 FF (sign-off)
     - 0
     - 0 router markers
     - 7,973 um2 of cells, 61% of the core, equal to tile flow run 11
   * - top flow run 13
     - top
     - GDS after the post-route clock balance and a two-mode ECO, sign-off (make signoff run 2)
     - -1.6, extracted (sign-off)
     - -7.2
     - -1.9 FF in both modes (sign-off)
     - 0
     - 0 router markers
     - 117,703 um2 of cells with the tiles, 82% of the core; see runs/make_signoff_2.rst
   * - top clock trial 4
     - top
     - scan stage to global route on top flow run 13's placement, T7, T8 and status registers delayed
     - T7 to T8 +14.9 at global route (placement parasitics)
     - not recorded
     - T7 to T8 +20.9 FF (placement parasitics)
     - 0
     - not routed
     - see runs/top_clock_4.rst
   * - tile flow run 13
     - tile
     - GDS and views, signed off and ``--release`` passed (make signoff run 3)
     - +4.0, extracted (sign-off)
     - 0
     - +33.7 SS, +13.0 FF; shift +6.5 FF (sign-off)
     - 0
     - 0 router markers
     - 7,973 um2 of cells, 61% of the core, equal to tile flow run 12
   * - top flow run 14
     - top
     - GDS after the post-route clock balance and a two-mode ECO, sign-off (make signoff run 3)
     - -37.0, extracted (sign-off)
     - -146.1
     - -9.7 TT, -8.9 FF in both modes (sign-off)
     - 0
     - 0 router markers
     - 117,689 um2 of cells with the tiles, 82% of the core; see runs/make_signoff_3.rst
   * - top ECO trial 3
     - top
     - second post-route ECO round on top flow run 14's routed database, routed, final stage and sign-off's slack and electrical checks
     - -11.1, extracted (sign-off's slack check)
     - -22.4
     - -2.3 FF (sign-off's slack check)
     - 0
     - 0 router markers
     - see runs/top_eco_trial_3.rst
   * - top ECO trial 4
     - top
     - second post-route ECO round with placement buffer removal on top flow run 14's routed database, routed, final stage and sign-off's slack and electrical checks
     - +8.0, extracted (sign-off's slack check)
     - 0
     - +8.9 FF (sign-off's slack check)
     - 0
     - 0 router markers
     - see runs/top_eco_trial_4.rst
   * - top ECO trial 5
     - top
     - second post-route ECO round with the tiles' delay arcs derated at 0.87 early for its hold repairs, at 4 threads, on top flow run 14's routed database; final stage, sign-off's slack and electrical checks and flat timing
     - +2.6, extracted (sign-off's slack check)
     - 0
     - +9.1 FF (sign-off's slack check); flat +9.1 FF
     - 0
     - 0 router markers
     - see runs/top_eco_trial_5.rst
   * - top ECO trial 6
     - top
     - the second post-route ECO round as committed in 5d5f94a, at 8 threads, on top flow run 14's routed database; final stage, sign-off's slack and electrical checks
     - +2.6, extracted (sign-off's slack check)
     - 0
     - +9.1 FF (sign-off's slack check)
     - 0
     - 0 router markers
     - database equal to top ECO trial 5's; see runs/top_eco_trial_5.rst
   * - tile flow run 14
     - tile
     - GDS and views, signed off and ``--release`` passed (make signoff run 4)
     - +4.0, extracted (sign-off)
     - 0
     - +33.7 SS, +13.0 FF; shift +6.5 FF (sign-off)
     - 0
     - 0 router markers
     - 7,973 um2 of cells, 61% of the core, equal to tile flow run 13
   * - top flow run 15
     - top
     - GDS after two post-route ECO rounds, signed off (make signoff run 4)
     - +8.0, extracted (sign-off)
     - 0
     - +8.9 FF in both modes (sign-off)
     - 0
     - 0 router markers
     - 117,679 um2 of cells with the tiles, 82% of the core; see runs/make_signoff_4.rst
   * - tile flow run 15
     - tile
     - GDS and views with the lane input hold budget at -25 ps, signed off and ``--release`` passed (make signoff run 5)
     - +8.3, extracted (sign-off); lane inputs +49.5
     - 0
     - +33.4 SS, +10.3 FF; shift +6.9 FF (sign-off)
     - 0
     - 0 router markers
     - 7,952 um2 of cells, 60% of the core; 2,006 hold buffers at the tree (2,771 in run 14)
   * - top flow run 16
     - top
     - GDS after two post-route ECO rounds, the second with the tiles' delay arcs derated for hold; sign-off failed on slack (make signoff run 5)
     - -5.6, extracted (sign-off), 2 endpoints from ``u_tile3/evt_hit``; lane inputs +37.3
     - -9.0
     - -4.5 FF on 15 endpoints (``u_tile1/rst_n`` and lane inputs of tiles 0 and 3); shift +10.5 FF (sign-off)
     - 0
     - 0 router markers
     - 117,646 um2 of cells with the tiles, 82% of the core; see runs/make_signoff_5.rst
   * - top ECO trial 7
     - top
     - the second post-route ECO round of commit 708b9c7 (wires of unchanged clock nets kept), at 4 threads, on top flow run 16's first-round database; final stage
     - -5.0, flow's extraction, ``u_tile3/evt_hit[2]``
     - 
     - -1.4 FF (flow's extraction)
     - 
     - 
     - tiles' clock pins spread 48.9 ps at SS; the round's setup repair resized the sample trunk to SLVT; see runs/top_eco_trial_7.rst
   * - top ECO trial 8
     - top
     - the second post-route ECO round of commit e08479a (clock tree cells dont_touch through the repairs), at 4 threads, on the same input; stopped with its machine before the final stage
     - +23.3 in the round's own view after its repairs
     - 
     - 
     - 
     - 0 after detailed routing
     - 1,902 clock cells held, 38 cells changed; see runs/top_eco_trial_7.rst
   * - make signoff run 6
     - both
     - ``make signoff`` at commit 708b9c7 from a fresh clone; stopped with its machine in the top's first ECO round, no result
     - 
     - 
     - 
     - 
     - 
     - no figure kept
   * - tile flow run 16
     - tile
     - GDS and views, signed off (make signoff run 7); equal to tile flow run 15
     - +8.3, extracted (sign-off)
     - 0
     - +6.9 FF in shift, the worst (sign-off)
     - 0
     - 0 router markers
     - 7,896 um2 of cells; see runs/make_signoff_7.rst
   * - make signoff run 7
     - both
     - ``make signoff`` at commit e08479a from a fresh clone; tile signed off, stopped in the top's detailed route
     - 
     - 
     - 
     - 
     - 
     - every stage 1.7 to 3.3 times run 5's time on its machine; see runs/make_signoff_7.rst
   * - tile flow run 17
     - tile
     - GDS and views, signed off (make signoff run 8); equal to tile flow run 15
     - +8.3, extracted (sign-off)
     - 0
     - +6.9 FF in shift, the worst (sign-off)
     - 0
     - 0 router markers
     - 7,896 um2 of cells; see runs/make_signoff_8.rst
   * - top flow run 17
     - top
     - GDS after two post-route ECO rounds, the second holding the clock tree cells at their masters; sign-off failed on slack alone (make signoff run 8)
     - +18.2, extracted (sign-off); lane inputs +54.6
     - 0
     - -1.2 FF on 11 lane inputs of tiles 4 and 5; shift +9.1 FF (sign-off)
     - 0
     - 0 router markers
     - tiles' clock pins spread 21.1 ps at SS and 22.0 ps at FF; see runs/make_signoff_8.rst
   * - make signoff run 8
     - both
     - ``make signoff`` at commit 77ccfca from a fresh clone, to its closing line in 3 h 51 min; tile SIGNOFF PASS, top SIGNOFF FAIL on slack, flat timing FAIL in shift FF
     - +18.2 (top)
     - 0
     - -1.2 FF (top); flat -1.6 FF in shift
     - 0
     - 0 router markers
     - every other project check passes; see runs/make_signoff_8.rst
   * - top ECO trial 9
     - top
     - the second post-route ECO round of commit c14de8c (extraction read before the SDC, lane inputs' hold repaired to 4 ps), at 8 threads, on top flow run 17's first-round database; final stage and sign-off
     - +23.3, extracted (sign-off)
     - 0
     - +3.7 FF (sign-off, slack 36 of 36); flat +3.1 FF func, -1.7 FF shift
     - 
     - 0 router markers
     - sign-off electrical failed: ``_31794_/Y`` at 23.11 fF of 23.04 fF after the round's routing; levels and record failed for want of a tile sign-off in the trial's folder; see runs/top_eco_trial_9.rst
   * - top ECO trial 10
     - top
     - trial 9 with a repair of the electrical limits at the start of the round; stopped in the round, since the net that failed had 13.3 fF on the round's input extraction, which that repair leaves alone
     - 
     - 
     - 
     - 
     - 
     - no figure kept
   * - top ECO trial 11
     - top
     - stage 5_5_eco_electrical of commit 4914a1f on trial 9's routed database: drivers within 10% of a slew or capacitance limit buffered, only the changed nets routed again; no sign-off
     - +23.7, the flow's extraction (session)
     - 0
     - +3.7 FF, the flow's extraction (session)
     - 
     - 0 router markers
     - 8 buffers on 4 nets, 12 nets routed again; worst load 19.12 of 23.04 fF, slew 286.4 of 320 ps; see runs/top_eco_trial_11.rst
   * - top ECO trial 12
     - top
     - the second ECO round and the electrical stage of commit 4914a1f on top flow run 17's first-round database; final stage, sign-off and three flat timing sessions
     - +18.5, extracted (sign-off)
     - 0
     - +2.7 FF (sign-off); shift +9.1 FF; flat shift FF +7.6
     - 
     - 0 router markers
     - top SIGNOFF PASS, 30 checks; capacitance 19.15 of 23.04 fF; see runs/top_eco_trial_12.rst
   * - tile flow run 18
     - tile
     - GDS and views, signed off (make signoff run 9); its final database equals tile flow run 17's
     - +8.3, extracted (sign-off)
     - 0
     - +6.9 FF in shift, the worst (sign-off)
     - 0
     - 0 router markers
     - 7,896 um2 of cells; see runs/make_signoff_9.rst
   * - top flow run 18
     - top
     - GDS after two post-route ECO rounds and the electrical stage, signed off (make signoff run 9); equal to top ECO trial 12 from the electrical stage on
     - +18.5, extracted (sign-off); lane inputs +52.9
     - 0
     - +2.7 FF (lane inputs of tile 4); shift +9.1 FF (sign-off)
     - 0
     - 0 router markers
     - tiles' clock pins spread 20.3 ps at SS and 21.7 ps at FF; capacitance 19.15 of 23.04 fF; see runs/make_signoff_9.rst
   * - make signoff run 9
     - both
     - ``make signoff`` at commit 4914a1f from a fresh clone, to its closing line in 4 h 14 min; tile and top SIGNOFF PASS, every project check passes; ``--release`` on its databases SIGNOFF PASS on the tile (28 checks) and the top (30 checks); release 1.1
     - +18.5 (top)
     - 0
     - +2.7 FF (top); flat +3.3 FF func, +7.6 FF shift
     - 0
     - 0 router markers
     - see runs/make_signoff_9.rst
   * - make signoff run 10
     - both
     - ``make signoff`` at commit 4cd60ef (release 1.1's record, no design or flow change since 4914a1f) from a fresh clone, 4 h 20 min; every database equals run 9's byte for byte; tile and top SIGNOFF PASS, every project check passes
     - +18.5 (top)
     - 0
     - +2.7 FF (top); flat +3.3 FF func, +7.6 FF shift
     - 0
     - 0 router markers
     - see runs/make_signoff_10.rst
   * - tile model hold 1
     - both
     - tile's views written again with early and late clock-to-output arcs on make signoff run 10's tile database; the project's model-against-flat hold check and ``signoff run --only slack,macros,corners`` on run 10's top database with them
     - +22.0 (top, was +18.5)
     - 0
     - +2.7 FF (top, unchanged); hold from the tiles' outputs within 1.4 ps of flat in func and shift at SS and FF (up to 32 ps optimistic with run 10's views)
     - not run
     - not run
     - see runs/tile_model_hold_1.rst
   * - top flow run 20
     - top
     - GDS and views from the clock stage, with ``scan_en`` and ``test_mode`` built as trees on make signoff run 10's placed database; settling at SS 0.97 ns (top) and 2.17 ns (tile 7), was 7.68 and 8.91 ns; sign-off's slack, electrical, clocks and corners checks passed (func setup +22.8 ps at SS, func hold +6.4 ps and shift hold +5.2 ps at FF)
     - +17.8, flow session
     - 0
     - +0.8 FF, flow session (run 10's +9.1)
     - 0
     - 0 router markers
     - see runs/top_flow_20.rst
   * - make signoff run 11
     - both
     - ``make signoff`` at commit 68eb020 from a fresh clone on a new build machine: tile SIGNOFF PASS (record unchanged) and ``--release`` SIGNOFF PASS (28 checks); the top stopped in its first ECO round at the resizer's buffer limit (13,202 hold buffers, 6,130 of 6,448 endpoints lane inputs)
     - -48.9 (top, routed, flow session)
     - not read
     - -56.9 FF (top, routed, flow session)
     - 0
     - 0 router markers
     - see runs/make_signoff_11.rst
   * - top flow run 21
     - top
     - make signoff run 11's top again from its first ECO round at commit e61cc33 (lane inputs left to the second round): both rounds, the electrical stage, GDS and every view; lane inputs' hold at FF +2.0 ps before their repair and +4.2 ps after (11 cells); sign-off not run
     - +22.1, flow session
     - 0
     - +24.8 SS, flow session
     - 0
     - 0 router markers
     - see runs/top_flow_21.rst
   * - make signoff run 12
     - both
     - ``make signoff`` at commit 5d22677 from a fresh clone: tile SIGNOFF PASS (record unchanged); the top to GDS and every view with the figures of top flow run 21; on its databases, with the top's sign-off extraction run alone, check-capture failed against run 10's masking listing and passes with run 12's, and the settling, tile model and top model checks and flat timing in all six sessions pass; top SIGNOFF PASS (29 checks, setup +22.1 ps, hold +2.2 ps); make's later checks did not finish
     - +8.3 (flat timing)
     - 0
     - +4.3 FF (flat timing)
     - 0
     - 0 router markers
     - see runs/make_signoff_12.rst

WNS and TNS are setup at SS in func mode with 5% derates and the locked uncertainty. Each run that decided something has a record in this folder, titled by the run.
