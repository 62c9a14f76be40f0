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
     - not built
   * - Liberty at SS, TT and FF
     - ``build/trg_tile/views/trg_tile_{SS,TT,FF}.lib``
     - not built
   * - netlist
     - ``build/trg_tile/views/trg_tile.v``
     - ``build/trg_top/views/trg_top.v``, each tile instantiated as ``trg_tile``
   * - SPEF at SS, TT and FF
     - ``build/trg_tile/views/trg_tile_{SS,TT,FF}.spef``
     - ``build/trg_top/views/trg_top_{SS,TT,FF}.spef``, the top's own nets
   * - SDC of each mode
     - ``build/trg_tile/views/trg_tile.{func,shift}.sdc``
     - ``build/trg_top/views/trg_top.{func,shift}.sdc``
   * - scan chain description
     - ``build/trg_tile/views/trg_tile.scan``
     - ``build/trg_top/views/trg_top.scan``, with the tiles' chains

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction. They are the parasitics that sign-off reads at every corner. Each Liberty view is written in its own session with one corner loaded, because a session with several corners gives every view the slow corner's clock-to-output. The SDC files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which picks the register whose clock arrival is nearest the mean of the clock's registers. A flow without that file must replace each call with the reference pins given under Clock insertion and Scan timing.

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

Every port budget counts from the mean clock arrival at the block's registers, not from the clock port. The interpolator's lane registers and the memory controller's event and APB registers must therefore be clocked with the insertion delay given as the reference below, so that their clock edge coincides with the one that the budgets count from. The lane port registers are the T0 registers inside each tile, and the event port registers are T10 in the spine. The figures are arrivals of the rising edge after the clock port, without derates, read by ``make integration-figures`` on the extracted databases of make signoff run 9. The reference at each corner is the register that the SDC's ``at_mean_arrival`` picks in that corner's session. Its arrival lies within 1 ps of the mean arrival at the port registers that the top's sign-off reports in its clocks check (``smp_clk`` 689.9, 527.2 and 434.6 ps, ``apb_pclk`` 559.6, 433.2 and 362.3 ps at SS, TT and FF). The tile's insertion from its clock pin to T0 is read on the tile's own database, and the T0 row adds it to the arrivals at the tile clock pins.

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

Each reset input enters a synchroniser of two flip-flops that it clears asynchronously, followed by two plain flip-flops whose output is the domain's synchronous reset. The logic sees a reset two rising edges after the input falls and is released four rising edges after it rises. Both clocks must run while a reset is asserted, because every register but the synchronisers takes it synchronously.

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

* Each view is written from the final database and its extracted parasitics with the tile's func SDC, without ``set_driving_cell``, because the delay of a driving cell would be counted into every arc. ``write_timing_model`` writes no derate, so the check arcs leave out 5% of the tile's own clock and data paths. The tile's own timing holds them against its budgets, and flat timing sees them.
* The arcs carry the tile's own clock insertion, so a top balances its sample tree to the clock pin and lets the model add the rest.
* ``cfg_*`` pins have a setup time of zero and no hold check. The configuration is written only while the lane is disarmed and its root gate is closed, and a restart of 16 cycles follows every arm. The top bounds its route to each ``cfg_*`` pin to 903 ps and the tile bounds the rest to 1,806 ps, because the model cannot carry the tile's own bound.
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
