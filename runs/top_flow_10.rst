=============================================
Top flow runs 8 to 10 and the post-route ECO
=============================================

The top was rebuilt from synthesis on the tile of tile flow run 9 with the constraint and flow changes below, which the extracted timing of top flow run 7 called for (runs/top_signoff_1.rst). Run 8 was stopped in detailed routing when the func SDC's scan inputs changed, and run 9 at global route when that change was found to count clock latency into the scan inputs' bound (-684.8 ps at the tree). Run 10 is the first complete run of this flow.

Constraints
===========

Each change was first timed on the routed top of run 7 with its extracted parasitics, with the tile's timing model, before any rebuild.

.. list-table::
   :header-rows: 1

   * - change
     - cause read from the paths
     - effect on run 7's routed top
   * - masks into T7 bounded to two sample periods
     - the route from ``a_mask[36]_reg`` to lane 7's T7 is longer than one period, and a T7 register that samples a changing mask is loaded twice more before T8 reads it
     - the 28 mask endpoints leave the func misses (-116.1 ps)
   * - shift mode: arm synchronisers and gate enables bounded to and from phase 0, no hold
     - they stay on ``smp_clk``, unrelated to the phases, and their shift-mode values reach no register
     - shift setup from -1,268.8 ps to met
   * - shift mode: ports of tiles 2 to 7 counted from each tile's clock pin
     - phases 1 to 3 reach no register outside the tiles, so the mean arrival had nothing to count and the ports were timed from the divider's output
     - lane input hold from -514.8 ps to about -80 ps
   * - shift mode: lane inputs not timed
     - every register that they reach is a scan flip-flop that takes its scan input while ``scan_en`` is 1 (769 SDFHx1 D pins a tile, tile flow run 9's netlist); the scan shift simulation now drives them at random
     - the remaining lane input misses leave the shift report
   * - func mode: scan inputs held as static inputs (bound 903 ps, no hold)
     - the limits give the scan ports no func budget, and sign-off's sdc check took their zero input delay with a hold check for a budget
     - sdc check, see below

With these, the only shift miss left on run 7's top was hold from the lane select into the status holding register (-250.5 ps at SS, 86 endpoints), which both shift on phase 0 while the holding register's clock runs 150 ps late.

Flow
====

* Placement repair gives each tie load its own tie cell (45 TIELO and 11 TIEHI in run 10), so the lane gates' test enables no longer share one tie net along the spine.
* After the tree: slew and capacitance repair with margins (810 buffers in run 10), a chain of five hold buffers after each of the three lane select registers, hold repair in func mode, then hold repair in shift mode in a session of its own with the shift SDC.
* Global route: slew and capacitance repair on global-route parasitics, rerouting the changed nets.
* Detailed route: nets named like the clock buffers that drive them are renamed with ``_net``. Extraction had taken 300 such nets' nodes for the buffers' pins, which left them partly unannotated in the flow's own timing.
* Post-route ECO (stage 5_3_eco): the routed database is extracted in a session of its own, since extraction drops the router's patches; then slew, capacitance, setup and hold are repaired on those parasitics at SS and FF, unchanged cells are locked while the new and resized ones are legalised, and the design is routed again on the guides of an incremental global route. Rerouting only the changed nets, tried on run 7, stopped on pins without access points (DRT-1231), and a second routing in the same session left 432 markers; a padding of one site around new cells crashed the legaliser inside the lane regions.
* The tile's hand-off views keep the scan ports' setup arcs, which the tile's func SDC drops, so that the top times scan_in setup into the tiles in shift mode and its func bound on the scan inputs binds.

Results
=======

The flow's own reports, on placement parasitics up to global route and on its own extraction after routing (SS setup and FF hold of smp_clk; the "path delay" group holds the bounded crossings):

.. list-table::
   :header-rows: 1

   * - stage of run 10
     - setup at SS, smp_clk
     - path delay group at SS
     - hold at FF, smp_clk / apb_pclk
   * - after the tree (4_cts)
     - +10.9 ps
     - -39.9 ps
     - +10.0 / +9.7 ps
   * - global route, 0 overflows, 28.0% of the resource
     - -7.3 ps
     - +57.5 ps
     - -0.1 / -13.3 ps
   * - detailed route, 0 markers (1,208 s at 8 threads), extracted
     - -30.6 ps
     - -86.5 ps
     - -9.2 / -41.3 ps
   * - after the ECO (955 cells new, resized or moved; 787 hold buffers; 0 markers; 1,467 s), extracted
     - -19.6 ps
     - -51.8 ps
     - -2.9 / -4.6 ps

Shift hold at the tree met with no repair (+48.1 ps at SS), the lane select delay having taken out the holding register's misses.

A second ECO round on run 10's database, outside the make flow and with margins of 25 ps for setup and 15 ps for hold, read -25.9 ps of setup at SS and +10.6 ps of hold at FF after its routing: the routing again moved the T7 to T8 paths by more than the margin.

Sign-off
========

``signoff run signoff/trg_top.toml --record`` on run 10 (1 hour 4 minutes at 10 cores, alone on the machine but for the project's scan shift, clock and power checks): SIGNOFF FAIL. 21 checks pass, among them drc (on 311 of the 1,554 windows that it draws), lvs, routing, crossings, equiv, gatesim, sdc, constrained, exceptions and levels. routing, drc, lvs, levels and record fail only on pending rows left from the killed run 7 sign-off, which nothing fails under and which are removed. Open:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup/func/SS
     - -1,149.6 ps, ``scan_in[48]`` to ``u_tile6/scan_in[0]``; 24 scan inputs into tiles 4 to 7 under the bound of 903 ps, then lane 7's arm (-51.8 ps), a tile status path (-19.6 ps) and 13 T7 to T8 paths (-14.3 ps)
   * - hold/func/FF, hold/func/TT
     - -34.6 ps on 4,031 lane inputs (``lane2_data[334]``), -17.3 ps on 2,120 at TT
   * - setup/shift/SS
     - -51.8 ps, lane 7's arm into its synchroniser
   * - hold/shift/SS, FF
     - -154.5 ps (3 endpoints) and -105.6 ps (13), ``scan_in[64]`` to ``cfg_term_pattern[90]_reg/SI``
   * - electrical
     - 13 slew pins (438.5 ps at lane 7's clock mux select), 2 capacitance pins (196.7 fF)
   * - clocks
     - clock pin slew at TT 235.1 ps on 351 of 5,186 pins (limit 60 ps)
   * - ir
     - VDD 2.418% at tile 0's centre, limit 1.8%

``signoff run signoff/trg_top.toml --only slack --out build/signoff/top_slack_sdc`` on the same database, with the func SDC's scan inputs bounded to 2,850 ps: setup -51.8 ps (lane 7's arm), hold -154.5 ps; the 24 scan input endpoints pass.

The project's own checks on run 10 and tile flow run 9: scan shift of all 80 chains passes with the lane inputs at random (930 shifts, 34,649 cells); SLVT 0.68% of the top's own cells; idle power 7.6% of full load (302.9 mW armed, 23.1 mW idle); the top's own IR maps 0.78% and 1.37% func, 0.76% and 0.71% shift at 1.25 times the load (VDD, VSS), shift dropping less on both rails; clock reports in both modes, now also in shift mode through the byte gates; flat timing across both levels with this commit's SDCs: func setup -51.8 ps at SS, hold -26.7 ps at SS and -37.4 ps at FF, shift setup -62.4 ps at SS and hold -10.2 ps at FF.
