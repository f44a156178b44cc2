Top route from a clean checkout
==============================

Run top-route-3 is ``make signoff`` on a clean checkout of the repository,
with an empty home directory and an empty build folder, at 8 threads. It
rebuilt the event partition from its sources and then the top, with the
level readback as one chain and the partitions' scan outputs gated by
``test_mode``. The partition's stages ran on the checkout of the padding
commit, and the top's from placement on the checkout after it, whose
partition sources and scripts are the same. The detailed route is capped at 8
iterations with no antenna round (``flow/tsq_top/route.tcl``).

Partition
---------

The partition came out as in event-eco-1: global route without overflow,
0 markers after detailed routing (44 minutes), and an ECO stage that split
one clock leaf, changed 9 cells and rerouted 241 nets, with 0 markers and 0
antenna nets after it.

Top placement and clock tree
----------------------------

Synthesis gave 18,543 cells. Placement took 311 s and ended at +0.287 ns
setup at ss with ideal clocks. The tree stage (328 s) measured::

    tap clock_htree_tap0/X 2.601
    tap clock_htree_tap3/X 2.606
    event_side_ns 4.485
    top_side_ns 4.401
    pads_per_tap 4

and left setup at +0.199 ns at ss and hold at +0.059 ns at ff, with
placement parasitics.

Global and detailed route
-------------------------

The global route had no overflow, with 3.06 m of wire (met1 27.9%, met2
28.6%, met3 25.9%, met4 15.7%, met5 19.1% of the tracks). Antenna repair put
in 2,302 diodes, and the stage read setup +1.436 ns and hold -0.166 ns over
both corners before the detailed route.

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
   * - markers
     - 51,257
     - 39,711
     - 34,372
     - 27,071
     - 22,808
     - 20,213
     - 18,584
     - 16,684
     - 15,825

The router's end iteration of 8 gives nine iterations, 0 to 8, which took 2
hours and 10 minutes in all. The stage ended with::

    route: 14092 DRC markers, 0 unrouted nets

where 14,092 is the count in the router's report file and 15,825 the
router's own count at the end of iteration 8. Every net has wires, and the
markers still lie in the sequencer slot and the middle of band A. The
iteration-0 count is 12% below top-route-1's 58,321, with the readback chain
the only change to the design, and after iteration 6 the count is 30% below
top-route-1's 26,691.

ECO and finish
--------------

The ECO stage read the extracted parasitics of the routed database and
found, as routed, setup +0.009 ns at ss and hold -0.096 ns at ff. It added
39 hold buffers, resized one cell and rewired 34, rerouted 343 nets and left
every clock net as routed (0 clock wires changed, 0 H-tree wires restored).
Its router, capped at iterations 0 and 1, ended with 18,476 markers against
the route stage's 15,825, since it works over the whole design. After the
ECO and a new extraction, the finished database reads setup +0.110 ns at ss
and hold +0.026 ns at ff in ``func``, and +7.185 ns setup in ``shift``.

Verdicts
--------

``make signoff`` gave::

    tsq_event: SIGNOFF PASS tsq_event: 27 passed
    tsq_top: SIGNOFF FAIL tsq_top (not signed off): 19 passed; failed: macros, ir, slack, levels, record; open: routing, antenna, drc, lvs, clocks, electrical
    flat-timing: FAIL
    timing-selftest: PASS
    scan-shift-event: PASS
    scan-shift-top: PASS
    scan-shift-selftest: PASS

Flat timing fails on the skew alone. The top's scan shift simulation passed
on all 12 chains. The top's failed checks have these causes:

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - what followed
   * - macros, slack, levels
     - every item passes; the pending rows for them were older than the run
     - the rows were removed
   * - ir
     - one VGND feed point of the committed feed-point file lay on no strap,
       because the file was older than the power grid
     - the file was written again from the grid, and ``make signoff`` now
       writes it each time; ``signoff run --only ir,power`` then passed with
       a drop of 0.537% (9.67 mV) at 139.1 mW
   * - record
     - the figures were recorded by a run that judged the top before the
       partition's own run had finished, so the partitions' power was left
       out (106.1 mW against 139.1 mW)
     - power recorded again from the ``--only power`` run

The open checks are the unfinished routing of the slot and what follows from
it: 12,674 markers by sign-off's own checker, 225 shorts in LVS, 294 antenna
nets, 414 slew misses at ss, and clock slew of 193 ps at tt on 293 of 3,099
top register pins (the read capture flops of one SRAM).

Flat timing and clock figures
-----------------------------

Both levels' final netlists and parasitics were read in one session per
corner. Every figure rests on the routed database with its markers left, and
those that touch an SRAM on its typical view.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - top-route-3
     - top-trial-1
   * - setup, ``func``, ss
     - met
     - +0.110 ns (``u_trigger.u_sequencer.counter[7]_reg``)
     - -2.429 ns
   * - hold, ``func``, ss and ff
     - met
     - +0.315 ns and +0.039 ns
     - -0.847 ns
   * - ``shift``, ss and ff
     - met
     - met
     - not recorded
   * - partition budgets, four placements
     - met
     - input setup +0.394 ns (``u_event3``) and hold +0.493 ns at ff,
       output setup +1.654 ns and hold +0.120 ns at ff
     - -0.096 ns input hold
   * - tap spread at ss
     - 150 ps
     - 16.0 ps
     - 302 ps
   * - insertion delay
     - 6.0 ns
     - 5.444 ns (SRAM clock pin)
     - 6.892 ns
   * - skew
     - 0.7 ns
     - 1.468 ns
     - 2.902 ns
   * - hold buffers
     - 8% of cell area
     - 0.67%
     - 0.72%

The taps arrive at 2.598 to 2.614 ns. The partitions' registers see 4.441 to
4.693 ns, the top's registers 3.976 to 5.144 ns and the SRAM clock pins 4.076
to 5.444 ns, so the skew comes from the spread of the top's own tree across
the SRAM field, not from the split between the top and the partitions. The
SRAM read window keeps a margin of 0.363 ns at its worst capture flop (an
estimate).

What was not done
-----------------

The top's routing is not converged and its antenna rounds were skipped, so
its DRC, LVS, antenna and electrical checks stay open. The route cap and the
ECO's router cap are set in the scripts so that the build ends. The run was
resumed twice: once after the padding was withdrawn, from the top's
floorplan, and once after the route stage to take in the ECO stage, whose
addition left the route stage's inputs unchanged.
