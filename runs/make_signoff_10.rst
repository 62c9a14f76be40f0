=============================================================================
make signoff run 10: tile flow run 19, top flow run 19, at the release commit
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 4cd60ef, the commit that records release 1.1 (no RTL, constraint or flow change since commit 4914a1f, which make signoff run 9 built), on a fresh clone with an empty build folder, at 8 threads for both levels' flows. It started at 03:05 (2026-12-23) and closed at 07:25 (2026-12-23) with ``make signoff: every part passed``, 4 h 20 min in all. It shared the machine with nothing. No committed file of the clone was changed while it ran: the record check wrote the same 17 figures to runs/signoff.csv, and the routed pictures were drawn again with the same content.

Equality with make signoff run 9
================================

Every database of both levels equals make signoff run 9's byte for byte (MD5 compared): the tile's ``6_final.odb``, and the top's ``4_cts.odb``, ``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_eco_final.odb``, ``5_5_eco_electrical.odb``, ``6_final.odb`` and ``6_final.v``. The GDS files differ in their header dates only, which were not compared further.

Sign-off
========

``signoff run signoff/trg_tile.toml --record``, to 03:57: SIGNOFF PASS, 27 checks passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults, record).

``signoff run signoff/trg_top.toml --record``, to 06:25: SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults, record).

In both levels' ``report.json`` every item of every check has the same status and text as in make signoff run 9, apart from the build folder's path in the drc and coverage items. The figures of Targets and results in the README are therefore this run's too.

Project checks
==============

``make -k -j 4 checks check-faults`` after the top's sign-off, 06:25 to 07:25, and the four-state runs beside the tile's sign-off: every part passed. Every log of the project's checks (flat timing, scan shift, SLVT share, clock reports, idle power, IR maps) equals make signoff run 9's line for line, apart from the clone's path and run times. Flat timing passes all six sessions (func setup +8.4 ps at SS, hold +3.3 ps at FF; shift hold +7.6 ps at FF), the scan shift simulation passes both final netlists (930 shifts, 0 errors), and each of the 10 own checks fails on its bad input. The four-state run passes and its ``--fault`` form fails.

``signoff run --release`` was not run on this run's databases, which equal those on which it passed for make signoff run 9 (runs/make_signoff_9.rst, section Release bars).
