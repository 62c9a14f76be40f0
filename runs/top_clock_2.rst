=====================================================
Top clock tree runs 2 to 5 and global route run 1
=====================================================

The top was rebuilt on the routed tile of tile flow run 9, whose views now carry its extracted parasitics. Top scan and clock tree run 1 had stopped in hold repair on the skew of the APB tree. These runs found the cause of that skew, then a series of faults that the first run had hidden, and ended at a global route that could not be routed in the planned spine.

APB tree
========

Each byte gate had been given a tree of its own, which the tree builder does not balance against the rest, so the 162 ungated APB flip-flops sat at about 266 ps and the gated ones at 600 to 700 ps. A byte gate drives at most eight flip-flops beside it, so the gates are now sinks of the APB root's tree and get no tree below them. The tree builder then builds one tree for the gates and another for the ungated flip-flops (``apb_root_clk`` and ``apb_root_clk_regs``) and clusters the gates with its macro settings, whose default diameter left a pair of lane 0's gates 450 um from their leaf buffer::

    leaf56 108.0 510.8
    icg 101.8 966.6
    icg clk net net22266

With the macro clusters held to 10 sinks and 20 um, every sink whose driver lies more than 25 um away is moved to the nearest leaf of its own tree (195 to 264 sinks a run), and the ungated flip-flops are delayed to the gated mean by buffer chains.

.. list-table::
   :header-rows: 1

   * - SS, after the tree
     - run 1
     - run 5
   * - ungated APB flip-flops
     - about 266 ps
     - 529.8 to 671.1 ps
   * - gated APB flip-flops
     - 600 to 700 ps, tail to 953 ps
     - 473.1 to 626.3 ps

Faults found on the way
=======================

* ``test_mode`` reached every clock mux and the divider unbuffered, because placement repair skips a net under case analysis. The timer read a slew of 6.9 ns at the muxes' select pins and carried it into the clock paths through them (late latency at the sample root 60 ps too long, ``u_smp_root.u_path0/B`` rise 1,194.7 ps after its inverter). Placement repair now buffers it with its case analysis lifted, as it does ``scan_en``.
* The root muxes' NAND2x1 paths sat apart from their output gate and drove up to 11 fF. The muxes are placed beside their source buffers and their paths take NAND2x2.
* Each tile's clock pin (11.5 fF) is driven by a BUFx12f after its lane's mux.
* Every lane's sample input needs about 60 ps at FF against the tile's hold arc across the trunk's derated latency. Hold repair stopped at 10,053 buffers (RSZ-0060) with 8,395 endpoints still failing. With the kit's hold cells allowed and no buffer cap it met hold with 2,790 to 4,657 cells.
* Timing-driven global placement aborted in ``RequiredCmp::requiredsSave`` on the new netlist at 4 and 8 threads. One reweighting pass (at 79% overflow) completes.
* The restart registers of the outer lanes were placed near the centre, 400 um from their tiles' ``rst_n`` pins, which the tile model needs 324 ps before its clock (-127.4 ps). They are now placed beside the pins after global placement.

T7 and the status holding register
==================================

With the tile's real clock-to-output, T7 missed by 152.7 ps: the reduction to the earliest and latest indices took two 7-bit comparators in series (651 ps at SS). The RTL now compares every pair of terms at once and selects the winner one-hot. ``yosys equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct`` prove the new module equal to the old one at TERMS 3, 4 and 5, and a copy with one comparison reversed fails the same proof. The status holding register, which takes the addressed lane's status from as far as the outer tiles and is read only by the APB domain under a bound that ignores latency, is clocked 150 ps after the sample mean (6 buffers of 24 ps).

.. list-table::
   :header-rows: 1

   * - after repair at the tree, SS
     - run 2
     - run 4
   * - setup WNS
     - -111.3 ps (status_data[67]_reg/D)
     - -46.1 ps (u_tile7/rst_n)
   * - hold WNS, SS and FF
     - -157.7 ps, repair stopped
     - +10.0 ps, 2,790 hold cells

Global route run 1
==================

Global routing of run 4 did not converge. After five extra passes 162,083 gcell overflows remained, 126,171 of them on M3, and most lay over the tiles, where no horizontal layer is free, on nets that the router pushed out of the spine. Counting the nets whose pins span each horizontal cut of the spine gave 650 to 1,332, against about 600 vertical tracks on M3, M5 and M7 in a 12 um spine. Many were configuration nets: the configuration registers had gathered toward the APB slave at the centre and ran their tile's ``cfg_*`` nets along the spine (192 ``cfg_term_pattern`` and 192 ``cfg_term_mask`` nets across the cut at 450 um). Each lane's registers and the configuration flip-flops behind its byte gates are now held to the spine beside their tile, and the spine is 24 um wide, which makes the die 132.46 um by 1,103.49 um.

Top flow runs 6 and 7
=====================

With the lanes' registers held beside their tiles and a 24 um spine, global routing converged after one extra pass with no overflow (27.9% of the routing resource, M3 at 46.9%), and setup at SS read -41.4 ps on global-route parasitics. At the tree, setup at SS was +10.1 ps and hold was met at both corners with 7,515 hold cells.

Run 6 routed with 0 markers in 2,130 s at 4 threads. It was built with the reset input delays that still named a reference register, whose clock arrival of about 860 ps left 60 ps of the 903 ps bound for the route from the reset ports (-49.6 ps at global route). The SDC now gives those ports a plain input delay, and run 7 rebuilt the top from synthesis with it (routing at 8 threads, 1,289 s, 0 markers). At the tree it gave the same slack as run 6 in every group but the bounds on the reset paths.

Run 7 is the top that was signed off (record: top sign-off 1). Its final stage renames the 300 nets that the clock stage named after their buffers, since the sign-off netlist reader refused a cell and a net of one name.

The scan shift simulation of run 7's final netlist with the tile's (``make check-scan-top``) passed: 80 chains of 320 to 461 flip-flops on four phases, 930 shifts, 34,649 cells checked, 0 errors.
