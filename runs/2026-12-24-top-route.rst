Top route on the signed-off partition
=====================================

Run top-route-1 built ``tsq_top`` from synthesis on the views of the
signed-off partition (event-eco-1), with the H-tree drawn by
``flow/tsq_top/htree_route.tcl``. It reached a detailed route that was
stopped unfinished, and it gave no GDS and no sign-off verdict.

Placement and clock tree
------------------------

Placement with ideal clocks ended at -0.041 ns setup at ss, on the
sequencer loop (``level_onehot`` to the next level), against +0.44 ns in
top-trial-1. Repair after the clock tree brought setup to +0.216 ns at ss and
hold to +0.051 ns at ff, with placement parasitics.

The tree stage measured the two sides of the split at ss::

    clock: at slow the partitions' registers see 3.648 ns (1.890 inside), the top's 4.418 ns
    clock: 4 pads at each tap, the partitions' side at 4.484 ns

and the four taps at 2.600 to 2.603 ns. The partition's own latency is now
1.890 ns in its routed views, against 1.80 ns in the clock-tree views that
top-trial-1 was balanced on.

Global route
------------

The H-tree was drawn as fixed wires before the global route: the trunk on
met4 at x = 1,219.46 um from y = 3.83 to 499.44 um, the center branch on met5
at y = 498.10 um, and the pair branches on met5 at y = 508.30 and 494.70 um.
The global route had no overflow with 3.03 m of wire (met1 27.9%, met2
28.1%, met3 24.7%, met4 16.1%, met5 18.6%). Antenna repair put in 1,854
diodes, repair design resized 2,252 cells for 2,694 slew misses, and hold
repair found 251 endpoints. The stage then read setup +1.702 ns and hold
-0.144 ns over both corners.

Detailed route
--------------

The router left, after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 58,321
     - 43,783
     - 38,853
     - 33,234
     - 30,756
     - 28,503
     - 26,691

This is the same course as top-trial-1 (59,996 after iteration 0, 26,146
after iteration 8). The first run of the stage was stopped after iteration 2,
and this one ran the detailed-route part of ``route.tcl`` on the stage's
global-route checkpoint (``5_1_grt.odb``) with the
iterations capped at 6 and one antenna round. The antenna round found 397
nets over the ratio, put in 691 diodes, and its detailed route started again
from 65,754 violations. It was stopped there, so the top has no routed
database, GDS or sign-off verdict from this run, and flat timing and the
clock figures were not measured on it.

Cause
-----

The violations lie in the sequencer slot and the middle of band A, as in
top-trial-1. In the clock-tree database the cells fill 55 to 70% of each
100 um square of the slot, while the block as a whole is much emptier. The
half-perimeter wire length was summed as for the partition: the cone of the
configuration read data (``access_read_data``) holds 625 mm of the 2,855 mm,
so the top's own readback tree across the level configuration is, as in the
partition, the largest single consumer of wire in the slot. The partition's
fix (the readback in chains along the levels) and a lower placement density
in the slot are the candidates for the next run, judged at the first
iterations of detailed routing, since the global route shows no overflow.
