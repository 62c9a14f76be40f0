=================================================================
top ECO trial 5: hold from the tiles' outputs against flat timing
=================================================================

Flat timing (``scripts/checks/flat_timing.tcl``, both levels' sign-off netlists and parasitics) was run on the final database of top ECO trial 4, whose top's sign-off met every slack item. Then the second post-route ECO round was run again on the same input as trial 4, with one addition, at 4 threads (trial 4 ran at 8, so the two differ by more than the addition), followed by the final stage, ``signoff run signoff/trg_top.toml --only slack,electrical`` and flat timing at SS and FF in func mode. Neither database went through the other sign-off checks, and the addition is not in the flow.

Cause
=====

Flat timing of trial 4 read two misses that the top's sign-off passes:

.. list-table::
   :header-rows: 1

   * - item
     - flat timing, trial 4
     - top's sign-off, trial 4
   * - hold at FF, ``u_tile4/sts_mean[42]`` into ``status_data[44]_reg``
     - -4.1 ps
     - +9.9 ps
   * - setup at SS, lane inputs (``lane1_data[614]`` into ``u_tile1/sample0[614]_reg``)
     - -15.2 ps
     - +10.0 ps
   * - hold at FF, lane inputs
     - +38.7 ps
     - +47.6 ps

On the hold path the tile's pin switches 14.4 ps earlier in flat timing than in the top's sign-off, which reads the tile's FF timing model. The tile alone at FF, in OpenSTA with its sign-off netlist and parasitics and the model's own SDC, gives 185.5 ps from ``clk`` to ``sts_mean[42]`` on the shortest path (rising output) and 200.1 ps on the longest (falling output); the model's arcs give 202.6 ps (rise) and 205.2 ps (fall) at 4 fF. Each arc of the model thus carries the tile's latest path, so that hold from a tile output reads 15 to 20 ps optimistic at the top. The flow's and sign-off's tile parasitics gave the same paths.

Change
======

Before the round's repairs, the session derates the tiles' delay arcs at 0.87 early (in place of 0.95) in both modes, which counts the model's clock-to-output arcs at the tile's shortest path (0.95 x 185.5 / 202.6). Setup is untouched, since a late derate does not change.

Result
======

The round inserted 57 hold buffers (33 in trial 4); 0 router markers.

.. list-table::
   :header-rows: 1

   * - item
     - trial 5
     - trial 4
   * - top's sign-off, setup/func/SS
     - +2.6 ps (``u_tile7/sts_threshold[14]`` to ``status_data[80]_reg``)
     - +8.0 ps
   * - top's sign-off, hold, worst corner and mode
     - +9.1 ps (FF)
     - +8.9 ps (FF)
   * - top's sign-off, setup/shift/SS
     - +11.4 ps
     - +20.1 ps
   * - flat timing, func FF hold
     - +9.1 ps (status paths +14.0 ps), PASS
     - -4.1 ps
   * - flat timing, func SS setup
     - -15.5 ps on the lane inputs of tile 1, status paths +8.8 ps
     - -15.2 ps

The derate closes the hold gap from the tiles' outputs. The status setup lost 5 ps to the new hold buffers and stays met. The lane inputs are still open in flat timing: their hold at FF has 37.3 ps in flat timing, so the tile's lane input hold budget could give up padding whose delay at SS is larger than at FF. That needs a tile rerun and was not tried.

Top ECO trial 6
===============

The round as committed in 5d5f94a, with the derate in the flow, was run again on the same input at 8 threads, the flow's thread count, followed by the final stage and ``signoff run signoff/trg_top.toml --only slack,electrical``. Its database after the round equals trial 5's byte for byte, and so do its 57 hold buffers and sign-off figures (setup +2.6 ps at SS, hold +9.1 ps at FF, shift setup +11.4 ps).
