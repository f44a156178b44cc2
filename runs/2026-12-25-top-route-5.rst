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
