Run release-5: the second ECO round of run release-4 again, and three trials on its crowded region
==================================================================================================

Run release-5 takes up run release-4's layout at its second ECO round. Its
build folder is a copy of run release-4's, whose partition build and top
stages up to the first ECO round had finished, and its checkout is commit
2ebd546, whose flow, constraints and RTL are those of run release-4. ``make
event-final final-top abstract-top signoff/tsq_top.power.toml`` ran again in
it at 18:04 UTC: the stage stamps held, so only the top's synthesis ran
again (18 s, the same netlist, since the floorplan's stamp, which reads its
content, held), and the second ECO round started from run release-4's
first-round database. The top's stages run on 10 threads, as the settings
pin them.

The round repeated run release-4's: the same 405 added and 368 resized
cells and 3,545 nets routed again, and the same marker counts after each of
the router's first 14 iterations.

Second ECO round
----------------

Times are UTC; an iteration's time is the time since the previous report.

.. list-table::
   :header-rows: 1

   * - after iteration
     - markers
     - report at
     - iteration took
   * - 1
     - 11,866
     - 18:12
     - 4 min (with the repair before the router, which ended at 18:07)
   * - 8
     - 5,458
     - 18:37
     - 6 min
   * - 9
     - 3,861
     - 18:51
     - 13 min
   * - 10
     - 2,271
     - 19:04
     - 13 min
   * - 11
     - 1,679
     - 19:14
     - 10 min
   * - 12
     - 1,330
     - 19:22
     - 8 min
   * - 13
     - 1,094
     - 19:40
     - 18 min
   * - 14
     - 971
     - 19:55
     - 14 min
   * - 15
     - 841
     - 20:01
     - 6 min
   * - 16
     - 780
     - 20:07
     - 5 min
   * - 17
     - 1,361
     - 20:08
     - under 1 min
   * - 18
     - 746
     - 20:20
     - 12 min
   * - 19
     - 428
     - 20:30
     - 10 min
   * - 20
     - 350
     - 20:36
     - 6 min
   * - 21
     - 299
     - 20:42
     - 6 min
   * - 22
     - 271
     - 20:48
     - 6 min
   * - 23
     - 271
     - 21:13
     - 25 min

After iteration 23 the 271 markers lay in the same region (43 at x = 1,280
to 1,300 um, y = 480 to 500 um, where ``u_event2``'s pins meet the rows
above it, and 73 at x = 1,340 to 1,360 um, y = 580 to 620 um); 152 on met2
and 113 on met1, on 156 nets, the most on ``evt_edge1[21]`` (16).

One sample of the machine's load at 19:03 UTC showed the router on about
one core, so an iteration's length comes from a few slow parts of the
layout rather than from the number of markers. The route stage's own
detailed router, on the whole top, went from 28,455 markers to none in 14
iterations of 1 to 4 minutes (run release-4).

Where the markers are
---------------------

All 971 markers after iteration 14 lie between y = 480 and 640 um, that is
less than 150 um above the partitions' top edge at y = 489.6 um, and 879 of
them between x = 1,100 and 1,400 um, over the meeting of ``u_event1`` and
``u_event2``: 735 shorts and 232 spacing markers, 638 on met1 and 303 on
met2. 399 of them lie between y = 490 and 510 um, in the first rows above
the partitions' pins, which sit on met2 along that edge.

The second round's changes were read on a copy of its database written
just before its incremental global route ended (a trial session on 4
threads from the same input, whose repair gave the same 3,545 nets):

- Of its 167 routed-slew buffers, 50 lie in x = 1,100 to 1,400 um,
  y = 480 to 630 um, and 33 ``buf_8`` of all its new cells lie in the first
  rows above the partitions' edge there (y = 489 to 512 um), with 39
  placement buffers that its repair resized in the same strip.
- In that strip, 300 by 23 um, the cells took 37 to 63% of each row's
  width after the first round and 53 to 69% before the second round's
  router.
- 401 of the 3,545 nets that the round routes again have a pin in
  x = 1,100 to 1,400 um, y = 480 to 512 um; 156 of them are nets of a
  partition pin.
- After the first round, 682 pins were over the slew limit at ss (0.5 ns).
  658 of them were traced to their nets (the names of the other 24 hold
  brackets, which the tracing script did not escape), and 550 of those lay
  on nets that the route stage had held through its repair,
  and 124 of the second round's 167 routed-slew buffers went on held nets.
  Of the router's 11,866 markers after iteration 1, 3,501 involve a net that
  the routed-slew step buffered or made, and 1,517 a held net; after
  iteration 14, 156 and 78 of the 971.

On run release-4's first-round database, scripts/track_usage.py read the
wires' share of the tracks (supply straps included, vias and pins not) in
50 um bins over x = 1,100 to 1,400 um, y = 490 to 640 um at 61 to 69% on
met1, 42 to 65% on met2, 68 to 81% on met3, 28 to 75% on met4 and 59 to 80%
on met5, with no bin below 28%. The same strips at x = 500 to 800 um and
1,700 to 2,000 um, which hold an SRAM's corner each, ranged from 0 to 81%.

Of the 2,231 cells in x = 1,100 to 1,400 um, y = 489 to 640 um after the
first round, 821 are the placement stage's buffers. They carry the
partitions' outputs, the configuration write data, the sequencer's event
terms, the sample reset and ``scan_en`` through that region.

Trials
------

Each trial ran in its own clone and build folder, from the same inputs as
run release-5, beside it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - release-4b
     - the first ECO round also buffers routed slew (commit 5e32df5):
       the held nets' slews, read on the route stage's extracted
       parasitics, get their buffers before the round routes them again;
       10 threads
     - 205 nets buffered, 210 cells added, 3,551 nets routed again (the
       first round also routes every net of each cell within 3 um of a new
       one); router to no marker at iteration 13, no antenna net, 28 min.
       Extracted: 157 nets routed over twice their pins' half perimeter
       plus 100 um, with 328 mm of wire (run release-4's first round: 101
       nets, 149 mm), 63 of them over 2 mm, the worst at 4.56 mm for 122 um
       between its pins; setup -6.949 ns at ss, hold +0.028 ns at ff, pins
       at up to 6.66 ns of slew. Stopped in its second round; reverted (7c9b1e4)
   * - release-4d
     - as release-4b, with the neighbours' nets left out of the first
       round (commit 30ed87e); 10 threads
     - 205 nets buffered, 1,766 nets routed again, router to no marker, no
       antenna net, 25 min. Extracted: 160 detoured nets with 343 mm of
       wire, 66 over 2 mm, the worst at 4.68 mm for 169 um (``_02139_``);
       setup -7.402 ns at ss, hold +0.023 ns at ff. Stopped in its second round; reverted
       (ff87628)
   * - place-d32
     - global placement at a target density of 0.32 instead of 0.38, up to
       the route stage's global route; 4 threads
     - placement 577 s, tree 301 s; after the tree, on placement
       estimates: setup -0.046 ns at ss, hold +0.057 ns at ff. Global
       route: 4,004,573 um of wire and 5,653 overflows after 50 extra
       iterations (met2 2,342, met1 1,670, met4 1,113), against 3,165,795
       um and none at 0.38 in run release-4. Stopped there

A fourth trial, full-reroute, took the second round's database as it stood
before its router (the copy above, repaired on 4 threads), destroyed the
wires of all 27,246 signal nets whose names do not mark them as clock nets
(1,541 kept), and routed them again from a new global route with the route
stage's layer adjustments, on 6 threads at low priority beside run
release-5. The global route had no overflow and 3,240,309 um of wire, and
the detailed router went from 11,975 markers after iteration 1 to none after
iteration 14 in 26 minutes. Extracted, the result read setup -0.816 ns at
ss, hold +0.030 ns at ff and 962 pins over the slew limit at ss (up to
2.95 ns), against +0.100 ns, +0.023 ns and 682 pins after the first round.
The nets that the new global
route took round came back long, as they had in the route stage, and its
result would need the slew repair that makes the second round slow; the
flow was not changed for it.

Three more trials, edge-4, edge-8 and edge-16, put a soft placement
blockage over the first 4, 8 or 16 rows above the partitions' top edge,
along the whole row of partitions, and ran the top's floorplan, placement,
tree and the route stage's global route, with its count of the nets that it
holds through its repair, on the same netlist and on 10 threads as in run
release-4:

.. list-table::
   :header-rows: 1

   * - run
     - rows kept clear
     - after the tree, setup at ss / hold at ff (ns)
     - global route: wire, overflow, extra iterations
     - nets held (half perimeter, guide)
   * - release-4
     - none
     - -0.015 / +0.051
     - 3,165,795 um, 0, 15
     - 182 (87 mm, 242 mm)
   * - edge-4
     - 4 (10.88 um)
     - +0.208 / +0.057
     - 3,126,624 um, 0, 15
     - 158 (80 mm, 229 mm)
   * - edge-8
     - 8 (21.76 um)
     - +0.054 / +0.052
     - 3,059,197 um, 0, 18
     - 124 (62 mm, 172 mm)
   * - edge-16
     - 16 (43.52 um)
     - +0.183 / +0.050
     - 3,114,570 um, 20, 50
     - 132 (69 mm, 221 mm)

Eight rows gave the fewest detoured nets and the least wire with no
overflow. Commit b6d28c3 puts that strip into the top's floorplan and its
floorplan check (which passes on edge-8's floorplan and fails on run
release-4's, naming the missing strip). No layout with the strip has been
routed in detail, so whether the second ECO round converges with it is not
known.

Trials release-4b and release-4d show that a net that an ECO round routes
again in that region finds no room there, whether or not its neighbours'
nets are routed again with it: the incremental global route reads every
other net's routed wire as usage on every track, and sends the new nets
several millimetres round. Trial place-d32 shows that spreading the logic
further costs more wire than it frees. The thread counts of the two kinds
of trial differ (place-d32 ran on 4, run release-4 on 10), so its figures
compare placements, not repeats.

What the layout needs
---------------------

The router of the second round runs to iteration 64 before its passes over
the markers' nets begin, and at 6 to 25 minutes an iteration it would not
reach them within this session. Run release-3, whose route stage held no
net, finished the same round in 61 minutes (18,508 markers at iteration 0,
none at iteration 24) on a netlist without the 96 flag-field registers. What differs
in the crowded region between the two has not been separated: the held
nets, the new registers, and the placement and tree that both bring.

The trials narrow the remedy to the layout of that region itself: an ECO
round there cannot route a net again without a detour, and the route
stage's own global route already takes 182 signal nets over twice their
pins' half perimeter plus 100 um (run release-4).
The next steps, to be judged at global route by that count and by the track
usage over x = 1,100 to 1,400 um before any detailed route:

- a full run with the edge strip (trial edge-8 above), from synthesis;
- the partitions' pin order, so that the pins that the sequencer and the
  configuration read do not all leave ``u_event1`` and ``u_event2`` next to
  their meeting;
- the 30 um gap between ``u_event1`` and ``u_event2``, which holds the
  H-tree trunk, as a wider channel;
- which of the 821 placement buffers in the region the repair needs, since
  they carry nets that pass through it;
- or the route stage without the held nets, as in run release-3, with
  another remedy for run repeat-1's detoured repeater chain.

What was not run
----------------

At the time of this record the second ECO round was still routing, and the
third and fourth rounds, the finish stage, the top's abstract and every
sign-off run of the top's new layout had not run. runs/signoff.csv is
unchanged, so it holds run release-3's figures. The session's stop ends the
run.
