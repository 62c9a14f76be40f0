=======================================================
Top clock trial 4: T7, T8 and status registers delayed
=======================================================

The top's flow of the commit after make signoff run 2 (scan port buffers, the T7, T8 and status delay chains) was run from the scan stage to global route on the placement of top flow run 13, at 6 threads, on tile flow run 11's views (equal to tile flow run 12's). Both global routes were then read in one session each, with placement parasitics, at SS for setup and FF for hold, before any post-route balance of the tiles' clock pins.

Make signoff run 2 read T7 to T8 at -1.6 ps of setup at SS in sign-off. Its T8 registers were delayed by about 70 ps and its T7 registers not at all, while the post-route balance put the tiles 49 to 124 ps after the routed trunk, so the tiles' event paths into T7 fell to +15.9 ps. The trial delays T7 by two BUFx4, T8 by six and the status holding register by eight, so that what the tiles send moves with them.

The scan stage buffered 8 output ports driven by tile pins (``scan_out[0]`` to ``scan_out[7]``), and the scan chain description traced all 80 chains through them.

.. list-table::
   :header-rows: 1

   * - worst path at global route
     - make signoff run 2 (top flow run 13)
     - trial
   * - T7 to T8, setup at SS
     - -1.38 ps
     - +14.86 ps
   * - T7 to T8, hold at FF
     - +21.89 ps
     - +20.88 ps
   * - tiles to T7, setup at SS
     - +79.16 ps
     - +127.01 ps
   * - tiles to T7, hold at FF
     - +47.06 ps
     - +15.52 ps
   * - tiles to the status holding register, setup at SS
     - +77.93 ps
     - +84.40 ps
   * - tiles to the status holding register, hold at FF
     - +8.77 ps
     - +6.10 ps
   * - T8 to T9, setup at SS
     - +238.15 ps
     - +159.36 ps

The tiles' clock pins are not yet balanced at this stage in either column, and the post-route ECO then moves them by about 45 ps more than in run 2, which takes about that from the tiles' paths into T7 and the status register and adds it to their hold. The trial stopped at global route; nothing after it was run.
