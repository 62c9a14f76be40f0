=========================
Tartan-TRG design review
=========================

The plan of Tartan-TRG was reviewed against the requirements by working concrete cases through it. The cases covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row is a fault shown with its failing case, together with its fix and the test or run that covers it. R1 to R13 come from the first review of the plan and R14 to R19 from a second review. Every fix is carried by Tartan-TRG specification and Tartan-TRG interface. A status of passes names the runs that passed. Every bench run named here passes on the RTL of both levels under ``signoff run --only lock,design,bench``. A status of planned means that the covering run does not exist yet or has not passed.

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
     - fails on top flow run 10 by less: shift hold at SS -154.5 ps and at FF -105.6 ps on the top's own scan inputs (``scan_in[64]`` to its chain's first register, 3 endpoints at SS and 13 at FF), and the shift phases into tiles 0 to 7 meet hold. Top flow run 7 had failed by -514.8 ps at SS, when the shift SDC timed tiles 2 to 7's ports from the divider's output and the arm synchronisers' paths as synchronous; listed in signoff/pending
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
     - passes (bench run shift); sign-off timing in shift mode fails on top flow run 7 (setup -1,268.8 ps, hold -514.8 ps), listed in signoff/pending
   * - R15
     - serious
     - The port budgets leave out the sample clock's insertion delay of about 350 ps at SS. Measured from the clock port, the event outputs keep 76 ps, and each of the 6,152 lane inputs would need about 350 ps of hold delay.
     - The budgets count from the mean clock arrival at the port registers. The interpolator's and controller's port registers must be clocked at that latency, which the hand-off gives for each corner.
     - signoff timing (port budgets with ``at_mean_arrival``), Tartan-TRG specification, section Integration
     - notes written; the top's func timing with ``at_mean_arrival`` misses setup by 116.1 ps and hold by 34.1 ps at FF (top flow run 7), listed in signoff/pending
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
