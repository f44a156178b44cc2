Read buffers in their channel, and a global route that leaves met1 to the pins
==============================================================================

Runs top-route-6 and top-route-7 built the top on the partition of run
event-eco-1 in the working build folder, on 10 threads, with the committed
scripts of their time. The trials that led to their changes are in the record
of the second round of trials.

Run top-route-6: the read buffers moved
---------------------------------------

The tree stage now places each SRAM's read buffer at the middle of its
capture flops. Placement was up to date (its inputs had not changed since run
top-route-5). The tree stage (313 s) printed::

    clock: 6 pads at each tap, the partitions' side at 4.902 ns
    clock: leaves balanced to 4.933 ns with 245 stages
    clock: ungated registers at 4.924 ns, 68 gates padded with 413 stages
    clock: at slow the partitions' registers see 4.918 ns, the top's 4.948 ns
    clock: u_buffer.u_bank0_col0.u_macro clk1 0.240 ns after its latest capture flop
    cts: setup 0.210 ns, hold 0.069 ns over both corners

All eight ``clk1`` pins came 0.238 to 0.240 ns after their latest capture
flop. The route stage, unchanged from top-route-5, gave a global route without
overflow (3.01 m) and then the detailed router's markers:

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
     - 9
   * - markers
     - 42,242
     - 27,268
     - 22,650
     - 14,029
     - 10,114
     - 8,056
     - 6,782
     - 5,989
     - 5,504
     - 4,303
   * - minutes
     - 3.1
     - 3.1
     - 2.8
     - 5.7
     - 4.3
     - 5.8
     - 5.3
     - 4.0
     - 6.1
     - 13.1

That is the course of top-route-5 (40,697 to 4,222 over the same iterations).
The run was stopped during iteration 10 for run top-route-7, so it left no
routed database.

Run top-route-7: met1 at 0.4 in the global route
------------------------------------------------

The route stage's global route takes met1 at an adjustment of 0.4 in place of
0.2 (the other layers as before), from trial m1c. It started from the tree
database of top-route-6. The global route ended without overflow after extra
iterations, with 3.21 m of wire; met1 took 115,162 of its 326,340 units and
met3 96,020 of 317,860. Antenna repair on the global routes added 1,799, 160,
21, 11 and 10 diodes in its rounds. Repair on global-route parasitics resized
2,322 cells, added 1,053 buffers for slew and 298 for hold, and printed::

    route: global route setup 1.546 ns, hold -0.200 ns over both corners

The detailed router then ran without a cap and converged: no marker after
iteration 22, in 42.9 minutes (top-route-5 had taken 90 minutes to reach
1,419 markers after iteration 11, and was stopped).

.. list-table::
   :header-rows: 1

   * - iterations
     - markers after each
   * - 0 to 5
     - 32,384, 14,034, 10,610, 6,093, 3,658, 2,227
   * - 6 to 11
     - 1,777, 1,039, 809, 519, 186, 126
   * - 12 to 17
     - 71, 69, 57, 44, 44, 564
   * - 18 to 22
     - 19, 3, 3, 0 (the router's last passes), 0

No iteration took more than 4.5 minutes. The three antenna rounds followed:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the ratio before it
     - diodes added
     - router
   * - 1
     - 250 (275 pins)
     - 978
     - 12,625 markers after its iteration 0, none after its last, 21.3
       minutes
   * - 2
     - 27
     - 57
     - 1,017 after iteration 0, none at the end, 7.9 minutes
   * - 3
     - 1
     - 5
     - 72 after iteration 0, none at the end, 0.6 minutes

The stage took 7,007 s in all and wrote::

    global_route_overflow_cells 0
    drc_markers 0
    unrouted_nets 2

The two unrouted nets are the H-tree's root and center nets. ``repair_antennas``
on the routed design destroys the wires of the nets that it checks, the
drawn H-tree's among them, and the route stage drew the H-tree again only
after the antenna repair on global routes, not in its antenna rounds after
the detailed router; the detailed router does not route those nets, since the
H-tree is drawn, not routed. The ECO stage now draws lost H-tree wires again
from the plan before its repair, and the detailed router of the ECO stage
then clears what crosses them. The route stage now draws the H-tree again
after each antenna round as well; that change has not been run.

ECO stage
---------

The ECO stage ran on the routed database with the change above. It printed::

    eco: as routed, setup_wns_ns_slow -0.046 setup_tns_ns_slow -0.046 hold_wns_ns_slow -0.184 hold_tns_ns_slow -0.639 setup_wns_ns_fast 2.494 setup_tns_ns_fast 0.000 hold_wns_ns_fast -0.133 hold_tns_ns_fast -1.399
    eco: clock_htree_root_net, clock_htree_center_net without a drawn wire, the H-tree is drawn again
    htree: trunk on met4 at x 1218.54 from y 3.83 to 501.52
    eco: after repair, setup_wns_ns_slow 0.016 setup_tns_ns_slow 0.000 hold_wns_ns_slow 0.260 hold_tns_ns_slow 0.000 setup_wns_ns_fast 2.494 setup_tns_ns_fast 0.000 hold_wns_ns_fast 0.050 hold_tns_ns_fast 0.000
    eco: 85 cells added (85 buffers, 69 for hold), 99 resized, 116 rewired, 0 removed (0 buffers)
    eco: 3307 nets routed again

The slacks "as routed" rest on parasitics extracted without the two H-tree
nets, which had no wires then. The stage's detailed router, which prints its
iterations only when it ends, converged as well, in 62 minutes:

.. list-table::
   :header-rows: 1

   * - iterations
     - markers after each
   * - 0 to 5
     - 16,703, 5,904, 5,062, 3,178, 2,415, 1,872
   * - 6 to 11
     - 1,492, 1,140, 869, 689, 242, 162
   * - 12 to 17
     - 160, 148, 103, 101, 99, 257
   * - 18 to 22
     - 36, 26, 10, 10, 0

Its iterations took up to 6.8 minutes, against 4.5 in the route stage, as the
router cleared the nets that crossed the redrawn H-tree. The stage then
stopped with ``[ERROR STA-0341] incomplete command at end of file``, before
its antenna rounds and before it saved its database: ``flow/tsq_top/eco.tcl``
had been edited while the stage ran (to make the router write its markers
after each iteration), and the interpreter, which reads the script as it
runs, read the changed file from the old position. The failure is the run's
handling, not the flow's. So this run has no ECO database, no GDS and no
sign-off verdict, and the edited ECO stage has not been run.

What went unchecked: the ECO stage's antenna rounds, the finish stage, the
top's sign-off classes, flat timing, the clock figures with the new read
buffers, scan shift on the final netlist and the floorplan check on the
routed database. The partition's sign-off run beside this run gave SIGNOFF
PASS again (28 checks passed), and its scan shift check and the scan shift
self-test passed.
