=====================================================
top ECO trial 3: second ECO round on run 3's routing
=====================================================

The second post-route ECO round (``flow/trg_top/eco_final.tcl``, stage 5_4_eco_final) on the routed database of top flow run 14 (make signoff run 3) after its first round, with that database's own extraction (``flow/trg_top/extract.tcl``), at 8 threads, in a separate build folder. The final stage and ``signoff run signoff/trg_top.toml --only slack,electrical`` followed on each attempt that routed. The other sign-off checks were not run on these databases.

Cause
=====

Sign-off of run 3 read three classes (runs/make_signoff_3.rst, Diagnosis): status setup at SS, -37.0 ps, through a weak BUFx2 on 30 fF and the HB cells that the clock stage put at the holding register's D pins for the lane select's hold in shift mode; event register hold, -9.7 ps, behind the first round's balance buffers, which its session timed without parasitics; and shift setup, -12.5 ps, on the bound from lane 7's arm synchroniser into its T7 registers, which the first round does not repair.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - what the round did
     - outcome
   * - 1
     - setup repair with the hold cells under dont_touch
     - stopped before any change: RSZ-0074, the resizer's incremental global route found a route to 1 of the 11 pins of a placement buffer's net; a fresh global route first did not help, and without the dont_touch the repair ran (attempt 2), so the dont_touch is taken as the cause, which was not traced further
   * - 2
     - setup repair by sizing only (no buffer removed, 20 ps margin), hold in func mode, hold and setup in shift mode, hold again; routed again
     - before routing: status +3.2 ps, shift bound +11.3 ps, event hold +10.4 ps. Sign-off after routing: setup at SS -12.5 ps on 5 status endpoints (``u_tile0/sts_mean[26]`` to ``status_data[28]_reg``), every hold met (+7.8 ps at FF), shift setup +14.9 ps, lane inputs +150.8 ps at TT; the routing moved the status paths by about 16 ps
   * - 3
     - as 2, and first the 39 hold cells that drove the holding register's D pins alone removed and the lane select's hold put on the select registers' outputs (one BUFx2 each: hold from the select at FF from +3.9 to +13.2 ps, its func bound from 219.6 to 197.2 ps); before the hold cells moved, the incremental route of a net that lost its buffer stopped with GRT-0703, so the fresh global route follows the move
     - before routing: status still +3.7 ps, since the setup repair spent its 1,200 iterations on the lane inputs, which the flow reads about 33 ps below sign-off; stopped
   * - 4
     - as 3, with the lane inputs left out of the setup repair in that session
     - see Result

Result
======

Attempt 4 (2,039 s for the round, 171 s for the final stage, at 8 threads): 39 hold cells removed, one BUFx2 on each lane select output, 26 cells resized, 31 hold buffers; 0 router markers. Before routing its session read func setup +21.1 ps at SS with the lane inputs left out (status +28.7 ps), shift setup +20.6 ps and hold +10.0 ps at FF in both modes.

``signoff run --only slack,electrical`` on its final database:

.. list-table::
   :header-rows: 1

   * - item
     - attempt 4
     - top flow run 14 (make signoff run 3)
   * - setup/func/SS
     - -11.1 ps on 4 endpoints, 22.4 ps in all: ``u_tile0/sts_mean[27]`` to ``status_data[29]_reg`` (-11.1 ps), ``u_tile3/evt_hit[1]`` to ``lane[3].u_capture.a_last[4]_reg`` (-6.9 ps), tile 0 to ``status_data[79]_reg`` (-3.7 ps), tile 3 to lane 3's T7 (-0.6 ps); lane inputs +11.6 ps
     - -37.0 ps on 11 endpoints
   * - hold/func/FF
     - -2.3 ps on one endpoint, ``lane[3].u_restart.restart_reg`` to ``u_tile3/rst_n``
     - -8.9 ps on three event registers
   * - hold at SS and TT, both modes; hold/shift/FF
     - pass, +5.3 ps at worst (FF, shift)
     - -9.7 ps at worst
   * - setup/shift/SS
     - pass, +23.2 ps
     - -12.5 ps
   * - electrical
     - every item passes; the check fails only on the pending row of run 2
     - the same

The status path of the worst endpoint leaves tile 0's pin at 611.3 ps, behind the seven balance buffers of the first round, and runs through three BUFx3 placement buffers with under 1 fF between them, which a round that removes no buffer keeps. Its session read the status paths at +28.7 ps before routing: routing every net again, the clock nets among them, moved them by about 40 ps, where attempt 2 moved them by about 16 ps. The next step is a routing of the changed nets only, with the clock wires kept, and the lane select's shift hold placed on the select outputs by the clock stage itself.
