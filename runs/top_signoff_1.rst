=====================================
Top sign-off 1, on top flow run 7
=====================================

`signoff run signoff/trg_top.toml` on the routed top of top flow run 7, with the tile's hand-off views of tile flow run 9, followed by runs with ``--only`` and their own output folders after the configuration and the bench were corrected. The whole run was killed by the kernel for lack of memory (exit 137) 18 minutes in, after it had judged 20 checks, while three flat timing sessions of 8.5 GB each ran beside it. Its ir, drc, lvs, routing, clocks, sdc, constrained, exceptions, levels and record checks were therefore not judged on the routed top, and it gave no verdict. The top's sdc, constrained and exceptions checks pass in the early run on the synthesised top that CI makes.

The first whole run found, besides the layout checks that the old pending rows had covered and that now passed (equiv, rtl, placement, grid, parasitics, corners, power, macros):

* structure: 21 constant event-word bits (the hit bits of terms 3 and 4 at TERMS 3, and the five reserved bits) and 6 unread APB inputs (``apb_paddr[1:0]``, ``apb_penable``, ``apb_pprot``), which the design leaves so on purpose. They are listed under [[allow]] with their reasons.
* crossings: 5,335 crossings with no entry. The synchronisers, the two resets, the static configuration and masks, the status holding register and the scan paths are now listed under [[crossing]].
* gatesim, test=shift: ``BENCH FAIL cycle 169 word of cycle 158: expected valid 0 ... got valid 1``. The bench raised ``scan_en`` while it still compared event words, and in the netlist scan_en alone turns every register to its scan input, which the RTL has no chains to show. The bench's shift run now stops comparing event words and read data before it raises scan_en.

A run of structure, crossings, gatesim and bench with those corrections passed all four (each failing only on its now-unneeded pending row).

Misses that stand, from the whole run:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup/func/SS
     - -116.1 ps, a_mask[36]_reg/QN to lane[7].u_capture.a_last[2]_reg/D; 60 of 21,376 endpoints, 2.44 ns in all
   * - hold/func/SS, hold/func/FF
     - -17.7 ps (u_tile4/sts_threshold[3] to status_data[69]_reg/D), -34.1 ps (cfg_nominal[22]_reg/QN to cfg_nominal[27]_reg/SI; 1,280 endpoints)
   * - setup/shift/SS
     - -1,268.8 ps, u_smp_reset_sync.u_out/QN to lane[5].u_clock.gate_enable_reg/D; 280 endpoints
   * - hold/shift/SS, hold/shift/FF
     - -514.8 ps (lane3_data[483] to u_tile3/smp_data[483]), -382.1 ps; about 5,000 endpoints
   * - slew/func/SS
     - 1,122 pins over 320 ps, worst 1.9 ns on lane[7].u_clock.u_gate.u_cell/SE
   * - capacitance/func/SS
     - 14 pins over 184.3 fF, worst input6249/Y 238.4 fF (scan_in[52])

Causes, as read from the paths:

* The tree was balanced on placement parasitics, with M5 resistance for clock wires. Extracted, the trunk's 70 um runs read a small part of their estimate (a trunk repeater's stage about 15 ps against 45 ps), so the tiles' clock pins arrive earlier relative to the top's own flip-flops than the flow balanced them, and the hold repair was sized for the wrong skew.
* The lane gates' test enables are tied low through one tie cell whose net runs along the spine.
* The scan input ports on the north edge drive tiles as far as tile 6 through one port buffer each.
* In shift mode, the plain gate-enable and arm flip-flops stay on smp_clk while their inputs shift on phase 0, and the shift SDC times those paths as synchronous.
