A wider sequencer slot and a balanced top tree
==============================================

Run top-route-3 left 15,825 markers in the sequencer slot after nine
iterations of detailed routing, and 1.468 ns of clock skew across the sample
domain (runs/2026-12-24-top-route-3.rst). Run top-route-4 is the top built
on two changes that answer both, each worked through as a review finding
first (doc/design_review.rst, F1 to F4). The partition is event-eco-1's, whose
stages were all up to date.

Floorplan trials
----------------

Row 1's two SRAMs moved from the column positions of rows 2 and 3 to 40 um
from the west and east edges, which widens the slot between them from 803 um
(the slot and its two gaps) to 1,003 um, and the west ports moved south of
row 1. Three copies of the committed scripts were run on this floorplan at 3
threads, with only the global placement density changed, and stopped after
the first detailed routing iteration.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - placed HPWL
     - setup at placement
     - global-route wire
     - setup, hold at global route
     - markers after iteration 0
   * - top-route-3 (old floorplan)
     - 0.5
     - 1.86 m
     - +0.287 ns
     - 3.06 m
     - +1.436, -0.166 ns
     - 51,257
   * - wide50
     - 0.5
     - 1.85 m
     - +0.120 ns
     - 2.93 m
     - +0.308, -0.336 ns
     - 51,596
   * - wide45
     - 0.45
     - 1.91 m
     - +0.267 ns
     - 2.92 m
     - +1.686, -0.339 ns
     - 44,626
   * - wide38
     - 0.38
     - 2.01 m
     - +0.070 ns
     - 2.98 m
     - +1.492, -0.357 ns
     - 41,006

At a density of 0.5 the placer kept the logic as tightly packed as before and
used little of the new width, and the router found as many markers. At 0.38
the slot's 50 um bins hold 30 to 49% of cells, spread over the whole width of
row 1, and the markers after iteration 0 fell by a fifth. Band A took more of
the logic too, without overflow. Density 0.38 was kept.

Clock tree
----------

The skew of top-route-3 was read back from its routed database in a session
of the top alone with the partition's Liberty view, which reproduced the flat
figures (3.976 to 5.444 ns). The builder's leaves beside its trunk in the
slot arrived 0.46 ns ahead of those at the far end of the north band, each
SRAM's ``clk1`` came 0.29 to 0.30 ns after its capture flops, and routing
added 0.07 to 0.70 ns to the leaves, the more the longer the net that fed
them. That net was drawn mostly on met1 and met2, about ten times the
resistance of the met3 to met5 wire that the tree stage estimates.

The tree stage now adds ``clkbuf_8`` stages ahead of every early leaf and
clock gate until each is within half a stage of the latest leaf, the builder
runs with ``-no_obstruction_aware`` and a macro clustering diameter of 150 um,
and the top's tree routes on met3 to met5.

Run top-route-4
---------------

The top was built by ``make final-top`` and judged by ``make signoff`` in the
working build folder at 7 threads, on the committed scripts, with the route
stage capped as before at iteration 8 and no antenna round.

Placement took 326 s and ended at -0.159 ns setup at ss with ideal clocks and
2.00 m of placed wire. The tree stage measured::

    clock: leaves balanced to 4.895 ns with 389 stages
    clock: ungated registers at 4.884 ns, 68 gates padded with 368 stages
    clock: at slow the partitions' registers see 3.649 ns (1.890 inside), the top's 4.904 ns
    clock: 6 pads at each tap, the partitions' side at 4.902 ns
    cts: setup 0.208 ns, hold 0.051 ns over both corners

The global route had no overflow, with 2.97 m of wire (met1 29.7%, met2 26.6%,
met3 24.2%, met4 11.6%, met5 19.2% of the tracks), and the stage read setup
+1.697 ns and hold -0.357 ns over both corners before the detailed route.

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
     - 7
     - 8
   * - top-route-3
     - 51,257
     - 39,711
     - 34,372
     - 27,071
     - 22,808
     - 20,213
     - 18,584
     - 16,684
     - 15,825
   * - top-route-4
     - 40,078
     - 26,101
     - 22,240
     - 14,102
     - 9,271
     - 7,201
     - 6,158
     - 5,497
     - 4,074

The nine iterations took 48 minutes, against 2 hours and 10 minutes in
top-route-3. The 4,074 markers left are shorts and spacing on met1 and met2
between signal nets, in two places: the middle of band A (x 1,100 to 1,700
um, y 500 to 700 um), where the placement's repair buffers fan the events and
the configuration out to the condition stage, and a patch of the slot at x
1,100 to 1,300 um, y 800 to 900 um.

ECO stage
---------

The ECO stage stopped four times before it ran through. Its setup repair
works inside an incremental global route, and removing a buffer made it build
the merged net from that net's global route, which reached one pin of six::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21563/X' and net 'net21562' at grid (1576650, 610650): found route to 1 pins, expected 6

Skipping buffering alone, placement estimates read in again once the
incremental route had started, a full global route ahead of it, and repair
outside it (which crashed in ``GlobalRouter::getPinGridPositions``) did not
help. The stage's setup repair
now only sizes cells and swaps pins. As routed the slack was -0.070 ns at ss
on four endpoints of the configuration readback
(``u_config_ctrl.access_read_data[8]_reg``) and -0.016 ns at ff. The repair
resized 6 cells, swapped the pins of one and added 10 hold buffers, and its
router (iterations 0 and 1) left 4,566 markers.

Sign-off
--------

``make signoff`` ran the ECO stage again (its script had changed by one blank
line since the first pass), with the same result, and then the sign-off
command on both levels::

    SIGNOFF PASS tsq_event: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL tsq_top (not signed off): 24 passed; failed: record; open: routing, antenna, drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, faults

``record`` failed because the recorded figures were top-route-3's (power
139.13 mW, now 143.11 mW, with the clock stages). A second run of the top
with ``--record`` wrote the new figures. The open classes all come from the
unfinished routing except ``clocks``:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-3
     - top-route-4
   * - routing (sign-off's own checker)
     - 12,674
     - 4,253
   * - antenna
     - 294 nets
     - 254 nets
   * - lvs
     - 225 shorts
     - 152 shorts
   * - drc
     - m1.2 1,738, m2.2 744, m3.2 145, m1.7 142, ct.2 79
     - m1.2 531, m2.2 161, m1.7 37, ct.2 26, m3.2 18
   * - electrical (slew at ss)
     - 414 pins, 2 capacitance misses
     - 153 pins, worst 0.832 ns
   * - clocks (slew at tt)
     - 193 ps on 293 pins
     - 183 ps on 323 pins
   * - IR drop
     - 0.537% at 139.1 mW
     - 0.562% (10.1 mV) at 143.1 mW

The clock slew misses lie on the read capture flops. Each SRAM's 32 flops sit
straight above their ``dout1`` pins along 510 um of the SRAM's north edge and
hang from one ``clkbuf_16`` leaf. A trial of the tree stage alone on
top-route-4's placed database, with four leaves of 8 flops per SRAM on the
same parent net, brought the capture flops' worst slew at tt from 192 to 87 ps
with placement parasitics, and kept every ``clk1`` after its flops (by 0.085
ns at ff). It moved the 510 um of wire onto the parents, though, and two of
them then drove 36 clock pins over the 0.5 ns slew limit at ss, so it was not
taken, and 40 pins behind the configuration clock gates stayed over 150 ps at
tt.

Flat timing and clock figures
-----------------------------

All four flat runs pass. Setup at ss is +0.128 ns (the sequencer's counter
and the configuration readback), hold +0.301 ns at ss and +0.029 ns at ff,
worst from ``u_event2`` into the combine stage. The partition budgets hold in
all four placements with at least +1.593 ns of input setup, +0.427 ns of
input hold, +3.184 ns of output setup and +0.029 ns of output hold::

    tap_spread_ps 23.3
    top_registers_earliest_ns 4.413
    top_registers_latest_ns 5.064
    sram_pins_earliest_ns 4.705
    sram_pins_latest_ns 5.092
    partition_registers_earliest_ns 4.790
    partition_registers_latest_ns 5.048
    insertion_delay_ns 5.092
    clock_skew_ns 0.678
    PASS

The skew meets its limit by 22 ps. The early end is now the read capture
flops, which the balance counts at the midpoint of their flops and their
``clk1`` and so leaves about 0.15 ns ahead of the other leaves. Hold buffers
take 0.63% of the cell area (544 cells over both levels), and the SRAM read
window keeps 0.077 ns of margin at ff (an estimate, typical SRAM view). The
scan shift simulation and the checks' self-tests ran as part of ``make
signoff``.

Uncapped route
--------------

Run top-route-4b is a copy of the route stage that ran beside top-route-4 on
the same clock-tree database at 7 threads, with ``DROUTE_END_ITER=64
ANTENNA_ROUNDS=3``. Its global route came out identical (2,967,938 um) and its
first nine iterations gave the same counts. After that:

.. list-table::
   :header-rows: 1

   * - iteration
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
   * - markers
     - 3,335
     - 2,038
     - 1,288
     - 1,225
     - 879
     - 761
     - 680
     - 608
     - 2,697
     - 561
     - 395
     - 354
     - 298
     - 242
     - 242
     - 177
     - 2,739
     - 377
     - 251

The count jumped twice, at iterations 17 and 25, and fell back within two
iterations each time. Each iteration took 3 to 12 minutes, the later ones the
longest. The table ends where the route stood when this record was written, and the end of the session stops the run, so
its antenna rounds, ECO stage, finish and sign-off were not reached. The
committed route stage keeps its cap of nine iterations until an uncapped run
has been taken to GDS.

Not checked
-----------

The uncapped route's result was not judged. The ECO stage's setup repair now
sizes only, which was enough here (-0.070 to +0.126 ns at ss), and a larger
miss would need buffering, which is open with the RSZ-0074 stop.
