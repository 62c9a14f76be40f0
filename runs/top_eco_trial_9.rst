==============================================================
Top ECO trial 9: the second ECO round with the lane input hold
==============================================================

Input
=====

The first ECO round's database and extraction of make signoff run 8 (top flow run 17, ``5_3_eco.odb`` and ``5_3_eco.spef``), copied to a build folder of its own. The second round of commit c14de8c ran on it at 8 threads, the flow's thread count, followed by the final stage and the layout stream (``make top-final top-gds``), and ``signoff run -j 8 signoff/trg_top.toml`` on the result. The first round was not run again: its script is unchanged, and the one change to the session that both rounds share, the extraction's read moved into a procedure, leaves the first round's order of reads as it was. Flat timing ran in three of its six sessions (func SS and FF, shift FF), with the tile's sign-off netlist and parasitics of run 8.

Change
======

Make signoff run 8 failed the top's slack on hold at FF, -1.2 ps on 11 lane inputs of tiles 4 and 5, which the second round's session read at +19.8 ps (runs/make_signoff_8.rst, Cause of the lane input hold miss). In commit c14de8c the round:

- reads the first round's extraction before the SDC, so that the port delays count from a register picked on extracted timing, as in sign-off;
- leaves the lane inputs out of its func hold repairs at 10 ps, and repairs them last at 4 ps: the session reads them 1.5 ps below sign-off, flat timing read them 1.2 ps below sign-off in make signoff run 5, and each hold cell there costs their setup at SS, whose window in flat timing is the narrowest.

Result
======

The round's session read the lane inputs' hold at FF at +1.9 ps before their repair and +4.1 ps after, with 22 cells added; it changed 61 instances in all (38 in run 8), and routing again left 0 markers.

.. list-table::
   :header-rows: 1

   * - item
     - top ECO trial 9
     - make signoff run 8
   * - sign-off, slack
     - PASS, 36 of 36
     - FAIL, hold/func/FF -1.2 ps on 11 endpoints
   * - setup/func/SS
     - +23.3 ps; lane inputs +52.8 ps
     - +18.2 ps; lane inputs +54.6 ps
   * - hold, func
     - +28.6 ps (SS), +19.0 ps (TT), +3.7 ps (FF, ``u_tile4/smp_data[51]``)
     - +23.3, +15.4 and -1.2 ps
   * - shift
     - setup +42.2 ps; hold +7.8 ps at FF
     - setup +42.8 ps; hold +9.1 ps at FF
   * - sign-off, electrical
     - FAIL: capacitance at FF in both modes, ``_31794_/Y`` 23.11 fF against 23.04 fF
     - PASS: 19.18 fF at worst
   * - flat timing, func FF
     - PASS: hold +3.1 ps
     - PASS: hold +0.9 ps

``_31794_`` is an AOI21x1 whose output drives one NOR3x1 input; the netlist around it is the same in both databases. The flow's extraction gives that net 13.3 fF after the first round's routing, 17.5 fF after run 8's second routing and 21.7 fF after this trial's. The second round routes every net again, and this net came back longer each time; the round's repairs run before that routing, on the first round's extraction, so nothing in the round sees the new length. A repair of the electrical limits at the start of the round would have left this net alone (13.3 fF, under 90% of its limit); a trial of it was stopped for that reason before it finished. The miss needs a check of the limits after the round's own routing, with a repair and a further routing of the nets that it changes; that was not tried.

Flat timing on this trial, three of its six sessions: func SS setup +8.4 ps and hold +28.6 ps, PASS; func FF hold +3.1 ps, PASS; shift FF hold -1.7 ps on ``apb_prdata[21]``, FAIL, the class of make signoff run 8 (runs/make_signoff_8.rst, Project checks). The func TT, shift SS and shift TT sessions, the scan shift simulation and the other project checks were not run on this trial.

The trial's sign-off, 18:28 to 19:28 beside make signoff run 8's project checks: SIGNOFF FAIL, 27 checks passed (slack, clocks, routing, DRC and LVS among them), failed electrical, levels and record. Levels and record fail because the trial's build folder holds no sign-off of the tile: sign-off found no run of the tile's own for its GDS, and without it counted no tile power (10.9 mW in all against 164.25 mW in run 8), which the record's comparison refused. For the same reason the trial's power and IR drop figures leave the tiles out and are not compared here. The electrical miss is the trial's own.
