The ECO stage routes detoured nets again and balances on one scale
==================================================================

Runs top-route-8b, 8c and 8d each took the routed database of run
top-route-8 (its route stage, unchanged) through a new ECO stage and the
finish stage, with the committed scripts of their time, on 10 threads, in
the working build folder, on the partition of run event-eco-1. Each is
recorded here, the failed one too.

What top-route-8 left open
--------------------------

Run top-route-8 was judged SIGNOFF FAIL on slack (-0.126 ns), clocks (5 pins
at 220 ps at tt) and electrical (92 slew pins at ss, worst 1.626 ns), with a
skew of 0.733 ns in the clock figures. Two causes were read from it. The
global router had taken some nets far round (78 nets with more than twice
their pins' half-perimeter plus 100 um of wire, 82,131 um in all, 3 of them
clock nets), and the ECO stage's clock balance compared late arrivals of the
top's units with a partitions' side that was late only up to the taps.

Where the detours are. A script of the runs read the pins of the 20 worst
detoured nets in top-route-8's database: all but a few have their pins
between y = 489 and 520 um, along the partitions' north edges at the foot
of band A, from x = 600 to 1,930 um (partition output pins, ``cfg_rdata``
from ``u_event3``, and the repair buffers beside them). The route stage's
congestion report names the same strip: its four overflowing routing cells
lie at y = 483 to 504 um and x = 1,056 to 1,297 um, with one at y = 649 um.

Trials on a copy of the database
--------------------------------

Each trial ran the ECO stage's first steps on a copy of top-route-8's
``5_1_named`` database and stopped after the incremental global route,
reading the detoured nets' guides before and after.

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
   * - each detoured net's wire destroyed, one pin disconnected and
       connected again after the incremental route's start
     - the nine signal nets probed kept their old guides: the incremental
       route takes a net again only when its pins differ from those at its
       start
   * - the pin disconnected before the start and connected again after it
     - all 78 nets got new guides, but 110,193 um of guide became 137,287:
       with the route stage's layer adjustments the router sent them round
       again
   * - the same with the adjustments set to 0 after the start
     - unchanged, since adjustments take effect at the start
   * - the same with the adjustments set to 0 before the start
     - 96,844 um of guide; the net of the worst slew (``wire27666``) from
       3,312 um to 1,083
   * - ``est::estimate_parasitic_net`` on a net read from SPEF
     - the late clock arrivals below two detoured clock nets were the same
       before and after: the SPEF's values stay

Run top-route-8b
----------------

ECO stage: the 78 nets listed by ``flow/tsq_top/detours.py`` lose their wires
and are routed again, with one pin taken off before the incremental global
route starts, and that route starts with no layer adjustment. The clock
balance reads nominal arrivals (late over the late derate of 1.05) and counts
a padding stage's removal at its measured delay.

::

    detours: 78 of 31941 routed nets over 2 times their box plus 100 um, 3 of them clock nets, 82131 um of wire
    balance: 230 units, partitions' registers 4.802 to 5.043 ns, spread 0.990 ns as routed
    balance: 1 stages at each tap, common arrival 4.947 ns, predicted spread 0.439 ns (4.819 to 5.258 ns)
    balance: 34 stages added, 69 removed with 0 diodes, 71 clock nets to route again
    eco: after repair, setup_wns_ns_slow 0.113 ... hold_wns_ns_fast 0.051
    eco: 68 cells added (68 buffers, 17 for hold), 81 resized, 166 rewired, 69 removed (69 buffers)
    eco: 2610 nets routed again

The router ended with no marker; two antenna rounds followed and ended clean
(62 diodes). 0 unrouted nets, 0 antenna nets; the stage took 2,079 s. In the
final database 7 nets are still over the detour measure (5,990 um), 5 of
the 78 and 2 new ones; one is a clock net.

Sign-off (``signoff run signoff/tsq_top.toml``): SIGNOFF FAIL, 28 passed.

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - clocks
     - nothing fails but the open-item row, reported as stale: no clock pin
       over 150 ps at tt
   * - slack
     - setup -0.046 ns at ss on the same single path as top-route-8; hold met
   * - electrical
     - 41 pins over 0.5 ns at ss, none at tt or ff; worst 0.622 ns at
       ``_19433_/B1``; about 30 of them are inputs of the top's tree buffers
       on its upper nets (0.50 to 0.58 ns), the rest signal pins
   * - routing, antenna, drc, lvs and all others
     - pass; IR drop passes, 143.96 mW
   * - record
     - passes against top-route-8's figures

Project checks: flat timing FAIL (setup -0.046 ns at ss, same path; hold
+0.369 ns at ss and +0.055 ns at ff; ``shift`` passes); clock figures FAIL,
skew 0.852 ns from ``u_regs.g_level[7].b_other[21]_reg/CLK`` (4.621 ns) to
the ``clk1`` of ``u_buffer.u_bank1_col0`` (5.474 ns), tap spread 18.3 ps,
insertion delay 5.474 ns; hold-buffer share 0.73% of the design; timing
self-test, scan shift, floorplan check and its self-test, abstract views
PASS.

How the balance came out. A script of the run read the midway arrival at
every register against the balance's prediction for its unit. The units
with no stage changed came out 0.015 ns early on average, those with one
stage added 0.052 ns early: the scale is right. The misses were all where
padding came out: the units below the two detoured clock nets (0.33 to 0.35
ns earlier than predicted, since the balance read those nets on their old
extracted values, see the last trial above) and five units whose removed
stage drove a long wire (0.17 to 0.30 ns later than predicted), among them
the read buffer of ``u_bank1_col0``.

Run top-route-8c
----------------

ECO stage: as 8b, and further: every net that the stage routes again is
read on its placement estimate, through a run-time copy of each corner's
SPEF without those nets; and each clock net whose slowest load saw more than
0.45 ns at slow got a ``clkbuf_16`` repeater halfway between its driver and
the centroid of its far loads (``clock_split.tcl``).

::

    split: 5 clock nets over 0.45 ns of slew get a repeater
    balance: 0 stages at each tap, common arrival 4.897 ns, predicted spread 0.456 ns (4.778 to 5.235 ns)
    balance: 171 stages added, 71 removed with 0 diodes, 217 clock nets to route again
    eco: after repair, setup_wns_ns_slow 0.244 ... hold_wns_ns_fast 0.052

The router and three antenna rounds ended clean (0 markers, 0 unrouted, 0
antenna nets). The timing of the final database was far off: setup -0.320
ns and hold -1.119 ns at ss in ``func``, hold -0.452 ns at ff. Sign-off and
the project's checks were not run on it.

Cause, read from the worst hold path and the repeaters' nets: the loads of
the nets split lie on opposite sides of their drivers (on the first, one
470 um south and one 476 um north), so the centroid of the far loads fell
beside the driver, and each repeater only added a stage and a slow net
(0.31 and 0.37 pF, 0.57 ns of slew). The placement estimates of those nets
read them far faster than they routed, so the balance saw the units below
them early and put up to four stages ahead of them: in the hold report at
ss the late clock reached the SRAM ``clk0`` of ``u_bank1_col0`` at 7.23 ns. The repeaters were taken out of the stage
again. A repeater that is to help must split such a net's loads by side.

Run top-route-8d
----------------

ECO stage: as 8c without the repeaters, and further: padding comes out only
while each stage taken out is no slower than 0.25 ns, and counts at its own
delay, input to output; the repair's slew margin is 20%. A trial of the
stage's first steps on a copy of the database predicted a spread of 0.439
ns when slow stages could come out and 0.501 ns when they could not; the
run took the second::

    eco: 78 detoured nets to route again
    balance: 230 units, partitions' registers 4.802 to 5.043 ns, spread 0.857 ns as routed
    balance: 2 stages at each tap, common arrival 5.135 ns, predicted spread 0.501 ns (5.012 to 5.513 ns)
    balance: 210 stages added, 1 removed with 0 diodes, 195 clock nets to route again
    eco: after repair, setup_wns_ns_slow 0.114 ... hold_wns_ns_fast 0.052
    eco: 339 cells added (339 buffers, 6 for hold), 345 resized, 449 rewired, 1 removed (1 buffers)
    eco: 10001 nets routed again

The wider slew margin resized and rewired more cells, so four times as many
nets were routed again as in 8b. The router started from 34,805 markers and
reached none after iteration 23; three antenna rounds followed (54, 6 and 0
nets; 141 diodes in all), each ending clean. 0 unrouted nets, 0 antenna
nets; the stage took 4,199 s. In the final database 5 nets are over the
detour measure (3,433 um), none of them a clock net.

Sign-off (``signoff run signoff/tsq_top.toml``): SIGNOFF FAIL, 28 passed.

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - clocks
     - nothing fails but the open-item row, reported as stale; the row is
       removed
   * - slack
     - setup -0.184 ns at ss on 2 of 7,019 endpoints, the same family as
       before (``u_config_ctrl.reg_address[1]_reg`` to
       ``u_config_ctrl.access_read_data[2]_reg``, 11.2 ns of logic, launched
       from a leaf with two added stages and captured from one with one); hold
       -0.007 ns at ff on 2 endpoints,
       ``u_regs.g_level[6].a_other[16]_reg/Q`` to
       ``u_trigger.u_condition.data1[45]_reg/SCD``, in both modes: the
       stage's repair read +0.052 ns there on its estimates
   * - electrical
     - 42 pins over 0.5 ns at ss, none at tt or ff; worst 0.586 ns at
       ``clkbuf_3_2_0_clock_top_branch_regs_split0/A``; as in 8b, most are
       inputs of the top's tree buffers on its upper nets
   * - routing, antenna, drc, lvs and all others
     - pass; IR drop 0.61% (11.0 mV) at 146.2 mW, an estimate with each SRAM
       at its Liberty power and 5 mW more

The project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL in ``func``: setup -0.184 ns at ss, hold +0.262 ns at ss and
       -0.007 ns at ff, on the same paths; ``shift`` setup met, hold -0.007
       ns at ff; partition output hold at least +0.113 ns in all four
       placements
   * - clock figures
     - PASS: skew 0.523 ns (0.733 in top-route-8), from
       ``u_trigger.u_sequencer.data1[2]_reg/CLK`` at 4.997 ns to
       ``u_regs.g_level[7].b_other[17]_reg/CLK`` at 5.520 ns; tap spread 38.2
       ps; insertion delay 5.520 ns; top registers 4.997 to 5.520 ns, SRAM
       clock pins 5.009 to 5.518 ns, partition registers 5.233 to 5.506 ns
       (an estimate, typical SRAM view)
   * - hold-buffer share
     - PASS, 0.90% of the top's cell area, 0.71% of the design's
   * - SRAM read window
     - PASS at ss and ff, least margin 0.064 ns at ff (an estimate)
   * - timing self-test, scan shift of the top's 12 chains, floorplan check
       and its self-test, the top's abstract views
     - PASS

The skew came out 22 ps over the balance's prediction of 0.501 ns. A second
sign-off run with ``--record`` then wrote top-route-8d's figures to
``runs/signoff.csv`` (the same verdicts, its record check not compared).

Trial top-route-8e, stopped
---------------------------

A copy of the working build in a scratch worktree ran the ECO stage of
top-route-8d with the repair's setup margin at 0.35 ns and its hold margin at
0.1 ns, to cover the gaps above. The repair printed::

    eco: after repair, setup_wns_ns_slow 0.027 ... hold_wns_ns_fast 0.100
    eco: 401 cells added (401 buffers, 68 for hold), 353 resized, 514 rewired, 1 removed (1 buffers)
    eco: 10533 nets routed again

So the repair did not reach the setup margin, and its estimate of setup at
ss came out lower than 8d's (+0.027 against +0.114 ns), with 68 hold buffers
in place of 6. Its router had 66 markers after iteration 26, 63 minutes in,
and was stopped there so that the session could land between runs. It was
not judged, and its margins are not in the flow.

What is still open, and why
---------------------------

- Setup on the configuration read path: the ECO stage's repair met its
  0.1 ns margin on its estimates (+0.114 ns), and the routed path came out
  0.30 ns worse. The path runs 11.2 ns through about 30 cells; in the setup
  report at ss its launch clock arrives 0.58 ns after its capture clock,
  before 0.39 ns of reconvergence credit. A useful-skew stage on
  the capture leaves, or a larger setup margin in the ECO stage's repair,
  was not tried.
- Hold at ff on two scan-data pins, by 7 ps: the same kind of gap between
  the repair's estimate and the routed result, not tried.
- Slew on the upper nets of the top's tree: the repeaters of 8c, placed at
  the centroid of the far loads, did not split such nets. Not tried again.
- The crowding of the strip along the partitions' north edges, which makes
  the detours, is not mended; the ECO stage routes the detoured nets again
  instead.

What went unchecked: the partition was not built again (its database and
views are those of run event-eco-1, which signs off); no clean checkout was
taken through ``make signoff``. Run top-route-8c was not judged by the
sign-off command.
