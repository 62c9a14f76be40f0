==========================
Tile clock tree trial
==========================

A first clock tree on the run 5 placement, with the SS and FF libraries loaded for repair (176 s). It was run to see the tree's latency before routing, and it showed that the tree as built breaks the port-register rule.

::

    worst slack max -4.6
    tns max -16.9
    worst slack min 9.9

463 clock buffers gave latencies from 101 to 224 ps (123 ps of skew). Hold closed only after 3,745 hold buffers on 801 endpoints, and the tile grew to 62,218 cells (59%).

The clock enters at the east centre, so the T0 registers along the west edge are clocked about 60 ps after the mean arrival. The port budgets count from the mean arrival, and the sign-off rule holds port registers within 5% of the period or 30 ps of the mean, so these registers fail it, and their early data is what the hold buffers repair. The tree must be balanced so that the west-edge registers sit at the mean before the hold figures mean anything. The routed flow takes this up.
