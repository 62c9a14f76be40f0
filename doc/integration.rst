=========================
Tartan-TRG integration
=========================

Tartan-TRG is delivered to chip integration as two hard blocks. The lane tile ``trg_tile`` is hardened once and placed eight times inside the top ``trg_top``, and the top is placed in the ASIC as one macro of 132.462 um by 1,103.49 um that routes up to M7 and takes its supply on M9. ``make views`` writes every view below from the final databases of both levels, and ``make signoff`` builds them before either sign-off runs. The ports, registers and their behaviour are defined in Tartan-TRG interface, and the design and its margins in Tartan-TRG specification.

Measured figures in this document come from make signoff run 9 (commit 4914a1f, tile flow run 18, top flow run 18) and are kept in tables so that a later run can replace them. Each table says whether its figures come from the sign-off of that run, from the project's checks in it, or from ``make integration-figures``, which reads the run's final databases and parasitics in OpenROAD, one session for each corner and mode. ``make integration-figures`` ran after the run on its build folder, with ``INTEGRATION_TILE_VIEWS=build/trg_tile/views``, because the top's own copies of the tile's Liberty views cover SS and FF only.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
   * - GDS
     - ``build/trg_tile/6_final.gds``
     - ``build/trg_top/6_final.gds``, with the tile's layout in each of its eight copies
   * - LEF abstract
     - ``build/trg_tile/views/trg_tile.lef``
     - ``build/trg_top/views/trg_top.lef``
   * - Liberty at SS, TT and FF
     - ``build/trg_tile/views/trg_tile_{SS,TT,FF}.lib``
     - ``build/trg_top/views/trg_top_{SS,TT,FF}.lib``, both modes in one model (see Top abstract and timing model)
   * - netlist
     - ``build/trg_tile/views/trg_tile.v``
     - ``build/trg_top/views/trg_top.v``, each tile instantiated as ``trg_tile``
   * - SPEF at SS, TT and FF
     - ``build/trg_tile/views/trg_tile_{SS,TT,FF}.spef``
     - ``build/trg_top/views/trg_top_{SS,TT,FF}.spef``, the top's own nets
   * - SDC of each mode at SS, TT and FF
     - ``build/trg_tile/views/trg_tile_{SS,TT,FF}.{func,shift}.sdc``
     - ``build/trg_top/views/trg_top_{SS,TT,FF}.{func,shift}.sdc``
   * - scan chain description
     - ``build/trg_tile/views/trg_tile.scan``
     - ``build/trg_top/views/trg_top.scan``, with the tiles' chains

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction. They are the parasitics that sign-off reads at every corner. Each Liberty view is written in its own session with one corner loaded, because a session with several corners gives every view the slow corner's clock-to-output. The SDC files stand alone and are described below.

Hand-off constraints
--------------------

The working constraints of each level and mode pick the reference register of every port delay while they are read, through ``at_mean_arrival`` of the sign-off command, which takes the register whose clock arrival is nearest the mean arrival of the clock's registers in the session. Sign-off reads them once for each corner, and each corner picks its own register. The hand-off SDC files are written from them by ``flow/lib/handoff_sdc.tcl`` with OpenSTA's ``write_sdc``, in one session for each level, mode and corner on the final database and parasitics, the top with the tile's Liberty view of that corner. Each file names the register of its corner by its clock pin (``-reference_pin``) and sources no other file, so the file of the corner being timed must be read. Times are in ps and capacitances in fF, clocks are propagated, and the derates, clock uncertainty, generated clocks, case analysis, drivers and loads are as the working constraints set them. ``write_sdc`` writes the derates without ``-cell_delay`` and ``-net_delay``, which OpenSTA takes as both, as the working constraints give them. The written reason of every exception, case analysis and clock created on an inner pin stands as a comment above it, and the opening comments name the reference registers with their arrivals.

.. list-table::
   :header-rows: 1

   * - reference register (clock pin)
     - SS
     - TT
     - FF
   * - tile, ``clk``, both modes
     - ``sample1[443]_reg``
     - ``level1[187]_reg``
     - ``sample1[610]_reg``
   * - top, ``smp_clk``, func
     - ``evt_data[119]_reg``
     - ``lane[7].u_capture.valid_reg``
     - ``evt_data[43]_reg``
   * - top, ``apb_pclk``, func
     - ``cfg_term_mask[971]_reg``
     - ``cfg_term_mask[989]_reg``
     - ``cfg_term_offset[261]_reg``
   * - top, ``shift_clk0``, shift
     - ``u_merge.t9_lock[7]_reg``
     - ``cfg_term_mask[831]_reg``
     - ``cfg_term_offset[5]_reg``
   * - top, ``shift_clk1`` to ``shift_clk3``, shift
     - the tile's clock pin (``u_tile2/clk`` to ``u_tile7/clk``)
     - the same
     - the same

These are the registers of the sessions on the final databases of make signoff run 10, which equal those of run 9. One register for all three corners would move the top's ``smp_clk`` reference by up to 3.5 ps from the register that sign-off picks at a corner (Tartan-TRG specification, section Hand-off constraints), so each corner has its own file.

``make check-handoff-sdc`` reads each hand-off file in a fresh OpenSTA session with only the kit's Liberty and the views, and compares its worst slacks with the top's and tile's sign-off reports and with the working constraints read on the final database as sign-off reads them: by path class, by class and capture clock, and endpoint by endpoint. The bound is given in Tartan-TRG specification, section Hand-off constraints. On the databases of make signoff run 10 every file passes with these largest differences.

.. list-table::
   :header-rows: 1

   * - hand-off SDC, worst setup and hold (ps)
     - SS
     - TT
     - FF
     - endpoints
   * - tile, func
     - +8.3, +33.4
     - +100.6, +20.9
     - +135.3, +10.3
     - 14,984
   * - tile, shift
     - +780.1, +20.1
     - +1,148.2, +11.1
     - +1,346.5, +6.9
     - 15,000
   * - top, func
     - +18.5, +26.9
     - +153.8, +18.6
     - +219.7, +2.7
     - 38,867
   * - top, shift
     - +40.1, +26.9
     - +269.3, +18.6
     - +363.0, +9.1
     - 26,715

Every class (setup, hold, output setup and hold, recovery) lies within 0.05 ps of the sign-off report's figure, which is the rounding of its five significant digits, and the slack of every endpoint equals that of the working constraints to 0.01 ps. With the reference register of ``clk`` moved to the earliest of the tile's registers (``u_decoder.valid1_reg``, 5 ps before the mean at SS) the check fails by 5.7 ps, and with that register on the two delays of ``smp_data[0]`` alone it fails by 5.7 ps at ``sample0[0]_reg/D``, where only the endpoint comparison sees it. With a line that sources the sign-off command's ``sdc.tcl`` it fails before timing (``make check-faults-handoff-sdc``).

Tile abstract
=============

The tile is a rectangle of 103.226 um by 133.546 um with its origin at the south-west corner. It routes on M1 to M6 and has no pins on the north or south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - position (y, um)
   * - ``smp_data``
     - west
     - M4
     - 768
     - bit 0 at 132.30 down to bit 767 at 1.16, in order, mostly 0.192 um apart
   * - ``smp_valid``
     - west
     - M4
     - 1
     - 66.73
   * - ``clk``
     - east
     - M4
     - 1
     - 66.64
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - east
     - M4
     - 18
     - 65.10 to 68.56, beside ``clk``
   * - ``evt_*``, ``sts_state``
     - east
     - M4
     - 28
     - 64.72 to 73.64
   * - ``sts_mean``, ``sts_threshold``
     - east
     - M4
     - 88
     - 12.30 to 29.20
   * - ``cfg_*``
     - east
     - M4
     - 541
     - 1.26 to 12.11 and 29.39 to 132.20
   * - ``VDD``, ``VSS``
     - over the tile
     - M6
     - 25 straps each
     - horizontal straps 0.288 um wide from x = 1.08 to 102.114 um at 5.4 um pitch, VSS 0.384 um south of each VDD strap

Each signal pin is a 0.2 um by 0.024 um shape on the edge. The abstract blocks M1 to M6 and the threshold-voltage layers over the whole width from y = 0.715 to 132.737 um, so nothing of the top may be placed or routed inside the outline below M7.

Tile placement in the top
-------------------------

The tiles are stacked north to south in R0 at x = 4.104 um. The origins are snapped to 0.192 um, the common pitch of the M4 and M6 tracks, so that the tile pins stay on the top's tracks. Every tile is surrounded by a halo of 0.54 um in which the top places no cells or rows. The top's M7 straps join the tiles' M6 straps.

.. list-table::
   :header-rows: 1

   * - instance
     - origin y (um)
     - channel to the tile below (um)
   * - ``u_tile0``
     - 968.832
     - 4.118
   * - ``u_tile1``
     - 831.168
     - 4.118
   * - ``u_tile2``
     - 693.504
     - 4.118
   * - ``u_tile3``
     - 555.840
     - 8.150, carrying the sample clock and reset from the west ports to the spine
   * - ``u_tile4``
     - 414.144
     - 4.118
   * - ``u_tile5``
     - 276.480
     - 4.118
   * - ``u_tile6``
     - 138.816
     - 4.118
   * - ``u_tile7``
     - 1.152
     -

West of the tiles lies a strip of 3.024 um with the lane input buffers, and east of them the 24.022 um spine with the top's logic. The lane ports are on the west edge level with the tile pins that they feed. The event word and the APB ports lie within 36 um of the middle of the east edge, and the scan and test ports on the north edge over the spine on M5 and M7.

Clock insertion
===============

Every port budget counts from the mean clock arrival at the block's registers, not from the clock port. The interpolator's lane registers and the memory controller's event and APB registers must therefore be clocked with the insertion delay given as the reference below, so that their clock edge coincides with the one that the budgets count from. The lane port registers are the T0 registers inside each tile, and the event port registers are T10 in the spine. The figures are arrivals of the rising edge after the clock port, without derates, read by ``make integration-figures`` on the extracted databases of make signoff run 9. The reference at each corner is the register that the SDC's ``at_mean_arrival`` picks in that corner's session, the one that the hand-off SDC of that corner names. Its arrival lies within 1 ps of the mean arrival at the port registers that the top's sign-off reports in its clocks check (``smp_clk`` 689.9, 527.2 and 434.6 ps, ``apb_pclk`` 559.6, 433.2 and 362.3 ps at SS, TT and FF). The tile's insertion from its clock pin to T0 is read on the tile's own database, and the T0 row adds it to the arrivals at the tile clock pins.

.. list-table::
   :header-rows: 1

   * - ``smp_clk`` (ps)
     - SS
     - TT
     - FF
   * - reference, lane inputs and event outputs
     - 688.9 (``evt_data[119]_reg``)
     - 526.8 (``lane[7].u_capture.valid_reg``)
     - 434.1 (``evt_data[43]_reg``)
   * - tile clock pins
     - 533.9 to 554.2
     - 410.2 to 431.5
     - 339.7 to 361.4
   * - inside the tile, clock pin to T0
     - 174.0 to 186.8
     - 128.0 to 139.6
     - 102.0 to 113.4
   * - T0 registers, clock port to register
     - 707.9 to 741.0
     - 538.2 to 571.1
     - 441.7 to 474.8
   * - T10 event registers
     - 680.4 to 707.0
     - 522.4 to 541.6
     - 429.6 to 450.6

.. list-table::
   :header-rows: 1

   * - ``apb_pclk`` (ps)
     - SS
     - TT
     - FF
   * - reference, APB inputs and outputs
     - 558.7 (``cfg_term_mask[971]_reg``)
     - 432.6 (``cfg_term_mask[989]_reg``)
     - 361.8 (``cfg_term_offset[261]_reg``)
   * - APB output registers (``apb_prdata``, ``apb_pready``, ``apb_pslverr``)
     - 503.8 to 526.6
     - 383.9 to 404.3
     - 314.8 to 334.5
   * - all APB registers
     - 490.8 to 639.8
     - 371.5 to 510.3
     - 305.5 to 438.6

Port timing
===========

Every input is modelled as driven by ``BUFx2_ASAP7_75t_L`` and every output as loading 4 fF, in both modes. The delays are those of the top's SDC files and count from the reference of the port's clock (see Clock insertion and Scan timing).

.. list-table::
   :header-rows: 1

   * - ports
     - func mode
     - shift mode
   * - ``lane*_data``, ``lane*_valid``
     - input 400 ps max, 0 ps min, ``smp_clk``
     - not timed, because every lane input ends at a scan flip-flop that takes its scan input
   * - ``evt_data``, ``evt_valid``
     - output 450 ps max, 0 ps min, ``smp_clk``
     - output 2.0 ns max, 0 ns min, phase 0
   * - APB inputs
     - input 5.5 ns max, 0 ns min, ``apb_pclk``
     - input 2.0 ns max, 0 ns min, phase 0
   * - APB outputs
     - output 5.5 ns max, 0 ns min, ``apb_pclk``
     - output 2.0 ns max, 0 ns min, phase 0
   * - ``smp_rst_n``, ``apb_presetn``
     - at most 903 ps to the synchronisers, no hold
     - the same
   * - ``scan_in``
     - at most 2,850 ps into the chains, no hold
     - input 2.0 ns max, 0 ns min, the chain's phase
   * - ``scan_out``
     - 0 ps, setup not timed
     - output 2.0 ns max, 0 ns min, the chain's phase

The top's sign-off of make signoff run 9 gives these slacks at the ports, as ``scripts/integration_slacks.py`` reads them from its timing results. Setup (recovery for the resets, the bound for ``scan_in`` in func mode) is read at SS, and hold at the worst of SS, TT and FF. Sign-off keeps the worst path of each endpoint, so the figure of an input group covers the endpoints whose worst path starts at one of its ports.

.. list-table::
   :header-rows: 1

   * - ports
     - func setup (ps)
     - func hold (ps)
     - shift setup (ps)
     - shift hold (ps)
   * - ``lane*_data``, ``lane*_valid``
     - +52.9 (``lane2_data[19]``)
     - +2.7 (FF, ``lane4_data[51]``)
     - not timed
     - not timed
   * - ``evt_data``, ``evt_valid``
     - +33.5
     - +64.9 (FF)
     - +2,400.6
     - +93.9 (FF)
   * - APB inputs
     - +2,709.0
     - +54.5 (FF)
     - +1,346.8
     - +52.4 (FF)
   * - APB outputs
     - +4,013.5
     - +28.8 (FF)
     - +2,668.1
     - +24.0 (FF)
   * - ``smp_rst_n``, ``apb_presetn``
     - +833.8
     - not checked
     - +302.1
     - not checked
   * - ``scan_in``
     - +1,843.5
     - not checked
     - +1,772.5
     - +10.3 (FF)
   * - ``scan_out``
     - not checked
     - +83.0 (FF)
     - +1,451.9
     - +125.5 (FF)

The lane inputs' hold at FF has the least margin of any port, 2.7 ps against the tile's timing model; flat timing across both levels reads +3.3 ps on the same inputs of tile 4 (see Special cases). ``test_mode`` and ``scan_en`` are held constant in both modes and are not timed (see Shift mode).

Shift mode
==========

In shift mode the top divides ``test_clk`` (800 MHz) into four phases of 200 MHz. All phases are low while the divider is held clear by a low ``test_mode``. After ``test_mode`` rises, phase k rises first at the (k+1)-th rising edge of ``test_clk``, so its first edge comes k ``test_clk`` periods after that of phase 0, and it then rises at every fourth edge and stays high for two ``test_clk`` periods. Phase 0 leaves the block on ``shift_clk0_out``, and the tester times every scan port against its rising edge.

.. list-table::
   :header-rows: 1

   * - scan ports
     - chains
     - phase
     - offset from ``shift_clk0_out``
   * - 15:0
     - tiles 0 and 1
     - 0
     - 0
   * - 31:16
     - tiles 2 and 3
     - 1
     - 1.25 ns
   * - 47:32
     - tiles 4 and 5
     - 2
     - 2.5 ns
   * - 63:48
     - tiles 6 and 7
     - 3
     - 3.75 ns
   * - 79:64
     - the top's own chains
     - 0
     - 0

Entering and leaving
--------------------

To enter shift mode:

1. Hold ``smp_clk`` and ``apb_pclk`` low, to avoid a short pulse at the clock muxes while they switch.
2. With ``test_clk`` held low, set ``scan_en`` and ``test_mode`` to 1.
3. Wait at least 5 ns.
4. Start ``test_clk``. Phase 0 rises at its first rising edge, phase 1 at the second, phase 2 at the third and phase 3 at the fourth.

The wait is one shift phase period, the settling requirement of every scan enable pin, clock mux select and divider input (Tartan-TRG specification, section Scan enable and test mode settling). Both nets are buffered trees from their north ports, with one trunk buffer beside each tile. ``scan_en`` reaches the last scan enable pin of the top 0.97 ns after the port at SS (0.76 ns at FF), and the last scan enable inside a tile 2.17 ns after it (1.51 ns at FF), of which about 1.25 ns lie in the tile's own tree. ``test_mode`` reaches the last clock mux select 0.63 ns after the port and the divider 0.39 ns after it at SS. These figures come from ``make check-settling`` on the final top database of top flow run 20, which counts the latest arrival from each port across both levels with the 5% late derate of sign-off. Neither net is timed by sign-off, because both modes hold them constant.

To leave shift mode, stop ``test_clk`` low after the rising edge of phase 3 that ends the last shift, hold ``smp_clk`` and ``apb_pclk`` low, set ``test_mode`` and ``scan_en`` to 0 and wait at least 5 ns before starting the functional clocks. The registers then hold shifted data, so both resets must be applied before functional use (see Resets).

Capture cycle
-------------

The divider runs whenever ``test_mode`` is 1 and ``test_clk`` runs, and ``scan_en`` does not reach it. Every rising edge of ``test_clk`` therefore raises exactly one phase, and the phases always rise in the order 0, 1, 2, 3, one ``test_clk`` period apart. A capture between a load and an unload is taken as follows:

1. End the load on the rising ``test_clk`` edge that raises phase 3, the last edge of each group of four, and stop ``test_clk`` low. Phases 2 and 3 stay high and phases 0 and 1 low.
2. Set ``scan_en`` to 0 and wait at least 10 ns.
3. Give four rising ``test_clk`` edges at 800 MHz or slower. Phase 0 rises at the first, phase 1 at the second, phase 2 at the third and phase 3 at the fourth, so every register captures once: the top and tiles 0 and 1 first, tiles 6 and 7 last.
4. Stop ``test_clk`` low, set ``scan_en`` to 1 and wait at least 10 ns before the unload, whose first edge raises phase 0.

A tester cannot pulse one phase alone or change the order, because the divider is cleared only by a low ``test_mode``, which also switches every clock mux to the functional clocks. Stopping ``test_clk`` after fewer than four edges leaves the later phases without a capture, and the unload then starts on the next phase in the order. A slower ``test_clk`` in step 3 only widens the windows below, since every relation between phases is a whole number of ``test_clk`` periods.

While ``scan_en`` is 0 the functional paths between registers are live, including those that cross from one phase to another. A path from the top (phase 0) into a tile of phase p is launched by phase 0 and captured p ``test_clk`` periods later by phase p in the same capture, so the tile takes the value that the top has just captured. Its hold is counted against phase p's last edge of the load, 4 - p periods before the launch. A path from a tile of phase p into the top is launched p periods after phase 0 has captured, so the top takes the loaded value, with p periods of hold margin. Its setup is counted to the next phase 0 edge, 4 - p periods after the launch. That edge is the unload's first shift edge after a single capture, and a capture edge when two captures follow each other. No path crosses between phases 1, 2 and 3, and the paths between the top and tiles 0 and 1 stay within phase 0.

Pattern generation must therefore model the four phases as four capture clocks that pulse once each in one capture, in the order 0, 1, 2, 3, and never as simultaneous clocks. With that order every class below is met at 800 MHz except two, which must be masked:

* Configuration into tiles 2 and 3. The configuration reaches a tile through a route bounded to 2,709 ps in func mode, where it is static, and in a capture phase 1 follows phase 0 by only 1.25 ns. At SS 193 endpoints miss setup (82 in tile 2 and 111 in tile 3: 128 ``sts_mean`` registers from ``cfg_gain``, and 65 ``match3``, ``first3`` and ``found3`` registers from ``cfg_marker``), by up to 639.2 ps (``cfg_gain[15]_reg`` to ``u_tile3/sts_mean[15]_reg``). None misses at FF, where the same path has +17.3 ps. Both edges come from ``test_clk``, so each ps added to the ``test_clk`` period in step 3 adds one to these slacks, and a period of 1.9 ns or more would meet them (derived from the session, not timed).
* Synchroniser first stages. The first stages of the three synchronisers that phase 0 clocks in test mode miss hold at both corners, as the table below gives. In test mode the register that feeds each runs on phase 0 like the stage but is clocked earlier: the acknowledge register 148.7 ps before its first stage at SS, and the merge enable register 127.0 ps before its first stage at FF. The first stages are not scan flip-flops, so pattern generation must take their state as unknown after every capture, and the second stages then capture an unknown value.

.. list-table::
   :header-rows: 1

   * - first stage
     - fed by
     - hold at SS (ps)
     - hold at FF (ps)
   * - status request, ``u_status.u_request_sync.u_meta``
     - ``u_status.request_reg``
     - -18.1
     - -38.4
   * - status acknowledge, ``u_status.u_acknowledge_sync.u_meta``
     - ``u_status.acknowledge_reg``
     - -40.5
     - -16.9
   * - merge enable, ``u_merge_sync.u_meta``
     - ``merge_enable_reg``
     - -29.2
     - -48.5

The configuration into tiles 0 and 1 is met, with +56.4 ps of hold at SS and +12.5 ps at FF. Its route is bounded without a hold check in func mode, so no stage of the flow holds that margin, and the check fails if a layout misses it.

A configuration register changes in a capture only when its byte gate opens, on a write or the configuration reset, so the configuration into tiles 2 and 3 can be left unmasked in a pattern whose capture writes no configuration byte of lanes 2 and 3 and asserts no configuration reset. Its endpoints' other paths meet: each of the 193 has at least +378.9 ps of setup at SS from the registers other than the configuration (128 of them from the restart registers, the others from registers of their own tile). That figure was read in a separate sta session on the same databases and SDC, outside the check. ``make check-capture`` writes the endpoints of each class that miss at each corner to ``build/checks/capture/CORNER/CLASS_{setup,hold}_under.txt``, and the mask is the union of both corners.

The figures in this section are from ``scripts/checks/capture_timing.tcl`` on make signoff run 12's databases, one sta session a corner that reads both levels flat, each tile from its own netlist and parasitics, with ``constraints/trg_top.capture.sdc``. The tile is read from its sign-off netlist and parasitics (``build/signoff/trg_tile/layout/final.v`` and ``parasitics/{SS,FF}.spef``), and the top from the same files of the sign-off command's extraction of its final database (``signoff run signoff/trg_top.toml --only parasitics``), run before the top's whole sign-off. That SDC is the shift SDC with ``scan_en`` at 0. It times the lane inputs against their tile's phase, and the configuration and the first stages of the merge enable and status synchronisers against the phases, where the shift SDC bounds them as in func mode. Each endpoint is counted once, with its worst path, and goes with the configuration when that path starts at a configuration register, so the counts of a pair of classes differ slightly between corners. The check fails when a class marked met has an endpoint under 0 at either corner, or when a masked class has more endpoints under 0 in setup, or more in hold, at a corner than are listed above (setup: 193 at SS and none at FF into tiles 2 and 3, none in the first stages; hold: the three first stages at each corner, none into tiles 2 and 3).

.. list-table::
   :header-rows: 1

   * - class (launch, capture)
     - endpoints (setup at SS)
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
     - treatment
   * - phase 0: top, tiles 0 and 1
     - 25,313
     - +356.7
     - +17.2
     - +564.0
     - +8.1
     - met
   * - phases 1, 2 and 3 each: tiles 2 and 3, 4 and 5, 6 and 7
     - 14,768 each
     - +2,110.2, +1,871.0, +1,579.2
     - +33.4 each
     - +2,386.4, +2,194.0, +1,990.4
     - +10.3 each
     - met
   * - top to tiles 2 and 3 (0, 1)
     - 492
     - +309.0
     - +3,859.0
     - +662.0
     - +3,786.3
     - met
   * - top to tiles 4 and 5 (0, 2)
     - 516
     - +1,570.9
     - +2,595.0
     - +1,898.8
     - +2,525.2
     - met
   * - top to tiles 6 and 7 (0, 3)
     - 528
     - +2,770.4
     - +1,392.6
     - +3,143.9
     - +1,290.0
     - met
   * - configuration into tiles 0 and 1 (0, 0)
     - 478
     - +3,210.1
     - +56.4
     - +3,849.8
     - +12.5
     - met
   * - configuration into tiles 2 and 3 (0, 1)
     - 568
     - -639.2 (193 endpoints)
     - +3,761.3
     - +17.3
     - +3,731.5
     - masked
   * - configuration into tiles 4 and 5 (0, 2)
     - 544
     - +706.5
     - +2,514.9
     - +1,363.7
     - +2,479.1
     - met
   * - configuration into tiles 6 and 7 (0, 3)
     - 532
     - +1,936.3
     - +1,241.9
     - +2,583.2
     - +1,204.6
     - met
   * - tiles 2 and 3 to the top (1, 0)
     - 146
     - +2,770.6
     - +1,255.8
     - +3,148.0
     - +1,229.1
     - met
   * - tiles 4 and 5 to the top (2, 0)
     - 146
     - +1,519.5
     - +2,479.6
     - +1,888.4
     - +2,469.3
     - met
   * - tiles 6 and 7 to the top (3, 0)
     - 146
     - +249.4
     - +3,839.1
     - +554.3
     - +3,797.4
     - met
   * - synchroniser first stages (0, 0)
     - 3
     - +4,649.2
     - -40.5 (3 endpoints)
     - +4,739.4
     - -48.5 (3 endpoints)
     - masked, state unknown
   * - registers held on ``smp_clk``, bounded to 903 ps
     - 312
     - +22.7
     - +79.0
     - +438.0
     - +34.5
     - met
   * - ``test_clk`` divider
     - 4
     - +1,046.7
     - +41.8
     - +1,124.9
     - +21.4
     - met

The least margin among the met classes is the hold within phase 0 at FF, +8.1 ps (``lane[1].u_capture.hit[2]_reg`` to ``lane[1].u_capture.a_last[1]_reg``). The setup from tiles 6 and 7 into the top at SS, which has one ``test_clk`` period from phase 3 to the next phase 0 edge, has +249.4 ps (``u_tile6/terms[2].u_term.evt_hit_reg`` to ``lane[6].u_capture.a_last[6]_reg``).

Scan timing
-----------

The SDC times each scan port 2.0 ns each way within the 5 ns phase period. A scan input may change from 0 ns after its chain's reference edge and must be settled 2.0 ns after it. A scan output may change from 0 ns after the reference edge and is settled from 3.0 ns after it until the next edge. The reference is the mean arrival of phase 0 at the top's registers for the top's chains and tiles 0 and 1, and the tile's clock pin for tiles 2 to 7, whose Liberty model carries the tile's own insertion.

``shift_clk0_out`` leaves before those references, so the tester must add the offsets below to its edge, together with 1.25 ns for each phase step. The figures are arrivals without derates from the shift sessions of ``make integration-figures`` on make signoff run 9, and the phase 0 reference is the register that the SDC picks in each session. Its arrival lies within 1.2 ps of the mean that the top's sign-off reports for phase 0 (1,108.2, 864.9 and 728.2 ps).

.. list-table::
   :header-rows: 1

   * - (ps)
     - SS
     - TT
     - FF
   * - ``shift_clk0_out`` at its port, after the ``test_clk`` port
     - 742.1
     - 602.4
     - 525.4
   * - phase 0 reference (top's registers), after the ``test_clk`` port
     - 1,107.1 (``u_merge.t9_lock[7]_reg``)
     - 864.0 (``cfg_term_mask[831]_reg``)
     - 727.5 (``cfg_term_offset[5]_reg``)
   * - tile clock pins of phases 1 to 3, after the ``test_clk`` port less the phase step
     - 947.2 to 973.0
     - 748.2 to 775.7
     - 634.0 to 662.1
   * - offset of the phase 0 reference from ``shift_clk0_out``
     - +365.1
     - +261.6
     - +202.1
   * - offset of the tile clock pins from ``shift_clk0_out``
     - +205.1 to +230.9
     - +145.8 to +173.3
     - +108.6 to +136.7

Taken over all corners, the scan inputs of every chain can change between 0.37 ns and 2.0 ns after the chain's edge at ``shift_clk0_out``, and its scan outputs can be sampled between 3.37 ns and 5.0 ns after that edge.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - chains (scan port bits)
     - registers
     - length
     - clock root
     - ``scan_out`` inverted
   * - 0 to 63, tile i on 8i to 8i+7
     - the tiles, 3,688 each
     - 461
     - the tile's phase
     - yes
   * - 64 to 76
     - top, APB domain
     - 320
     - phase 0
     - no
   * - 77
     - top, APB domain
     - 321
     - phase 0
     - yes
   * - 78, 79
     - top, sample domain
     - 332
     - phase 0
     - no

The lengths are those of the scan chain descriptions of make signoff run 9. Every scan flip-flop is an SDFH cell, whose QN output feeds the next cell's scan input, so each cell inverts. The scan chain description lists each chain's ports, length and ``output_inverted``, then one line for every cell from the scan input side: position, instance, cell and parity. A parity of 1 means that the cell holds the bit at ``scan_in`` inverted, and ``scan_out`` gives the last cell's bit inverted once more. Pattern generation must take every loaded and unloaded bit through these parities. A full load takes 461 shifts (2.3 us at 200 MHz). The top's description names tile cells by their instance path (``u_tile3/...``).

Power
=====

The top's supply pins are its M9 straps, 1.6 um wide and running the height of the die. VDD straps are centred at x = 31.681, 76.681 and 121.681 um and VSS straps at x = 9.181, 54.181 and 99.181 um, so VDD and VSS interleave 22.5 um apart under a bump array of 45 um pitch. M8 straps 2 um wide at 7.5 um pitch, a sixth of the bump pitch, with VDD and VSS 3.75 um apart, feed M7, which joins the tiles' M6 straps. The bumps and their pads are placed by chip integration over the M9 straps. Sign-off models each bump as source points on the M9 straps under a 16 um pad, so the drop in the bumps and the package lies outside the block's budget.

The limit is 3% static drop per rail at 1.25 times the higher of the functional and shift loads, which is 2.4% at the load. The two levels' drops add, so the budget is shared as below. The shift load is the lower one at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - share at the load
     - sign-off, make signoff run 9
     - project's maps, make signoff run 9
   * - tile
     - 0.6% (3.8 mV at 0.63 V)
     - 0.16% (VDD) and 0.21% (VSS), at 19.17 mW
     - func 0.31% (VDD) and 0.41% (VSS) at 36.17 mW, shift 0.06% and 0.08% at 7.47 mW
   * - top
     - 1.8% (11.3 mV at 0.63 V)
     - 0.91% (VDD) and 0.64% (VSS), each tile at 19.17 mW
     - func 0.57% (VDD) and 0.72% (VSS) at 297.98 mW, shift 0.34% and 0.32% at 71.55 mW

The project's maps run at TT and 0.7 V with the armed activity of every lane, each tile's load spread along its straps as the tile's own maps give it, where sign-off puts each tile's load at the middle of its straps. The top's own cells draw more in shift mode (11.79 mW) than in func mode (8.60 mW), and all its shift load lies in the spine, so its shift map scaled to the functional load is the top's worst case: 1.43% (VDD) and 1.35% (VSS) at the load, 1.79% and 1.69% at 1.25 times, against the top's share of 1.8% and 2.25%. The worst sum of both levels at 1.25 times is 2.20% (VSS) against 3%. The maps and their pictures are in the README, section IR drop.

Resets
======

Each reset input enters a synchroniser of two flip-flops that it clears asynchronously, followed by two plain flip-flops whose output is the domain's synchronous reset. Tartan-TRG interface, section Resets, gives the edges at which registers take their reset values. Both clocks must run while a reset is asserted, because every register but the synchronisers takes it synchronously.

.. list-table::
   :header-rows: 1

   * - domain
     - input
     - while asserted
     - after release
   * - sample
     - ``smp_rst_n``
     - the top's sample logic is reset, the root gates are held open and each tile's ``rst_n`` is held low with its clock running. No event word leaves, and lane status reads end with ``apb_pslverr``.
     - every lane restarts for 16 sample cycles with its clock running, and an armed lane then runs
   * - APB
     - ``apb_presetn``
     - the APB slave is reset, ``ARM`` and ``MERGE`` clear and every lane stops. Transfers wait.
     - the slave takes transfers again, with the configuration unchanged
   * - both
     - ``smp_rst_n`` and ``apb_presetn``
     - as above, and the configuration and masks take their reset values
     -

At power-up and after shift mode, both resets must be asserted together, with both clocks running, for at least four rising edges of ``apb_pclk``. The configuration resets only at an APB edge that sees both resets, and the APB domain sees the sample reset through its own synchroniser two APB edges late.

Timing model of the tile
========================

The tile's Liberty views are what the top times the tile by, and they set the following at its boundary.

* Each view is written from the final database and its extracted parasitics with the tile's func SDC, without ``set_driving_cell``, because the delay of a driving cell would be counted into every arc, and without ``set_load``, because the arcs' load axis adds the top's load to the tile's own. ``write_timing_model`` writes no derate, so the check arcs leave out 5% of the tile's own clock and data paths. The tile's own timing holds them against its budgets, and flat timing sees them.
* The arcs carry the tile's own clock insertion, so a top balances its sample tree to the clock pin and lets the model add the rest.
* Every clocked output (``evt_*``, ``sts_*``, ``scan_out``) has two arcs from ``clk``. The first carries the tile's latest path of each transition and the second, marked ``sdf_cond : "early"``, its earliest. The timer takes the earlier arc for hold and the later for setup. The delay tables of both are indexed by the slew at ``clk`` (0 to 120 ps) and by the load, and the output slew tables are those of the latest path.
* ``cfg_*`` pins have a setup time of zero and no hold check. The configuration is written only while the lane is disarmed and its root gate is closed, under the limit on writes of Tartan-TRG interface, section Requests that meet, and a restart of 16 cycles follows every arm. In a sample reset and its restart every gate is open, and a configuration written then leaves a disarmed lane's status free (section Status reads). The top bounds its route to each ``cfg_*`` pin to 903 ps and the tile bounds the rest to 1,806 ps, because the model cannot carry the tile's own bound.
* ``scan_in`` and ``scan_out`` keep their setup arcs, which the func SDC drops, so that the top times them in shift mode and bounds them in func mode.
* ``scan_en`` has a hold arc only, so the model treats it as static.
* The tile closed its timing against these budgets at its ports, counted from the mean arrival at its registers.

.. list-table::
   :header-rows: 1

   * - tile ports
     - max
     - min (hold)
   * - ``smp_data``, ``smp_valid``
     - input 475 ps
     - input -25 ps
   * - ``rst_n``
     - input 250 ps
     - input 0 ps
   * - ``evt_*``
     - output 250 ps
     - output -40 ps
   * - ``sts_*``
     - output 600 ps
     - output -40 ps
   * - ``cfg_*``
     - static, bounded to 1,806 ps
     - not checked
   * - every port in shift mode
     - 2.6 ns each way
     - 0 ps

The sample inputs' budgets carry the 5% derates that the top applies across its sample tree with no common-path credit at the reference pin, as derived in Tartan-TRG specification, section Port paths. These budgets hold from tile flow run 11, except the sample inputs' hold budget of -25 ps, which holds from tile flow run 15 (make signoff run 5; it was -45 ps before). Every input pin of the models carries the kit's 320 ps slew limit. The tile's port registers lie within 11.5 ps of their mean arrival at every corner (tile sign-off, make signoff run 9).

The earliest and latest paths of one output differ because the kit's cells give each input pin a range of capacitance, whose low end the timer uses for early delays. At FF that puts the earliest path of a tile output 6.6 to 15.6 ps under its latest (tile alone, sign-off netlist and parasitics, no derate). ``write_timing_model`` keeps only the latest arrival of each transition and takes it at zero slew on ``clk``, so the tile's views are written by ``write_level_model`` (flow/lib/model_config.tcl). It writes the model, then measures the earliest and latest arrival of every clocked output and transition at five slews on the clock pin in the same session, checks that the written arc equals the latest arrival at zero slew within 0.1 ps, and rewrites each arc's delay tables from these arrivals. The top flow's own copies of the views are written the same way and equal the hand-off views. A top must read the views in OpenSTA, or in a timer that keeps parallel arcs apart by ``sdf_cond`` and takes the earlier for hold. A timer that merges them reads the early arc alone for setup as well, which is optimistic.

``make check-tile-model`` times hold from every tile output class with the top's sign-off netlist and parasitics and the tile's view, as the top's sign-off reads them, and again flat with both levels' netlists and parasitics, and fails where the two differ by more than 2 ps. On make signoff run 10's final database:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst hold from ``evt_*``, corrected views and flat
     - worst hold from ``sts_*``, corrected views and flat
     - largest difference over the 20 worst endpoints, views of run 10
     - largest difference, corrected views
   * - func, FF
     - +16.6 ps, +16.4 ps
     - +10.8 ps, +10.3 ps
     - +16.6 ps
     - -0.8 ps
   * - shift, FF
     - +34.3 ps, +34.8 ps
     - +91.2 ps, +90.8 ps
     - +15.9 ps
     - +0.5 ps
   * - func, SS
     - +56.0 ps, +55.1 ps
     - +37.9 ps, +36.7 ps
     - +31.5 ps
     - +1.4 ps
   * - shift, SS
     - +90.4 ps, +89.9 ps
     - +168.6 ps, +167.5 ps
     - +29.8 ps
     - +1.4 ps

A positive difference is an optimistic model. The views of run 10 also read setup from the tiles' outputs 3 to 8 ps pessimistic, because the writer's OpenROAD session kept the SDC's 4 fF load in its arrivals while the load axis added the top's load again. The corrected views read setup within 1.1 ps of flat. The top's sign-off on the same database with the corrected views gives func setup +22.0 ps at SS (+18.5 ps with run 10's views) and hold +2.7 ps at FF on the lane inputs, unchanged, and the second post-route ECO round repairs hold from the tiles' outputs on the views as they are, with no derate of its own.

Top abstract and timing model
=============================

The top's abstract ``trg_top.lef`` is written from its final database by ``flow/trg_top/top_abstract.tcl``. The macro is 132.462 um by 1,103.49 um with its origin at the south-west corner, and every signal pin is one shape on the die edge as the floorplan placed it.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - position (um)
   * - ``lane*_data``, ``lane*_valid``
     - west
     - M4
     - 6,152
     - y = 2.32 to 1,101.13, level with the tile pins that they feed
   * - ``smp_clk``, ``smp_rst_n``
     - west
     - M4
     - 2
     - y = 553.79 and 549.76, in the centre channel
   * - ``evt_*``, APB ports, ``apb_pclk``, ``apb_presetn``
     - east
     - M4
     - 219
     - y = 515.92 to 587.63
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``test_clk``, ``shift_clk0_out``
     - north
     - M5
     - 164
     - x = 107.96 to 131.29, over the spine
   * - ``VDD`` (``USE POWER``), ``VSS`` (``USE GROUND``)
     - over the block
     - M9
     - 3 straps each
     - straps 1.6 um wide from y = 1.071 to 1,102.419 um, centred at x = 31.681, 76.681 and 121.681 (VDD) and 9.181, 54.181 and 99.181 (VSS)

An M4 pin is 0.2 um by 0.024 um and an M5 pin 0.024 um by 0.2 um. M1 to M8 are blocked over the whole outline. On M4 and M5 the blockage is cut back around each pin by the layer's minimum spacing (0.024 um) on every side, so that each pin is reached from outside the edge on its own layer and the blockage keeps the spacing to it. The cut-outs of one edge form a strip 0.224 um deep, and the blockage covers the rest of the strip between them. M8 carries only the top's supply straps and is blocked whole. M9 holds nothing but the supply pins and is not blocked. The abstract has no antenna figures and no threshold-voltage layers. The script reads the abstract back with ``read_lef`` and stops unless every pin has exactly the database's shapes, and on make signoff run 10's databases a comparison of the abstract with the PINS section of ``6_final.def`` found all 6,539 pins and 6,543 shapes equal.

The Liberty models ``trg_top_{SS,TT,FF}.lib`` are written by ``flow/trg_top/top_model.tcl`` in OpenSTA, one session a corner, from both levels' netlists and parasitics, so every arc carries the tiles' own paths. A session takes about 15 to 17 minutes and 7.8 GB (17.3 and 14.7 minutes at FF and SS on make signoff run 10's databases). The model constraints are the func SDC without the driving cell, the derates and the output load, as for the tile. With ``set_load 4`` in those constraints the writer kept the load in each clock-to-output arrival and its load axis added the chip's load once more, so every output arc read 2.9 to 17.9 ps late at FF (``evt_data[59]`` most).

``write_timing_model`` keeps no mode and no case analysis. It writes check and clock-to-output arcs only against clocks whose source is a port of the block, and the shift phases are generated clocks on the divider's buffers. A model written with the func SDC as it stands has arcs against ``smp_clk`` and ``apb_pclk`` only, and none against ``test_clk``. The model constraints therefore leave ``test_mode`` and ``scan_en`` free and define each phase on ``test_clk`` as well as on its buffer. One model a corner then carries both modes:

* Against ``smp_clk`` and ``apb_pclk`` it has the func arcs of the lane inputs, the event word and the APB ports, and the arcs of the scan ports through the functional clocks.
* Against the rising edge of ``test_clk`` it has the shift arcs of every port, each counted from the edge of the port's own phase and including that phase's insertion from ``test_clk`` through the divider.
* ``test_mode``, ``scan_en`` and the reset inputs have setup and hold arcs, which have no meaning for static or asynchronous inputs and must be set false.

A chip session selects the mode by its clocks, since the model has no case analysis. In func mode it defines ``smp_clk`` and ``apb_pclk`` and no clock on ``test_clk``. In shift mode it defines the four phases on ``test_clk`` (period 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns), sets false the paths between phases, and defines no functional clock. The input and output delays of the scan ports count from their phase's edge. The exceptions of the top's SDC files still apply at the model's pins: in func mode the scan inputs are held to their bound with no hold check and the scan outputs have no setup check, and in shift mode the lane inputs are not timed. The model leaves out the derates, the func bounds of the scan ports (2,850 ps from ``scan_in``, no setup to ``scan_out``) and the bounds of the reset inputs and of the tiles' ``cfg_*`` pins. Every input pin carries the kit's 320 ps slew limit, as in the tile's models.

The clock-to-output arcs are written by ``write_level_model``, as in the tile's models (see Timing model of the tile). Each output has a late arc at the latest path and an early arc at the earliest, marked ``sdf_cond : "early"``, both tables of clock pin slew (0 to 120 ps) and load. At FF the earliest path of an output lies 16 to 46 ps under its latest (``scan_out`` most, the event word 18 to 34 ps, the APB outputs 17 to 32 ps). Where several clocks share a clock pin, as the phases share ``test_clk``, each arc takes the latest and the earliest over them, and on make signoff run 10's databases every output arc was reached by exactly one clock of its pin. At FF a clock pin slew of 30 ps moves the arcs of ``smp_clk`` by 2.5 ps and those of ``apb_pclk`` by 5.2 ps. The arcs of ``test_clk`` do not move with its slew, because the phases start at the divider's buffers, and the model's shift arcs are therefore taken at zero slew on ``test_clk``. The arcs from ``shift_clk0_out`` to itself, from the phase 0 clock that the SDC defines on that port, are kept as the writer gives them.

Model check
-----------

``make check-top-model`` times the model against flat timing of both levels in func and shift mode at SS and FF. The flat session reads both levels' sign-off netlists and parasitics, and the model session a one-instance wrapper around the model cell. Both apply the same port constraints, derived from the working SDC of the mode: clocks on the ports (the phases, in the flat session, on the divider's buffers, because the flat netlist's registers are clocked only there), the SDC's uncertainties, driving cell and loads, and each port budget with its reference register's clock arrival resolved to a number. Neither applies derates. The reference is the register that ``at_mean_arrival`` picks in the flat session, among the tiles' registers too, and its arrival is the rising edge after the clock port, midway between early and late. Scan inputs in func mode, whose only constraint is a bound that ignores clock latency, and the reset inputs are not compared.

.. list-table::
   :header-rows: 1

   * - reference (ps), make signoff run 12
     - SS
     - FF
   * - ``smp_clk`` (lane inputs, event word, ``scan_out`` in func mode)
     - 689.1 (``u_tile1/sample0[691]_reg``)
     - 438.5 (``u_tile3/terms[0].u_term.window4[141]_reg``)
   * - ``apb_pclk`` (APB ports in func mode)
     - 562.6 (``cfg_frame_length[0]_reg``)
     - 362.5 (``cfg_term_mask[1087]_reg``)
   * - phase 0 (event word, APB ports, top's scan ports and tiles 0 and 1 in shift mode)
     - 1,053.7 (``u_tile0/u_loop.u_total1.partial2[48]_reg``)
     - 680.2 (``u_tile0/u_loop.level_sum5[34]_reg``)
   * - phase 1, tiles 2 and 3
     - 1,057.5 (``u_tile2/u_marker.window3[36]_reg``)
     - 685.9 (``u_tile2/sample1[417]_reg``)
   * - phase 2, tiles 4 and 5
     - 1,054.3 (``u_tile4/u_slicer.part[2].copy[2]_reg``)
     - 683.2 (``u_tile4/sample0[430]_reg``)
   * - phase 3, tiles 6 and 7
     - 1,091.7 (``u_tile7/sample0[199]_reg``)
     - 705.4 (``u_tile6/u_loop.u_total0.partial2[12]_reg``)

Each input delay is the budget plus the reference arrival, and each output delay the budget less it (lane inputs 400 ps and 0 ps, event word 450 ps and 0 ps, APB ports 5.5 ns and 0 ns in func mode, every port 2.0 ns and 0 ns in shift mode). In the flat session the netlist adds a phase's insertion up to the divider's buffer to every port delay against it, so the shift delays are marked as including their source and network latency. The tolerance is given in Tartan-TRG specification, section Timing model of the top. The figures below are the worst slack of each class in ps, flat timing / model, from the check's sessions on make signoff run 12's databases: the models that its ``make views`` wrote, the tile's sign-off netlist and parasitics, and the top's netlist and parasitics from the sign-off command's extraction of its final database (``signoff run signoff/trg_top.toml --only parasitics``, run alone).

.. list-table::
   :header-rows: 1

   * - func mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - lane inputs
     - +119.6 / +117.5
     - +125.5 / +128.9
     - +297.9 / +300.7
     - +61.9 / +59.8
   * - event word
     - +264.0 / +260.5
     - +40.8 / +46.6
     - +342.2 / +338.8
     - +11.6 / +15.8
   * - APB inputs
     - +2,886.6 / +2,889.7
     - +176.9 / +178.1
     - +3,381.8 / +3,382.9
     - +104.4 / +105.1
   * - APB outputs
     - +3,919.8 / +3,920.2
     - +155.3 / +155.7
     - +4,069.0 / +4,069.4
     - +70.8 / +70.7
   * - ``scan_out``
     - not timed
     - +77.9 / +78.4
     - not timed
     - +41.5 / +41.5

.. list-table::
   :header-rows: 1

   * - shift mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - event word
     - +2,625.1 / +2,622.3
     - +89.1 / +94.4
     - +2,727.4 / +2,724.1
     - +42.7 / +46.9
   * - APB inputs
     - +1,542.9 / +1,532.1
     - +180.3 / +170.1
     - +2,034.1 / +2,031.3
     - +106.1 / +97.9
   * - APB outputs
     - +2,560.2 / +2,557.7
     - +148.6 / +152.6
     - +2,714.2 / +2,711.1
     - +66.7 / +70.3
   * - ``scan_in``, phase 0
     - +2,092.2 / +2,078.9
     - +100.7 / +89.9
     - +2,238.3 / +2,235.0
     - +69.6 / +61.3
   * - ``scan_out``, phase 0
     - +1,967.4 / +1,964.7
     - +151.9 / +155.6
     - +2,164.4 / +2,161.1
     - +80.9 / +84.3
   * - ``scan_in``, phase 1
     - +2,220.4 / +2,205.3
     - +381.7 / +366.3
     - +2,455.3 / +2,451.5
     - +230.4 / +219.8
   * - ``scan_out``, phase 1
     - +2,220.6 / +2,222.8
     - +329.7 / +330.8
     - +2,442.5 / +2,445.1
     - +196.8 / +197.0
   * - ``scan_in``, phase 2
     - +1,992.8 / +1,981.3
     - +618.7 / +606.3
     - +2,272.0 / +2,268.9
     - +379.0 / +369.0
   * - ``scan_out``, phase 2
     - +1,970.4 / +1,969.4
     - +576.4 / +577.9
     - +2,256.8 / +2,255.4
     - +344.8 / +345.5
   * - ``scan_in``, phase 3
     - +1,717.6 / +1,707.2
     - +829.9 / +817.8
     - +2,080.1 / +2,077.9
     - +500.0 / +491.1
   * - ``scan_out``, phase 3
     - +1,717.7 / +1,718.9
     - +787.9 / +789.2
     - +2,090.6 / +2,091.0
     - +496.2 / +496.6

Every class agrees with flat timing within the tolerance in both modes at SS and FF. The output classes read within 5.8 ps of flat timing, the largest optimistic difference being the event word's hold at SS in func mode (+5.8 ps). The input classes read up to 15.4 ps pessimistic (the hold of phase 1's scan inputs at SS), 0.6 ps inside the tolerance, because ``write_timing_model`` takes the largest setup and hold requirement over the registers behind a pin and the check judges them with the credit below.

In the flat session of shift mode every port delay is a number that includes its clock's latency, so no clock path is common to a port path's launch and capture, but OpenSTA still credits the clock reconvergence pessimism of a shift phase's generated source path through the divider to such a path (3.4 ps on an output's hold and on an input's hold, on a netlist of one divider flip-flop between two BUFx4 at SS). The model's output arcs are measured arrivals and carry no credit, so the flat session judges the output classes of shift mode without it and prints the figure with it (the event word's hold at SS: +89.1 ps without, +102.1 ps with). Its input classes keep the credit and print the figure without it. The model's scan input checks at SS lie within 2.2 ps of the figure without it (the hold of phase 1's scan inputs: +366.3 ps in the model, +366.5 ps flat without the credit, +381.7 ps with it), so the model carries no such credit there. The model writer invalidates every arrival at each clock pin slew, because OpenSTA keeps a generated clock's source latency from the first timing update when only the port's transition changes (on the same one-flop netlist, 103.1 ps at the phase buffer whether the transition was then set to 0 or 120 ps, and 129.4 ps with 120 ps set first). ``check-faults-top-model`` judges every class of the fast model, and its bad input fails on the lane inputs' setup (-1,146.9 ps against flat timing).

Special cases
=============

The following hold for the views of make signoff run 9. The top's sign-off passes every check, and the project's flat timing across both levels, which times each tile from its own netlist and parasitics where sign-off reads the tile's timing model, passes all six sessions. The items below have the least margin or are not timed by either.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect on integration
   * - lane input hold at FF
     - +2.7 ps on ``lane4_data[51]`` in the top's sign-off, +3.3 ps on ``lane4_data[44]`` and ``lane4_data[51]`` in flat timing
     - the interpolator's lane registers must hold their data for at least the 0 ps of the top's SDC after the reference edge; the budget has no margin beyond that
   * - APB outputs against the reference register
     - flat timing counts the APB outputs from a register inside a tile, the top's sign-off from its own reference, about 17 ps apart at FF in shift mode; the top pads each APB output whose hold at FF read under 30 ps (+24.0 ps in shift mode in the top's sign-off, flat timing's shift hold at FF +7.6 ps over all paths)
     - none at the ports; the controller's APB registers see at least the 0 ps of the SDC
   * - ``scan_en`` and ``test_mode``
     - not timed by either mode; held by check-settling to 5.0 ns at SS, and ``scan_en`` settles 2.17 ns after its port (see Shift mode)
     - the wait of 5 ns before ``test_clk`` starts
