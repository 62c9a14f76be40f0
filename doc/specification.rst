=========================
Tartan-TRG specification
=========================

Tartan-TRG is the PAM4 serial pattern trigger of the oscilloscope's acquisition ASIC. Eight identical lane tiles (``trg_tile``) each take one lane from the interpolator as 96 interpolated 8-bit samples per cycle, slice, decode and frame it, and report the hits of their trigger terms. The top (``trg_top``) merges the hits of all lanes with a 64-bit timestamp, runs A-then-B qualification and sends one event word per cycle to the acquisition memory controller. It also holds the APB registers and the root clock gate of each tile.

A lane runs at 106.25 GBd for 200G-per-lane Ethernet. This is one word per cycle of the 1.107 GHz sample clock, or 212.5 Gb/s a lane. In PCIe 6 FLIT mode the lane runs at 32 GBd and about 30% of cycles carry a valid word. The design is built in ASAP7 and signed off at the SS corner (0.63 V, 100 C) at 1.107 GHz, in a functional mode and a scan shift mode with staggered shift phases.

The tile is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``, with tile 0 northmost. The top instantiates it with no parameter override and places and times it from its layout, abstract and Liberty model. The ports, registers, event word and the behaviour seen at them are defined in Tartan-TRG interface. This document gives the design behind them, its floorplan and clocking, and the derivation of its sizes and margins. Figures marked as estimated or planned have not yet been measured.

Lane tile
=========

The tile is a fixed-latency pipeline that advances every cycle and carries ``smp_valid`` with the data. State that spans words (the previous level, the marker history, the frame position and the running means) changes only on valid words, so the latency in cycles is the same at 106.25 GBd and in FLIT mode.

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - work
   * - input register
     - T0
     - registers the 768 sample bits and the valid at the west edge
   * - slicer
     - T1
     - 288 comparators slice the 96 samples against three thresholds into 2-bit levels, and the samples are registered again beside their levels for the threshold loop
   * - decoder
     - T2
     - inverts the precoder and Gray-decodes each level with the one before it
   * - marker compare and frame lock
     - T3, T4
     - compares the marker at all 96 offsets of the last 127 symbols, and keeps the lock state and the frame counter
   * - trigger terms
     - T3 to T5
     - selects each term's window and compares it under the term's mask
   * - threshold loop
     - T2 to T7
     - sums and counts the samples of each level, updates the four means and forms the three thresholds
   * - event and status outputs
     - T6
     - registers hits, indices, lock and valid at the east edge, and drives the status for register reads

The number of terms per tile is the sizing parameter TERMS (```TRG_TERMS`` in the RTL configuration). It may be 3 to 5, is planned at 4, and is set at the first synthesis to the value that comes nearest 27,000 cells a tile.

Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - work
   * - APB slave and register file
     - APB
     - APB4 slave with every lane's configuration and the global registers. Every APB output comes from a flip-flop, the address is decoded in the setup phase, and a read takes one wait state.
   * - lane status read
     - both
     - request and acknowledge handshake with a 90-bit holding register in the sample domain, ended early on a sample reset or after 32 APB cycles
   * - arm and root clock gates
     - sample, ungated branch
     - per lane, the arm synchroniser, the gate-enable flip-flop and the root clock gate, followed by the clock mux that drives the tile's ``clk`` pin
   * - restart sequencers
     - sample
     - per lane, a counter that holds the tile's ``rst_n`` low for 16 cycles
   * - event merge
     - sample
     - stages T7 to T10 and the A-then-B sequencer
   * - timestamp
     - sample
     - 64-bit count of sample cycles
   * - resets
     - both
     - a synchroniser for each reset input, and a copy of the sample reset in the APB domain
   * - shift clocks
     - test
     - the ``test_clk`` divider, its phase routes and the clock muxes

Pipeline
========

Each stage ends in a register on the sample clock. The threshold loop runs beside the trigger path from T2 and closes back into the slicer.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - trigger path
     - threshold loop
   * - T0
     - tile
     - samples and valid registered at the west edge
     -
   * - T1
     - tile
     - levels of the 96 samples, and a copy of the samples
     -
   * - T2
     - tile
     - symbols, with level 95 kept for the next valid word
     - first stage of the masked sums S and counts N of the four levels
   * - T3
     - tile
     - first half of the marker compare, and each term's window index from the frame position
     - second stage of the sums
   * - T4
     - tile
     - marker match, lowest matching index, lock state and frame counter, and each term's 32-symbol window
     - third stage of the sums
   * - T5
     - tile
     - masked compare of each term
     - S and N of each level registered
   * - T6
     - tile
     - event outputs registered at the east edge
     - four means updated
   * - T7
     - top
     - each lane's outputs registered in the spine beside its tile
     - three thresholds registered in four copies
   * - T8
     - top
     - A and B matches and their indices across the eight lanes
     -
   * - T9
     - top
     - A-then-B sequencer
     -
   * - T10
     - top
     - event word registered at the east edge
     -

A word presented at the top's ports in cycle c is registered at T0 at the end of cycle c, so stage Tn registers it at the end of cycle c+n. Its event word is registered at T10 at the end of cycle c+10 and is on ``evt_data`` during cycle c+11, which is the trigger latency of 11 cycles. The thresholds that the word updates are registered at T7 at the end of cycle c+7, which is the loop latency of 8 cycles. Both latencies are defined in Tartan-TRG interface, section Timing terms, and both equal their limits. A stage added on either path must therefore be paid for by removing another. No stage depends on the lane or the rate, so the trigger latency is the same on every lane and in both modes.

Threshold loop
==============

The loop holds each threshold at the midpoint between the running means of the two levels beside it. For each level k, T2 to T4 form the sum S of the T1 samples sliced to level k and their count N in four pipelined 96-input reductions, and T5 registers them. T6 updates each mean from its own register in one cycle, and T7 registers the thresholds as midpoints of adjacent means. The update and threshold formulas are given in Tartan-TRG interface, section Threshold loop. The threshold registers are duplicated, one copy at the centre of each quarter of the sample column, so that each bit drives 24 comparators instead of 96.

Written with the word's mean sample value x = S/N and the loop gain a = N/2^gain, the update is ``m' = m + a (x - m)``. It is first order, with its pole at 1 - a, so it is stable for a below 2 and settles in one word at a = 1. A two-stage update, in which T5 forms the error from the mean register that T6 is still writing, reads a mean one word old and gives ``m' = m + a (x - m_old)``. Its poles are the roots of z^2 - z + a. With 32 samples in a level at gain 5 (a = 1) they lie on the unit circle, and a step from 0 to x = 100 gives the means 100, 200, 200, 100, 0, 0 and repeats without settling. At gain 4 (a = 2) they lie at radius 1.41 and the mean diverges. The update is therefore completed in the single stage T6, which makes the mean update the tightest path of the tile (see Mean update path).

Because no more than 96 samples fall in one level, the update is stable for any word when gain is 6 or more (a at most 1.5). The reset value of gain is 8.

Each reset and restart sets the means to the lane's programmed nominal levels. A loop started from arbitrary means can settle with a level that no sample reaches. For example, means of 10, 20, 30 and 170 leave level 0 empty, and the lane never locks.

Frame lock and trigger terms
============================

The marker compare checks the programmed 32-symbol marker at all 96 offsets of a 127-symbol window, which holds the last 31 symbols of the previous valid word and the 96 symbols of the current one. The frame counter holds the frame position of symbol 0 of the current word and advances by 96 modulo the frame length L on each valid word. While hunting, the lowest matching index fixes the frame, and the lane then confirms the marker once a frame until it locks, or returns to hunting on a miss. A locked lane returns to hunting after a programmed number of consecutive misses. The states, counts and the order in which a word is judged are defined in Tartan-TRG interface, section Frame lock.

L runs from 128 to 4,096 symbols. Because L is longer than a word, a word holds at most one marker position and at most one window end of each term, so one compare per word serves the lock and each term. The upper limit sets the 12-bit frame position. A PCIe 6 FLIT of 256 bytes is 1,024 symbols, and FLIT mode uses L = 1,024. Since the frame counter advances only on valid words, FLIT mode with its gaps locks and triggers at the same latency as the full rate.

Each term holds a 32-symbol pattern, a 64-bit mask and a frame offset O. At T3 the term computes from the frame counter the index at which the word holds frame position (O + 31) mod L, if it holds it at all. T3 and T4 shift the 127-symbol window to that index, and T5 compares the 32 symbols under the mask. A term hits only while the lane is locked at the start of the word, and reports the index (0 to 95) of the symbol that completes its window.

Event merge
===========

T7 registers each lane's outputs in the spine beside its tile. While a lane's synchronised arm is low or its restart runs, T7 takes zeros in place of its outputs, because a stopped tile holds its last outputs. On the way into T7 the lane's hits are masked by the A and B masks, and the lane's lowest and highest A index and highest B index are formed. Forming them there leaves T8 only a comparison across the eight lanes, after a spine route of up to about 350 um from the outer tiles to the centre. T8 gives ``a_match``, ``b_match``, a_first, a_last and b_last, and T9 runs the sequencer of Tartan-TRG interface, section A and B sequencing. A and B are ordered by cycle, and within a word by symbol index, since the lanes share symbol timing.

T10 registers the event word at the east edge. The timestamp counter counts sample cycles from 0 after the sample reset, and T10 takes its value less 10, which is the count of the cycle in which the samples were presented.

The ``MERGE`` enable crosses into the sample domain through a two-flip-flop synchroniser. The A and B masks are written only while the enable is off, and an APB write takes at least two APB cycles (20 ns) against about three sample cycles (2.7 ns) for the enable to cross. The masks are therefore static whenever T8 reads them.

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

The two modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en`` 1), each with its own SDC at both levels. ``smp_clk`` and ``apb_pclk`` are asynchronous. The shift phases are the only clocks generated from ``test_clk``, and any other generated clock carries its master's name as prefix (``smp_clk_*``, ``apb_pclk_*``) so that the limits bind to it. The root gates and clock muxes propagate their master, so func mode needs no generated clock.

Resets
======

Each reset input (``smp_rst_n``, ``apb_presetn``) enters a synchroniser of two flip-flops that the input clears asynchronously and that release on their own clock. Two plain flip-flops follow, and only their output is used as the domain's synchronous reset. The plain stages are needed because the asynchronous clear would otherwise reach synchronous logic at an arbitrary time, which can leave a flip-flop metastable, send a false event, or end a status read as good with bad data. Assertion thus reaches the logic two clock edges after the input falls, and release four edges after it rises. The sample reset has a second synchroniser of the same form in the APB domain, which gives ``STATUS`` bit 0 and ends status reads. The reset synchronisers and the two divider flip-flops are the only flip-flops with an asynchronous reset. All other flip-flops have a synchronous reset or none.

A sample reset alone resets the sample-domain logic of the top, clears the pending A and the timestamp, and stops event words. The gate-enable flip-flops hold the root gates open while it is asserted, and the restart sequencers hold the tiles' ``rst_n`` low, so each tile is reset with its clock running. After release each lane runs its restart, and an armed lane then runs again with its configuration unchanged.

An APB reset alone resets the APB slave and clears ``ARM`` and ``MERGE``. The sample domain sees the arm bits fall and stops all lanes as for a disarm. The configuration and masks keep their values, so no configuration changes under a running tile. The configuration and masks take their reset values only while both resets are asserted, which the APB domain sees from its own reset and its copy of the sample reset. Both clocks must run while a reset is asserted, because all registers but the synchronisers take its reset synchronously. The status holding register has no reset.

The outcome of each reset at the ports is given in Tartan-TRG interface, section Resets.

Arm, disarm and restart
=======================

Each ``ARM`` bit crosses into the sample domain through two flip-flops placed beside the lane's root clock gate. They and the gate-enable flip-flop are clocked from the ungated branch of the sample clock that feeds the gate, ahead of the test clock mux. The gate enable is high while the lane runs or restarts and while the sample reset is asserted. Disarmed lanes have their gates closed to keep the idle standard-cell power within 15% of full load.

A rise of the synchronised arm starts the lane's restart, in which the top holds the tile's ``rst_n`` low for 16 cycles with its clock running. The 16 cycles cover the seven stages to the tile's event outputs and the eight to its thresholds, so no word from before a disarm or a reset reaches the merge, and the lane hunts afresh from its nominal means. A disarm closes the gate after the synchroniser, and the tile keeps its state, which status reads then return.

A lane's configuration is written only while it is disarmed, so it is static whenever the tile is clocked, and the crossing into the tile is qualified by the root gate. The last configuration write ends at least one APB cycle before the write that arms the lane, which leaves the configuration settled well before the tile's first edge.

Floorplan
=========

Tile floorplan
--------------

The tile is a rectangle of about 74 um by 96 um (1.3 to 1). Its utilisation is held at 54% because it is wire-bound (see Tile outline). The outline is set from the cell area of the first placement and fixed at RTL freeze. Samples are ordered north to south, so the input register, slicer and decoder form bit-sliced columns from the west edge. The marker compare and term windows fill the middle, and the event, status and configuration logic sits at the east edge. The reduction tree of the threshold loop lies in a column beside the slicer, with a threshold copy at the centre of each quarter. The west and east pins are spread over their edges on M4, with M6 between the straps where M4 runs out. The tile routes on M1 to M6.

Top floorplan
-------------

The top die is about 90 um wide and 815 um tall. From west to east it holds a 3 um strip of input-port buffers, the column of tiles and a spine of about 12 um. The spine holds the register file, the root gates and clock muxes, the event merge and the repeaters. The tiles are stacked north to south with 4 um channels, and an 8 um channel between tiles 3 and 4, where the sample clock and reset cross from the west port to the spine. Each lane's registers sit in the spine beside their tile. The event merge, APB slave and event word register sit at the spine's centre beside the east ports. The top routes on M7 over the tiles and channels.

Clock distribution
------------------

The sample clock runs from its port through the centre channel to the spine, then down a binary trunk of equal length to the eight root gates, one beside each tile's clock pin. The longest branch, to tiles 0 and 7, is about 350 um. The top's own sample-domain flip-flops are balanced to the tiles' leaves, whose latency the tile's timing model gives. The planned insertion delay from the ``smp_clk`` port to the port registers is about 350 ps at SS (estimate).

The test clock runs from its north port down the spine to the divider, a two-bit Johnson counter at the spine's centre beside the sample clock root. Its outputs and their inverses give the four 200 MHz phases a quarter period apart. It is cleared asynchronously while ``test_mode`` is low, so the phases start in a known order on entering shift mode and are never unknown in simulation. Tiles 0 and 1 and the top shift on phase 0, tiles 2 and 3 on phase 1, tiles 4 and 5 on phase 2, and tiles 6 and 7 on phase 3, so the package never sees all eight tiles shift on one edge. Each phase leaves the divider along a route matched to the sample trunk, and the top's sample and APB roots take phase 0 at the centre. In shift mode the top and tiles 0 and 1 therefore see the same insertion delay as in func mode, and hold closes where they meet. Paths between the top and the other tiles cross phases that are 1.25 ns apart or more, which covers their hold. Phase 0 also leaves on the north output ``shift_clk0_out``, to which the scan port timing refers.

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
   * - M3 to M6
     - signals, with straps on M5 and M6 and the supply pins on M6
     - signals in the spine and channels
   * - M7
     - none
     - signals, and straps that join M8 to the tiles' M6
   * - M8, M9
     - none
     - mesh fed from the bump array at 45 um pitch, with VDD and VSS interleaved

The limit is 3% static drop per rail (18.9 mV at 0.63 V) at 1.25 times the higher of the functional and shift loads. Drop scales with current, so this is 2.4% (15.1 mV) at the load itself. The two levels' drops add, and the budget is shared as 0.6% (3.8 mV) inside the tile and 1.8% (11.3 mV) in the top, measured at the functional workload's power. The top takes the larger share because its grid carries the current of all eight tiles from the bumps down to their M6 pins. The shift load is expected to be the lower one, since only two tiles and the top shift on each edge of a 200 MHz phase. The drop is mapped in both modes to confirm it.

Scan
====

Each tile has eight chains of about 420 flip-flops, with lengths within 5%. The top has 16 chains (```TRG_TOP_CHAINS``), each kept to one clock root and no longer than a tile's chains. Chains stay inside a tile or the top. They are stitched by placement after global placement, and each chain is shifted in a simulation of the final netlists. Before stitching, the clock of every scan flip-flop must trace to a shift phase.

All flip-flops are scan flip-flops except those below, all of which are in the top.

.. list-table::
   :header-rows: 1

   * - flip-flops
     - count
     - reason
   * - reset synchronisers (sample, APB, and the APB copy of the sample reset)
     - 6
     - cleared asynchronously by a reset input, and the source of the resets
   * - first stage of the other synchronisers (``MERGE`` enable, status request and acknowledge)
     - 3
     - kept plain, so that the output that may be settling drives only the second stage and no scan input
   * - ``test_clk`` divider
     - 2
     - generates the shift phases
   * - arm synchronisers, both stages, and gate-enable flip-flops
     - 24
     - clocked from the unmuxed sample branch, so in shift mode they see ``smp_clk`` and not a phase, and would corrupt a chain

The two plain stages after each reset synchroniser are ordinary scan flip-flops.

Sizes and margins
=================

Cells and flip-flops
--------------------

All counts are estimates until the first synthesis. The tile's figures are for TERMS = 4.

.. list-table::
   :header-rows: 1

   * - tile unit
     - cells
     - flip-flops
   * - input register
     - 800
     - 769
   * - slicer, levels and sample copy
     - 5,800
     - 970
   * - decoder
     - 600
     - 200
   * - threshold loop
     - 9,000
     - 900
   * - marker compare, lock and frame counter
     - 8,000
     - 300
   * - trigger terms, about 1,000 cells each
     - 4,000
     - 190
   * - event and status outputs
     - 300
     - 40
   * - total
     - 28,500
     - 3,370

At 28,500 cells the tile is above the 27,000 of the requirements, and TERMS = 3 would give about 27,500. The choice is made from the first synthesis count.

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - flip-flops
   * - APB slave and register file (681 configuration bits a lane and 89 global bits)
     - 9,000
     - 5,600
   * - lane status read
     - 300
     - 100
   * - arm, root gates and restart sequencers
     - 250
     - 70
   * - event merge, T7 to T10
     - 3,500
     - 530
   * - timestamp
     - 350
     - 64
   * - resets, divider and clock muxes
     - 100
     - 14
   * - repeaters
     - 500
     -
   * - total
     - 14,000
     - 6,380

About 6,500 port buffers (one for each of the 6,152 lane inputs, and the other ports) come in addition, placed mostly in the west strip. With tiles of 27,000 cells the block then holds about 237,000 placed instances, against the 230,000 of the requirements, which do not count the port buffers.

The tile's 3,370 flip-flops give eight chains of about 421. The top's 6,345 scan flip-flops divide into about 5,600 on the APB root and 740 on the sample root, which gives about 14 chains on the APB root and 2 on the sample root, each of about 370 to 400 flip-flops (estimate).

Tile pins
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins, TERMS 4
     - pins, TERMS 5
   * - west
     - ``smp_data``, ``smp_valid``
     - 769
     - 769
   * - east
     - ``clk``, ``rst_n``, ``cfg_*``, ``evt_*``, ``sts_*``, ``scan_*``
     - 824
     - 972

The east count is 232 + 148 x TERMS (140 configuration bits and 8 event bits per term). An edge of 96 um holds 2,000 M4 tracks at the 0.048 um pitch, or 1,000 pin sites with a pin on every second track to leave room for its via. The west edge uses 77% of the sites and the east edge 82% at TERMS 4 and 97% at TERMS 5. Pins that do not fit on M4 go on M6 (0.064 um pitch, 1,500 tracks) between the straps. The north and south edges carry no pins.

Tile outline
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan flip-flops, 3,370 of ``SDFHx1`` at 0.365 um2
     - 1,228 um2
   * - other cells, 25,130 at about 0.104 um2 (estimate)
     - 2,614 um2
   * - cell area
     - 3,842 um2
   * - area at 54% utilisation
     - 7,115 um2
   * - outline at 1.3 to 1
     - 74.0 um x 96.2 um
   * - snapped to 1,371 sites of 0.054 um and 356 rows of 0.27 um
     - 74.03 um x 96.12 um

Top outline
-----------

The top's height is eight tiles of 96.12 um (769 um), six channels of 4 um and one of 8 um (32 um), which gives 801 um. The planned 815 um leaves about 7 um at each end for the north port buffers and the routes around the end tiles. Its width is the 3 um buffer strip, the 74 um tile and the 12 um spine, 89 um, rounded up to 90 um. The top's logic is about 3,120 um2 of cells (estimate), which fills about 32% of the 9,780 um2 of the spine and leaves room for the clock gates, muxes and repeaters. The port buffers fill about 19% of the west strip.

Stage timing
------------

A stage of the sample clock is budgeted at SS with LVT ``SDFHx1`` scan flip-flops, whose clock-to-Q and setup are read from the ASAP7 Liberty tables at 20 to 40 ps slew and 3 to 6 fF. The derates are 5% late on the launch clock and data path and 5% early on the capture clock, beyond the common clock path.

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

This is about 20 gate levels of 35 ps in LVT. SLVT cells are about 18% faster in the same tables and are used on critical paths, within 32% of cells.

Mean update path
----------------

The update ``m + floor(e / 2^gain)`` is built as ``floor((m 2^gain + e) / 2^gain)``, which is equal because ``m 2^gain`` is a multiple of ``2^gain``. The shifted mean then joins the partial products of ``N m`` and the row ``256 S`` in one carry-save tree, and only one carry-propagate adder is needed. Since gain is static, the shifts are chains of multiplexers with fixed selects.

.. list-table::
   :header-rows: 1

   * - step (estimate, LVT, SS)
     - ps
   * - partial products of ``N m`` (7 x 16 bits)
     - 30
   * - carry-save tree of 9 rows, 4 levels
     - 260
   * - 33-bit carry-propagate adder
     - 240
   * - shift right by gain, 4 levels
     - 120
   * - clamp to 0 to 65535
     - 50
   * - logic
     - 700

The logic is about 8 ps over the 692 ps of a stage in LVT. The path is therefore planned in SLVT, where it is about 574 ps with about 70 ps clock-to-Q and leaves about 145 ps of slack (estimate). The four mean updates are about 2,800 cells (estimate), well within the SLVT limit. The path cannot be split over two stages, because the loop has no stage to spare and a split makes the update second order.

Port paths
----------

The port budgets count from the mean clock arrival at the port registers (see Integration).

.. list-table::
   :header-rows: 1

   * - path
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

Integration
===========

The port budgets of both levels count from the mean arrival of the clock at the block's port registers, not from the clock port. The interpolator's and the memory controller's port registers must therefore be clocked at that insertion delay. It is given for each corner in the hand-off once the clock trees are built, and is planned at about 350 ps at SS (estimate). Measured from the ``smp_clk`` port instead, the event outputs would have 903 - 450 - 27 - 350 = 76 ps left, and each of the 6,152 lane inputs would need about 350 ps of hold delay. The same rule holds for the APB ports and the insertion delay of ``apb_pclk``.

In shift mode the tester sees the shift clocks only through ``shift_clk0_out``, which carries phase 0. All scan port timing is relative to its rising edge, with 1.25 ns added for each phase step, as given in Tartan-TRG interface, section Shift mode. The divider is cleared while ``test_mode`` is low, so the first phase edge follows a known ``test_clk`` edge after ``test_mode`` rises.

The supply is taken from the bump array on M8 and M9 at 45 um pitch. The block's static drop is held to 2.4% at the functional load with each bump modelled as source points on the M9 straps under a 16 um pad, so the drop of the bumps and package lies outside this budget.

The hand-off holds the following, built by make from the repository:

* for each level, GDS, LEF, Liberty at SS, TT and FF, the gate-level netlist, SPEF, and the SDC of each mode
* the scan chain description of both levels
* static IR drop maps of both levels in both modes
* the insertion delay of ``smp_clk`` and ``apb_pclk`` to the port registers at each corner

The tile's LEF and Liberty are also the abstract and timing model from which the top is built.
