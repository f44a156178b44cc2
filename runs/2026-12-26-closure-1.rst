Runs release-2b and closure-1: the last slew and antenna misses
===============================================================

Run release-2 (runs/2026-12-26-release-2.rst) left tsq_top with 26 pins
over the 0.5 ns slew limit at ss. Its databases were read first; the causes
below led to commits 52ce6fd and 1fe13f2, run release-2b tried them, and
the fourth ECO round (commits 5d306e8 and 0f5b678) came from what release-2b
left. Run closure-1 took the result through ``make signoff``.

All runs below ran on 4 threads for the partition and 10 for the top, as
the settings pin them, on a clean clone of the named commit with an empty
home directory.

The 26 slew misses of run release-2
-----------------------------------

Read on release-2's third-round and final databases with OpenDB (pin
places, routed wire length) and its reports:

.. list-table::
   :header-rows: 1

   * - nets
     - pins over
     - cause
   * - ``net28591`` (``cfg_addr[6]`` to ``u_event2`` and ``u_event3``) and
       ``net24810`` (``cfg_addr[5]``)
     - 14, worst 1.221 ns
     - The second round's own diodes for the partition pins
       ``u_event2/cfg_addr[5]`` and ``[6]`` started at the partition's
       origin, its lower left corner, and were legalized at y = 12 um, 480 um
       below the pins, so that the nets' wires ran down and back (1,603 um
       for ``net28591``). The third round's slew buffers beside their
       drivers kept those wires.
   * - ``eco_final_slew_19_net``, ``net26313``
     - 5, worst 1.424 ns
     - One gate and its diodes 490 to 640 um from the driver. The routed-slew
       rule was one of counts: halfway with one load, beside the driver with
       more, and a diode counted as a load. The third round's buffer beside
       the driver left the same wire on a ``buf_8``.
   * - ``_02623_``, ``net26980``
     - 7, worst 0.584 ns
     - Each crosses an SRAM (``bank1_col0``, ``bank0_col0``). Both were
       detoured nets in all three rounds: their wires went before the
       routed-slew step read them, which then saw a placement estimate, and
       they came back at 1,124 and 1,151 um.

Commit 52ce6fd puts each own diode at its pin and places a routed-slew
buffer halfway to the loads beyond 150 um of the driver where those lie
within 50 um of their centre; commit 1fe13f2 reads each detoured signal
net's slew before its wire goes, and takes the halfway point along the way
round an SRAM or partition that lies across the straight line. A probe of
the placement rule on release-2's second-round database, with the slew read
replaced by a table of the nets above, put the buffers of ``_02623_`` and
``net26980`` in the free columns beside their SRAMs (x = 132 and 32 um) and
that of ``eco_final_slew_19_net`` at x = 988 um, halfway.

Run release-2b: release-2's build with commit 1fe13f2
-----------------------------------------------------

Run release-2b is ``make signoff`` on a clean clone of commit 1fe13f2 with
run release-2's build folder copied in (from 13:43 UTC). The build's stamps
hold each stage's inputs by content, so the partition and the top's stages
through its route stage, whose inputs had not changed, were taken as built
by run release-2; the ECO stage and everything after it ran again. It ran
beside run clean-3 (below) until 16:27 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - top ECO, first round
     - 15 min
     - 65 detoured nets routed again; 4 clock buffers copied; 5 diodes; no
       marker or antenna net
   * - top ECO, second round
     - 80 min
     - 54 signal nets buffered for routed slew (39 in release-2), among them
       detoured nets read on their routed wires for the first time (up to
       0.963 ns); 2 useful-skew stages; balance +80/-92 stages, predicted
       spread 0.432 ns; 239 cells added (7 hold buffers), 356 resized, 92
       buffers removed; 2,995 nets routed again. Router: 20,016 markers at
       iteration 0, 9,349 after the 1st, none at the 36th; antenna rounds
       (50 diodes) left one net. Extracted: setup +0.037 ns at ss, hold
       +0.055 ns at ff; 4 slew pins over at ss (49 in release-2)
   * - top ECO, third round
     - 12 min
     - 6 nets buffered for routed slew; no hold buffer; 157 nets routed
       again; router 675 markers to none; one antenna net left
   * - finish
     - 1 min
     - setup +0.038 ns at ss, hold +0.056 ns at ff

``make signoff`` ended at 16:06 UTC, 2 hours 23 minutes after the start.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off command, ``tsq_event``
     - SIGNOFF PASS, 27 passed
   * - sign-off command, ``tsq_top``
     - SIGNOFF FAIL, 27 passed. Open: electrical, 6 pins over at ss (worst
       ``eco_hold_slew_4/A`` 0.660 ns, ``place24040/X`` 0.657 ns), none at
       tt or ff. Failed: antenna, one net (``data0[31]`` on met1 at
       ``u_trigger.u_sequencer.data1[23]_reg/SCD``, ratio 592.86 against
       400); record, against release-1's figures (cell area 350,930 um2,
       power 147.61 mW). Slack, routing, DRC (886 s), LVS, clocks, IR and
       the rest passed
   * - flat timing
     - PASS: setup +0.038 ns at ss (``u_buffer.read_index[9]_reg/D``), hold
       +0.056 ns at ff, in ``func`` and ``shift``
   * - clock figures
     - PASS: skew 0.446 ns, insertion delay 5.509 ns
       (``u_buffer.u_bank1_col2.u_macro/clk0``), tap spread 16.0 ps
   * - hold-buffer share
     - PASS: 0.74% of the design's cell area (650 cells)
   * - SRAM read window, scan shift (top, partition, self-test), floorplan
       check and its self-test
     - PASS (the SRAM window an estimate: typical SRAM view)

Its 26 slew misses went to 6, on two nets:

- ``net24039``: the third round put ``eco_hold_slew_4`` halfway along the
  290 um from a ``buf_4`` (``place24040``) to one ``nand2_4`` in the middle
  of band A, along the partitions' north edges. Both halves came back routed
  at 604 and 717 um, wandering up to y = 700 um, and the ``buf_4`` read
  0.657 ns at its own output.
- ``net26515``: a net round SRAM ``bank1_col3`` that the third round routed
  again as a detour; it read under the 0.475 ns threshold before and
  0.508 ns after.

The antenna net ``data0[31]`` runs from its driver 254 um along one row;
its last 129 um into the ``SCD`` pin are met1. The second and third rounds
put six diodes beside the pin, which the router joined to the net through
met2, so that the met1 piece on the pin kept its ratio.

Trials of a fourth round on release-2b's third-round result
-----------------------------------------------------------

Each trial ran one more round of ``flow/tsq_top/eco.tcl`` on a copy of
release-2b's third-round database and reports, then extraction and the
flow's reports at ss and ff.

.. list-table::
   :header-rows: 1

   * - trial
     - round
     - result
   * - eco-4a
     - commit 1fe13f2, routed slew only (no repair, no clock change)
     - 7 min; 2 nets buffered; 1 slew pin left at 0.50 ns
       (``eco_hold_slew_4/A``, -0.00); antenna net unchanged; setup
       +0.037 ns, hold +0.056 ns
   * - eco-4b
     - the same once more, on eco-4a's result
     - 1 net buffered; no slew pin over at ss; antenna net unchanged
   * - eco-4c
     - a buffer halfway from the driver to each antenna pin; the driver
       rule below, with the driver's slew of a detoured net read on its
       estimate
     - antenna ratio 547.78 on the pin (the half next to it ran as far on
       met1); the driver rule read 0.060 ns for ``place24040`` and did not
       act; 1 slew pin
   * - eco-4d
     - commit 5d306e8: a ``buf_8`` beside the antenna pin; beside a driver
       whose worst load is within 20% of its own output slew
     - no antenna net; the ``buf_8`` beside ``place24040`` read 0.51 ns at
       its output, on 839 um of wire routed again for 157 um between its
       pins; 2 slew pins
   * - eco-4e
     - commit 0f5b678: a ``buf_16`` there
     - no slew pin over at ss, no antenna net, no marker, no unrouted net;
       setup +0.037 ns at ss, hold +0.056 ns at ff

The ``buf_16`` was chosen from eco-4d's reading: the slew at the load was
within 2% of the slew at the driver's output, so the wire added little and
the driver's strength set it. No other master was tried.

Run clean-3: stopped
--------------------

Run clean-3 was ``make signoff`` on a clean clone of commit 1fe13f2
with an empty build folder, from 13:44 UTC beside release-2b. Its partition
came out with the same hand-off views as run release-2 (its LEF, Liberty,
clock and SDC files identical, compared by SHA-256). Its top synthesis
netlist differed from release-2's in 48 lines, each naming a different
``u_regs.level_chain`` net on a buffer's output, with the same 18,531
cells, so its placement and route differed: setup +0.205 ns at
ss after the tree against -0.067 ns, and its detailed router went from
31,722 markers to none at iteration 39 (23 in release-2). It was stopped
at 16:27 UTC in its route stage's first antenna round, since it ran the
three-round ECO stage, which commit 5d306e8 replaced, and its cores were
needed. Top synthesis therefore does not repeat exactly from a clean
build. The two synthesis logs differ only where ``insbuf`` buffers the
constant nets that ``hilomap`` ties: which buffer drives which of the
constant ``u_regs.level_chain`` bits. Four more runs of the top's synthesis
on the same inputs in scratch folders, one with the RTL files in reverse
order, all gave clean-3's netlist; what gave release-2 its order was not
found.

Run closure-1
-------------

Run closure-1 is ``make signoff`` on a clean clone of commit 0f5b678 with
run release-2b's build folder copied in, from 16:26 UTC; the ECO stage ran
again from its first round, since its scripts had changed. Its partition
and its top up to the route stage are therefore run release-2's, as
described above.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - top ECO, first to third rounds
     - 14, 86 and 12 min
     - each round's summary identical to run release-2b's (cells, diodes,
       nets routed again, markers, slacks), and the third round's buffers
       the same
   * - top ECO, fourth round
     - 2.4 min
     - ``net24039``: a ``buf_16`` beside ``place24040``; ``net26515``: a
       ``buf_8`` halfway round ``bank1_col3``; ``data0[31]``: a ``buf_8``
       beside the ``SCD`` pin; 11 nets routed again (7 of them detoured);
       router 176 markers to none; no diode, no antenna net, no unrouted
       net. Extracted: setup +0.037 ns at ss, hold +0.056 ns at ff
   * - finish
     - 30 s
     - setup +0.037 ns at ss, hold +0.056 ns at ff; no slew pin over at ss
       in the finish stage's report

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off command, ``tsq_event``, in ``make signoff``
     - SIGNOFF PASS, 27 passed
   * - sign-off command, ``tsq_top``, in ``make signoff``
     - SIGNOFF FAIL, 28 passed. Failed: electrical, only because
       signoff/pending still held its row, under which nothing failed (its
       19 other items passed: 0 slew pins over at ss, tt and ff, worst
       0.452 ns at ss on an SRAM address pin); record, since
       runs/signoff.csv held run release-1's figures (cell area 350,983 um2
       against 340,190, power 147.61 mW against 144.33). Antenna (no net),
       DRC (236 rules, 777 s), LVS, routing (32,845 signal nets, no open,
       short or rule violation), slack, clocks, IR and the rest passed
   * - flat timing
     - PASS: setup +0.037 ns at ss (``u_buffer.read_index[9]_reg/D``), hold
       +0.056 ns at ff (``u_trigger.u_condition.data0[47]_reg/SCD``), in
       ``func`` and ``shift``
   * - clock figures
     - PASS: skew 0.449 ns (top registers 5.067 to 5.444 ns, SRAM pins
       5.172 to 5.515 ns, partition registers 5.255 to 5.508 ns, the last an
       estimate on the typical SRAM view), insertion delay 5.515 ns, tap
       spread 16.1 ps. These figures are from the same check run again by
       ``make handoff`` on the same build, which removed ``make
       signoff``'s report before it was read; the figures first read here
       were release-2b's, from the copied build folder
   * - hold-buffer share
     - PASS: 0.74% of the design's cell area (650 cells), 0.96% of the top's
   * - SRAM read window, scan shift (top, partition, self-test), floorplan
       check and its self-test
     - PASS (the SRAM window an estimate: typical SRAM view)
   * - sign-off command, ``tsq_top``, with ``--record``, on a clean clone
       of commit d47f06a (the pending row removed, nothing else changed) on
       this run's build
     - SIGNOFF PASS, 29 passed; record not applicable, since the run wrote
       runs/signoff.csv (18 figures); electrical 19 of 19 items, DRC 871 s
   * - ``make handoff``, ``signoff run --release`` on both levels
     - ``make handoff RUN=closure-1`` on the clone of d47f06a: 44 files,
       every timing verdict PASS; its manifest names the commit as
       ``d47f06a-dirty``, since the ``--record`` run had rewritten
       runs/signoff.csv in that clone. Then ``--release``: ``tsq_event``
       SIGNOFF PASS, 27 passed; ``tsq_top`` SIGNOFF PASS, 30 passed, its
       record check 20 of 20 against the figures just written

IR drop at the top: 0.545% (9.81 mV, VGND) and 0.525% (VPWR) against 2%,
at 147.61 mW, with each SRAM at its Liberty power and the partitions at
their own run's figure, an estimate. Wire length 2.642 m.

What went unchecked
-------------------

- Run closure-1 did not start from an empty build folder: its partition and
  its top through the route stage are run release-2's (commit 5b24daa,
  whose inputs to those stages equal commit 0f5b678's), and a clean run of
  commit 0f5b678 would place and route a different, equivalent top
  netlist (design review G7). The ECO stage's outcome on such a layout is
  not known.
- The fourth round's rules were tried on this layout only, in trials
  eco-4a to eco-4e; the ``buf_16`` and the 20% driver margin were chosen
  from what eco-4d read and were not tried elsewhere.
- Run release-2b's and run clean-3's stage times were taken with the other
  run beside them; run closure-1's first and second rounds ran beside the
  landing test and the synthesis probes for part of their time.
