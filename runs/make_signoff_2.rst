=====================================================================
make signoff run 2: tile flow run 12, top flow run 13, both sign-offs
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder, at 8 threads for both levels' flows and 6 cores for the tile's sign-off beside the top's flow. The clone started at commit eefadcd and was brought forward, before any stage that the new commits change had run, to 6d8d81a (the merge registers found by their unescaped names, before the top's clock stage) and to e5231a9 (the APB output padding, before the top's ECO). The top's ECO was then stopped four minutes in, when its first clock balance put the tiles' pins about 40 ps later than the lane inputs need, the clone was brought to 1e302de, and ``make signoff`` was started again on the same build folder. Every stage is redone when the content of its inputs changes, so the tile and the top's stages before the ECO were kept, and the second start ran the tile's sign-off again, the top's ECO and everything after it. Every database therefore equals what a clean run of 1e302de gives at these thread counts.

A trial of the top's flow on tile flow run 11's views at 4 threads, from the same commits, ran beside it to its ECO (top ECO trial 2). Its routed top gave the same clock pin arrivals as this run's before the balance, and its ECO, with the first clock balance, routed with 0 markers.

Changes against top flow run 12
===============================

.. list-table::
   :header-rows: 1

   * - change
     - cause in run 12
     - effect in this run
   * - M8 straps at a sixth of the bump pitch (7.5 um)
     - IR maps with the tiles' load lumped at their straps' middles read 1.90% on VDD
     - see IR maps
   * - the merge's 42 T8 registers clocked about 70 ps late (3 BUFx4)
     - T7 to T8 from lane 0 at -51.8 ps: the own tree reached lane 0's T7 registers at 722.9 ps and the north merge at 623 to 651 ps at SS; the T8 registers' onward paths had at least 277.6 ps
     - see Sign-off
   * - the status holding register clocked about 125 ps late (6 BUFx4, was 7)
     - status hold at +0.3 ps (SS) in sign-off and -27.7 ps in flat timing, status setup +79.2 ps
     - see Sign-off and flat timing
   * - post-route clock balance: each tile's clock pin to the sample mean less the tile model's insertion less 5 ps, each event port register to the mean
     - tiles' pins 435.5 to 477.0 ps at SS, lane inputs -38.4 ps at tile 0 and -0.6 ps at tile 2; event port registers up to 54 ps before the mean
     - routed pins 374.7 to 443.5 ps at SS, 492.4 to 511.6 ps after 30 BUFx4, and event registers at 651.1 to 677.0 ps against a mean of 663.6 ps after 21 (the ECO's own session); lane inputs -1.5 ps, port register skew within its limit
   * - APB outputs whose FF hold reads under 30 ps in the ECO get a hold buffer
     - ``apb_prdata[10]`` at +18.4 ps in the flow and -2.5 ps in sign-off
     - 34 of 34 padded
   * - the ECO repairs shift hold in shift scenes after func
     - shift hold -15.4 ps at FF from the lane select
     - shift hold at FF -9.6 ps before and +10.0 ps after its repair (ECO's own session)
   * - placement and ECO repeaters planned on 0.27 fF/um, wires within 120 um
     - 5 slew pins (404.7 ps)
     - see Sign-off, electrical
   * - no scan chain ends on an arm, merge enable or status handshake register
     - lane 2's arm register ended chain 69 (crossings)
     - see Sign-off, crossings

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - tile flow run 12
     - top flow run 13
   * - synthesis
     - 97 s, 55,568 cells
     - 32 s, 24,249 cells
   * - placement
     - 541 s
     - 667 s, 8 scan chains of the top no longer ending on an arm register
   * - clock tree and repair
     - 246 s, 2,771 hold cells
     - 333 s and 412 s; 1,199 hold buffers (func) and 2,941 (shift)
   * - global route
     - 110 s, no overflow, 31.3% of the resource
     - 225 s, no overflow, 29.9% of the resource
   * - detailed route
     - 1,231 s, 0 markers
     - 1,707 s, 0 markers
   * - post-route ECO
     - none
     - 3,039 s: 51 balance buffers, 34 APB output hold buffers, 2,628 cells resized, 36 repair buffers, 180 hold buffers, 0 markers after routing again
   * - flow's own timing, extracted
     - setup +5.2 ps (SS), hold +13.0 ps (FF)
     - setup -18.2 ps (SS, lane inputs of tile 3 against the flow's own reference), hold +13.9 ps (FF)

Tile flow run 12 rebuilt tile flow run 11's database unchanged (the final databases compare equal).

Sign-off
========

``signoff run -j 6 signoff/trg_tile.toml --record`` (beside the top's ECO): SIGNOFF PASS, 26 checks passed. Func setup +4.0 ps at SS, hold +6.5 ps at FF; power 19.51 mW; the figures of tile flow run 11.

``signoff run signoff/trg_top.toml --record`` (60 minutes, all cores): SIGNOFF FAIL, 24 checks passed, among them drc, lvs, routing, ir, grid, power, equiv, gatesim, sdc, constrained, exceptions, levels and goals. crossings and clocks fail only on their pending rows of run 12, under which nothing fails any more, and which are removed. Open:

.. list-table::
   :header-rows: 1

   * - item
     - top flow run 13
     - top flow run 12
   * - setup/func/SS
     - -1.6 ps on 8 endpoints, 7.2 ps in all: T7 to T8 from lane 0 (``lane[0].u_capture.a_last[1]_reg`` to ``u_merge.a_last_north[3]_reg``) and lane inputs of tile 3 (``lane3_data[614]``, -1.5 ps) and tile 7 (-0.3 ps)
     - -51.8 ps (T7 to T8 from lane 0), lane inputs -38.4 ps
   * - hold/func/FF and hold/shift/FF
     - -1.9 ps on one endpoint, ``u_merge.t9_hit[12]_reg`` to ``evt_data[76]_reg``, whose clock the ECO delayed on nets that its session had no parasitics for
     - -2.5 ps (APB read data outputs), -15.4 ps in shift (lane select into the status holding register)
   * - setup/shift/SS
     - +17.0 ps
     - +99.7 ps
   * - electrical
     - no slew or capacitance pin over its limit; ``scan_out[0]`` to ``scan_out[7]``, driven straight by tile 0's pins beside their ports, have no port buffer
     - 5 slew pins (404.7 ps)
   * - clocks, port register skew at SS
     - pass: the event port registers within 16.4 ps of the sample mean at SS (limit 45.15 ps), 19.4 ps at FF; in shift mode 96.6 ps at SS (limit 250 ps, ``u_merge.a_last_north[6]_reg``)
     - 53.8 ps against 45.15 ps, 70 of 108 event registers over
   * - crossings
     - pass
     - lane 2's arm register ended a scan chain
   * - ir
     - pass: VDD 0.93% (6.49 mV, in tile 7), VSS 0.64% (4.49 mV, at a clock leaf in the spine), limit 1.8%, each tile at 19.51 mW
     - pass

Project checks
==============

Not obtained. The machine that ran this run was shut down while ``make checks`` was in its flat timing sessions, and its build folder went with it. The run has no figure for flat timing, the scan shift simulation of the final netlists, the SLVT share of the final netlists beyond the flow's own count (tile 0.93%, top 3.47%), idle power, the IR maps of both levels, the four-state run or ``check-faults``, and no closing line. ``make check-clock`` had finished: the tiles' clock pins at 492.0 to 516.1 ps at SS and 309.6 to 332.1 ps at FF.

Time
====

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - tile flow, synthesis to views
     - about 40 minutes (stages as in Flow)
   * - top flow, synthesis to detailed route
     - about 65 minutes beside the tile's sign-off
   * - top's post-route ECO and final stage
     - 3,039 s for the ECO
   * - top's sign-off
     - 60 minutes
   * - project checks
     - not finished (see Project checks)

The first start's ECO was stopped after four minutes (see the head of this record), so the wall-clock time from the empty build folder to the top's verdict is not a figure of one uninterrupted run.
