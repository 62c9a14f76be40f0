=====================================================================
Top flow run 21: make signoff run 11's top from its first ECO round
=====================================================================

Top flow run 21 ran ``make top-gds top-final top-image top-handoff TILE_SOURCE=build/trg_tile/6_final.odb`` at commit e61cc33 on make signoff run 11's build folder, at 8 threads. The stages before the first ECO round were not run again, since their stamps were unchanged: the tile, the top's synthesis, placement, clock tree and routing are run 11's (runs/make_signoff_11.rst). Commit e61cc33 differs from run 11's commit 68eb020 only in the first ECO round, which leaves the lane inputs out of its hold repairs; the second round repairs them last, as before. It started at 21:48 (2026-12-23).

First ECO round
===============

1,810 s, 22.4 GB peak. The clock balance is run 11's (tiles' clock pins 522.7 to 544.3 ps at SS, target 534.2 ps, 41 buffers; event port registers 664.0 to 687.0 ps, 32 buffers). The func hold repair found 319 endpoints under its 15 ps margin and inserted 680 hold buffers; 34 APB outputs were padded; the shift hold repair found 32 endpoints and inserted 3. The round's own session, after its repairs and before routing again (``5_3_eco.repaired.modes.rpt``):

.. list-table::
   :header-rows: 1

   * - scene
     - setup (ps)
     - hold (ps)
   * - slow (func, SS)
     - +5.6
     - +8.0
   * - fast (func, FF)
     - +296.4
     - -32.2 (the lane inputs, left to the second round; TNS -64,374.9 ps)
   * - slow_shift
     - +1.4
     - +20.0
   * - fast_shift
     - +342.3
     - +12.5

939 instances were new, resized or moved; every signal net was routed again on the guides, with 0 violations after detailed routing.

Before this run, a session of the second round's reading (extraction before the SDC) on run 11's routed database with the first round's clock balance found 172 lane input endpoints under 4 ps at FF, the worst -3.8 ps (``lane5_data[47]`` into ``u_tile5/smp_data[47]``, counted from ``lane[5].u_capture.b_last[1]_reg`` at 389.3 ps), against 6,130 under 15 ps and -32.2 ps in the first round's reading.

Second ECO round
================

1,172 s, 7.5 GB peak. No APB output padded (their worst hold at FF in either mode 67.7 ps); 30 hold cells removed from the lane select's holding register; 75 single-pin placement buffers removed (func setup at SS, lane inputs included, +3.6 ps before and +4.4 ps after); 1,889 clock tree cells held at their masters; the lane inputs' hold at FF +2.0 ps before their repair and +4.2 ps after, 11 cells added (make signoff run 9: +1.9 and +4.1 ps, 22 cells); func setup +20.4 ps at SS after the shift repairs.

The electrical stage then changed 9 instances and routed 14 nets again, with 0 violations after detailed routing. The final stage's own session at SS reads func setup +22.1 ps and hold +24.8 ps. GDS, the top's abstract (132.462 x 1,103.490 um), its three Liberty models (444 clocked outputs with early and late arcs in the SS model) and the 12 hand-off SDC files were written; the last model session ended at about 00:18 (2026-12-24).

Not done
========

The top's sign-off, the project's checks (the top model check with the changes of commits b48b3c4 and 687e9e7 among them, neither of which this run's views used, since the run was at commit e61cc33) and ``signoff run --release`` on the top were not run on this run's databases. The models of this run were written before commit 687e9e7. A ``make signoff`` from a clean checkout at the head of main is the next run.
