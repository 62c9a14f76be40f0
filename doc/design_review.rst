=========================
Tartan-TRG design review
=========================

The plan of Tartan-TRG was reviewed against the requirements by working concrete cases through it. The cases covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row is a fault shown with its failing case, together with its fix and the test or run that covers it. R1 to R13 come from the first review of the plan, R14 to R19 from a second review, R20 to R29 from a review of the routed design of make signoff run 1, with their outcome in make signoff run 4 and in make signoff run 9, the release run of release 1.1, and R30 to R34 from a review of release 1.1 as chip integration receives it. Every fix is carried by Tartan-TRG specification and Tartan-TRG interface. A status of passes names the runs that passed. Every bench run named here passes on the RTL of both levels under ``signoff run --only lock,design,bench``. A status of planned means that the covering run does not exist yet or has not passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 17 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - R1
     - serious
     - A disarmed tile gets no clock edge, so it never takes its synchronous reset. From power-up ``evt_*`` is unknown in four-state simulation, and means such as 10, 20, 30 and 170 leave level 0 empty, so the lane does not lock. A sample reset alone gives a disarmed tile one edge at most.
     - The root gates are held open during the sample reset and the 16-cycle restart after it. Each rise of the synchronised arm restarts the tile with its clock running. The means start from the programmed nominal levels.
     - four-state Icarus run, ``bench run smp_reset``, ``bench run lock``
     - passes (bench runs smp_reset and lock; four-state Icarus run of the RTL, 583 cycles with no unknown output)
   * - R2
     - serious
     - Lane 2 is disarmed while a term hit sits in its T6 register. The stopped tile holds the hit and the merge samples it in every cycle, so B matches in every word. After re-arming, the lane reports a stale lock and its frozen outputs carry new timestamps.
     - T7 takes zeros from a lane whose synchronised arm is low or whose restart runs. The restart flushes the tile and starts a new hunt.
     - ``bench run rearm``
     - passes (bench run rearm)
   * - R3
     - serious
     - With a frame of 4,096 symbols and terms at offsets 100 and 140, A and B fall in one word in two frames of three. Hit flags per word cannot tell A then B from B then A.
     - Each hit carries the index of the symbol that completes its window, and hits within a word are ordered by index. R17 gives the final sequencer.
     - ``bench run order``
     - passes (bench run order)
   * - R4
     - serious
     - An update split over two stages, with the error formed at T5 from the mean that T6 is still writing, makes the loop second order. With 32 samples in a level at gain 5 the mean runs 100, 200, 200, 100, 0, 0 and repeats, and at gain 4 it diverges.
     - T5 registers the sums and counts, and T6 updates each mean from its own register in one cycle, which keeps the loop first order.
     - ``bench run loop``, placed timing of the mean update
     - passes (bench run loop), and the mean update meets timing after detailed placement (WNS 0.0 ps, flow run 5)
   * - R5
     - serious
     - A status read during a sample reset gets no acknowledge, so ``apb_pready`` stays low, and with ``smp_clk`` stopped it stays low for good. A reset between acknowledge and capture returns cleared data without an error.
     - The APB copy of the sample reset and a time-out of 32 APB cycles end such reads with ``apb_pslverr``. The holding register has no reset.
     - ``bench run smp_reset``, ``bench run registers``
     - passes (bench runs smp_reset and registers)
   * - R6
     - serious
     - An APB reset alone clears lane 3's configuration in the same cycle as its arm bit while the tile still takes two or three edges, so a mix of old and new pattern bits reaches running logic. The merge masks cross into the running sample domain with no qualifier.
     - An APB reset alone clears only ``ARM`` and ``MERGE``, and the configuration resets only under both resets. Lane settings are written only while the lane is disarmed and masks only while the merge is off. Other writes end with ``apb_pslverr``.
     - ``bench run apb_reset``, ``bench run registers``, crossings check
     - passes (bench runs apb_reset and registers; crossings check of the top with its listed crossings, top flow run 7)
   * - R7
     - serious
     - The test clock divider has no reset, so in four-state simulation both of its bits and all four phases stay unknown, and no chain shifts in the simulation of the final netlist.
     - The divider is cleared asynchronously while ``test_mode`` is low.
     - scan shift simulation, ``bench run shift``
     - passes (bench run shift; scan shift simulation with the final tile, 80 chains on four phases, every bit out, on a placed top of top clock tree runs 2 to 5, and on the final netlists of top flow runs 7 and 10 and tile flow run 9: 930 shifts, 34,649 cells, 0 errors; in the run on top flow run 10 the lane inputs took new random values on every falling test clock edge)
   * - R8
     - serious
     - With the divider at the north end, tiles 0 and 1 receive phase 0 about 680 um of clock route ahead of the top's phase-0 flip-flops, which are balanced through the centre trunk. About 100 hold paths from those tiles into the spine fail by about 200 ps at FF in shift mode.
     - The divider sits at the spine's centre beside the sample clock root, and each phase follows a route matched to the sample trunk.
     - signoff timing (shift, FF), flat timing script
     - fails on top flow run 10 by less: shift hold at SS -154.5 ps and at FF -105.6 ps on the top's own scan inputs (``scan_in[64]`` to its chain's first register, 3 endpoints at SS and 13 at FF), and the shift phases into tiles 0 to 7 meet hold. Top flow run 7 had failed by -514.8 ps at SS, when the shift SDC timed tiles 2 to 7's ports from the divider's output and the arm synchronisers' paths as synchronous. The post-route ECO rounds repair shift hold at both corners (R23): the top's sign-off reads shift hold at +9.1 ps at FF and shift setup at +40.1 ps at SS in make signoff run 9; passes
   * - R9
     - minor
     - The plan gave eleven register stages as ten cycles of trigger latency. Counted from the start of the cycle in which a word is presented, the event word takes 11 cycles and the thresholds 8, each equal to its limit.
     - Both latencies are stated from the ports in Tartan-TRG interface, section Timing terms. A stage can be added only by removing another.
     - ``bench run workload`` (``trigger_latency_cycles``, ``loop_latency_cycles``), ``bench run flit``
     - passes (bench runs workload and flit, with trigger latency 11 cycles and loop latency 8 cycles)
   * - R10
     - minor
     - The reduction at T2 needs the samples beside their T1 levels, but T0 already holds the next word. The 768 missing flip-flops raise the tile from about 2,600 to 3,370 flip-flops, its outline to about 74 x 96 um and the top to about 815 um.
     - T1 registers a copy of the samples, and the sizes and outline are recomputed.
     - first synthesis count
     - measured at TERMS 3 (flow run 5): 3,688 flip-flops, tile core 101.03 x 131.22 um and die 103.23 x 133.55 um, top die 120.42 x 1,103.49 um, then 132.46 x 1,103.49 um once the spine was doubled for routing (top flow run 6)
   * - R11
     - minor
     - 5.5 ns in, 5.5 ns out and 0.3 ns of uncertainty exceed the 10 ns APB period, so any combinational path from an APB input to an APB output fails.
     - Every APB output comes from a flip-flop, the address is decoded in the setup phase, and a read takes one wait state.
     - signoff timing (APB ports)
     - the flow's extracted report of top flow run 7 gives the APB group +2.5 ns of setup at SS; the sign-off's APB port paths were not read apart from its worst paths
   * - R12
     - minor
     - ``sts_*`` must carry the lock state, four means with their fraction bits and three thresholds, which is 90 bits and not 40.
     - ``sts_*`` is sized at 90 bits.
     - first floorplan pin count
     - measured at TERMS 3 (flow run 5): ``sts_*`` 90 bits, 676 east and 769 west pins, all on M4
   * - R13
     - minor
     - Generated clocks were to carry their master's name as prefix, yet the shift phases are named ``shift_clk0`` to ``shift_clk3``, so the shift limits might not bind to them.
     - The phases keep the names that the limits use and are the only clocks generated from ``test_clk``.
     - signoff sdc check (shift)
     - passes (sdc check of ``signoff run --early`` on both levels)
   * - R14
     - serious
     - No port carries a shift clock or its phase, so a tester cannot tell which ``test_clk`` edge started the divider. The phases can then sit 1.25 ns later than assumed, inside the scan input window.
     - Phase 0 leaves on the north output ``shift_clk0_out``, and all scan port timing is stated from its rising edge.
     - ``bench run shift``, signoff timing (shift), scan shift simulation
     - passes (bench run shift); sign-off timing in shift mode failed on top flow run 7 (setup -1,268.8 ps, hold -514.8 ps) and passes in the top's sign-off of make signoff run 9 (setup +40.1 ps at SS, hold +9.1 ps at FF)
   * - R15
     - serious
     - The port budgets leave out the sample clock's insertion delay of about 350 ps at SS. Measured from the clock port, the event outputs keep 76 ps, and each of the 6,152 lane inputs would need about 350 ps of hold delay.
     - The budgets count from the mean clock arrival at the port registers. The interpolator's and controller's port registers must be clocked at that latency, which the hand-off gives for each corner.
     - signoff timing (port budgets with ``at_mean_arrival``), Tartan-TRG specification, section Integration
     - notes written; the top's func timing with ``at_mean_arrival`` missed setup by 116.1 ps and hold by 34.1 ps at FF on top flow run 7, and passes in the top's sign-off of make signoff run 9 (setup +18.5 ps at SS, hold +2.7 ps at FF)
   * - R16
     - serious
     - The order of Gray decode and precoder inversion is open, and decoding first is wrong. Received levels 1 then 1 must give bits 11, but decoding first gives 10.
     - The precoder is inverted first, g = (l[i] + l[i-1]) mod 4, and g is then Gray-decoded.
     - ``bench run gray``, with expected bits from the transmitter's definition
     - passes (bench run gray)
   * - R17
     - serious
     - The A-then-B stage passes on only the earliest A and the latest B of a word, so an A after a B in the same word is lost. With A at 10, B at 30 and A at 60, then B at 5 in the next word, the second sequence is missed. Re-arming after a trigger is not defined.
     - The sequencer passes on the latest A of a word, re-arms after each trigger, and takes a B before an A at an equal index (Tartan-TRG interface, section A and B sequencing).
     - ``bench run order``
     - passes (bench run order)
   * - R18
     - serious
     - The reset synchronisers, with their asynchronous clear, feed synchronous logic directly, so reset assertion reaches it unsynchronised. This can leave a flip-flop metastable, send a false event, or end a status read as good with bad data.
     - Two plain flip-flops follow each reset synchroniser, the APB copy of the sample reset included, and only their output is used as the synchronous reset.
     - ``bench run smp_reset``, ``bench run apb_reset``, crossings check
     - passes (bench runs smp_reset and apb_reset; crossings check of the top, top flow run 7)
   * - R19
     - serious
     - The arm synchroniser flip-flops are clocked from the unmuxed sample branch, so in shift mode they see ``smp_clk`` and not a shift phase. Stitched into a chain, they would corrupt it.
     - Both arm synchroniser stages and the gate-enable flip-flops on that branch are excluded from scan. Before stitching, the clock of every scan flip-flop must trace to a shift phase.
     - scan shift simulation, clock-trace check before stitching
     - passes (the clock-trace check, 5,145 of 5,145 scan flip-flops on ``shift_clk0`` alone, and the scan shift simulation of a placed top of top clock tree runs 2 to 5)
   * - R20
     - serious
     - The top misses func setup at SS by 56.3 ps (make signoff run 1): status from tile 7 into the holding register, whose tile registers sat up to 100 um from the tile's east edge before 480 um of spine; T7 to T8 from lanes 0 and 7 after the ECO's rerouting; tile 3's event paths.
     - The tile's ``sts_*`` outputs are budgeted at 600 ps, which holds their register-to-pin part to 276 ps. The setup repair after placement and after the tree keeps 25 ps of margin, the T7 to T8 drift from placement to sign-off. Regions for the T7 registers between tile and merge were tried and removed (global routing did not converge, top clock trial 3).
     - top sign-off, slack
     - passes: func setup at SS +8.0 ps (T7 to T8, with T7 clocked 44 ps and T8 134 ps late), the status paths +30.9 ps and the T7 registers +23.5 ps in the top's sign-off of make signoff run 4. The status paths missed by 37.0 ps in run 3 through hold cells that the clock stage put at the holding register's D pins for the lane select's hold in shift mode; the second post-route ECO round moves that hold to the select's outputs, removes the placement buffers that drive one pin beside them on paths within 30 ps, and repairs on the routed extraction (top ECO trials 3 and 4). In make signoff run 5 the second round's setup repair resized the shared sample trunk and func setup missed by 5.6 ps; with the clock tree cells held at their masters through that round (commit e08479a) make signoff run 8 reads +18.2 ps, and make signoff run 9 +18.5 ps (a status path from tile 7), with the status paths and the T7 registers passing
   * - R21
     - serious
     - The lane inputs miss setup at SS by 31.4 ps at the top, and flat timing reads -57.7 ps: the tile's -60 ps hold budget made its hold repair pad each input with up to four HB cells, whose SS delay the top's setup did not have, since the top counts these inputs across its derated tree with no common-path credit at the reference.
     - The tile's budgets carry the top's derates measured on its tree, 475 ps and -45 ps (specification, section Port paths), so that the tile's own hold repair is bounded by the top's setup. Flat timing also sees the tile's internal derate, which the tile's own timing against its budgets holds.
     - top sign-off, slack; flat timing
     - the top's lane inputs pass at SS, +10.0 ps (make signoff run 4, the balance aiming at the mean less the insertion plus 15 ps); flat timing reads the same inputs at -15.2 ps at SS, since it derates the tile's own paths apart and the tile's timing model carries each input's check as one arc of the tile's latest path, while their hold at FF has +38.7 ps in flat timing; listed in signoff/pending (flat_timing). With the tile's hold budget at -25 ps (make signoff run 5) the top's sign-off reads them at +37.3 ps at SS and flat setup at SS passes (+1.1 ps at worst, on another path), but the lane inputs of tiles 3 and 0 miss hold at FF by up to 2.2 ps in the top's sign-off and 3.4 ps in flat timing, after the last ECO round's routing spread the tiles' clock pins over 30.5 ps at FF. In make signoff run 8 the pins spread over 22.0 ps at FF, the top's sign-off reads the lane inputs at +54.6 ps at SS and -1.2 ps at FF (11 inputs of tiles 4 and 5), and flat timing passes both (+8.4 ps setup at SS, +0.9 ps hold at FF); the second round had read that hold at +19.8 ps, since its session picked the inputs' reference register before reading the extraction. From commit c14de8c the round reads the extraction first and repairs the lane inputs' hold to 4 ps: top ECO trial 9 reads them at +3.7 ps at FF in the top's sign-off and +3.1 ps in flat timing, and +52.8 ps at SS. make signoff run 9 (commit 4914a1f) reads them at +2.7 ps at FF and +52.9 ps at SS in the top's sign-off, and flat timing +3.3 ps at FF and +8.4 ps of setup at SS, every session passing; passes
   * - R22
     - moderate
     - The sample clock reaches the tiles' pins at about 590 ps at SS against the 350 ps planned, so each 5% derate costs about 37 ps at every tile port and at the event port.
     - The trunk keeps one repeater on each half and no channel, pair-repeater or tap buffers, since each BUFx12f stage cost about 40 ps at SS against about 30 ps of wire delay on a 136 um run.
     - check-clock, top clock trial 3
     - passes: the routed trunk reaches the tiles' pins at 384.6 to 417.2 ps at SS (make signoff runs 3 and 4, against 575.6 to 602.8 ps in top flow run 11); the post-route balance and the second ECO round's routing then leave them at 536.9 to 559.1 ps at SS and 340.1 to 351.0 ps at FF for the lane inputs' reference (make signoff run 4). Make signoff run 9: 533.9 to 554.2 ps at SS (spread 20.3 ps) and 339.7 to 361.4 ps at FF (21.7 ps) after the balance and both ECO rounds (``make check-clock``)
   * - R23
     - serious
     - The top misses shift hold by 121.5 ps at SS on its own scan inputs into their chains' first registers, which the post-route ECO does not repair.
     - The kit's ICG arcs carry a condition under which OpenSTA passes no rising edge while ``scan_en`` holds SE at 1, so the flow never timed the 4,328 gated flip-flops in shift mode. The run-time copies of the libraries drop it, as sign-off does. The ECO also repairs and reports shift hold at both corners (from commit 45f17b2).
     - top sign-off, slack; top ECO trial 1
     - passes: hold at every corner in both modes, +8.9 ps at worst (FF), and shift setup +20.1 ps at SS in the top's sign-off of make signoff run 4, after the second ECO round repaired both modes on the routed extraction (in run 3 three event registers missed hold by up to 9.7 ps and the T7 bound in shift mode by 12.5 ps). Make signoff run 9: func hold +26.9 ps (SS), +18.6 ps (TT), +2.7 ps (FF), shift hold +9.1 ps at FF and shift setup +40.1 ps at SS
   * - R24
     - moderate
     - The top has 6 slew pins (365.9 ps) and 3 scan input port buffers over their capacitance limit (208.7 fF) on long scan and configuration nets, and nothing limits the slew at a tile pin.
     - The tile's models give every input pin the kit's 320 ps limit. Placement repair and the ECO size repeaters on 0.27 fF/um, as extracted on those nets, and placement keeps every wire within 120 um (from commit 45f17b2).
     - top sign-off, electrical
     - passes: no pin over its slew or capacitance limit (302.1 ps of 320 ps, 19.1 fF of 23.0 fF) and every port buffered, the 8 scan outputs of tile 0 by the scan stage (make signoff run 4). The second ECO round routes every net again after its repairs, and in top ECO trial 9 one net grew from 13.3 fF to 21.7 fF in the flow's extraction and failed sign-off at 23.11 fF of 23.04 fF; a last ECO stage (from commit 4914a1f) buffers every driver within 10% of a limit on the flow's extraction of that routing and routes only the nets that it changes (top ECO trial 11). make signoff run 9 passes: 287.7 ps of 320 ps, 19.15 fF of 23.04 fF
   * - R25
     - serious
     - Flat timing reads -721.7 ps on the scan inputs of tiles 4 to 7 through one HB4xp67 cell at 3.3 ns, which neither sign-off shows.
     - The cause was an unbuffered 789 um scan route with 6.2 ns of slew at the tile pin, which the tile's model passed without a limit. The models now carry the kit's slew limit and the top's own model the scan setup arcs. Flat timing fails on any clock gate that passes no rising edge.
     - flat timing, flat timing trace 1
     - passes for the scan inputs: flat timing of make signoff run 4 passes in shift mode at every corner (setup +20.1 ps at SS) with no scan input path among its misses; it fails on the lane inputs (-15.2 ps at SS) and on hold from one tile status output (-4.1 ps at FF), listed in signoff/pending (flat_timing). In make signoff run 5 flat timing passes setup at SS (+1.1 ps) and every shift session, and fails hold at FF (-7.2 ps into tile 1's reset, -3.4 ps on lane inputs, -2.5 ps from ``u_tile4/sts_mean[36]`` into ``status_data[38]_reg``, which the top's sign-off reads at +13.6 ps); the reset and lane input misses are the top's sign-off's own. In make signoff run 8 flat timing passes every func session (setup +8.4 ps at SS, hold +0.9 ps at FF) and shift SS and TT, and fails shift hold at FF by 1.6 ps on the APB read data outputs, counted from a tile register where the top's sign-off counts from its own and reads +15.4 ps. From commit 4914a1f the second ECO round also pads the APB outputs whose hold at FF reads under 30 ps in either mode (7 outputs). In make signoff run 9 flat timing passes all six sessions: func setup +8.4 ps at SS and hold +3.3 ps at FF, shift hold +7.6 ps at FF; passes
   * - R26
     - moderate
     - The project's top IR maps read 1.90% on VDD against the top's share of 1.8%.
     - The maps put each tile's load at the middle of its M6 straps, and the tile's own M6 gave 1.09% of the 1.90%. The tile's load is now spread by strap and span from its own maps. M8 straps stand at a sixth of the bump pitch from commit 07355d9.
     - ir_maps, top IR grid 1
     - passes: at 1.25 times the functional load, top 0.64% (VDD) and 0.96% (VSS) from its func map and 1.76% and 1.94% from its shift map, tile 0.39% and 0.52%; the worst sum 2.46% against 3% (project's maps of make signoff run 4, ``make ir-pictures``). Make signoff run 9: top 0.71% and 0.90% from its func map and 1.79% and 1.69% from its shift map scaled to the functional load, tile 0.38% and 0.51%; the worst sum 2.20% (VSS)
   * - R27
     - serious
     - Tiles 4 to 7 see one extra rising edge when ``test_mode`` rises, because shift phases 2 and 3 are high while the divider is held clear, which misaligns every pattern of those tiles.
     - Phases 2 and 3 come from two flip-flops that trail the counter and are cleared with it, so every phase is low on entry.
     - ``bench run shift``, scan shift simulation
     - passes (bench run shift counts every tile's edges, and fails on the old divider; scan shift simulation of the final netlists of make signoff runs 4 and 9, every tile clock pin on its phase, 0 tile clock edges before the first phase edge in run 9)
   * - R28
     - moderate
     - Five mutants survive: the status request's hold term, lane 1's shift phase input, phase 3 of the divider, two terms of the lowest-match tree and one term of the gain shift.
     - The bench checks each status read against the model at its capture cycle, counts every tile's clock edges in shift mode, puts two marker matches in one hunting word, and reaches gain 14 at mean 0.
     - mutants
     - passes: 50 of 50 caught at each level (both sign-offs of make signoff runs 4 and 9)
   * - R29
     - moderate
     - The tile's hold at FF is +5.1 ps (shift) and +6.2 ps (func), and flat timing reads hold inside a tile 4 to 6 ps worse than the tile alone.
     - The tile's hold repair margin is 15 ps.
     - tile sign-off, slack
     - passes: +6.5 ps (shift) and +13.0 ps (func) at FF (tile flow runs 11 to 14, make signoff run 4); flat timing of run 4 reads no miss inside a tile. Make signoff run 9: +6.9 ps (shift) and +10.3 ps (func) at FF, and flat timing reads no miss inside a tile, every session passing
   * - R30
     - serious
     - The top is placed in the ASIC as one macro but has no LEF abstract and no Liberty model, so the chip's place-and-route cannot place it and chip timing needs a flat run of nine netlists.
     - ``make views`` writes ``trg_top.lef`` from the final database (edge pins on their layers, M1 to M8 blocked with each pin cut free by the layer's spacing, the M9 straps as VDD and VSS) and ``trg_top_{SS,TT,FF}.lib``, one OpenSTA session a corner from both levels' netlists and parasitics, with the shift phases also defined on ``test_clk`` so that one model a corner carries both modes. The models carry early and late clock-to-output arcs as the tile's do (R31).
     - ``make check-top-model``, which compares every port class with flat timing under one set of port constraints, and ``check-faults-top-model``
     - passes on make signoff run 12's databases: every class within 16 ps in func and shift mode at SS and FF, the largest difference 15.4 ps (pessimistic, the hold of phase 1's scan inputs at SS), with the shift output classes judged without OpenSTA's reconvergence credit on the divider's generated source path, which no port path shares. ``check-faults-top-model`` fails on its bad input
   * - R31
     - serious
     - The tile's timing model carries each clock-to-output arc at the tile's latest path, so the top reads hold from a tile output late: 202.6 ps against 185.5 ps at FF for ``sts_mean[42]``. The second ECO round's 0.87 early derate on the tiles' arcs was a margin taken from that one path.
     - ``write_timing_model`` keeps only the latest arrival of each transition at zero clock-pin slew, and the views' OpenROAD session counted the 4 fF load a second time. The views are now written by ``write_level_model``, which adds an early arc (``sdf_cond : "early"``, so that OpenSTA keeps the two apart) and indexes both by clock-pin slew and load. A fast view written from earliest paths alone was not taken, because it leaves hold at SS and TT optimistic and setup at FF optimistic. The tile's outputs already come from registers, so an RTL or floorplan change would not remove the gap, which comes from the cells' input capacitance ranges. The 0.87 derate is removed.
     - ``make check-tile-model`` (hold from ``evt_*`` and ``sts_*`` with the model against flat timing within 2 ps), tile model hold 1
     - passes on make signoff run 10's databases: within 1.4 ps in func and shift mode at SS and FF (up to 31.5 ps optimistic with run 10's views); ``signoff run --only slack,macros,corners`` on run 10's top with the new views gives func setup +22.0 ps at SS and hold +2.7 ps at FF with no complaint about the views. make signoff run 11, the first full run with the new views and without the derate, passed the tile and stopped in the top's first ECO round, whose hold repair ran out of buffers on the lane inputs; from commit e61cc33 that round leaves them to the second round (top flow run 21). On make signoff run 12's databases the check passes again, hold within 1.4 ps in both modes at SS and FF
   * - R32
     - moderate
     - The hand-off SDC files source the sign-off command's Tcl file by an absolute path of the build machine and pick their reference registers at run time, so chip integration cannot read them.
     - Each hand-off SDC is written by ``write_sdc`` from the working SDC in a session of its level, mode and corner on the final database and parasitics, one file each, with every reference register resolved to its pin, every exception's reason kept as a comment and no ``source``. One file a mode for every corner was tried and rejected, because the top's sample reference register then lies 3.5 ps from sign-off's pick at SS.
     - ``make check-handoff-sdc``, ``check-faults-handoff-sdc``
     - passes on make signoff run 10's databases: all 12 files, read with only the kit and the views, give every class within 0.05 ps of sign-off's report and every endpoint equal to the working SDC's; the three bad inputs fail
   * - R33
     - serious
     - ``scan_en`` reaches the top's last scan enable through a chain of about 80 buffers at 7.7 ns at SS and the last flip-flop of tile 7 at 8.9 ns, and neither mode times ``scan_en``, ``test_mode`` or the divider's release.
     - Placement repair had peeled the 5,721 loads off one buffer after another. The clock stage now rebuilds both nets as trees from their north ports (a trunk down the spine with a branch to each tile and sliced leaves for the top's own loads), kept from later repairs. The specification requires every scan enable, clock mux select and divider input to settle within 5.0 ns at SS, one shift phase period, and the entry and leave waits are 5 ns.
     - ``make check-settling`` at SS and FF, ``check-faults-settling``, top flow run 20
     - passes in top flow run 20: settling at SS 0.967 ns to the top's last scan enable and 2.168 ns inside tile 7 (was 7.679 and 8.909 ns), ``test_mode`` 0.633 ns to the clock muxes and 0.388 ns to the divider; sign-off's slack, electrical, clocks and corners checks passed on its databases (func setup +22.8 ps at SS, func hold +6.4 ps and shift hold +5.2 ps at FF). Passes on make signoff run 12's databases, the first built with the trees from synthesis: 0.996 ns at SS to the top's last scan enable and 2.198 ns inside tile 7, ``test_mode`` 0.651 ns to the clock muxes and 0.410 ns to the divider (0.783, 1.536, 0.489 and 0.304 ns at FF); the check's bad input fails
   * - R34
     - moderate
     - The integration notes do not say how a capture cycle runs with staggered phases, which paths cross between phases or how pattern generation must treat them, and no session times the capture state.
     - The integration notes, section Capture cycle, give the procedure (four ``test_clk`` edges with ``scan_en`` low, phases rising once each in the order 0 to 3) and require ordered capture clocks. A capture SDC of the project's own times every class of phase crossing flat. The two locked modes are unchanged.
     - ``make check-capture`` at SS and FF, ``check-faults-capture``
     - passes on make signoff run 12's databases: every class met, except two listed for masking: the configuration into tiles 2 and 3 (193 endpoints, setup -639.2 ps at SS) and all three synchroniser first stages (hold up to -40.5 ps at SS and -48.5 ps at FF, taken as unknown after every capture). On make signoff run 10's databases 181 configuration endpoints and two first stages missed, and the configuration into tiles 0 and 1 missed hold at FF on 12 endpoints (-21.8 ps), where it now meets (+12.5 ps); the check's listing follows the integration notes, which list run 12's endpoints, and it holds setup and hold apart. ``check-faults-capture`` fails on its bad input
