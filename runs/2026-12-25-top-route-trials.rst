Routing trials on the top's hot spots
=====================================

Run top-route-4 left its detailed routing unfinished in two places: the
middle of band A (x 1,100 to 1,700 um, y 500 to 700 um) and a patch of the
sequencer slot (x 1,100 to 1,450 um, y 700 to 920 um). Its global route had no
overflow, but the detailed router started from 40,078 markers, almost all
met1 shorts and spacing between signal nets. Five changes were tried that
should make global routing see what the detailed router finds there, or give
the router more room, and each was judged at global route and after the
detailed router's first two iterations. None of them is in the flow.

What is in the hot spots
------------------------

The cells and nets in the two places were read from top-route-4's tree-stage
database, and the markers after iteration 1 of trial e0 (below) by the master
of the cell under each met1 marker.

- Cell density in the hot spots is 0.46 to 0.50 of the area, the same as in
  band A west of them (0.45), which routes. What differs is the kind of cell.
  The condition stage's complex gates carry most of the markers per cell:
  ``a221oi_1`` and ``a221oi_2`` 3.4, ``o22ai_1`` 2.4 (2,156 markers on 902
  cells), ``a22oi_1`` 2.0, ``nor4_2`` 1.9, against 0.4 for ``nand2_1`` and
  0.2 for ``buf_2``.
- 38% of the cells there are the placement's repair buffers (``buf_2``,
  ``buf_4``, ``buf_12``), which fan the events and the level configuration
  out to the condition stage. The nets with the most markers are their
  outputs, with 6 to 20 loads over 50 to 170 um. Clock nets take part in 1 to
  2% of the markers.
- The global router put 950 mm of the 2.47 m of detailed wire on met1 and 789
  mm on met2, with met4 at 10 to 12% and met5 at 17 to 19% of their tracks.

Trials
------

Each trial ran the committed scripts from a copy of the working tree, with one
change, at the thread count given. Trials e0, e1 and e3 started from the tree
stage database of top-route-4 and ran only the global route and two
iterations of the detailed router, without the route stage's repairs. The
others ran placement and the tree stage again first.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - threads
     - setup at placement, after the tree
     - global route
     - markers after iterations 0 and 1
   * - e0
     - none, global route only
     - 4
     - as top-route-4
     - 0 overflow, 2.97 m
     - 39,671 and 26,350
   * - e1
     - layer adjustments 0.6, 0.45, 0.2, 0.15 and 0.1 on met1 to met5, in
       place of 0.2, 0.15, 0.1, 0.05 and 0.05
     - 4
     - as top-route-4
     - 14,226 overflow spread over band A, the slot, the channels and met5
       over the partitions, 4.29 m
     - 60,238 after iteration 0, then stopped
   * - p1
     - routability-driven global placement, reading the adjustments of e1
     - 4
     - -1.102 ns, 2.45 m of placed wire
     - overflow at the placement's trial route, stopped after 22 extra
       iterations
     - not run
   * - p2
     - one site of padding either side of 39 pin-dense masters (``o22ai``,
       ``a221oi``, ``a22oi``, ``o221ai``, ``o211ai``, ``o2111ai``, ``nor4``,
       ``nand4`` and others)
     - 6
     - -0.171 ns, 2.00 m; +0.117 ns
     - 0 overflow, 2.98 m
     - 41,150 and 26,273
   * - p3
     - density screens of 30% over both hot spots (partial blockages)
     - 6
     - legalization failed (DPL-0036) after moving the placed wire from 2.17
       to 2.69 m
     - not run
     - not run
   * - p4
     - as p3, screens made soft
     - 6
     - legalization moved the placed wire from 2.34 to 2.68 m, stopped
     - not run
     - not run
   * - p5
     - as p4, screens removed after global placement
     - 6
     - -0.958 ns, 2.37 m; -0.889 ns
     - overflow, stopped after 30 extra iterations
     - not run
   * - e3
     - adjustments of 0.55 on met1 and 0.4 on met2 over the two hot spots
       only
     - 5
     - as top-route-4
     - see below
     - see below

The placer honours a partial blockage as fixed area (its fixed area grew by
140,500 um2, 70% of the screens), so the screens did spread the logic, but the
condition stage then lost up to 0.96 ns of setup, and the logic pushed out of
the screens overflowed the global route next to them. Padding the pin-dense
cells left the detailed router where it was, so the markers are not a
pin-access problem of single cells. Stricter adjustments, on every layer or in
the hot spots, made the global router detour: the hot spots need the met1
and met2 capacity that the router gives them, and the tracks lost there come
back as longer wires through the channels and over the partitions.

What follows
------------

None of the trials beat the committed placement at iteration 1, so run
top-route-5 keeps it and lets the detailed router run to convergence, with
the antenna rounds after it, on 10 threads. Its record gives the outcome.
Not tried: a change of the condition stage's RTL or of its fanout trees'
structure, and a lower synthesis limit on the complex gates.
