=====================================================================
top ECO trials 7 and 8: the tiles' clock pins after the second round
=====================================================================

Both trials ran the second post-route ECO round (``flow/trg_top/eco_final.tcl``) on the first round's routed database and extraction of make signoff run 5 (top flow run 16), at 4 threads, outside the make target. The tiles' clock pin arrivals, the worst paths and the cell masters were read with OpenSTA and odb queries in OpenROAD sessions on the stage databases and the flow's own extraction; those query scripts are not part of the repository. Neither trial went through the top's sign-off.

Cause
=====

In make signoff run 5 the top's sign-off read setup -5.6 ps at SS and hold -4.5 ps at FF, where the first ECO round had left the eight tiles' clock pins within about 20 ps of each other. The arrivals at the tiles' ``clk`` pins on the flow's extraction of each stage:

.. list-table::
   :header-rows: 1

   * - database of run 5
     - arrival at SS, tiles 0 to 7 (ps)
     - spread SS
     - spread FF
     - worst setup SS / hold FF
   * - route stage (before the ECO rounds)
     - 
     - 49.0 ps
     - 46.2 ps
     - 
   * - first ECO round
     - 549.4, 538.4, 534.4, 543.5, 554.4, 547.1, 545.7, 548.5
     - 20.0 ps
     - 21.2 ps
     - -29.8 ps / +6.1 ps (before the second round's repairs)
   * - final
     - 556.3, 546.2, 542.4, 549.9, 517.5, 507.6, 505.9, 509.1
     - 50.4 ps
     - 30.5 ps
     - -5.6 ps / -4.5 ps (equal to sign-off)

Tiles 4 to 7 arrived about 38 ps earlier after the second round. Two changes of that round could do it: its reroute of every net, clock nets included, and its repairs.

Top ECO trial 7: clock wires kept
=================================

Commit 708b9c7 keeps the wires of every clock net whose pins and cells the round left as they were (1,898 nets kept). The final database read a spread of 48.9 ps at SS and 29.4 ps at FF, setup -5.0 ps at SS (``u_tile3/evt_hit[2]`` into ``lane[3].u_capture.a_first[4]_reg``: launch 4.3 ps later and capture 10.2 ps earlier than on the first round's database, and 7.6 ps more data delay from a NAND3x1 whose load rose from 15.4 fF to 17.3 fF) and hold -1.4 ps at FF. Rerouting was not the cause.

Tracing the sample clock from its port to tile 4 stage by stage on the two databases gave the cause: the round's setup repair had resized the shared trunk, ``port_buffer_smp_clk`` from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, ``clock_smp_root`` from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL and ``clock_smp_half1`` to its SLVT master. The first round changes the master of none of the 1,825 clock tree cells (route stage against first round).

Top ECO trial 8: clock cells held
=================================

The round as committed in e08479a: every instance outside the tiles that drives a clock net is marked dont_touch before the repairs and released after them, and a master that changed stops the run. The round held 1,902 cells, changed 38 others, read func setup +23.3 ps at SS in its own view after the repairs, kept the wires of all 1,905 clock nets and ended with 0 violations after detailed routing. The machine stopped before the final stage, so the final database's clock pins and sign-off were not read; make signoff run 7 is the first full run with this round.
