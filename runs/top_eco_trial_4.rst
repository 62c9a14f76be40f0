=========================================================================
top ECO trial 4: placement buffer removal in the second post-route round
=========================================================================

The second post-route ECO round (``flow/trg_top/eco_final.tcl``, stage 5_4_eco_final) as committed after top ECO trial 3, with one addition, on the same routed database of top flow run 14 (make signoff run 3) after its first round and that database's own extraction, at 8 threads, in a separate build folder. The final stage and ``signoff run signoff/trg_top.toml --only slack,electrical`` followed. The other sign-off checks were not run on this database; make signoff run 4 runs them on its own rebuild.

Cause
=====

In top ECO trial 3 (attempt 4) sign-off read setup at SS -11.1 ps from tile 0 into the status holding register and -6.9 ps from tile 3 into lane 3's T7 registers, and hold at FF -2.3 ps on one tile reset pin. Both setup paths run through placement buffers that drive a single pin beside them:

.. list-table::
   :header-rows: 1

   * - path (trial 3, sign-off at SS)
     - placement buffers with one pin beside them
     - their delay
   * - ``u_tile0/sts_mean[27]`` to ``status_data[29]_reg``
     - ``place23461``, ``place23460`` (BUFx3, 0.8 fF each)
     - 45.7 ps
   * - ``u_tile3/evt_hit[1]`` to ``lane[3].u_capture.a_last[4]_reg``
     - ``place16637``, ``place16105``, ``place15921``, ``place15803`` (BUFx6f, 1.0 to 1.2 fF each)
     - 83.5 ps

The round's setup repair runs with ``-skip_buffer_removal``, so that the hold cells of the first round and the clock stage stay, and therefore keeps these buffers too.

Change
======

Before the global route of the round, every buffer named ``place*`` that drives exactly one pin within 5 um of it, with no port on its net, and lies on a setup path within 30 ps of its requirement at SS in func or shift mode, from a register or tile pin to a register of the top (not a tile pin), is removed with ``remove_buffers``. Hold cells are not placement buffers and are not touched; the hold repairs of both modes follow, as before.

Result
======

The six buffers of the table are gone from the final netlist of the trial. The round (2,158 s) removed 39 hold cells from the holding register's D pins and put one BUFx2 on each lane select output, as in trial 3, then removed 71 placement buffers, resized 5 cells (Vt) and inserted 33 hold buffers; 0 router markers; the final stage took 208 s. Before routing its session read func setup +23.5 ps at SS with the lane inputs left out (status +32.1 ps), shift setup +22.4 ps and hold +10.0 ps at FF in both modes.

``signoff run --only slack,electrical`` on its final database passes every slack and electrical item; slack fails only on the pending row trg_top:slack of run 3, under which nothing fails any more:

.. list-table::
   :header-rows: 1

   * - item
     - trial 4
     - trial 3 (attempt 4)
     - top flow run 14 (make signoff run 3)
   * - setup/func/SS, worst
     - +8.0 ps, ``lane[0].u_capture.a_last[6]_reg`` to ``u_merge.a_last_north[2]_reg`` (T7 to T8)
     - -11.1 ps
     - -37.0 ps
   * - status holding register, setup at SS
     - +30.9 ps
     - -11.1 ps
     - -37.0 ps
   * - T7 capture registers, setup at SS
     - +23.5 ps
     - -6.9 ps
     - no miss
   * - T7 to T8, setup at SS
     - +8.0 ps
     - +18.0 ps
     - no miss
   * - lane inputs, setup at SS
     - +10.0 ps
     - +11.6 ps
     - +10.9 ps
   * - hold, worst of SS, TT and FF in func mode
     - +8.9 ps (FF, ``u_merge.t8_b_any[1]_reg`` to ``evt_data[118]_reg/SI``)
     - -2.3 ps (FF)
     - -9.7 ps (TT)
   * - setup/shift/SS
     - +20.1 ps
     - +23.2 ps
     - -12.5 ps
   * - hold/shift, worst corner
     - +8.9 ps (FF)
     - +5.3 ps (FF)
     - -9.7 ps (TT)
   * - electrical
     - every item passes (slew 302.1 ps of 320 ps, 19.1 fF of 23.0 fF)
     - the same
     - the same

The T7 to T8 paths lost 10 ps against trial 3 through the routing of every net again, which the round still does; they keep +8.0 ps. The removal changes no hold cell, and the hold repairs after it left every hold check at +8.9 ps or more. The round times the nets that it changes with the wire load model of the library (EST-0027), since its session holds the extraction of the first round and no estimate; the lengths of those nets were not measured.
