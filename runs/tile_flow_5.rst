=========================================
Tile flow run 5: TERMS 3, setup met
=========================================

The tile at TERMS 3 with the restructured mean update, through detailed placement at SS with ideal clocks, scan flip-flops swapped in (not stitched), 5% derates and 27 ps of setup uncertainty. It is the placed tile from which the top's abstract was written.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - 1_synth
     - 192 s
     - 55,568 cells, 3,688 flip-flops, 6,902 um2; all 96 threshold-copy bits kept
   * - 2_floorplan
     - 76 s
     - 7,170 um2 with scan flip-flops; core 101.03 x 131.22 um (aspect 1.30), die 103.23 x 133.55 um, 54.1%; 1,948 taps and end caps; 769 west and 676 east pins on M4
   * - 3_1_place_global
     - 657 s
     - WNS -21.1 ps, TNS -369 ps
   * - 3_2_place_repair
     - 84 s
     - WNS +1.3 ps, TNS 0
   * - 3_3_place_detail
     - 49 s
     - WNS 0.0 ps, TNS 0, hold -7.9 ps with an ideal clock

The placed tile holds 57,629 cells and 1,948 taps at 56.1% of the core, 84 of them SLVT (0.1%). The worst paths are still the mean update, now met. Without placement parasitics the same path reads 78.6 ps of slack::

    Startpoint: sts_mean[46]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: sts_mean[41]_reg (rising edge-triggered flip-flop clocked by clk)
       2   58.3   58.3 ^ sts_mean[46]_reg/QN (SDFHx1_ASAP7_75t_L)
       ...   28 gates: gain shift, carry-save tree, prefix adder, clamp
       1   13.9  767.9 ^ sts_mean[41]_reg/D (SDFHx1_ASAP7_75t_L)
             -29.5  846.5   library setup time

The configuration inputs, bounded to two periods, keep 473 ps of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (TERMS 4)
     - run 5 (TERMS 3)
   * - cells at synthesis
     - 56,406
     - 55,568
   * - flip-flops
     - 3,697
     - 3,688
   * - WNS at SS after detailed placement
     - -44.5 ps
     - 0.0 ps
   * - TNS
     - -1,038 ps
     - 0

The tile stays 2.06 times the planned 27,000 cells, so its outline is about 101 x 131 um against the planned 74 x 96 um. Hold was not repaired, since the clock is ideal.
