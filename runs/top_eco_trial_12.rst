===================================================================
Top ECO trial 12: APB output pads and the electrical stage, signed
===================================================================

Input
=====

The first ECO round's database and extraction of make signoff run 8 (top flow run 17, ``5_3_eco.odb`` and ``5_3_eco.spef``), with run 8's tile (its flow and its sign-off), copied to a build folder of its own. Commit 4914a1f's second round (``eco_final.tcl``), the flow's extraction of its routing, the new stage ``eco_electrical.tcl``, the final stage, the scan chain description and the layout stream ran on it at 8 threads, the flow's thread count, each stage by hand with make's own commands; then ``signoff run -j 8 signoff/trg_top.toml``, and flat timing in three of its six sessions with both levels' sign-off netlists and parasitics. The first round was not run again: its script and the session that it reads are the same as in run 8.

Change
======

Against top ECO trial 9 (commit c14de8c on the same database):

- the second round puts a hold cell (HB1xp67) before each APB output whose hold at FF reads under 30 ps in its session in either mode, before its repairs;
- stage 5_5_eco_electrical follows the round, on the flow's extraction of the round's routing: every driver within 10% of its slew or capacitance limit in either mode is buffered, and only the changed nets are routed again (top ECO trial 11).

Result
======

Flow:

- second round, 1,575 s: 7 APB outputs padded, their worst hold at FF in either mode from +5.2 to +22.9 ps in the session; lane inputs' hold at FF +1.9 ps before their repair and +4.1 ps after, 22 cells; func setup +23.3 ps at SS in the session; 71 instances new, resized or moved; 0 markers after routing again.
- electrical stage, 771 s: 3 slew and 1 capacitance within the margin (``_31794_/Y`` again among them), 6 buffers on 3 nets, 9 nets routed again with every other net kept, 0 markers; slack in the session unchanged by it (func SS setup +18.5 ps, FF hold +3.6 ps, shift FF hold +8.9 ps).

Sign-off, 21:12 to 22:08: SIGNOFF PASS, 30 checks passed (not applicable: frozen, antenna, rebuilt, faults).

.. list-table::
   :header-rows: 1

   * - item
     - top ECO trial 12
     - top ECO trial 9
   * - sign-off
     - PASS, 30 checks
     - FAIL: electrical, levels, record
   * - setup/func/SS
     - +18.5 ps (``u_tile7/sts_threshold[22]`` into ``status_data[88]_reg``)
     - +23.3 ps
   * - hold, func
     - +26.9 ps (SS), +18.6 ps (TT), +2.7 ps (FF, ``lane4_data[51]`` into ``u_tile4/smp_data[51]``)
     - +28.6, +19.0 and +3.7 ps
   * - shift
     - setup +40.1 ps at SS; hold +9.1 ps at FF
     - +42.2 ps; +7.8 ps
   * - APB outputs' hold at FF
     - shift +24.0 ps (``apb_pready``; ``apb_prdata[21]`` +25.8 ps), func +28.8 ps
     - shift +15.4 ps on ``apb_prdata[21]`` (run 8)
   * - electrical
     - PASS: capacitance 19.15 fF of 23.04 fF (``_30497_/Y``), slew 287.7 ps of 320 ps at SS
     - FAIL: ``_31794_/Y`` 23.11 fF of 23.04 fF
   * - power
     - 164.25 mW, the tiles counted with 19.17 mW each
     - 10.9 mW, no tile sign-off in its folder
   * - flat timing, shift FF
     - PASS: hold +7.6 ps, setup +437.7 ps
     - FAIL: hold -1.7 ps on ``apb_prdata[21]``
   * - flat timing, func FF
     - PASS: hold +3.3 ps
     - PASS: hold +3.1 ps
   * - flat timing, func SS
     - PASS: setup +8.4 ps, hold +26.9 ps
     - PASS: setup +8.4 ps, hold +28.6 ps

The func TT, shift SS and shift TT sessions, the scan shift simulation and the other project checks were not run on this trial. Make signoff run 9 runs commit 4914a1f from a clean clone.
