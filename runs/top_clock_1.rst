===================================
Top scan and clock tree run 1
===================================

The top re-placed with the configuration bound fixed and both arm synchroniser stages and the gate enables kept plain, then stitched and given its designed clock trunk. It rests on the tile's clock tree database of tile flow run 7 (pinned as the tile source). Repair after the tree failed, so the top was not routed.

Configuration bound
===================

``write_timing_model`` ignores the tile's own ``set_max_delay`` on its configuration pins and writes the tile's internal route as a setup time against ``clk`` (up to 1,078 ps with propagated clocks), so the top checked the tile's share a second time. The tile's model now carries those arcs with zero setup, and the top's 903 ps bound covers only the route from the configuration registers to the tile pin. The path-delay group went from -476.6 ps with 287 failing endpoints (top placement run 1) to +20.7 ps with none.

Placement and scan
==================

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS (ps)
     - hold WNS (ps)
   * - 3_3_place_detail
     - 78 s
     - +3.0
     - +29.0
   * - 3_4_place_scan
     - 110 s
     - +2.6
     - +20.3

5,145 flip-flops took scan twins, 16 fewer than before. Before stitching, every scan flip-flop's clock pin is traced in shift mode and must see ``shift_clk0`` alone: 5,145 of 5,145 pass, and the previous placement fails with "16 of 5161 scan flip-flops are not clocked by shift_clk0 alone". The chains are cut by placement within each clock root:

.. list-table::
   :header-rows: 1

   * - root
     - flip-flops
     - chains
     - ports
     - length
   * - APB
     - 4,481
     - 14
     - 77:64
     - 320 and 321
   * - sample
     - 664
     - 2
     - 79:78
     - 332

Clock tree
==========

The sample clock runs from its port buffer through one repeater in the centre channel to the root at the spine's centre, then down a binary trunk of equal length to a tap beside each tile's clock pin, where the root gate, the mux, the gate enable and the arm synchroniser are placed. Each shift phase has buffers at the same trunk positions. The top's own sample flip-flops are delayed by a buffer chain after their root mux to meet the tiles' leaves:

.. list-table::
   :header-rows: 1

   * - registers at SS
     - mean latency
   * - tile leaves (568 ps to the pin, 177.2 ps in the model)
     - 745.2 ps
   * - the top's own sample flip-flops
     - 758.2 ps
   * - each lane's plain flip-flops
     - 742.2 to 749.5 ps

Repair after the tree, with SS and FF loaded:

.. list-table::
   :header-rows: 1

   * -
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - before repair
     - -175.4 ps
     - -15.5 ns
     - -369.4 ps
     - -419.8 ns
   * - after repair
     - -119.5 ps
     - -0.57 ns
     - -352.3 ps
     - -307.7 ns

Hold repair stopped with RSZ-0060 after 10,426 buffers, and the stage failed. The worst hold endpoints are scan inputs in the APB domain (``cfg_term_pattern[977]_reg/SI`` among them). The tree builder clocked the 162 ungated APB flip-flops at about 266 ps and the byte-gated ones at 600 to 700 ps, and a few gates lie far from their leaf buffer. Buffer chains on the early leaves did not remove the spread. The fix belongs in the APB tree, by balancing each gate's branch or placing the byte gates beside their leaf buffers, not in more hold buffers.

Not run: FF and shift-mode latency reports, routing, fill and GDS.
