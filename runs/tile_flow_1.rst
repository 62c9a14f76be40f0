=====================================
Tile flow run 1: first synthesis
=====================================

The first synthesis of the whole tile at TERMS 4, through floorplan, placement and repair at SS with ideal clocks, scan flip-flops swapped in, 5% derates and 27 ps of setup uncertainty. It set TERMS and showed where the tile's size and its critical path lie.

Size
====

Yosys mapped the tile to 56,406 cells and 3,697 flip-flops (6,885 um2), against the plan's 27,000 cells and 3,370 flip-flops. With each unit synthesised alone, the threshold loop took 33,728 cells (planned 9,000), the marker compare 14,917 (8,000), the slicer 12,792 (5,800) and each term 3,174 (1,000). The four 96-input reductions of the loop are carry-save trees of 8-bit samples, and ASAP7 maps each full adder to several gates, which the plan's estimate did not allow for.

One term costs about 1,000 cells of the flat total, so no value of TERMS from 3 to 5 brings the tile near 27,000. TERMS 3 comes nearest and was set (run 5 gives the count). No function was added or removed to reach a size.

Timing
======

::

    worst slack max -44.5
    tns max -1037.6
    worst slack min -7.9

All failing endpoints were in the mean update, ``sts_mean[*]_reg`` to ``sts_mean[*]_reg``: the gain shift, the Booth rows of N times the mean, the carry-save tree, the 32-bit adder and the clamp, about 30 gates in one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS (ps)
     - TNS (ps)
   * - 1_synth
     - 117 s
     -
     -
   * - 3_1_place_global
     - 471 s
     - -110.8
     -
   * - 3_2_place_repair
     - 203 s
     - -76.7
     - -4,386
   * - 3_3_place_detail
     - 25 s
     - -44.5
     - -1,038

The mean update was restructured in the RTL (the gain shift applied to the mean and the sum ahead of one carry-save tree, and the clamp decided beside the final add), and a second setup repair was added after detailed placement because legalisation lost 5 ps. Run 5 gives the result.
