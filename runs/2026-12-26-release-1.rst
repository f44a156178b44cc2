Release run release-1: make signoff from a clean checkout at 03c64d3
====================================================================

Run release-1 is ``make signoff`` on a clean clone of commit 03c64d3, with
an empty home directory and an empty build folder, in one uninterrupted
run, followed by ``make handoff RUN=release-1`` and ``signoff run
--release`` on each level. The partition's stages ran on 4 threads and the
top's on 10, as the settings pin them. Trials of the working build
(runs/2026-12-26-top-route-8f.rst) ran beside it on 10 more threads for
most of the top's stages, so its stage times are longer than alone.

``make signoff`` took 3 hours 59 minutes (22:46 to 02:45 UTC) and
``make handoff`` a few minutes more. The flow is that of commit 03c64d3:
the ECO stage in one round (detours, clock balance and repair), not the
two rounds committed after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition route, ECO
     - 33 min, 10 min
     - as in run event-eco-1: no marker, no antenna net
   * - top placement, tree
     - 4 min, 5 min
     - setup +0.199 ns at ss, placement parasitics
   * - top route
     - 72 min
     - no overflow; the detailed router went from 30,410 markers at
       iteration 0 to none at iteration 16, and each antenna round ended
       clean
   * - top ECO (one round)
     - 79 min
     - 72 detoured nets routed again (79,681 um of wire; top-route-8 had
       78 and 82,131 um, so the route stage's result differs from that
       run's); clock balance 113 stages added and 3 removed, predicted
       spread 0.395 ns; 220 cells added (13 hold buffers), 8,960 nets
       routed again; no marker, no antenna net

The route stage's result is not that of run top-route-8 (72 detoured nets
against 78, 31,599 routed nets against 31,941), although the route stage's
script is the same; what differs between the two was not read.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off command, ``tsq_event``
     - SIGNOFF PASS, 27 passed
   * - sign-off command, ``tsq_top``
     - SIGNOFF FAIL, 27 passed. Open: slack (hold -0.027 ns at ff on 2
       endpoints, ``u_trigger.u_condition.data0[49]_reg`` to
       ``u_trigger.u_sequencer.data0[49]_reg``; setup met) and electrical
       (38 slew pins at ss, worst 0.563 ns at
       ``clkbuf_leaf_61_clock_top_branch_regs/A``, inputs of the top's tree
       buffers). Failed: record, since runs/signoff.csv held run
       top-route-8d's figures (wire length 2.595 m against 2.666 m, 323
       excepted endpoints against 324)
   * - flat timing
     - FAIL: hold -0.027 ns at ff in ``func`` and ``shift``; setup +0.043 ns
       at ss, hold +0.150 ns at ss
   * - clock figures
     - PASS: skew 0.606 ns (limit 0.7), tap spread 53.9 ps, insertion delay
       5.402 ns; top registers 4.796 to 5.402 ns, SRAM clock pins 4.860 to
       5.200 ns, partition registers 5.010 to 5.299 ns (an estimate,
       typical SRAM view)
   * - hold-buffer share
     - PASS: 0.64% of the design's cell area, 0.71% of the top's
   * - SRAM read window
     - PASS, an estimate (typical SRAM view)
   * - scan shift, both levels, and its self-test
     - PASS
   * - timing self-test, floorplan check and its self-test
     - PASS
   * - ``make handoff``
     - 43 files, manifest of run release-1 at 03c64d3; the flat timing
       reports at ff listed as FAIL
   * - ``signoff run --release``
     - ``tsq_event``: SIGNOFF PASS, 27 passed. ``tsq_top``: SIGNOFF FAIL,
       27 passed; failed: slack, electrical and record, since the release
       bars fail every open item

``signoff run signoff/tsq_top.toml --record`` on the same build then wrote
runs/signoff.csv from this run; with the record check left out it judged
the top SIGNOFF OPEN (27 passed, slack and electrical open and listed).

Figures of the top: 18,531 cells at synthesis, 34,057 placed, cell area
340,186 um2 (71.3% of the free area), 2.595 m of wire, 267,136 vias,
144.3 mW, static IR drop 0.49% (8.85 mV).

Read-back of the hand-off folder
--------------------------------

The folder was then read back with the scripts of the runs that read
top-route-8d's folder (runs/2026-12-25-handoff-readback-2.rst), each view in
a session of its own, against reference sessions on release-1's routed
databases. Every step ran to its end:

- the manifest's 43 sha256 sums matched the files;
- the top's LEF: one BLOCK macro of 2,449.5 by 2,040 um with 449 pins (447
  signal, one power, one ground), antenna gate or diffusion areas on the
  signal pins as listed in the folder; the partition's LEF read as well, and
  each got a wrapper;
- the GDS in KLayout: 343 cells, one top cell ``tsq_top``, 185,514 standard
  cell instances; its box runs from (-0.190, -0.240) to (2,449.690,
  2,040.240) um, so the layout again reaches up to 0.24 um past the outline,
  on the rows' cells and rails and the met4 straps' vias, as in top-route-8d;
- the pins in the DEF: west and east edges in the order and steps of the
  pin plan; the four taps each behind seven ``clkbuf_16`` padding stages
  from the H-tree's west or east buffer;
- the hand-off netlist with its SPEF and SDC in plain OpenSTA: no SPEF
  warning, 749 drivers without parasitics, none of them with a load (753 in
  top-route-8d), and port slacks within 4 ps of the block's own session at
  ss and within 1 ps at ff;
- the timing models under the wrapper, timed against the budgets from the
  block's mean arrival (``smp_clk`` 4.936 ns and ``hclk`` 0.981 ns at ss):
  every port group met at ss, tt and ff. The models read more slack than
  the block on some inputs, as in top-route-8d: ``arm_in`` setup 1.234 ns
  against 0.576 ns, and ``ahb_in`` setup 7.613 ns at ``hsize[2]`` against
  the block's 1.133 ns at the ``hresetn`` synchronizer's first stage, a path
  that the models do not carry as a setup arc. This was not traced further.

What was not checked
--------------------

The GDS was read for its cells, box and layers, not run through DRC or LVS
outside the sign-off command. No chip-level session placed the block.
