=====================================================================
make signoff run 8: tile flow run 17, top flow run 17, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 77ccfca (the second ECO round of commit e08479a, which holds the clock tree cells at their masters), on a fresh clone with an empty build folder, at 8 threads for both levels' flows and 6 cores for the tile's sign-off beside the top's flow. It started at 14:51 (2026-12-22) and closed at 18:42 with ``make signoff: failed: trg_top checks``. No committed file of the clone was changed while it ran. A clean clone of the same commit passed ``.ci/run`` beside it (8 steps, 15:44 to 16:09, at a lower priority).

The machine ran each stage in 0.6 to 1.3 times its time in make signoff run 5, and the whole target took 3 h 51 min.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 17
     - top flow run 17
   * - synthesis
     - 58 s, 55,568 cells
     - 25 s, 24,249 cells
   * - placement
     - 242 s global, 82 s repair, detail and scan
     - 321 s global, 167 s repair, detail and scan
   * - clock tree and repair
     - 146 s
     - 220 s and 302 s
   * - global route
     - 67 s
     - 156 s
   * - detailed route
     - 887 s, 9.3 GB peak, 0 markers
     - 1,244 s, 0 markers
   * - first post-route ECO round
     - none
     - 1,717 s: tiles' clock pins from 394.1 to 443.1 ps to 529.9 to 552.7 ps at SS against a target of 542.8 ps (40 BUFx4), event port registers at 673.2 to 695.2 ps against a mean of 685.8 ps (37), 13 APB outputs padded; func setup +5.3 ps at SS in its session; 0 markers after routing again
   * - second post-route ECO round
     - none
     - 1,566 s: 1,902 clock tree cells held at their masters through the repairs, none changed; func setup +23.3 ps at SS in its session with the lane inputs left out; 0 markers after routing again
   * - final
     - 80 s
     - 113 s

Every figure of the tile and of the top's first ECO round equals make signoff run 5's, since their inputs and thread counts are unchanged.

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record``: SIGNOFF PASS, 27 checks passed, with run 5's figures (setup +8.3 ps at SS, hold +10.3 ps func FF and +6.9 ps shift FF, 19.17 mW, cell area 7,895.6 um2).

``signoff run signoff/trg_top.toml --record``, 17:03 to 17:49: SIGNOFF FAIL, 28 checks passed, slack failed (not applicable: frozen, antenna, rebuilt, faults, record).

.. code-block:: text

   fail hold/func/FF: -0.001224 ns (at least 0), lane5_data[47] to u_tile5/smp_data[47]; 11 of 17039 endpoints miss, by 0.006092 ns in all

.. list-table::
   :header-rows: 1

   * - item, top
     - top flow run 17 (make signoff run 8)
     - top flow run 16 (make signoff run 5)
   * - setup/func/SS
     - +18.2 ps (``u_tile3/evt_hit[2]`` into ``lane[3].u_capture.a_first[1]_reg``); status paths +20.7 ps; lane inputs +54.6 ps (``u_tile2/smp_data[19]``)
     - -5.6 ps on the same class
   * - hold, func
     - +23.3 ps (SS), +15.4 ps (TT), -1.2 ps (FF) on 11 lane inputs of tiles 4 and 5 (``lane5_data[47]`` into ``u_tile5/smp_data[47]``), 6.1 ps in all; ``u_tile1/rst_n`` met
     - +9.9, +8.9 and -4.5 ps (``u_tile1/rst_n``, 15 endpoints)
   * - shift
     - setup +42.8 ps; hold +23.3 ps (SS), +16.8 ps (TT), +9.1 ps (FF)
     - setup +26.7 ps; hold +10.5 ps at FF
   * - electrical
     - pass: slew 288.1 ps of 320 ps, capacitance 19.18 fF of 23.04 fF, every port buffered
     - pass: 288.9 ps, 19.2 fF
   * - clocks
     - pass: event port registers within 17.4 ps of the mean at SS and 17.9 ps at FF (limit 45.15 ps), shift 228.1 ps at SS (limit 250 ps), clock slew 53.2 ps
     - pass: 15.7 and 16.0 ps, shift 234.5 ps
   * - ir, power
     - VDD 0.91% (in tile 7), VSS 0.64%; 164.25 mW
     - 0.91% and 0.64%; 164.3 mW
   * - DRC, LVS, routing, crossings, equivalence, bench, coverage, mutants
     - pass
     - pass

The clock tree cells held their masters, and the tiles' clock pins spread over 21.1 ps at SS (533.1 to 554.2 ps) and 22.0 ps at FF (339.3 to 361.3 ps), against 50.4 ps and 30.5 ps in run 5, so func setup at SS is met again (+18.2 ps against -5.6 ps). The remaining miss is hold at FF on lane inputs of tiles 4 and 5, whose clock pins end latest at FF.

Cause of the lane input hold miss
=================================

The lane inputs' delays count from the register nearest the mean clock arrival, which the SDC picks (``at_mean_arrival``) from the timing at the moment it is read. Sign-off reads the extraction first and picks at each corner alone: ``evt_data[81]_reg`` at FF, whose clock arrives at 402.3 ps. The flow's ECO sessions read the SDC before the extraction. On run 8's final database:

.. list-table::
   :header-rows: 1

   * - session
     - reference of the lane inputs at FF
     - hold at FF, ``lane5_data[47]`` into ``u_tile5/smp_data[47]``
   * - sign-off (FF alone, extraction first)
     - ``evt_data[81]_reg``, 402.3 ps
     - -1.2 ps
   * - FF alone, extraction first
     - ``evt_data[81]_reg``
     - -1.22 ps
   * - FF alone, SDC first
     - ``lane[7].u_capture.a_first[0]_reg``, 414.9 ps
     - +11.3 ps
   * - the ECO session (slow and fast, SDC first)
     - 423.3 ps
     - +19.8 ps
   * - the ECO session, extraction first
     - ``evt_data[59]_reg``
     - -2.7 ps

The second ECO round thus read the lane inputs' hold 21 ps better than sign-off and left them alone. A session of both corners picks one register for both, the one nearest both means: with the extraction read first it reads the lane inputs' hold at FF 1.5 ps below sign-off. On the first round's database that session read the worst func setup at SS, lane inputs included, at -33.8 ps, where the session that reads the SDC first read +0.5 ps and sign-off reads the lane inputs at +54.6 ps on the final database; the paths behind -33.8 ps were not read, and the round still keeps the lane inputs out of its setup repair. Commit c14de8c has the second round read the extraction first and repair the lane inputs' func hold last, at a margin of 4 ps (top ECO trial 9, runs/top_eco_trial_9.rst).

Project checks
==============

``make -k -j 4 checks check-faults`` after the top's sign-off, 17:49 to 18:42, and the four-state runs beside the tile's sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat``, six sessions)
     - FAIL. func SS: setup +8.4 ps, hold +23.3 ps; func TT: setup +163.7 ps, hold +12.9 ps; func FF: hold +0.9 ps; shift SS: setup +42.8 ps, hold +23.3 ps; shift TT: hold +14.7 ps; these five PASS. shift FF: hold -1.6 ps from ``apb_prdata[21]_reg`` to the output ``apb_prdata[21]`` (and -0.5 ps on ``apb_prdata[20]``), counted from ``u_tile1/sample0[461]_reg``, the register nearest the mean of ``shift_clk0`` over both levels, with 39.5 ps of reconvergence credit; the top's sign-off reads the same output at +15.4 ps from its own reference
   * - scan shift, tile
     - PASS: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors
   * - scan shift, top
     - PASS: 80 chains of 320 to 461 on 4 shift phases, 930 shifts, every bit out, every cell matched, every tile clock pin on its phase, no tile clock edge before its first phase edge
   * - SLVT share
     - PASS: tile 0.94% (582 of 62,137), top 0.48% (241 of 49,915, the tiles left out)
   * - clock reports
     - tiles' clock pins 533.1 to 554.2 ps at SS (spread 21.1 ps) and 339.3 to 361.3 ps at FF (22.0 ps); the tile's own tree 173.2 to 193.6 ps at SS
   * - idle power
     - PASS: armed 298.2 mW, idle 17.17 mW, 5.8% (limit 15%)
   * - IR maps, tile
     - PASS: func 0.31% (VDD) and 0.41% (VSS) at 36.17 mW, 0.38% and 0.51% at 1.25 times; shift 0.06% and 0.08% at 7.47 mW
   * - IR maps, top
     - PASS: func 0.57% and 0.72% at 297.97 mW, 0.71% and 0.90% at 1.25 times; shift 0.34% and 0.32% at 71.55 mW, 0.43% and 0.40% at 1.25 times its own load
   * - four-state run
     - PASS: no unknown output in 583 sample cycles after reset; its ``--fault`` form fails
   * - ``check-faults``
     - each of the 10 own checks fails on its bad input

The flat miss in shift mode is the class that the README lists under weaknesses: flat timing and the top's sign-off count the top's ports from different references. Here the flat reference is a tile register, and the APB read data outputs, which the first ECO round pads for hold in func mode only, lose it in shift mode. It was not repaired in this run.
