Run antenna-2: pin diodes in the partition, partition keep-outs in the top's grid, and a bound on every clock net's routed slew
================================================================================================================================

Run antenna-2 built the partition from placement and the top from its
floorplan on run antenna-1's build folder, whose synthesis, floorplan and
grid stamps of the partition held, at commit f72d0e3, and ran ``make
signoff`` on that build. It mends the three failures of run antenna-1's
``make signoff`` at the top: the GDS antenna check (7 nets into the
partitions' ``cfg_wdata`` pins), sign-off's ``electrical`` check (three
loads of a detoured clock net at 0.6665 ns against 0.5 ns at ss) and the
top's floorplan check (a met4 strap 1.26 um over ``u_event1``). The
partition's stages ran on 4 threads, their detailed routers on 8, and the
top's stages on 10, as the settings pin them. Slacks are in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, in ``func`` mode on extracted
parasitics.

Changes
-------

- Partition input pins (a1b97a4, 778dab5, f72d0e3). The placement stage
  fixes a ``sky130_fd_sc_hd__diode_2`` at the free site nearest each input
  pin but the clock's, in the row along the pin's edge or the next three,
  ahead of global placement, joined to the pin's net; the ECO stage puts
  each back on its pin's net after its last repair and routes both nets
  again; the finish stage stops if one is off its pin's net; the abstract
  gives each such pin the diode's 0.4347 um2 of diffusion area beside its
  gate area.
- Top grid (4028b65). While pdngen runs, each partition has a met4
  obstruction over its outline widened by 0.5 um at the sides, 2 um south
  and 5 um north.
- Top ECO (1967b38). Only the first round routes detoured clock nets
  again. The fourth round splits each clock net whose slowest load is over
  0.45 ns at ss, as the first round does, and moves a buffer, or places a
  copy, at the centre of its loads where that centre lies over 100 um from
  the buffer and within 100 um of the box of the input net's other pins.

Trials
------

All on run antenna-1's databases, each in a folder of its own outside the
build folder.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - diode-1
     - pin diodes added to the partition's clock-tree database and
       legalized alone
     - 95 placed, the farthest 56.69 um from its pin: the rows along the
       north edge, where the pins are, are full of scan flops
   * - diode-2
     - pin diodes added at the pins after the port buffers, legalized with
       the logic
     - the farthest 34.65 um from its pin
   * - diode-3
     - pin diodes fixed at the nearest free site ahead of global placement
       (the flow of a1b97a4)
     - 94 placed, the farthest 9.71 um from its pin; setup at placement
       -0.251 (antenna-1: -0.473). 46 of them were one row off in the
       wrong orientation (below)
   * - grid-1
     - the top's grid stage with the partition keep-outs, on the
       floorplan checkpoint; the floorplan check's routed-stage strap
       rule run on its result
     - no strap violation (antenna-1's grid: the strap over
       ``u_event1``); both rails connected (``check_power_grid``)
   * - clock-4
     - the fourth ECO round with the new clock rule on the third round's
       database, extracted and timed
     - ``clkbuf_4_1__f_clock_top_branch_regs`` moved 560.6 um to its three
       loads, ``clkbuf_3_0_0_clock_top_branch_regs`` split (2 kept, 2
       moved); no pin over the slew limit at ss or ff; setup +0.087 (before
       the round +0.136), hold +0.029 (+0.051). The same round with copies
       beside their buffers and no move left the moved net at 0.57 ns and
       hold at -0.049
   * - clock-1
     - the first ECO round with moves as well, on the route stage's named
       database
     - five pins of ``clknet_3_0_0_clock_top_branch_regs`` and its copy's
       net at 0.55 to 0.67 ns (antenna-1's first round: one net at 0.52),
       so the first round keeps copies beside their buffers; without moves
       it repeated antenna-1's seven splits

Partition
---------

The first build, at a1b97a4, stopped in the finish stage on unconnected
``VPWR`` pins of 46 pin diodes (PSM-0069): the diode's location was set
before its orientation, which put it one row off in the wrong
orientation. Commit 778dab5 sets the orientation first and stops the
placement stage on a diode whose orientation differs from its row's. The
second build, at 778dab5, finished, but its final database had none of the
94 pin diodes on its pin's net: hold repair had buffered every input port
and taken the diode with the port net's other loads. Commit f72d0e3 puts
them back in the ECO stage. The third build ran the ECO stage and those
after it again on the second build's routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 70 s
     - 94 pin diodes, the farthest 6.99 um from its pin, each in its row's
       orientation
   * - route
     - 73 min (4,360 s)
     - no overflow, no marker, no unrouted net; setup +0.111, hold +0.091
       (flow reports)
   * - ECO (third build)
     - 50 min (2,976 s)
     - one clock leaf split, 94 pin diodes put back on their pins' nets,
       258 nets routed again, no marker, no antenna net
   * - finish and views
     - 9 s, 30 s
     - 94 pin diodes on their pins' nets; cell area 136,838.7 um2; 81 hold
       buffers (0.59%); the abstract gives 94 inputs ``ANTENNADIFFAREA
       0.4347``

Top
---

``make signoff`` started at 23:13 UTC, built the top from its floorplan on
the partition's new views and ended at 01:53 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, grid, placement, clock tree
     - 2 s, 3 s, 183 s, 252 s
     - the grid's met4 straps keep the planned clearances at every
       partition (the floorplan check's strap rule on ``3_pdn.odb``)
   * - route
     - 42 min (2,492 s)
     - no overflow, no marker, no unrouted net
   * - ECO rounds one to four
     - 796 s, 2,046 s, 894 s, 569 s
     - first round: seven clock nets split, copies beside their buffers.
       Fourth round: ``clkbuf_4_1__f_clock_top_branch_regs`` moved 564.5
       um to its three loads (0.516 ns before), and
       ``clkbuf_2_3_0_clock_top_branch_regs_split3`` split (0.473 ns)
   * - finish
     - 27 s
     -

Sign-off
--------

``make signoff`` (``build/signoff/verdicts.txt``):

- ``tsq_event``: SIGNOFF FAIL, 25 checks passed; failed ``slack``,
  ``electrical`` and ``record``. Setup -0.020588 ns at ss on
  ``smp_rst_n`` to ``u_config.g_register[43].u_gate.u_cell_copy1/GATE``
  (1 of 4,132 endpoints); hold +0.1133. Electrical: 15 pins over the slew
  limit at ss in both modes and one over the capacitance limit, all on net
  ``g_word[10].u_unit.match1``, an ``and3_1`` that drives one scan flop
  367 um away with 13 antenna diodes on the net (worst 1.653 ns against
  1.496; 111.9 fF against 100.7). The route stage left that net so, and the
  partition's ECO stage repairs setup and hold but not slew. Record: power
  8.5765 mW (recorded 8.2562, within 0.165) and wire 748,160 um (recorded
  717,780, within 14,400); the layout is a new one, and no new record was
  written. ``antenna`` passed.
- ``tsq_top``: SIGNOFF FAIL, 30 checks passed; failed ``levels`` alone,
  since the partition's report says FAIL. ``electrical`` passed: no pin
  over the slew limit. Setup +0.11417, hold +0.038629, 147.32 mW, 2.4769
  m of wire; ``antenna``, ``routing``, ``drc``, ``lvs`` and ``record``
  passed.

Project checks: flat timing PASS (hold +0.039 at ff; the SRAM read window
an estimate), clock figures (skew 0.667 ns against 0.7, insertion delay
5.219 ns, tap spread 10.2 ps), hold-buffer share 0.74% of the design (top
0.98%, partition 0.59%), scan shift of both levels PASS,
``check-floorplan-top`` PASS, ``antenna-gds-event`` PASS (no net over the
limit on li1 to met5), every self-test PASS, and ``antenna-gds-top`` FAIL:
5 nets over the limit, all with no diffusion joined up to the layer at
fault, down from 7:

.. list-table::
   :header-rows: 1

   * - layer
     - ratio
     - limit
     - gate area (um2)
     - first error shape (um)
   * - met3
     - 675.1
     - 400
     - 0.2475
     - 2,072.4, 487.7
   * - met2
     - 527.3
     - 400
     - 0.159
     - 667.1, 462.6 to 562.7
   * - met2
     - 468.0
     - 400
     - 0.159
     - 741.2, 459.8 to 488.6
   * - met2
     - 448.3
     - 400
     - 0.159
     - 232.4, 459.8 to 488.6
   * - met2
     - 405.4
     - 400
     - 0.159
     - 756.8, 478.2 to 515.4

The nets were not named in this run (``scripts/antenna_gds_nets.py`` was
not run on this build). The shapes lie about the partitions' north edge;
a gate area of 0.159 um2 is that of a scan flop's ``SCD`` input, so these
are nets that reach no pin diode, most likely partition outputs into the
top or top nets that pass over the edge. Not yet found.

Misses
------

- ``tsq_event`` sign-off: ``slack`` (-0.021 ns), ``electrical`` (one net
  of 367 um at 1.653 ns) and ``record`` (a new layout). The fixes were not
  tried: slew repair in the partition's ECO stage on extracted
  parasitics, and more setup margin on the reset's way into the clock
  gates; the top is then built again on the new views.
- ``tsq_top`` fails ``levels`` through the partition.
- The top's GDS: 5 nets over the antenna limit (405.4 to 675.1 against
  400).
- Clock skew 0.667 ns, 33 ps inside the 0.7 ns limit (run antenna-1:
  0.520).
