=====================================================
Tile flow runs 7 and 8: scan, clock tree, routing
=====================================================

The tile from its floorplan to GDS for the first time (run 7), then again from the clock tree with the faults that the first sign-off run found (run 8). TERMS 3, 8 threads.

Run 7
=====

The configuration inputs became asynchronous static inputs (no input delay, a two-period ``set_max_delay``), so every stage ran again from the floorplan. Placement repair now buffers every port (1,251 input and 116 output buffers), which alone lifted ideal-clock hold from -7.9 to +10.3 ps. The 3,688 scan flip-flops were stitched after detailed placement into eight chains of exactly 461, each a north-to-south band walked in four stripes so that it starts and ends beside its ports at the east centre.

The clock tree trial had seemed to leave the T0 registers 60 ps after the mean, but that report had both corners loaded, so its minimum was FF and its maximum SS. Read one corner at a time the spread was 24 ps. The residue was a few branch buffers over the dense T0 and T1 columns that drove up to 23 leaf buffers against 8 to 13 elsewhere. The clock stage now gives each branch buffer with more than 15 leaf buffers a twin that takes half its loads:

.. list-table::
   :header-rows: 1

   * - SS, offset from the mean arrival
     - trial tree
     - run 7
   * - T0 registers (768)
     - -4.3 to +12.4 ps
     - -5.7 to +6.1 ps
   * - event registers
     - +3.3 to +3.8 ps
     - +1.5 to +3.0 ps

Every port register is within 11 ps of the mean at SS and at FF. Hold repair still inserts 3,090 buffers on 881 endpoints, 769 of them the sample inputs, whose budget of 0 ps minimum against the mean arrival needs about 35 ps of data delay at FF. That is the budget, not the skew.

Global route had no overflow (M2 54%, M3 52%). Detailed routing took 2,123 s to 0 markers. On the extracted layout SS setup was -0.3 ps on one endpoint.

The first whole sign-off run (1,301 s) passed lock, design, size, bench, coverage, mutants, placement, grid, routing, lvs, drc, corners, clocks, sdc, constrained and exceptions, and found::

    equiv  error  yosys exited with 1: final.v:236934: ERROR: Cannot add cell `\clkbuf_5_0__f_clk_twin'
                  because a signal with the same name was already created
    electrical fail  67 pins over the 320 ps slew limit at SS, worst 398 ps on a cfg_marker repeater
    slack  fail  -0.000322 ns, sts_mean[43]_reg/QN to sts_mean[47]_reg/D; 1 of 7368 endpoints

The twin buffers had been given their own names for their output nets. The long ``cfg_marker`` nets fan out to the marker compare's XOR gates across the tile, and placement parasitics read their slews a quarter low.

Run 8
=====

The twin nets now take the name of the net that they split with a suffix, ``repair_design`` runs after the tree with a 30% slew and 20% capacitance margin and again on global-route parasitics, and setup is repaired after the tree with a 30 ps margin instead of 20.

.. list-table::
   :header-rows: 1

   * - extracted, per corner
     - run 7
     - run 8
   * - SS setup WNS
     - -0.3 ps
     - +13.4 ps
   * - SS hold
     - +19.1 ps
     - +20.0 ps
   * - FF setup
     - +322 ps
     - +306 ps
   * - FF hold
     - +1.1 ps
     - +3.0 ps
   * - latency at SS
     - 166 to 218 ps
     - 170 to 219 ps

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - 4_cts
     - 471 s
     - setup repaired to +30.1 ps, 440 cells to SLVT; 3,090 hold buffers
   * - 5_1_global_route
     - 223 s
     - no overflow, 31.2% of the routing resource; SS setup -17.9 ps
   * - 5_2_route
     - 2,330 s
     - 0 markers after the fifth pass; 324 mm of wire, 658,810 vias
   * - 6_final
     - 223 s
     - 63,235 cells without fill, 7,972 um2, 60% of the core, SLVT 1.1%

The second sign-off run on run 8 passed equiv, rtl, structure, crossings, parasitics, electrical and slack (func SS setup +13.4 ps, hold +18.2 ps; FF hold +3.0 ps; shift SS setup +833.6 ps) before it was stopped. equiv and rtl compare with ``scan_en`` at 0, and the configuration crossing is listed as static and not verified by the tool. The synthesised netlists' gate-level runs failed from the all-ones start on "shift_clk0_out is not 0 in func mode": the divider's asynchronous clear acts only on an edge in simulation, and the bench held ``test_mode`` low from time 0. The bench now raises ``test_mode`` at power-up and lowers it before the first sample edge.
