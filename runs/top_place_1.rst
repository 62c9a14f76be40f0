==============================
Top placement run 1
==============================

The top's first floorplan and placement, with eight copies of the abstract of the placed tile (flow run 5, views from its clock tree trial), at SS in func mode with ideal clocks, 5% derates, the locked uncertainty and scan flip-flops swapped in (not stitched).

Floorplan
=========

The die follows from the tile's real outline of 103.226 x 133.546 um, not the planned 74 x 96 um:

.. list-table::
   :header-rows: 1

   * - direction
     - derivation
     - um
   * - width
     - 1.08 margin + 3.024 strip + 103.226 tile + 12.010 spine + 1.08 margin
     - 120.42
   * - height
     - 1.08 + 0.072 + 8 x 133.546 tiles + 6 x 4.118 channels + 8.150 centre channel + 0.032 + 1.08
     - 1,103.49

Tile origins are snapped to 0.192 um so that the tiles' pins stay on the top's M4 and M6 tracks. Each lane's 769 input buffers need 56.1 um2 in 302 um2 of strip rows, 19% at the placement density of 0.60, so the 3 um strip holds them. The north pins sit over the spine on M5 and M7, since the tiles block M1 to M6.

Placement
=========

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - utilisation with taps
   * - input strip
     - 6,152 lane buffers
     - 25.5%
   * - channels
     - 496
     - 2.8%
   * - spine
     - 27,216
     - 34.1%

::

    worst slack max -476.6
    tns max -19875.4
    worst slack min 34.3

.. list-table::
   :header-rows: 1

   * - path group
     - WNS (ps)
     - failing endpoints
   * - smp_clk
     - +32.6
     - 0
   * - apb_pclk
     - +2,742.7
     - 0
   * - test_clk
     - +1,101.3
     - 0
   * - path delay
     - -476.6
     - 287

Every failing endpoint is a tile's configuration pin::

    Startpoint: cfg_gain[31]_reg (rising edge-triggered flip-flop clocked by apb_pclk)
    Endpoint: u_tile7 (rising edge-triggered flip-flop clocked by smp_clk)
                   215.7   71.1  142.7 v u_tile7/cfg_gain[3] (trg_tile)
                          903.0  903.0   max_delay
                        -1236.9 -333.9   library setup time

The top bounds the configuration crossing to one sample period at the tile's pin, while the tile's timing model carries the tile's own internal bound on those pins as a setup time of up to 1.24 ns. The two budgets were written for a split of the crossing, so the top's bound at the pin has to include the tile's share (903 + 1,806 ps), or the tile's configuration inputs have to be modelled as asynchronous static inputs. This is a constraint fault, not a placement one, and it remains open.

The first repair run stalled on ``scan_en``, which is constant in func mode and so was left with 5,738 loads on one net. Placement repair now lifts its case analysis around ``repair_design`` alone, since the shift enable needs its tree in shift mode anyway.

Not run: the top's clock tree, scan stitching, routing, the IR analysis (M8 and M9 have no resistance in the platform until set_layer_rc) and a DRC of the grid's cut pitches.
