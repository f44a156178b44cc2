The uncapped route, the split read leaves and the buffering ECO
================================================================

Run top-route-5 is the top built on four changes since top-route-4: each
SRAM's read capture flops in four leaves behind their own read buffer, with
slow clock nets split and the taps padded first; an ECO stage that can buffer
on the routed database; the SRAM grid's south halo at 11 um; and a route stage
that runs the detailed router to convergence with three antenna rounds. The
top's stages ran on 10 threads in the working build folder, on the partition
of run event-eco-1, whose stages were up to date. The routing trials that came
before it are in their own record (the routing trials on the top's hot spots).

Tree stage
----------

Placement took 325 s and ended at -0.246 ns of setup at ss with ideal clocks
and 2.03 m of placed wire. The tree stage (352 s) printed::

    clock: leaves balanced to 4.902 ns with 270 stages
    clock: ungated registers at 4.880 ns, 68 gates padded with 404 stages
    clock: at slow the partitions' registers see 4.918 ns, the top's 4.900 ns
    clock: u_buffer.u_bank0_col0.u_macro clk1 0.241 ns after its latest capture flop
    cts: setup 0.182 ns, hold 0.070 ns over both corners

All eight SRAMs' ``clk1`` pins came 0.238 to 0.241 ns after their latest
capture flop, and the taps at 3.026 to 3.034 ns.

Detailed route without a cap
----------------------------

The global route had no overflow, with 3.01 m of wire, and the stage's repair
resized 2,065 cells and added 668 buffers for 2,563 slew misses. The detailed
router then ran without a cap:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - minutes
   * - 0
     - 40,697
     - 3.4
   * - 1
     - 25,597
     - 3.3
   * - 2
     - 21,804
     - 3.0
   * - 3
     - 12,989
     - 5.8
   * - 4
     - 9,402
     - 3.7
   * - 5
     - 7,773
     - 4.3
   * - 6
     - 6,849
     - 4.8
   * - 7
     - 5,835
     - 4.7
   * - 8
     - 4,874
     - 6.8
   * - 9
     - 4,222
     - 10.7
   * - 10
     - 2,559
     - 15.3
   * - 11
     - 1,419
     - 17.5

The count fell as it did in top-route-4b, the uncapped copy of top-route-4
(1,288 after iteration 11, 177 after 24, with jumps at 17 and 25), but each
iteration now took longer than the one before, all of it spent in the two hot
spots. At that rate the route would not have converged inside the session's
remaining time, so it was stopped during iteration 12, after 80 minutes of
detailed routing. The routing rows stay open in the sign-off's pending list
with this trajectory. The cause is the one that the routing trials found and
could not remove: the condition stage's complex gates and the repair buffers
that fan the events and the configuration out to them need more met1 and met2
than the two hot spots hold, and neither spreading them, nor padding them,
nor taking tracks away from the global router there helped.

Trial top-route-5c: the capped route judged
-------------------------------------------

So that the tree and ECO changes could be judged on a routed database inside
the session, the route stage ran again from the same tree-stage database with
``DROUTE_END_ITER=8 ANTENNA_ROUNDS=0``, and the ECO stage with
``DROUTE_END_ITER=1 ANTENNA_ROUNDS=0``, as in top-route-4. These overrides are
not the committed defaults. The router repeated the uncapped run's first nine
iterations exactly (4,874 markers after iteration 8).

The ECO stage's first pass stopped in setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's first move had removed a buffer, and the merged net's two global
routes did not meet. Setup repair now removes no buffer, and the second pass
ran through: 17 buffers added (1 for hold), 94 cells resized, 2,274 nets routed
again, setup at ss from -0.178 to +0.109 ns and hold at ff from +0.020 to
+0.068 ns on extracted parasitics, 10,574 markers after its router's two
iterations and no unrouted net.

Then the top's part of ``make signoff`` ran step by step in the same folder
(the partition's sign-off and scan checks had run on the unchanged partition
while the route was running)::

    SIGNOFF PASS tsq_event: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL tsq_top (not signed off): 25 passed; failed: clocks; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, faults
    clocks: fail pending/*: nothing fails under the pending row tsq_top:clocks: remove the row

The ``clocks`` class now passes in every item, and its pending row is
removed. The figures against top-route-4:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5c
   * - setup at ss, hold at ff (sign-off)
     - +0.128, +0.029 ns
     - +0.058, +0.066 ns
   * - routing (sign-off's checker)
     - 4,253
     - 5,828 met1 shorts, 1,661 met2 shorts, 1,097 met1 spacing and more
   * - antenna
     - 254 nets
     - 261 nets
   * - lvs
     - 152 shorts
     - 285 shorts
   * - electrical (slew at ss)
     - 153 pins, worst 0.832 ns
     - 55 pins, worst 0.679 ns at a read leaf's input
   * - clocks (slew at tt)
     - 183 ps on 323 pins
     - passed
   * - tap spread at ss
     - 23.3 ps
     - 6.6 ps
   * - insertion delay (an estimate)
     - 5.092 ns
     - 5.351 ns, at u_bank1_col1's clk1
   * - skew (own check)
     - 0.678 ns
     - 0.828 ns, fails
   * - hold buffers
     - 0.63%
     - 0.72%
   * - SRAM read window, least margin (an estimate)
     - 0.077 ns at ff
     - 0.045 ns at ff, 0.269 ns at ss
   * - IR drop (an estimate)
     - 0.562% at 143.1 mW
     - 0.515% (9.27 mV) at 144.1 mW

Flat timing passed in both modes at ss and ff, and so did the hold-buffer
share, the SRAM read window, the scan shift simulation of all chains, the
top's floorplan check on its floorplan and routed databases, and every
self-test. The clock figures failed on skew::

    FAIL skew 0.828 ns over 0.7 ns, from u_buffer.u_bank0_col1.capture[22]_reg/CLK to u_buffer.u_bank1_col1.u_macro/clk1

The read leaves fixed the capture flops' slew but not the SRAM clock pins'
arrival. The SRAM pins now range over 4.625 to 5.351 ns, against 5.092 ns at
the latest in top-route-4, and the top's registers over 4.523 to 5.157 ns.
Each ``clk1`` is driven by a ``clkbuf_2`` from the nearest read leaf, and the
read buffer's own net reaches 0.68 ns of slew at ss once routed, against
0.32 ns in the tree stage's estimate. A stronger cell ahead of ``clk1`` and a
read buffer placed in the middle of its four leaves are the next changes to
the tree, judged by the routed clock figures.

Not run or not checked: the committed route and ECO stages at their own
defaults to GDS (the uncapped route did not finish), the antenna rounds, a
clean checkout, ``signoff run --release``, and the hand-off views of this run.
