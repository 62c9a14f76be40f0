=============================================================
Top ECO trial 11: electrical limits after the second routing
=============================================================

Input
=====

Top ECO trial 9's routed database after the second ECO round (``5_4_eco_final.odb``, from make signoff run 8's first-round database and commit c14de8c), copied to a build folder of its own. The flow's extraction of it (``extract.tcl``) and the new stage ``eco_electrical.tcl`` of commit 4914a1f ran on it at 8 threads; a session of the same kind as the ECO rounds (both modes, both corners, the stage's extraction read before the SDC) then read the stage's own extraction. Neither the final stage, the layout stream nor sign-off ran on this trial.

Change
======

Trial 9's sign-off failed electrical on one pin, ``_31794_/Y`` (AOI21x1) at 23.11 fF against its limit of 23.04 fF at FF, after the second round had routed every net again (runs/top_eco_trial_9.rst). Stage 5_5_eco_electrical now follows that round:

- it reads the round's own routing and the flow's extraction of it, with both modes in its session;
- ``repair_design`` with 10% margins on slew and capacitance, in both modes, with ``test_mode``'s case analysis lifted, sizes or buffers every driver within 10% of a limit; the repair plans its buffers on 0.30 fF/um;
- only the changed cells are legalised, and only the nets whose pins or cells changed lose their wires (incremental global route, then detailed route); every other net keeps its wires, and with them the extraction that the check read;
- with no change, the database passes unchanged; with DRC markers after routing, the stage stops.

Result
======

.. list-table::
   :header-rows: 1

   * - item
     - before the stage (trial 9's routing)
     - after the stage
   * - drivers within 10% of a limit
     - 4 on slew, 1 on capacitance (flow's extraction)
     - none: worst slew 286.4 ps of 320 ps (``_30173_/A1``), worst load 19.12 fF of 23.04 fF (``_30497_/Y``)
   * - ``_31794_/Y``
     - 21.7 fF (flow), 23.11 fF (sign-off, trial 9)
     - 4.7 fF, into a BUFx2 21 um away
   * - changes
     - 
     - 8 buffers on 4 nets; 12 nets routed again, every other net kept
   * - routing
     - 0 markers
     - 0 markers
   * - slack in the session (func SS setup; FF hold; shift FF hold)
     - +23.3 ps, +3.7 ps, +7.8 ps (sign-off of trial 9)
     - +23.7 ps, +3.7 ps, +7.5 ps (flow's extraction)

The stage took 14 min (13.1 GB peak), of which detailed routing took about 7. Sign-off did not run on this trial: top ECO trial 12 runs the whole of commit 4914a1f's second round and this stage on make signoff run 8's first-round database, through sign-off.
