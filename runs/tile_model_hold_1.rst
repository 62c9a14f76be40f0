======================================================================
Tile model hold 1: the tile's clock-to-output arcs against flat timing
======================================================================

OpenSTA sessions on make signoff run 10's databases: the tile alone at FF with its sign-off netlist and parasitics and the model's own SDC, the tile's views written again by ``flow/lib/views.tcl`` from run 10's final tile database, ``scripts/checks/tile_model_hold.tcl`` in func and shift mode at SS and FF, and ``signoff run`` on a copy of ``signoff/trg_top.toml`` under another name with ``--only slack,macros,corners``, so that run 10's own sign-off folder was kept. The top flow was not run again.

Cause
=====

At FF the model's arc from ``clk`` to ``sts_mean[42]`` lay above even the tile's latest path. Three things add up in it.

.. list-table::
   :header-rows: 1

   * - ``clk`` to ``sts_mean[42]``, FF, rising output
     - delay
   * - tile alone, earliest path, no external load
     - 181.1 ps
   * - tile alone, latest path, no external load
     - 193.3 ps
   * - tile alone, latest path, 4 fF
     - 198.9 ps
   * - run 10's view at the pin's own load (0.24 fF)
     - 198.9 ps
   * - run 10's view at 4 fF
     - 204.3 ps

``write_timing_model`` keeps one arrival for each output transition, the latest, for setup and hold alike (``findClkedOutputPaths`` in OpenSTA's ``MakeTimingModel.cc`` takes ``MinMax::max()``). The earliest and latest paths of one output run through the same cells, and differ because the kit gives each cell input a range of capacitance (``BUFx12f_ASAP7_75t_L`` A: 2.24 to 2.71 fF rising, 2.18 to 2.71 fF falling) whose low end the timer takes for early delays. Over the tile's outputs the gap is 8.4 to 8.9 ps on ``evt_*`` and 6.6 to 15.6 ps on ``sts_*`` at FF. Derates play no part: the model is written without them and the top derates the arc at the same 0.95 and 1.05 that flat timing applies to the tile's cells and nets. Every output is launched on the rising edge of ``clk``.

In the OpenROAD session that writes the views, the writer also kept the SDC's ``set_load 4`` in its arrivals, and its load axis then added the top's load once more, 5.3 to 5.8 ps on every output at FF. Written in ``sta`` from the same inputs the arc was 193.3 ps at the pin's own load. This made setup from the tiles' outputs pessimistic and hid part of the hold gap.

The writer takes the arrivals at zero slew on ``clk``, and its tables have no slew axis. At FF the top presents 14.1 to 17.0 ps at the tiles' clock pins, and 30 ps there moves every clock-to-output path of the tile by 4.0 ps.

Fix
===

``write_level_model`` in ``flow/lib/model_config.tcl`` writes the model and then, in the same session, measures the earliest and latest arrival of every clocked output and transition at 0, 15, 30, 60 and 120 ps on the clock pin. It stops unless the written arc equals the latest arrival at zero slew within 0.1 ps (0.000 ps on every output at SS, TT and FF). Each arc's delay tables become tables of clock slew and load, and a second arc with the earliest arrivals follows, marked ``sdf_cond : "early"``. Without that attribute OpenSTA merges two parallel arcs of the same pins and type into the first: a test model with a copy of each arc 12 ps lower read 204.3 ps for both early and late. With it, the early arc was taken for hold and the late one for setup, in a session of one corner and in one of a slow and a fast corner. The model's SDC no longer carries ``set_load``. Read in a session of its own at 4 fF and zero clock slew, the corrected FF view gives 186.5 ps (early) and 198.7 ps (late) for the rising ``sts_mean[42]``, against 186.7 ps and 198.9 ps in the tile alone. ``flow/trg_top/timing_model.tcl`` writes the top flow's copies the same way, and from run 10's final tile database they equal the hand-off views at SS and FF.

Result
======

``scripts/checks/tile_model_hold.tcl`` on run 10's top database, every endpoint reached from a class, compared on the worst and the 20 worst flat:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - class
     - worst hold, flat
     - run 10's views
     - corrected views
     - largest hold difference, run 10's views
     - corrected views
     - largest setup difference, run 10's views
     - corrected views
   * - func, FF
     - ``evt_*``
     - +16.4 ps
     - +27.8 ps
     - +16.6 ps
     - +11.6 ps
     - -0.8 ps
     - -3.8 ps
     - +0.7 ps
   * - func, FF
     - ``sts_*``
     - +10.3 ps
     - +25.1 ps
     - +10.8 ps
     - +16.6 ps
     - +0.5 ps
     - -3.5 ps
     - -0.2 ps
   * - shift, FF
     - ``evt_*``
     - +34.8 ps
     - +45.2 ps
     - +34.3 ps
     - +11.3 ps
     - -0.5 ps
     - -3.2 ps
     - +0.7 ps
   * - shift, FF
     - ``sts_*``
     - +90.8 ps
     - +102.5 ps
     - +91.2 ps
     - +15.9 ps
     - +0.5 ps
     - -3.5 ps
     - -0.2 ps
   * - func, SS
     - ``evt_*``
     - +55.1 ps
     - +77.3 ps
     - +56.0 ps
     - +22.7 ps
     - +1.2 ps
     - -7.5 ps
     - -1.1 ps
   * - func, SS
     - ``sts_*``
     - +36.7 ps
     - +64.4 ps
     - +37.9 ps
     - +31.5 ps
     - +1.4 ps
     - -7.4 ps
     - -1.1 ps
   * - shift, SS
     - ``evt_*``
     - +89.9 ps
     - +111.3 ps
     - +90.4 ps
     - +22.4 ps
     - +1.2 ps
     - -6.7 ps
     - -0.7 ps
   * - shift, SS
     - ``sts_*``
     - +167.5 ps
     - +189.6 ps
     - +168.6 ps
     - +29.8 ps
     - +1.4 ps
     - -7.9 ps
     - -1.1 ps

A positive difference is an optimistic model. With run 10's views and the second ECO round's 0.87 early derate on the tiles' arcs, the same endpoints read 4 to 8 ps pessimistic (func FF: ``evt_*`` +12.1 ps worst, -6.0 ps at most; func SS: -7.9 ps at most), so the derate padded some paths and left others as they were. The derate is removed, so the round reads hold from the tiles' outputs on the views as they are. On run 10's final database the check's model sessions read it within 1.4 ps of flat timing, with ``sts_*`` at +10.8 ps and ``evt_*`` at +16.6 ps at FF in func mode, above the round's hold margin of 10 ps. The round's own session, with both corners and the flow's extraction of the first round's routing, was not run.

The top's sign-off with the corrected views (``slack``, ``macros`` and ``corners`` passed; each timing log has three warnings, ORD-2056 on kit cells without a LEF master and STA-1010 twice on the sample and APB clocks, and none on the tile's views):

::

   figures: period_ns=0.903 setup_slack_ns=0.021959 hold_slack_ns=0.002707

.. list-table::
   :header-rows: 1

   * - top's sign-off, run 10's database
     - run 10's views
     - corrected views
   * - setup, func, SS
     - +18.5 ps
     - +22.0 ps
   * - hold, func, FF (lane inputs of tile 4)
     - +2.7 ps
     - +2.7 ps
   * - every other setup and hold figure
     - as in run 10
     - unchanged

Not checked
===========

TT is not compared by the check. The ``scan_out`` arcs get the same treatment and were not compared with flat timing. The early arcs take the latest path's output slew. The slew axis ends at 120 ps and is extended linearly beyond it. ``make check-tile-model`` passes all four sessions on these databases with the figures above (about 6.5 minutes and 8.4 GB a session), and ``make check-faults-tile-model`` fails as it must on the corrected FF view without its early arcs (hold +8.7 ps optimistic on ``evt_*`` and +13.6 ps on ``sts_*`` over the 20 worst endpoints). The top flow and its ECO rounds were not run with the corrected views, and no full sign-off of the top was run with them.
