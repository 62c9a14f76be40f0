=====================================================================
make signoff run 9: tile flow run 18, top flow run 18, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 4914a1f (the second ECO round of commit c14de8c, which reads the extraction before the SDC and repairs the lane inputs' hold last, with that round's APB output pads and the electrical stage after it), on a fresh clone with an empty build folder, at 8 threads for both levels' flows. It started at 20:38 (2026-12-22) and closed at 00:51 (2026-12-23) with ``make signoff: every part passed``, 4 h 14 min in all. No committed file of the clone was changed while it ran. Top ECO trials 11 and 12 and a CI run shared the machine with its first two hours.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 18
     - top flow run 18
   * - synthesis
     - 66 s, 55,568 cells
     - 22 s, 24,249 cells
   * - placement
     - 319 s global, 104 s repair, detail and scan
     - 416 s global, 135 s repair, detail and scan
   * - clock tree and repair
     - 185 s
     - 246 s and 248 s
   * - global route
     - 66 s
     - 135 s
   * - detailed route
     - 926 s, 9.0 GB peak, 0 markers
     - 1,303 s, 0 markers
   * - first post-route ECO round
     - none
     - 1,747 s: 37 balance buffers at the event port registers (673.2 to 695.2 ps at SS against a mean of 685.8 ps), 13 APB outputs padded; func setup +5.3 ps at SS in its session; 0 markers after routing again
   * - second post-route ECO round
     - none
     - 1,641 s: 7 APB outputs padded (their worst hold at FF in either mode from +5.2 to +22.9 ps in the session), 1,902 clock tree cells held at their masters, none changed; lane inputs' hold at FF +1.9 ps before their repair and +4.1 ps after (22 cells); func setup +23.3 ps at SS in its session; 71 instances changed; 0 markers after routing again
   * - electrical stage
     - none
     - 853 s: 3 drivers within 10% of their slew limit and 1 of its capacitance limit (``_31794_/Y``) on the flow's extraction of the second round's routing; 6 buffers on 3 nets, 9 nets routed again and every other net kept; 0 markers
   * - final
     - 69 s
     - 141 s

The tile's final database and the top's first-round database equal make signoff run 8's byte for byte, and the top's database after the electrical stage equals top ECO trial 12's, since their inputs and thread counts are the same.

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record``: SIGNOFF PASS, 27 checks passed, with run 8's figures (setup +8.3 ps at SS, hold +10.3 ps func FF and +6.9 ps shift FF, 19.17 mW, cell area 7,895.6 um2).

``signoff run signoff/trg_top.toml --record``, 23:12 to 23:56: SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults, record; the record check wrote its 17 figures to runs/signoff.csv). Every item of its slack, electrical, clocks, ir and power checks equals top ECO trial 12's.

.. list-table::
   :header-rows: 1

   * - item, top
     - top flow run 18 (make signoff run 9)
     - top flow run 17 (make signoff run 8)
   * - setup/func/SS
     - +18.5 ps (``u_tile7/sts_threshold[22]`` into ``status_data[88]_reg``, a status path); lane inputs +52.9 ps (``u_tile2/smp_data[19]``)
     - +18.2 ps; lane inputs +54.6 ps at SS
   * - hold, func
     - +26.9 ps (SS), +18.6 ps (TT), +2.7 ps (FF, ``lane4_data[51]`` into ``u_tile4/smp_data[51]``)
     - +23.3, +15.4 and -1.2 ps (11 lane inputs of tiles 4 and 5)
   * - APB outputs' hold at FF
     - func +28.8 ps, shift +24.0 ps (``apb_pready``)
     - shift +15.4 ps (``apb_prdata[21]``)
   * - shift
     - setup +40.1 ps at SS; hold +26.9 ps (SS), +18.6 ps (TT), +9.1 ps (FF)
     - setup +42.8 ps; hold +9.1 ps at FF
   * - electrical
     - pass: slew 287.7 ps of 320 ps, capacitance 19.15 fF of 23.04 fF, every port buffered
     - pass: 288.1 ps, 19.18 fF
   * - clocks
     - pass: event port registers within 17.8 ps of the mean at SS and 16.4 ps at FF (limit 45.15 ps), shift 233.6 ps at SS (limit 250 ps), clock slew 53.3 ps
     - pass: 17.4 and 17.9 ps, shift 228.1 ps
   * - ir, power
     - VDD 0.91% (in tile 7), VSS 0.64%; 164.3 mW
     - 0.91% and 0.64%; 164.25 mW
   * - DRC, LVS, routing, crossings, equivalence, bench, coverage, mutants
     - pass
     - pass

Project checks
==============
``make -k -j 4 checks check-faults`` after the top's sign-off, 23:56 to 00:51, and the four-state runs beside the tile's sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat``, six sessions)
     - PASS in all six. func SS: setup +8.4 ps, hold +26.9 ps; func TT: setup +163.6 ps, hold +13.7 ps; func FF: hold +3.3 ps; shift SS: setup +40.1 ps, hold +26.9 ps; shift TT: hold +18.6 ps; shift FF: hold +7.6 ps (run 8: -1.6 ps on ``apb_prdata[21]``)
   * - scan shift, tile
     - PASS: 8 chains of 461, 930 shifts, 3,688 cells, 0 errors
   * - scan shift, top
     - PASS: 80 chains of 320 to 461 on 4 shift phases, 930 shifts, 34,649 cells checked, 0 errors, every bit out, every tile clock pin on its phase, no tile clock edge before its first phase edge
   * - SLVT share
     - PASS: tile 0.94% (582 of 62,137), top 0.49% (247 of 49,954, the tiles left out)
   * - clock reports
     - tiles' clock pins 533.9 to 554.2 ps at SS (spread 20.3 ps) and 339.7 to 361.4 ps at FF (21.7 ps); the tile's own tree 173.2 to 193.6 ps at SS
   * - idle power
     - PASS: armed 298.2 mW, idle 17.18 mW, 5.8% (limit 15%)
   * - IR maps, tile
     - PASS: func 0.31% (VDD) and 0.41% (VSS) at 36.17 mW, 0.38% and 0.51% at 1.25 times; shift 0.06% and 0.08% at 7.47 mW
   * - IR maps, top
     - PASS: func 0.57% and 0.72% at 297.98 mW, 0.71% and 0.90% at 1.25 times; shift 0.34% and 0.32% at 71.55 mW, 0.43% and 0.40% at 1.25 times its own load; ``make ir-pictures`` afterwards: 1.79% and 1.69% with the shift map scaled to 1.25 times the functional load
   * - four-state run
     - PASS: no unknown output in 583 sample cycles after reset; its ``--fault`` form fails (370 cycles with an unknown output)
   * - ``check-faults``
     - each of the 10 own checks fails on its bad input

signoff/pending is empty after this run.

Release bars
============

After the run, at commit 8f621a3 (this record's figures, no design change), ``signoff run --release`` ran on the run's databases with a folder of its own for each level, beside a CI run:

- ``signoff run -j 4 --release --out build/signoff/release_tile signoff/trg_tile.toml``, 00:54 to 01:25: SIGNOFF PASS, 28 checks passed, the record among them (compared with this run's figures).
- ``signoff run -j 8 --release --out build/signoff/release_top signoff/trg_top.toml``, from 00:54: it had passed 21 checks, none failed, and was still running when commit 051923c was made; it was stopped before it ended and has no verdict.
- ``signoff run -j 8 --release --out build/signoff/release_top2 signoff/trg_top.toml``, at commit 051923c (no design or flow change since 4914a1f) on the same databases, alone on the machine, 02:09 to 02:55 on 2026-12-23: SIGNOFF PASS, 30 checks passed, the record among them (19 of 19 items); not applicable: frozen, antenna, rebuilt, faults. Its DRC deck ran on 311 of the die's 1,554 windows.

Integration figures
===================

On the same build folder, ``make integration-figures INTEGRATION_TILE_VIEWS=build/trg_tile/views`` (nine OpenROAD sessions, one a level, mode and corner) and ``scripts/integration_slacks.py build/signoff/trg_top`` gave the measured figures of Tartan-TRG integration. Excerpt:

.. code-block:: text

   integration: func/SS/smp_clk/reference 688.9 evt_data[119]_reg/CLK
   integration: func/SS/smp_clk/tile_pins 533.9 554.2 8
   integration: func/FF/smp_clk/tile_pins 339.7 361.4 8
   integration: func/SS/apb_pclk/reference 558.7 cfg_term_mask[971]_reg/CLK
   integration: func/SS/scan_en/last_pin 7313.0 lane[7].u_registers.marker[3].u_high.u_gate.u_cell/SE
   integration: shift/SS/shift_clk0/reference_offset 365.1
   integration: func/hold/lane_inputs 2.7 FF u_tile4/smp_data[51] lane4_data[51]
   integration: shift/hold/scan_inputs 10.3 FF u_tile0/scan_in[6] scan_in[6]
