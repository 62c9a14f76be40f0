=========================
Tartan-TRG specification
=========================

Tartan-TRG is the PAM4 serial pattern trigger of the oscilloscope's acquisition ASIC. Eight identical lane tiles (``trg_tile``) each take one lane from the interpolator as 96 interpolated 8-bit samples per cycle, slice, decode and frame it, and report the hits of their trigger terms. The top (``trg_top``) merges the hits of all lanes with a 64-bit timestamp, runs A-then-B qualification and sends one event word per cycle to the acquisition memory controller. It also holds the APB registers and the root clock gate of each tile.

A lane runs at 106.25 GBd for 200G-per-lane Ethernet. This is one word per cycle of the 1.107 GHz sample clock, or 212.5 Gb/s a lane. In PCIe 6 FLIT mode the lane runs at 32 GBd and about 30% of cycles carry a valid word. The design is built in ASAP7 and signed off at the SS corner (0.63 V, 100 C) at 1.107 GHz, in a functional mode and a scan shift mode with staggered shift phases.

The tile is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``, with tile 0 northmost. The top instantiates it with no parameter override and places and times it from its layout, abstract and Liberty model. The ports, registers, event word and the behaviour seen at them are defined in Tartan-TRG interface. This document gives the design behind them as built in the RTL, its floorplan and clocking, and the derivation of its sizes and margins. Every measured figure names the run that gave it. Tile flow runs are numbered in the order in which they were made. Figures marked as planned or estimated have not been measured.

Lane tile
=========

The tile is a fixed-latency pipeline that advances every cycle and carries ``smp_valid`` with the data. State that spans words (the previous level, the marker history, the frame position and the running means) changes only on valid words, so the latency in cycles is the same at 106.25 GBd and in FLIT mode.

.. list-table::
   :header-rows: 1

   * - unit (module)
     - stages
     - work
   * - input register (``trg_tile``)
     - T0
     - registers the 768 sample bits and the valid at the west edge
   * - slicer (``trg_tile_slicer``)
     - T1, T7
     - 288 comparators slice the 96 samples into 2-bit levels against four copies of the thresholds, and the samples are registered again beside their levels for the threshold loop
   * - decoder (``trg_tile_decoder``)
     - T2
     - inverts the precoder and Gray-decodes each level with the one before it
   * - marker compare (``trg_tile_marker``)
     - T3, T4
     - compares the marker at all 96 offsets of the last 127 symbols and finds the lowest match
   * - frame lock (``trg_tile_lock``)
     - T4 to T6
     - keeps the lock state and the frame counter
   * - trigger terms (``trg_tile_term``)
     - T4 to T6
     - selects each term's window and compares it under the term's mask
   * - threshold loop (``trg_tile_loop``, ``trg_tile_sum``, ``trg_tile_mean``)
     - T2 to T6
     - sums and counts the samples of each level and updates the four means

The number of terms per tile is the sizing parameter TERMS (```TRG_TERMS`` in the RTL configuration). The architecture allows 3 to 5. TERMS is 3, the value of that range that comes nearest 27,000 cells a tile at the first synthesis (see Cells and flip-flops).

Top
===

.. list-table::
   :header-rows: 1

   * - unit (module)
     - domain
     - work
   * - APB slave (``trg_apb_slave``)
     - APB
     - APB4 slave with the global registers. Every APB output comes from a flip-flop, the address is decoded in the setup phase, and a read takes one wait state.
   * - lane configuration (``trg_lane_registers``, ``trg_config_byte``)
     - APB
     - every lane's configuration, with one clock gate per byte
   * - lane status read (``trg_status_bridge``)
     - both
     - request and acknowledge handshake with a 90-bit holding register in the sample domain, ended early on a sample reset or after 32 APB cycles
   * - lane clock (``trg_lane_clock``)
     - sample, ungated branch
     - per lane, the arm synchroniser, the gate-enable flip-flop and the root clock gate, followed by the clock mux that drives the tile's ``clk`` pin
   * - restart sequencer (``trg_lane_restart``)
     - sample
     - per lane, a counter that holds the tile's ``rst_n`` low for 16 cycles
   * - lane capture (``trg_lane_capture``)
     - sample
     - per lane, stage T7 beside the tile
   * - event merge (``trg_event_merge``)
     - sample
     - stages T8 to T10 and the A-then-B sequencer
   * - timestamp (``trg_timestamp``)
     - sample
     - 64-bit count of sample cycles
   * - resets (``trg_reset_sync``)
     - both
     - a synchroniser for each reset input, and a copy of the sample reset in the APB domain
   * - shift clocks (``trg_shift_clocks``)
     - test
     - the ``test_clk`` divider and its phase buffers

Clock gates, clock muxes, clock buffers and synchronisers are written as the wrappers ``trg_clock_gate``, ``trg_clock_mux``, ``trg_clock_buf``, ``trg_sync`` and ``trg_reset_sync``. For synthesis they are replaced by ASAP7 cells. The kit has no clock mux, so ``trg_clock_mux`` is built from three NAND gates and an inverter, and case analysis on ``test_mode`` stops the unselected clock at its NAND gate.

Pipeline
========

Each stage ends in a register on the sample clock. T0 to T6 are in the tile and T7 to T10 in the top. The threshold loop runs beside the trigger path in the tile and closes back into the slicer at T7.

.. list-table::
   :header-rows: 1

   * - stage
     - trigger path
     - threshold loop
   * - T0
     - samples and valid, at the tile's west edge
     -
   * - T1
     - levels of the 96 samples, and a copy of the samples
     -
   * - T2
     - symbols, with level 95 kept for the next valid word
     - sums of eight groups of 12 samples for each reduction
   * - T3
     - marker match at 96 offsets and the lowest matching index, the 127-symbol window, and symbols 65 to 95 kept for the next valid word
     - sums of two groups of four
   * - T4
     - window, lock state and frame counter, and each term's index as shifter selects
     - totals of the reductions
   * - T5
     - term hits and indices, lock and valid
     - S and N of each level
   * - T6
     - ``evt_*``, at the tile's east edge
     - four means
   * - T7
     - each lane's outputs, reduced to its earliest A, latest A and latest B, in the spine beside its tile
     - four threshold copies, in the tile
   * - T8
     - A and B matches and the index extremes of each half of the lanes
     -
   * - T9
     - A-then-B sequencer
     -
   * - T10
     - event word, at the top's east edge
     -

A word presented at the top's ports in cycle c is registered at T0 at the end of cycle c, so stage Tn registers it at the end of cycle c+n. Its event word is registered at T10 at the end of cycle c+10 and is on ``evt_data`` during cycle c+11, which is the trigger latency of 11 cycles. The thresholds that the word updates are registered at T7 at the end of cycle c+7, which is the loop latency of 8 cycles. Both latencies are defined in Tartan-TRG interface, section Timing terms, and both equal their limits. A stage added on either path must therefore be paid for by removing another. No stage depends on the lane or the rate, so the trigger latency is the same on every lane and in both modes.

Threshold loop
==============

The loop holds each threshold at the midpoint between the running means of the two levels beside it. The update and threshold formulas are given in Tartan-TRG interface, section Threshold loop.

The sums are formed as four cumulative reductions of the 96 T1 samples: all samples, and the samples at or above levels 1, 2 and 3. Three 1-bit reductions count the samples at or above levels 1, 2 and 3 in the same way. Each reduction (``trg_tile_sum``) adds eight groups of 12 operands in carry-save trees at T2, two groups of four at T3, and the two results at T4. The sum S and count N of each level are then taken as differences of adjacent totals, and T5 registers S with N recoded as radix-4 digits for the mean update. T5 registers zeros for a word without a valid, so an empty word leaves the means unchanged and the update needs no enable.

T6 updates each mean from its own register in one cycle. T7 registers the thresholds as midpoints of adjacent means in four copies, one for each quarter of the samples, so that each bit drives 24 comparators instead of 96. The copies are marked to be kept, because synthesis would otherwise merge equal flip-flops. Copy 0 also drives ``sts_threshold``.

Written with the word's mean sample value x = S/N and the loop gain a = N/2^gain, the update is ``m' = m + a (x - m)``. It is first order, with its pole at 1 - a, so it is stable for a below 2 and settles in one word at a = 1. A two-stage update, in which T5 forms the error from the mean register that T6 is still writing, reads a mean one word old and gives ``m' = m + a (x - m_old)``. Its poles are the roots of z^2 - z + a. With 32 samples in a level at gain 5 (a = 1) they lie on the unit circle, and a step from 0 to x = 100 gives the means 100, 200, 200, 100, 0, 0 and repeats without settling. At gain 4 (a = 2) they lie at radius 1.41 and the mean diverges. The update is therefore completed in the single stage T6, which makes it the tightest path of the tile.

Because no more than 96 samples fall in one level, the update is stable for any word when gain is 6 or more (a at most 1.5). The reset value of gain is 8.

Each reset and restart sets the means to the lane's programmed nominal levels and the threshold copies to their midpoints. A loop started from arbitrary means can settle with a level that no sample reaches. For example, means of 10, 20, 30 and 170 leave level 0 empty, and the lane never locks.

Mean update
-----------

The update is worked in units of 2^-15 so that the gain shift falls on the operands and not on the carry-propagated result:

``V = 2^15 m + 2^(15 - gain) (256 S - N m)``, and the new mean is ``V >> 15`` before the clamp.

This equals ``m + floor(e / 2^gain)`` of the interface, because ``2^15 m`` is a multiple of ``2^15``. The mean and S are shifted by ``15 - gain`` with multiplexers whose selects are static. ``-N m`` is formed as four radix-4 Booth rows of the shifted mean from the digits registered at T5. The mean term, the sum term and the four rows go through one carry-save tree of six operands and 40 bits, and a 32-bit Kogge-Stone adder (``trg_tile_adder``) adds the low bits. The top nine bits are added separately for both values of the carry into bit 31, and a zero test on them needs no carry chain, so the clamp to 0 to 65535 is decided beside the add and only selects the result.

Frame lock and trigger terms
============================

The marker compare checks the programmed 32-symbol marker at all 96 offsets of a 127-symbol window, which holds symbols 65 to 95 of the previous valid word and the 96 symbols of the current one. The 96 compares and the search for the lowest match complete in one stage, so the match vector, the lowest index and the window are registered at T3. The lock logic judges a word while its match vector is in the T3 register, and registers the new state and frame counter at T4. The frame counter (``distance``) holds the index, counted from symbol 0 of the word at T3, of the next symbol at frame position 31, modulo the frame length L. While hunting, the lowest matching index fixes the frame, and the lane then confirms the marker once a frame until it locks, or returns to hunting on a miss. A locked lane returns to hunting after a programmed number of consecutive misses. The states, counts and the order in which a word is judged are defined in Tartan-TRG interface, section Frame lock.

L runs from 128 to 4,096 symbols. Because L is longer than a word, a word holds at most one marker position and at most one window end of each term, so one compare per word serves the lock and each term. A length of 4,096 reaches the lock logic as 0 in its 12 bits and still gives the right advance. A PCIe 6 FLIT of 256 bytes is 1,024 symbols, and FLIT mode uses L = 1,024. Since the frame counter advances only on valid words, FLIT mode with its gaps locks and triggers at the same latency as the full rate.

Each term holds a 32-symbol pattern, a 64-bit mask and a frame offset O. From the frame counter of the word at T3, the term finds whether the word holds frame position (O + 31) mod L and at which index. T4 registers that index as the one-hot selects of a radix-4 shifter, together with the window and a flag that the lane is locked at the start of the word. Between T4 and T5 the shifter picks the 32 symbols that end at the index and compares them under the mask. T5 registers the hit and its index, and T6 drives them on ``evt_hit`` and ``evt_index``.

Event merge
===========

T7 registers each lane's outputs in the spine beside its tile. While a lane does not run (its synchronised arm is low or its restart runs), T7 takes zeros in place of its hits, lock and valid, because a stopped tile holds its last outputs. On the way into T7 the lane's hits are masked by the A and B masks and reduced to the lane's earliest A index, latest A index and latest B index. Every pair of terms is compared at once and the winning term is selected one-hot, so the reduction is one comparator deep for any TERMS. Of equal indices the lowest term wins, which gives the same value. Forming them there leaves T8 only the lanes to combine after a spine route of up to about 480 um from the outer tiles to the centre.

T8 combines the lanes of each half (lanes 0 to 3 in the north, 4 to 7 in the south) and registers a_match, b_match and the earliest A, latest A and latest B of each half. T9 compares the halves pairwise, so that no compare waits for the overall minimum or maximum, and runs the sequencer of Tartan-TRG interface, section A and B sequencing. A and B are ordered by cycle, and within a word by symbol index, since the lanes share symbol timing. T10 registers the event word at the east edge.

The ``MERGE`` enable crosses into the sample domain through a two-flip-flop synchroniser. The A and B masks are written only while the enable is off, and no sooner than the fifth sample edge after the write that cleared it, the limit of Tartan-TRG interface, section Requests that meet. The disable has reached T8 by then, so the masks are static whenever the merge reads them. T7 reads the masks on every cycle, and a T7 register that samples a changing mask is loaded again at least twice before T8 reads it, so the route from the mask registers into T7 is bounded to two sample periods (1,806 ps). At one period the route to lane 7 missed by 116.1 ps at SS (top flow run 7).

Timestamp
---------

The timestamp counter is reset to -10 and counts every sample cycle, so it runs ten cycles behind the cycle count. T10 registers its value directly, which is the count of the cycle in which the samples were presented, as Tartan-TRG interface, section Event word, defines it. The counter is split into four 16-bit parts. The carry into each part is registered one cycle before the bits below it wrap, so no increment is longer than 16 bits.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - modes
     - uncertainty, hold and setup
   * - ``smp_clk``
     - top port ``smp_clk``, mid-west
     - 0.903 ns
     - func
     - 8 ps, 27 ps
   * - ``apb_pclk``
     - top port ``apb_pclk``, east
     - 10 ns
     - func
     - 8 ps, 300 ps
   * - ``test_clk``
     - top port ``test_clk``, north
     - 1.25 ns
     - shift
     - 8 ps, 37.5 ps
   * - ``shift_clk0`` to ``shift_clk3``
     - ``test_clk`` divided by 4, phases at 0, 1.25, 2.5 and 3.75 ns
     - 5 ns
     - shift
     - 8 ps, 150 ps
   * - ``clk`` (tile)
     - tile port ``clk``
     - 0.903 ns in func, 5 ns in shift
     - both
     - as its source

The two modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en`` 1), each with its own SDC at both levels. ``smp_clk`` and ``apb_pclk`` are asynchronous. The shift phases are the only clocks generated from ``test_clk``, and any other generated clock carries its master's name as prefix (``smp_clk_*``, ``apb_pclk_*``) so that the limits bind to it. The root gates and clock muxes propagate their master, so func mode needs no generated clock. The phases are defined on the buffers after the divider, because a clock defined on the divider's own register output stops the clock tree builder. ``shift_clk0_out`` is a generated clock of ``shift_clk0`` on the output port.

Each lane's clock leaves the ``smp_clk`` trunk ahead of any mux, passes the lane's root gate and then a clock mux that selects the tile's shift phase in test mode. The top's own sample-domain and APB-domain logic is clocked through the muxes ``u_smp_root`` and ``u_apb_root``, which select phase 0 in test mode.

Resets
======

Each reset input (``smp_rst_n``, ``apb_presetn``) enters a synchroniser of two flip-flops that the input clears asynchronously and that release on their own clock. Two plain flip-flops follow, and only their output is used as the domain's synchronous reset. The plain stages are needed because the asynchronous clear would otherwise reach synchronous logic at an arbitrary time, which can leave a flip-flop metastable, send a false event, or end a status read as good with bad data. The domain's reset thus falls at the second clock edge after the input falls and rises at the fourth after it rises. Tartan-TRG interface, section Resets, gives the edges at which registers take their reset values. The sample reset has a second synchroniser of the same form in the APB domain, which gives ``STATUS`` bit 0 and ends status reads. The two cleared stages of each of the three synchronisers and the four divider flip-flops are the only flip-flops with an asynchronous reset. All other flip-flops have a synchronous reset or none.

A sample reset alone resets the sample-domain logic of the top, clears the pending A, sets the timestamp to its start value, and stops event words. The restart sequencers hold the gates open and the tiles' ``rst_n`` low while it is asserted, so each tile is reset with its clock running. After release each lane runs its restart, and an armed lane then runs again with its configuration unchanged.

An APB reset alone resets the APB slave and clears ``ARM`` and ``MERGE``. The sample domain sees the arm bits fall and stops all lanes as for a disarm. The configuration and masks keep their values, so no configuration changes under a running tile. The configuration and masks take their reset values only while both resets are asserted, which the APB domain sees from its own reset and its copy of the sample reset. Both clocks must run while a reset is asserted, because all registers but the synchronisers take its reset synchronously. The status holding register has no reset.

The outcome of each reset at the ports is given in Tartan-TRG interface, section Resets.

Arm, disarm and restart
=======================

Each ``ARM`` bit crosses into the sample domain through two flip-flops placed beside the lane's root clock gate. They and the gate-enable flip-flop are clocked from the ungated branch of the sample clock that feeds the gate, ahead of the test clock mux. The gate enable is registered one cycle ahead from the synchronised arm and the next state of the restart, which already includes the sample reset. The enable then has a whole cycle to reach the gate, and the gate closes in the same cycle as the restart ends, so a disarmed tile gets no extra edge after a restart. The gate's test enable is tied low, because the mux bypasses the gate in test mode. Disarmed lanes have their gates closed to keep the idle standard-cell power within 15% of full load.

A rise of the synchronised arm starts the lane's restart, in which the top holds the tile's ``rst_n`` low for 16 cycles with its clock running. The 16 cycles cover the seven stages to the tile's event outputs and the eight to its thresholds, so no word from before a disarm or a reset reaches the merge, and the lane hunts afresh from its nominal means. A disarm closes the gate after the synchroniser, and the tile keeps its state, which status reads then return.

A lane's configuration is written only while it is disarmed, and no sooner than the fifth sample edge after the disarm (Tartan-TRG interface, section Requests that meet), so it is static whenever the tile is clocked outside a sample reset and the restart after it, and the crossing into the tile is qualified by the root gate. In that reset and restart every gate is open, and a configuration written then leaves a disarmed lane's status free (Tartan-TRG interface, section Status reads). The last configuration write ends at least one APB cycle before the write that arms the lane, which leaves the configuration settled well before the tile's first edge.

Configuration and status registers
==================================

Each configuration byte has its own clock gate, opened by a write to that byte or by the configuration reset. The gate replaces an enable multiplexer on every configuration bit. At TERMS 3 a lane has 541 configuration bits in 71 bytes, which gives 568 byte gates in the top. The test enable of every byte gate is driven by ``scan_en``, so the configuration registers shift in test mode.

A status read raises a request that crosses into the sample domain. The sample domain captures the addressed lane's 90 status bits into the holding register and answers with an acknowledge. The request is held until it is answered, even after its transfer has ended with an error, and a new request is raised only while the acknowledge, as the APB domain sees it, is low. The holding register therefore never changes under a later read. The lane select is registered with the request and is static for the two synchroniser cycles before the capture.

Floorplan
=========

Tile floorplan
--------------

The tile is a rectangle 1.3 times as tall as wide at 54% utilisation, because it is wire-bound. The flow sizes the core from the cell area measured after the scan flip-flops are swapped in. Flow run 5 gives a core of 101.03 um by 131.22 um and a die of 103.23 um by 133.55 um (see Tile outline). The outline is fixed at RTL freeze (see the README for its commit).

Samples are ordered north to south, so the input register, slicer and decoder form bit-sliced columns from the west edge. The marker compare and term windows fill the middle, and the event, status and configuration logic sits at the east edge. The reduction trees of the threshold loop lie in a column beside the slicer, with a threshold copy at the centre of each quarter. All pins are on M4. The west edge carries ``smp_data`` with sample 0 at the north and ``smp_valid`` at the centre (769 pins). The east edge carries 676 pins at TERMS 3, with ``clk`` at the centre between equal halves and the event, scan and reset pins around it. Tap cells are placed every 25 um. The tile routes on M1 to M6.

Top floorplan
-------------

From west to east the top holds a strip for the input-port buffers, the column of tiles and a spine with the register file, the root gates and clock muxes, the event merge and the repeaters. The tiles are stacked north to south in R0, so that sample 0 is at the north of each. The outline follows from the tile abstract, and the top's floorplan script derives it as follows for the tile of flow run 5.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - built
   * - core margin
     -
     - 1.08 um on each side
   * - west strip, with the 0.54 um tile halo
     - 3 um
     - 3.024 um
   * - tile column
     - 74 um
     - 103.226 um
   * - spine
     - 12 um
     - 24.022 um
   * - channels between tiles
     - 4 um
     - 4.118 um
   * - centre channel, between tiles 3 and 4
     - 8 um
     - 8.150 um
   * - die width
     - 90 um
     - 1.08 + 3.024 + 103.226 + 24.022 + 1.08 = 132.462 um
   * - die height
     - 815 um
     - 1.08 + 0.072 + 8 x 133.546 + 6 x 4.118 + 8.150 + 0.032 + 1.08 = 1,103.49 um

Tile origins are snapped to 0.192 um, the common pitch of the M4 and M6 tracks, so that each tile's edge pins stay on the top's tracks. The 0.072 um and 0.032 um at the south and north ends are left by that snapping. Each lane port is placed on the west edge level with the tile pin that it feeds, and its buffer fills about 19% of the strip beside the tile (56.1 um2 in 302 um2 of rows, top floorplan). The sample clock and reset ports sit in the centre channel on the west edge. The event word and APB ports sit within 36 um of the middle of the east edge, with the APB clock in the middle. The scan and test ports are on the north edge over the spine on M5 and M7, because the tiles block M1 to M6 above them. Each lane's registers, and the configuration flip-flops behind its byte gates, are held by a placement region to the west half of the spine beside their tile, so that each tile's ``cfg_*`` nets stay beside it. The restart register of each lane is placed beside its tile's ``rst_n`` pin. After global placement each byte gate and its flip-flops are gathered at the flip-flops' centre, since the placer had spread a byte's flip-flops along 100 um of the region after their tile pins, and their clock pins saw up to 235 ps of slew at TT against the limit of 60 ps (top flow run 10). Each lane's arm register and the inverter after it are placed beside the lane's arm synchroniser, since lane 7's arm had run through the spine's centre and missed its 903 ps bound by 51.8 ps (top flow run 10). The event merge, APB slave and event word register sit at the spine's centre beside the east ports. The top routes on M7 over the tiles and channels.

Clock distribution
------------------

The sample clock runs from its port along the centre channel to the spine, then down a binary trunk of equal length to the eight root gates, one beside each tile's clock pin. The longest branch, to tiles 0 and 7, is about 480 um. The port's BUFx12f drives the 110 um to the trunk's root, the root drives a repeater 136 um away on each side, and each repeater drives the half's buffer at the midpoint of its four tiles, another 136 um on. Each half's buffer drives its two pair buffers, 68 um away, and each pair buffer drives the root gates and arm registers of its two tiles, 68 um on each side. At SS a BUFx12f stage costs about 40 ps and a 136 um run of M5 about 30 ps of wire delay, so the trunk has as few stages as the slew limit allows. The tiles' clock pins are reached at 435.5 to 477.0 ps at SS and 290.6 to 324.5 ps at FF (top flow run 12, extracted), where a trunk with a repeater every 68 um, a channel buffer and a tap buffer before each root gate gave 575.6 to 602.8 ps at SS (top flow run 11). The top's own sample-domain flip-flops are balanced to the tiles' leaves, whose latency the tile's timing model gives. The planned insertion delay from the ``smp_clk`` port to the port registers is about 350 ps at SS (estimate).

The APB clock leaves its root mux beside the ``apb_pclk`` port buffer. The 568 byte gates are sinks of the APB tree and get no tree of their own, since each drives at most eight flip-flops beside it. The tree builder builds separate trees for the gates and for the 169 ungated APB flip-flops, so the ungated ones are delayed to the gated mean by buffer chains, one for each group of such flip-flops no taller than 20 um, at the group's centre. Any sink left more than 25 um from its leaf buffer is moved to the nearest leaf of its own tree, or, with no leaf within 25 um, or hung by the tree builder on an inner net far from its driver, gets a leaf buffer of its own beside it. Leaf buffers with six or more sinks take the trunk's BUFx12f. On placement parasitics at TT these steps took the clock pins over the 60 ps slew limit from 302 to 0 of 5,762 (clock stage before and after them). The gated flip-flops then arrive from 473 to 626 ps at SS and the ungated ones from 530 to 671 ps (top clock tree run 5). Hold between them is repaired. Every clock mux sits beside the buffer that feeds it, with NAND2x2 paths, and each tile's clock pin is driven by a BUFx12f after its mux.

Three groups of the top's sample registers are clocked after the sample mean, because they take what the tiles send, and the tiles' clock pins are placed after routing where the lane inputs get their margin (see below). Each group is delayed by a chain of BUFx4 on each of its leaf nets, about 22 ps a buffer at SS.

.. list-table::
   :header-rows: 1

   * - registers
     - delay at SS
     - reason
   * - T7, the 224 capture registers beside the tiles (``lane*.u_capture``)
     - about 44 ps
     - They take the tiles' event outputs, which had 15.9 ps of setup at SS in make signoff run 2, where the post-route balance moved the tiles' pins by 49 to 124 ps.
   * - T8, the merge's 42 registers (``u_merge.a_first_*``, ``a_last_*``, ``b_last_*``)
     - about 134 ps, 90 ps after T7
     - They take T7 of all eight lanes, up to 480 um along the spine. The own tree reaches the outer lanes' T7 after the merge: in top flow run 12 lane 0's ``a_first[4]_reg`` at 722.9 ps and the north merge at 623 to 651 ps at SS, -51.8 ps of setup. With 70 ps of delay the path read -1.6 ps in make signoff run 2, and every path from T8 onward to T9 had at least 277.6 ps of setup in run 12.
   * - the 90 status holding registers (``status_data``)
     - about 170 ps
     - They take the addressed lane's status from as far as the outer tiles, and their only reader is the APB domain, under a bound that ignores clock latency, so the later clock costs nothing downstream. With 150 ps, top flow run 12 read the status paths at +79.2 ps of setup and +0.3 ps of hold at SS, and flat timing read that hold at -27.7 ps; with 125 ps and the tiles balanced, make signoff run 2 read +29.7 ps of setup at SS and +9.9 ps of hold at FF. 170 ps moves them with the tiles.

On the global route of make signoff run 2's placement (placement parasitics), these delays took T7 to T8 from -1.4 to +14.9 ps of setup at SS and T8 to T9 from 238.2 to 159.4 ps, before the post-route balance (top clock trial 4). The three groups raise the sample mean by about 24 ps at SS, which the post-route balance follows. In shift mode the lane select and the holding register both shift on phase 0, and the later clock would break hold from the select by up to 250.5 ps at SS (top flow run 7). Each of the three lane select registers therefore drives its loads through five hold buffers, and the ECO repairs what is left in shift mode. In func mode the select is static for two sample periods before a capture, under a bound of 1,806 ps, so the delay costs nothing there, where buffers at the holding register's inputs would also delay the tiles' status paths.

The trunk and the own tree are balanced on placement parasitics, and routing moves them. In top flow run 12 the router took each of the trunk's 137 um runs on M5 or on M7, and the routed tiles' clock pins spread from 435.5 ps (tile 0) to 477.0 ps (tile 2) at SS, where the lane inputs' setup followed each tile's pin (-38.4 ps at tile 0, -0.6 ps at tile 2). Its 108 event port registers lay up to 54 ps before the sample mean, against the 45.15 ps that sign-off allows. The post-route ECO therefore measures both on the routed extraction at SS and balances them before its repair: each tile whose clock pin is more than 13 ps (half a BUFx4) before a target gets a BUFx4 before its tile buffer, and each event port register more than 13 ps before the mean gets one in its own clock branch, one buffer a round and measured again after each. The lane inputs count from the mean, and in run 12 their setup at SS changed by 0.91 ps for each ps of the tile's pin and was -0.6 ps with the pin 25.3 ps before the mean less the tile model's insertion (153.7 ps at SS), With the target at the mean less the insertion less 5 ps, make signoff run 2 read the lane inputs at -1.5 ps at SS, about 20 ps below that slope, so the target is now the mean less the insertion plus 15 ps. A first form of the step took the latest tile plus 15 ps as its target. On run 12's routed database before its ECO that took the tiles' pins from 437.3 to 488.3 ps to 498.3 to 516.3 ps with 11 buffers and the event registers to 650.0 to 668.8 ps against a mean of 660.5 ps with 23 (a trial of the ECO's first steps on that database), but on a later routing of the new grid the tiles' pins lay at 374.7 to 443.5 ps, and the latest tile plus 15 ps left them about 45 ps short of the mean less the insertion.

The first ECO round times its balance buffers' new nets and its own repairs without parasitics, repairs setup in func mode only, and routes every net again. In make signoff run 3 its routed top missed in three classes that its session had not seen or not repaired: setup at SS on the status paths from tiles 0 and 7 (-37.0 ps), hold at every corner on three event registers behind the balance buffers (-9.7 ps), and setup in shift mode on the bound from lane 7's arm synchroniser into its T7 registers (-12.5 ps). A second round (stage 5_4_eco_final) therefore repairs the routed top on the extraction of the first round's routing, with both modes in its session. It first moves the lane select's hold in shift mode off the holding register's D pins, where the clock stage's hold repair had put 39 hold cells that the tiles' status paths share (removing them took the select's hold at FF in shift mode from +21.5 to +3.9 ps), onto the three select registers' outputs: the cells that drive a D pin alone are removed, and each select output gets BUFx2 stages until its hold at FF has 10 ps of margin (one each on run 3's database: the select's hold at FF from +3.9 to +13.2 ps, its func bound of 1,806 ps from 219.6 to 197.2 ps of slack). Since its repair removes no buffer, so that the hold cells stay, it then removes the placement buffers that drive a single pin within 5 um, on setup paths within 30 ps of their requirement at SS in either mode from a register or tile pin to a register of the top (71 on run 3's database; the worst status path ran through two of them, 45.7 ps, and the worst path into a T7 register through four, 83.5 ps). It then repairs setup in func mode with 20 ps of margin and in shift mode with 10 ps, by sizing and new buffers with no buffer removed, and hold in both modes with 10 ps, and routes again. The lane inputs are left out of its setup repair, since the flow's sessions read them about 33 ps below sign-off (-22.0 ps against +10.9 ps in run 3) and only their port buffers could change. On run 3's routed top, without the buffer removal, it gave setup at SS of -11.1 ps on four endpoints from tiles 0 and 3, which its session had read at +28.7 ps before routing, and hold at FF of -2.3 ps on one tile's reset pin (top ECO trial 3); with it, every check of slack passed in sign-off: func setup +8.0 ps at SS (T7 to T8), the status paths +30.9 ps, the T7 registers +23.5 ps, hold +8.9 ps at FF and shift setup +20.1 ps (top ECO trial 4). Make signoff run 4 rebuilt that database byte for byte, and the top's sign-off passed on it. The clock stage still pads the lane select's shift hold at the holding register's D pins, where the select's five hold buffers no longer cover the 170 ps delay of the holding register's clock.

The second round routes every net again after its repairs, so none of its repairs sees the lengths that its routing gives. In top ECO trial 9 one net, from an AOI21x1 to a NOR3x1 input 76 um south, read 13.3 fF in the flow's extraction at the round's start and 21.7 fF after its routing, and sign-off read 23.11 fF against the pin's limit of 23.04 fF at FF. A last ECO stage (5_5_eco_electrical) therefore reads the flow's extraction of the second round's routing, with both modes in its session, and repairs every driver whose slew or load lies within 10% of its limit (``repair_design``, buffers planned on 0.30 fF/um, ``test_mode``'s case analysis lifted). Only the changed cells are legalised, and only the nets whose pins or cells changed are routed again; every other net keeps its wires, and so the extraction that the check read. With nothing to repair, the database passes unchanged. On trial 9's routed database the stage added 8 buffers on 4 nets (4 slew and 1 load within the margin), routed 12 nets again with 0 DRC markers, and left the worst load at 19.12 fF of 23.04 fF and the worst slew at 286.4 ps of 320 ps in the flow's extraction (top ECO trial 11).

The APB outputs' hold is counted from the register nearest the APB clock's mean arrival. Sign-off picks that register at FF alone, while the flow's sessions pick one register for both corners, and run 12's flow read ``apb_prdata[10]`` at +18.4 ps of hold at FF where sign-off read -2.5 ps: the ungated read data registers are clocked about 43 ps before the mean at FF. These outputs have over 2.5 ns of setup, so after its hold repair the ECO puts a hold buffer (HB1xp67) before each APB output whose hold at FF reads under 30 ps in its own session. On run 12's routed database this padded 15 of the 34 outputs and left every one at +30.2 ps or more there (the same trial, without the ECO's repairs).

That first round pads in func mode alone, on a reading that picks the reference register before the extraction is read. In make signoff run 8 sign-off read seven APB outputs under 30 ps of hold at FF in shift mode (``apb_prdata[21]`` at +15.4 ps) and six in func mode (+20.0 ps), and flat timing, which counts these outputs from the register nearest the mean clock arrival over both levels (a tile register), read ``apb_prdata[21]`` at -1.6 ps in shift mode. The second round, whose session reads the extraction first, also puts a hold cell (HB1xp67) before each APB output whose hold at FF reads under 30 ps in either mode. On run 8's first-round database it padded 7 outputs, and their worst hold at FF in its session went from +5.2 to +22.9 ps (top ECO trial 12). Their setup at SS is over 2.3 ns in both modes (run 8).

The test clock runs from its north port down the spine to the divider at the spine's centre, beside the sample clock root. The divider is a two-bit Johnson counter followed by two more flip-flops, all four clocked by ``test_clk``. The counter's bits are phases 0 and 1, and the two further flip-flops take the counter's second bit one and two edges later as phases 2 and 3. This gives four 200 MHz phases a quarter period apart, each high for two ``test_clk`` periods. All four flip-flops are cleared asynchronously while ``test_mode`` is low, because the clock muxes switch to the phases as ``test_mode`` rises and a phase that is already high would give its tiles an extra edge. Every phase is therefore low on entering shift mode and never unknown in simulation. Phase 0 first rises on the first rising ``test_clk`` edge after ``test_mode`` rises, phase 1 on the second, phase 2 on the third and phase 3 on the fourth. Tiles 0 and 1 and the top shift on phase 0, tiles 2 and 3 on phase 1, tiles 4 and 5 on phase 2, and tiles 6 and 7 on phase 3, so the package never sees all eight tiles shift on one edge. Each phase leaves the divider along a route matched to the sample trunk, and the top's sample and APB roots take phase 0 at the centre. In shift mode the top and tiles 0 and 1 therefore see the same insertion delay as in func mode, and hold closes where they meet. Paths between the top and the other tiles cross phases that are 1.25 ns apart or more, which covers their hold. Phase 0 also leaves on the north output ``shift_clk0_out``, to which the scan port timing refers.

The top's shift SDC differs from its func SDC in three ways besides the clocks and case analysis.

.. list-table::
   :header-rows: 1

   * - item
     - constraint
     - reason
   * - ports of tiles 2 to 7
     - 2.0 ns each way, counted from the tile's clock pin
     - Phases 1 to 3 reach no register outside the tiles, so the mean arrival has no register to count. The tile's clock pin is the last point of the phase that the top can name, and the tile's timing model carries the insertion from it to the tile's registers. Phase 0 counts from the mean arrival at the top's own registers.
   * - lane inputs (``lane*_data``, ``lane*_valid``)
     - budgets set, paths not timed
     - Every register that a lane input reaches is a tile port register: all 769 endpoints behind ``smp_data`` and ``smp_valid`` on the tile's final netlist (tile flow run 9) are D pins of SDFHx1 scan flip-flops, which take their scan input while ``scan_en`` is 1. The lane inputs therefore carry no data in shift mode. The scan shift simulation drives them with new random values on every falling test clock edge and checks every chain.
   * - arm synchronisers and gate enables
     - crossing to and from phase 0, bounded to 903 ps, no hold
     - They stay on ``smp_clk``, a clock unrelated to the phases. The synchronised arm reaches phase 0 registers only at D inputs, which no scan flip-flop takes while ``scan_en`` is 1, and the gate enable opens only the gated branch that the tile's clock mux leaves unselected in test mode.

The tile's tree is built from the east clock pin with M5 wire resistance, and each branch buffer that drives more than 15 leaf buffers gets a twin that takes half its loads, because the dense T0 and T1 columns otherwise arrive late. Every port register then sits within 11 ps of the mean arrival at SS and FF, and the registers' arrivals run from 202 to 224 ps at SS and 117 to 131 ps at FF (tile flow run 7). Hold repair adds about 3,090 buffers, 769 of them on the sample inputs, whose minimum budget of 0 ps against the mean arrival needs about 35 ps of data delay at FF (tile flow run 9). With the sample inputs' hold budget of -60 ps (section Port paths), hold repair with the kit's BUFx2 alone inserted 7,939 buffers at the west edge and global routing overflowed on 1,974 edges; it may now use the kit's hold buffers (HB cells), and inserts 2,408 cells with no overflow (tile flow run 10). With the budget of -45 ps and a repair margin of 15 ps it inserts 2,771 (tile flow run 11).

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layers
     - tile
     - top
   * - M1, M2
     - rails
     - rails
   * - M5, M6
     - straps at 5.4 um pitch (M5 0.12 um and M6 0.288 um wide), with the supply pins on M6
     - the same straps in the strip, channels and spine
   * - M7
     - none
     - straps 0.544 um wide at 10.8 um pitch that join M8 to the tiles' M6
   * - M8, M9
     - none
     - M9: 1.6 um straps under the bump array at 45 um pitch, VDD and VSS 22.5 um apart (VSS at x = 9.18, 54.18 and 99.18 um, VDD at 31.68, 76.68 and 121.68 um); M8: 2 um straps (the layer's widest) at 7.5 um pitch, VDD and VSS 3.75 um apart

The limit is 3% static drop per rail (18.9 mV at 0.63 V) at 1.25 times the higher of the functional and shift loads. Drop scales with current, so this is 2.4% (15.1 mV) at the load itself. The two levels' drops add, and the budget is shared as 0.6% (3.8 mV) inside the tile and 1.8% (11.3 mV) in the top. The top takes the larger share because its grid carries the current of all eight tiles from the bumps down to their M6 pins.

The functional load is the peak that the requirements define, with every lane at 106.25 GBd carrying random PAM4 and every term armed. The project's maps (``scripts/checks/ir_maps.tcl``) take its activity from the armed window of the power testbench, 50 cycles in which all eight lanes are armed and locked with a valid word in every cycle and every term compares all 32 symbols. This gives 36.33 mW a tile and 9.20 mW for the top's own cells at TT. The shift load is every chain shifting random data, from the scan shift simulation (7.49 mW a tile). The limit is judged at these loads. Sign-off measures a tile at 19.41 mW instead, because it averages over the whole workload run of the testbench. The lane is disarmed with its clock gated while that run powers up and programs the lanes, so the tile's clock pin toggles at 1.11e9 transitions per second over the run, about half of the 2.21e9 of a running 1.107 GHz clock. Sign-off's drop check is therefore a second figure at about half the load.

At the top each tile is a macro, and the analysis puts the load of a macro at the middle of each of its supply pins. The tile's pins are 25 M6 straps a rail, 101 um long, so a load set on the tile instance enters every strap at x = 55.70 um. VSS has an M7 strap 0.38 um and an M9 strap 1.5 um from that point, while VDD reaches it over 5.0 and 5.8 um of the tile's own M6 from its M7 straps at 50.68 and 61.48 um, and over 21 and 24 um of M8 from its M9 straps. This is why make signoff run 1 read 1.90% on VDD against 0.64% on VSS, with the worst VDD point at the middle of tile 7. The M6 part of that drop lies inside the tile, whose own maps already cover it. The maps therefore spread each tile's load along its straps. The tile's maps record the tile's power by strap and by 50 equal spans along it, and the top places a load cell with that share on each span of every strap. The armed load is heaviest at the west edge, where the input register and slicer are (17.5% of the tile's power in the western tenth of its width, 5.8% in the eastern tenth), so the worst VDD point moves there.

M8 was first laid at the bump pitch like M9. Each tile's current then crossed up to 22 um of M8 to the nearest M9 strap, and the drop at the tiles' centres was 2.41% against the top's share of 1.8% (top flow run 10, sign-off). With M8 four times as dense and at its widest, the same floorplan drops 1.10% with the eight tiles' power alone (``scripts/tile_grid_drop.tcl`` on the floorplan, each tile at 19.9 mW, its own run's power in the top's sign-off; the same script gives 2.40% on run 10's floorplan). Both figures put each tile's load at the middle of its straps. M8 is now at a sixth of the bump pitch. That is the densest division of the pitch that keeps wide M8 straps 1 um apart (M8.S.8) with their half pitch on the 1 nm grid. M8 carries no signal, so the denser straps cost no routing. The M9 straps stay under the bump columns.

The grid trial below is top flow run 11's routed database with its grid removed and built again by the floorplan's grid commands, mapped with make signoff run 1's activity. With run 11's settings the same commands rebuild run 11's grid with the same count of wires and vias on every layer. The tile's figures are from its maps on tile flow run 10, which the grid does not change. Each figure is the worst drop at the load, with the figure at 1.25 times the load in parentheses (TT, 0.7 V).

.. list-table::
   :header-rows: 1

   * - level, mode
     - rail
     - run 11 grid, tile load at the straps' middle (make signoff run 1)
     - run 11 grid, tile load spread (grid trial)
     - this grid, tile load spread (grid trial)
   * - tile, func
     - VDD, VSS
     - 0.37% (0.46%), 0.36% (0.46%)
     - the same
     - the same
   * - tile, shift
     - VDD, VSS
     - 0.07% (0.09%), 0.08% (0.09%)
     - the same
     - the same
   * - top, func
     - VDD
     - 1.90% (2.38%)
     - 0.68% (0.85%)
     - 0.50% (0.63%)
   * - top, func
     - VSS
     - 0.64% (0.80%)
     - 0.64% (0.80%)
     - 0.60% (0.75%)
   * - top, shift
     - VDD
     - 0.39% (0.49%)
     - 0.34% (0.42%)
     - 0.34% (0.42%)
   * - top, shift
     - VSS
     - 0.38% (0.48%)
     - 0.38% (0.47%)
     - 0.34% (0.43%)

With this grid the worst VDD point is at the west edge of tile 1 (10.24, 865.55 um), 21 um of M8 from the nearest VDD strap on M9. The worst VSS point is at the east edge of the spine beside the event word register (130.14, 576.18 um), 31 um east of the last VSS strap on M9, and comes from the top's own cells. In shift mode both worst points are among the scan port buffers at the north end of the spine. At 1.25 times the functional load the top reads 0.75% against its share of 2.25% and the tile 0.46% against 0.75%, so the sum is 1.21% against the limit of 3%. Shift is the lower load on both rails at both levels. With each tile's load at the middle of its straps, as sign-off places it, this grid reads 1.65% on VDD and 0.60% on VSS at the armed load (2.06% and 0.74% at 1.25 times, grid trial), where run 11's grid read 1.90% and 0.64%. The trial was not routed, so the new M8 straps and their V7 and V8 arrays have not been through detailed routing, DRC or sign-off. The arrays are those of run 11, with cut pitches of 78 nm (V7) and 114 nm (V8).

Scan
====

Every flip-flop of the tile is a scan flip-flop, 3,688 at TERMS 3 (flow run 5), which gives eight chains of 461. The flow stitches the chains from the placement after detailed placement, one north-to-south band of the tile per chain walked in four stripes, so that each chain starts and ends beside its ports at the east centre. Tile flow run 7 gave eight chains of exactly 461. Each SDFH cell inverts, so a chain's output is its input inverted, and the chain description records the parity of every cell. The top has 16 chains (```TRG_TOP_CHAINS``), each kept to one clock root and no longer than a tile's chains. Chains stay inside a tile or the top, and each chain is shifted in a simulation of the final netlists. Before stitching, the clock of every scan flip-flop must trace to a shift phase. Every scan port has a buffer: the top's own chains get one at each end when they are stitched, and each ``scan_out`` port that a tile pin drives gets one in the same stage, since tile 0's eight outputs lie beside their ports and no repair buffered them (make signoff run 2, sign-off's electrical check).

A capture follows a load that ends on a rising edge of phase 3 and takes exactly four rising ``test_clk`` edges with ``scan_en`` at 0, which raise phases 0, 1, 2 and 3 once each, in that order. Pattern generation models the phases as capture clocks in that order (Tartan-TRG integration, section Capture cycle).

The top's flip-flops below are kept out of scan. The other 5,145 of the top's 5,186 flip-flops at TERMS 3 (top synthesis) are scan flip-flops, which gives 16 chains of about 322.

.. list-table::
   :header-rows: 1

   * - flip-flops
     - count
     - reason
   * - reset synchronisers (sample, APB, and the APB copy of the sample reset), all four stages of each
     - 12
     - the cleared stages take a reset input, and the plain stages drive the domain's reset, which a shifted value would assert at the capture edge
   * - first stage of the other synchronisers (``MERGE`` enable, status request and acknowledge)
     - 3
     - kept plain, so that the output that may be settling drives only the second stage and no scan input
   * - ``test_clk`` divider
     - 4
     - generates the shift phases
   * - arm synchronisers, both stages, and gate-enable flip-flops
     - 24
     - clocked from the unmuxed sample branch, so in shift mode they see ``smp_clk`` and not a phase, and would corrupt a chain

The top's floorplan stage keeps all of these plain and swaps the other 5,145 flip-flops (top scan and clock tree run 1).

Scan enable and test mode settling
----------------------------------

``scan_en`` and ``test_mode`` are static in both modes, so sign-off holds them by case analysis and times no path from them. The tester changes either one only while ``test_clk`` is stopped, and starts it, or gives the next phase edge, no sooner than one shift phase period (5 ns) after the change. The nets are therefore held to a settling requirement instead of a clocked check.

Every scan enable pin (``SE`` of each scan flip-flop and clock gate, in the top and in every tile), every clock mux select and every input of the ``test_clk`` divider must settle within 5.0 ns at SS of a change at its port, counted as the latest arrival from the port with the port's driver and the 5% late derate of sign-off, on the extracted parasitics of both levels. The tile's own ``scan_en`` tree is counted from the tile's netlist. No later clock insertion is credited, so the requirement holds for the first phase edge after the wait whatever that edge's insertion delay.

Both nets are built in the top's clock stage as buffered trees from their north ports. A trunk runs down the spine with one buffer at the height of each tile's ``scan_en`` pin. Each trunk buffer feeds the next one, a buffer beside its tile's pin and, for ``scan_en``, a tap whose loads are cut into slices of at most 16 scan enables, each driven by a leaf buffer at its centre. The trees are kept from later repairs, so every stage after the clock stage leaves them as built. ``make check-settling`` measures the requirement flat on both levels at SS and FF.

Sizes and margins
=================

Cells and flip-flops
--------------------

The tile counted 56,406 cells and 3,697 flip-flops at TERMS 4 (first synthesis, flow run 1) and 55,568 cells and 3,688 flip-flops at TERMS 3 (flow run 5). TERMS 3 is the smallest value that the architecture allows, and the tile stays about 2.06 times the plan of 27,000 cells. No logic was added to reach a size and none was left out.

Synthesis of the whole tile is flat, so the units are counted by synthesising each unit module alone with the flow's script. Logic that synthesis shares or folds across unit boundaries is counted in every unit, so the sum exceeds the flat total.

.. list-table::
   :header-rows: 1

   * - tile unit
     - cells, alone
     - flip-flops
     - planned cells
     - planned flip-flops
   * - input register
     - about 800
     - 769
     - 800
     - 769
   * - slicer, levels, sample copy and threshold copies
     - 12,792
     - 1,057
     - 5,800
     - 970
   * - decoder
     - 968
     - 195
     - 600
     - 200
   * - threshold loop
     - 33,728
     - 881
     - 9,000
     - 900
   * - marker compare and window
     - 14,917
     - 676
     - 8,000, with lock
     - 300, with lock
   * - frame lock
     - 540
     - 23
     -
     -
   * - trigger terms, 3 at 3,174 each
     - 9,522
     - 87
     - 4,000 for 4
     - 190 for 4
   * - event and status outputs
     - in the units above
     -
     - 300
     - 40
   * - total
     - 55,568 flat
     - 3,688
     - 28,500
     - 3,370

Three units account for the growth. The threshold loop is dominated by its four 96-input 8-bit reductions. They are carry-save trees, and synthesis maps each full adder to several XOR, XNOR and majority gates (the flat tile at TERMS 4 holds 8,621 XOR2, 3,740 XNOR2 and 2,713 MAJ cells). The marker compare at 96 offsets takes about 14,900 cells against 8,000, and the slicer 12,800 against 5,800. The flip-flops exceed the plan mainly in the marker, which registers the 127-symbol window twice (T3 and T4) for the terms.

The top counts 23,962 cells (3,202 um2) at TERMS 3 in synthesis with the tile as a black box (top synthesis). They include 5,186 flip-flops, of which 4,328 hold the lane configuration, and 576 clock gates (568 byte gates and 8 root gates). The plan was 14,000 cells and 6,380 flip-flops. ASAP7 flip-flops have only an inverted output, and the 5,996 INVx1 cells are about one per flip-flop. One port buffer for each of the 6,152 lane inputs and the other used inputs comes in addition, placed mostly in the west strip.

Tile pins
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins, TERMS 3
     - share of M4 sites
   * - west
     - ``smp_data``, ``smp_valid``
     - 769
     - 56%
   * - east
     - ``clk``, ``rst_n``, ``cfg_*``, ``evt_*``, ``sts_*``, ``scan_*``
     - 676
     - 49%

The east count is 232 + 148 x TERMS (140 configuration bits and 8 event bits per term). An edge of 131.22 um holds about 2,730 M4 tracks at the 0.048 um pitch, or about 1,370 pin sites with a pin on every second track to leave room for its via. Both edges therefore fit on M4 (flow run 5), and M6 between the straps is held in reserve. The north and south edges carry no pins.

Tile outline
------------

.. list-table::
   :header-rows: 1

   * - item
     - planned, TERMS 4
     - built, TERMS 3 (flow run 5)
   * - cells
     - 28,500
     - 55,568
   * - scan flip-flops
     - 3,370
     - 3,688
   * - cell area with scan flip-flops
     - 3,842 um2
     - 7,170 um2
   * - area at 54% utilisation, aspect 1.3
     - 7,115 um2
     - 13,278 um2
   * - core, snapped to sites of 0.054 um and rows of 0.27 um
     - 74.03 um x 96.12 um
     - 101.03 um x 131.22 um (1,871 sites, 486 rows)
   * - utilisation of the core
     - 54%
     - 54.1%
   * - die
     -
     - 103.23 um x 133.55 um

After placement and repair the core holds 57,629 cells and 1,948 tap and end cells at 56.1% (flow run 5).

Top outline
-----------

The top's die is 132.46 um by 1,103.49 um (see Top floorplan), against the planned 90 um by 815 um. The height follows from the tile, which grew. The width follows from the spine, which was doubled to 24 um when the first global route of the 12 um spine found 650 to 1,332 nets across each horizontal cut against about 600 vertical tracks on M3, M5 and M7 (top clock tree runs 2 to 5 and global route run 1). The top's cells take 5,269 um2 at the start of global placement, scan flip-flops and port buffers included (top flow run 6).

Stage timing
------------

A stage of the sample clock was budgeted at SS with LVT ``SDFHx1`` scan flip-flops, whose clock-to-Q and setup are read from the ASAP7 Liberty tables at 20 to 40 ps slew and 3 to 6 fF. The derates are 5% late on the launch clock and data path and 5% early on the capture clock, beyond the common clock path.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 903
   * - setup uncertainty
     - 27
   * - setup time
     - 30
   * - local skew and clock derate (planned)
     - 25
   * - left for clock-to-Q and logic, at 5% late derate (821 / 1.05)
     - 782
   * - clock-to-Q
     - 90
   * - left for logic and wire
     - 692

This is about 20 gate levels of 35 ps in LVT. SLVT cells are about 18% faster in the same tables and are used on critical paths, within 32% of cells. The mean update was planned in SLVT at about 574 ps of logic (estimate). As built it is about 30 gates deep (gain shifter, Booth rows, carry-save tree, adder and clamp) and meets the stage after placement with 84 SLVT cells in the tile (see Timing as placed). It cannot be split over two stages, because the loop has no stage to spare and a split makes the update second order.

Port paths
----------

The port budgets count from the mean clock arrival at the port registers (see Integration).

.. list-table::
   :header-rows: 1

   * - top path
     - budget
     - left in the block
   * - lane inputs to T0
     - 400 ps input delay
     - 903 - 400 - 27 - 30 = 446 ps for the port buffer and route
   * - T10 to ``evt_data``, ``evt_valid``
     - 450 ps output delay
     - 903 - 450 - 27 - 90 = 336 ps for the route to the east ports
   * - APB inputs to registers
     - 5.5 ns input delay
     - 10 - 5.5 - 0.3 - 0.03 = 4.17 ns
   * - APB registers to outputs
     - 5.5 ns output delay
     - 10 - 5.5 - 0.3 - 0.09 = 4.11 ns
   * - scan ports in shift mode
     - 2.0 ns each way
     - 5 - 2.0 - 0.15 = 2.85 ns, less clock-to-Q or setup

An APB path from an input to an output would need 5.5 + 5.5 + 0.3 = 11.3 ns, more than the 10 ns period, which is why all APB outputs come from flip-flops.

The tile's ports are budgeted against the top as follows.

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - derivation
   * - ``smp_data``, ``smp_valid``
     - 475 ps input delay, -25 ps for hold
     - The top's 400 ps, 30 ps for one strip buffer at SS with late derate, and the top's derates on its sample tree, see below. This leaves 903 - 475 - 27 = 401 ps to T0. The hold budget gives up 20 ps of the derates' -45 ps, which flat timing showed to be spare, see below.
   * - ``rst_n``
     - 250 ps input delay
     - 60 ps clock-to-Q of the restart register, 100 ps of spine route and buffering and 50 ps of skew give 210 ps, rounded up, which leaves 626 ps for the reset tree in the tile.
   * - ``evt_*``
     - 250 ps output delay, -40 ps for hold
     - 30 ps of spine wire, 25 ps for the arm and restart mask, 40 ps of setup and 50 ps of skew give 145 ps, which leaves 105 ps for the top's repair, and 30 ps of skew and 10 ps of hold at FF give the hold figure.
   * - ``sts_*``
     - 600 ps output delay, -40 ps for hold
     - The status holding register at the spine's centre takes these from up to 480 um away through the lane select, about 740 ps at SS (top flow run 11). With 250 ps the tile left its status registers up to 100 um from its east edge, 311 ps from the mean clock arrival to the pin, and 600 ps holds that part to 903 - 600 - 27 = 276 ps. The hold figure is that of the event outputs.
   * - ``cfg_*``
     - static, 0 ps input delay, bounded to 1,806 ps
     - The configuration changes only while the root gate is closed, so hold is not timed, and the top bounds its part of the route to one period while the tile bounds the rest to two because ``cfg_gain`` and ``cfg_frame_length`` pass through the mean update and the frame counter.
   * - ``scan_in``, ``scan_out``, and every port in shift mode
     - 2.6 ns each way
     - The top's 2.0 ns plus about 600 ps for the buffered route of about 800 um from the north ports to tile 7 leaves 5000 - 2600 - 150 = 2,250 ps in the tile.

The top times the lane inputs from the mean clock arrival of its own sample flip-flops, which its tree delays to the tiles' leaves, to each tile's clock pin, where the tile's timing model carries the rest. The reference pin takes the late derate and the tile pin the early derate for setup, and the reverse for hold, and the top gets no common-path credit across the reference pin, while in the tile's own timing the reference and the port registers share the tile's short tree. The tile's budgets must therefore carry 5% of both of the top's insertions beyond what the tile sees. On top flow run 11's tree this cost 45.7 ps of setup at SS (``smp_data[5]``: +14.3 ps in the tile's sign-off, -31.4 ps in the top's) and 43.4 ps of hold at FF (the top's lane input hold was +16.6 ps with a budget of -60 ps). The budgets are 430 + 45 = 475 ps and -45 ps. With both budgets in the tile, its hold repair can pad an input for FF only as far as the top's setup at SS allows, and the window is met inside the tile. Flat timing sees in addition 5% of the tile's own paths, which the timing model leaves out (``write_timing_model`` writes no derate), and which the tile's own timing against these budgets already holds. In tile flow run 11, at global route, ``smp_data[5]`` had +58.8 ps of setup at SS and +41.4 ps of hold at FF against the new budgets. The top's sign-off of top flow run 12 still reads the lane inputs at -38.4 ps at SS: its reference, the sample register nearest the mean arrival of the top's 694 sample registers, lies 74 ps after the tiles' clock pins plus their models' insertion, where in top flow run 11 it lay at it, and the 90 status registers, clocked 150 ps late, raise that mean by 34 ps. The budgets hold for the derates, and the reference's place is a matter of the top's tree.

The timing model has a second gap. ``write_timing_model`` gives each check arc of an input the tile's latest capture clock, so the top reads setup at a tile input later than flat timing does. In make signoff run 4 flat timing read the lane inputs at -15.2 ps of setup at SS, where the top's sign-off read +10.0 ps. The clock-to-output arcs had the same gap for hold, up to 17 ps at FF and 32 ps at SS on run 10's database, until the model was written with an early and a late arc for every clocked output (Tartan-TRG integration, section Timing model of the tile). The second post-route ECO round then no longer derates the tiles' arcs for its hold repairs.

On the lane inputs flat timing of run 4 read +38.7 ps of hold at FF, through three HB4xp67 pads of about 36 ps each at FF and 90 ps at SS, so each picosecond of hold padding at FF costs about 2.5 ps of setup at SS. The hold budget is -25 ps, which gives up 20 ps of that hold. In make signoff run 5 the tile's hold repair inserted 2,006 cells in place of 2,771, and the tile's sign-off read the lane inputs at +49.5 ps of setup at SS (+4.0 ps in run 4) and +21.8 ps of hold at FF against the new budget (+33.5 ps against -45 ps in run 4). Flat timing then met setup at SS, +1.1 ps at worst on tile 3's event output into one of lane 3's T7 registers, with no lane input among the 20 worst paths of the sample clock, and the top's sign-off read the lane inputs at +37.3 ps. Their hold at FF fell by more than the 20 ps given up, to -2.2 ps in the top's sign-off and -3.4 ps in flat timing on tiles 3 and 0. After the last ECO round's routing the tiles' clock pins spread over 30.5 ps at FF, against 10.9 ps in run 4, and tile 3's lay among the latest, which costs its inputs hold. This was read from the sign-off reports and the integration figures and not traced pin by pin. From run 4's figures, the same tile on run 4's tree would have kept about +16 ps of lane input hold at FF in the top's sign-off. The budget therefore needs a top whose last routing keeps the tiles' clock pins balanced as the first ECO round leaves them. From commit e08479a the second ECO round holds the clock tree cells at their masters, and from commit c14de8c it repairs the lane inputs' hold to 4 ps on the routed extraction. In make signoff run 9 the tiles' clock pins spread over 21.7 ps at FF, the top's sign-off reads the lane inputs at +2.7 ps of hold at FF and +52.9 ps of setup at SS, and flat timing reads them at +3.3 ps of hold at FF, with +8.4 ps of setup at SS at worst over all paths.

The budgets of -60 ps and 430 ps left the window to the tile's hold repair, which padded each sample input with three or four HB4xp67 cells (about 29 ps each at FF and 85 ps at SS). The tile's own setup slack on these inputs fell from 233.6 ps (tile flow run 9) to 10.6 ps at global route (tile flow run 10), and the top's sign-off of top flow run 11 read lane input setup at SS as -31.4 ps on 8 inputs. Runs of the tile's clock and global route stages from tile flow run 10's placement, with other budgets and cells (the first row from the same placement in a make signoff attempt that stopped at the tile's global route):

.. list-table::
   :header-rows: 1

   * - hold budget, cells for hold repair
     - hold cells
     - tile global route
     - lane input setup at SS, global route
     - lane input hold at FF, global route
   * - -60 ps, BUFx2 only
     - 7,939
     - 1,974 overflows
     - not timed
     - not timed
   * - -60 ps, BUFx2 and HB cells (tile flow run 10)
     - 2,408
     - no overflow, setup -15.9 ps
     - +10.6 ps
     - +25.9 ps against the budget
   * - -45 ps, BUFx2 and HB cells
     - 2,392
     - no overflow, setup -15.9 ps
     - +45.7 ps
     - +20.7 ps against the budget
   * - -45 ps, BUFx2 and HB1xp67
     - 6,383
     - no overflow, setup -141.2 ps
     - not timed
     - not timed
   * - -45 ps, BUFx2 only
     - 6,832
     - overflow
     - not timed
     - not timed

A budget of -45 ps would give the tile's inputs about 35 ps more setup at SS for about 20 ps less hold margin at FF, which on run 11's figures would leave about +4 ps of setup and -3 ps of hold at the top; it had not been run through the top when this table was made. Make signoff runs 1 to 4 used -45 ps, and the budget is -25 ps from make signoff run 5 (see above). Each picosecond of hold delay at FF costs about three at SS, so the window is narrow while the 5% derates apply across a sample tree of about 740 ps at SS with no common-path credit; less derated latency between the reference and the tiles' pins would widen it.

In func mode the scan ports are clocked with zero delay and their setup is not timed, because ``scan_en`` is 0 and nothing reads them. The shift budget was derived for the planned die of 815 um. On the built die the route from the north ports to tile 7 is about 1,040 um, or about 620 ps at the same rate, which exceeds the 600 ps allowance by about 20 ps and must be settled in the top's shift timing.

Timing as placed
================

The tile was timed at SS after detailed placement with ideal clocks, 5% derates, the uncertainty of the limits and the scan flip-flops swapped in.

.. list-table::
   :header-rows: 1

   * - run
     - TERMS
     - cells at synthesis
     - WNS
     - TNS
     - SLVT cells
   * - flow run 1
     - 4
     - 56,406
     - -44.5 ps
     - -1,038 ps
     - 2,985 (4.9%)
   * - flow run 2
     - 4
     - 57,602
     - -5.2 ps
     - -20.9 ps
     -
   * - flow run 5
     - 3
     - 55,568
     - 0.0 ps
     - 0 ps
     - 84 (0.1%)

Every failing endpoint of runs 1 and 2 and the ten worst paths of run 5 are in the mean update (``sts_mean`` to ``sts_mean``). In run 5 the configuration bound of 1,806 ps has 473 ps of slack, and hold shows -7.9 ps with ideal clocks, which is left to the repair after the clock tree. The tile has since been routed (tile flow run 8): on the extracted layout, setup at SS is +13.4 ps and hold +18.2 ps at SS and +3.0 ps at FF in func mode. The top has its scan chains and its clock trunk, but its repair after the tree fails on the skew of the APB tree, and it has not been routed.

Verification
============

The specification and a behavioural reference model came before the RTL. The self-checking top-level testbench compares every event word and register read with the model. Its runs are listed below. All of them pass on the RTL of both levels under ``signoff run --only lock,design,bench``, whose verdict is PARTIAL because the other checks were not run.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained random PAM4 on every lane with every term armed, for throughput and power activity
   * - ``flit``
     - FLIT mode with gaps in the valid
   * - ``lock``
     - lock and loss of lock, and arming from power-up with skewed nominal levels
   * - ``smp_reset``
     - a sample reset alone in mid-traffic, with an access in the first cycle after it, and status reads during and across it
   * - ``apb_reset``
     - an APB reset alone in mid-traffic, with an access in the first cycle after it
   * - ``rearm``
     - a disarm with a hit in flight and a re-arm in mid-frame
   * - ``order``
     - A and B in one word in both orders, on one lane and on two lanes
   * - ``registers``
     - register access, refused writes, requests that meet, and a status read with the sample clock stopped
   * - ``loop``
     - level steps, checking the means and thresholds word by word
   * - ``gray``
     - Gray decode and precoder inversion against the transmitter's definition
   * - ``shift``
     - entry into shift mode and the order of the phases

.. list-table::
   :header-rows: 1

   * - figure (``signoff run --only lock,design,bench``)
     - measured
     - limit
   * - ``lane_gbps``
     - 212.6
     - 212.5
   * - ``trigger_latency_cycles``, on every run that measures it
     - 11
     - at most 11
   * - ``loop_latency_cycles``
     - 8
     - at most 8

The testbench's coverage of the top passes the bars of 90% for lines and for branches (lines 404 of 404, branches 186 of 187, in the coverage check of the top's sign-off of make signoff run 9). The scan shift simulation of both final netlists, the four-state run of the RTL and flat timing across both levels are the project's own checks (``make checks``); all pass in make signoff run 9 (README, section Targets and results).

Integration
===========

The port budgets of both levels count from the mean arrival of the clock at the block's port registers, not from the clock port. The interpolator's and the memory controller's port registers must therefore be clocked at that insertion delay. It is given for each corner in Tartan-TRG integration, section Clock insertion. It was planned at about 350 ps at SS. On the routed top of top flow run 7 with extracted parasitics, the sample clock reaches the tiles' clock pins at 578 to 633 ps at SS and 379 to 424 ps at FF, and the tile's model adds about 155 ps at SS inside the tile. On the signed-off top of make signoff run 9 the tiles' clock pins lie at 533.9 to 554.2 ps at SS and 339.7 to 361.4 ps at FF, and the tile adds 174.0 to 186.8 ps at SS to its T0 registers (``make integration-figures``). Measured from the ``smp_clk`` port instead, the event outputs would have 903 - 450 - 27 - 350 = 76 ps left, and each of the 6,152 lane inputs would need about 350 ps of hold delay. The same rule holds for the APB ports and the insertion delay of ``apb_pclk``.

In shift mode the tester sees the shift clocks only through ``shift_clk0_out``, which carries phase 0. All scan port timing is relative to its rising edge, with 1.25 ns added for each phase step, as given in Tartan-TRG interface, section Shift mode. The divider is cleared while ``test_mode`` is low, so the first phase edge follows a known ``test_clk`` edge after ``test_mode`` rises.

The supply is taken from the bump array on M8 and M9 at 45 um pitch. The block's static drop is held to 2.4% at the functional load with each bump modelled as source points on the M9 straps under a 16 um pad, so the drop of the bumps and package lies outside this budget.

The block's outline is 132.46 um by 1,103.49 um, derived in section Top outline and fixed at RTL freeze.

The hand-off holds the following, built by make from the repository:

* for the tile, GDS, LEF, Liberty at SS, TT and FF, the gate-level netlist, SPEF, and the SDC of each mode at SS, TT and FF
* for the top, GDS, LEF, Liberty at SS, TT and FF, the gate-level netlist, SPEF and the SDC of each mode at SS, TT and FF
* the scan chain description of both levels
* static IR drop maps of both levels in both modes
* the insertion delay of ``smp_clk`` and ``apb_pclk`` to the port registers at each corner

The tile's LEF and Liberty are also the abstract and timing model from which the top is built.

Hand-off constraints
--------------------

The working SDC files pick each port delay's reference register while they are read, through ``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, so they depend on that file and on the session. The hand-off SDC files are therefore written by OpenSTA's ``write_sdc`` from the working SDC, one for each level, mode and corner, in a session of that corner on the level's final database and extracted parasitics. Each names the register that sign-off picks at the same corner, sources no other file and keeps the written reason of every exception as a comment.

One register for all three corners was tried first (commit 4bcf437, on the databases of make signoff run 10). The tile's best ``clk`` register lay within 0.1 ps of each corner's own pick, early and late, but the top's best ``smp_clk`` register lay 3.5 ps from the pick at SS (early arrival) and 2.0 ps from the pick at FF (late), and it raised the lane inputs' hold at FF from +2.7 ps to +3.6 ps. A file for each corner keeps sign-off's figures.

Read with only the kit's Liberty and the views, each hand-off SDC must give the worst slack of every path class (setup, hold, output setup and hold, recovery) within 0.1 ps of sign-off's at its corner, beyond the rounding of the five significant digits in sign-off's report, and the same for each class and capture clock and for every endpoint against the working SDC read as sign-off reads it. The bound covers the four decimals of a picosecond that ``write_sdc`` keeps, while a reference register taken from another corner, whose arrival differs by up to 3.5 ps, lies far outside it.

Timing model of the top
-----------------------

The top's Liberty model must give the worst setup and hold slack of every port class within a tolerance of 16 ps of flat timing across both levels, in both modes at SS and FF, with both sessions under the same port constraints. The number lies above the largest difference at the inputs (14.4 ps, pessimistic, on the scan inputs' setup at SS on make signoff run 10's databases, where each check arc takes the largest requirement over the registers behind its pin) and below the least gap between the earliest and the latest path of any output (15.8 ps at FF), so a model that gives an output only its latest path fails. It is far above the least hold margin at the ports (+2.7 ps on the lane inputs at FF), so the model cannot show that margin, and hold at the lane inputs must be taken from flat timing.
