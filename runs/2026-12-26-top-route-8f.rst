The ECO stage in two rounds: split clock nets, then balance and repair
======================================================================

Trial top-route-8f took the ECO result of run top-route-8d through two more
ECO rounds, and run top-route-8h took the routed database of run
top-route-8 (its route stage, unchanged) through the ECO stage in the two
rounds that are now committed. Both ran on 10 threads in the working build
folder, on the partition of run event-eco-1, beside the release run
(runs/2026-12-26-release-1.rst), so their stage times are longer than alone.
Each is recorded here, the failed trials too.

What top-route-8d left open
---------------------------

Run top-route-8d was judged SIGNOFF FAIL on slack (setup -0.184 ns at ss on
two endpoints of the configuration read path, hold -0.007 ns at ff on two
scan-data pins) and electrical (42 slew pins at ss, worst 0.586 ns). A
script of the runs read the slow nets on its final database at ss:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - half-perimeter
     - wire capacitance
     - worst load slew
   * - ``clkbuf_2_1_0_clock_top_branch_regs_split1_net``
     - ``clkbuf_16``
     - 2 buffers and a diode
     - 1,027 um
     - 0.361 pF
     - 0.586 ns
   * - ``clknet_4_14__leaf_clock_top_branch_regs``
     - ``clkbuf_16``
     - 8
     - 840 um
     - 0.296 pF
     - 0.571 ns
   * - ``clknet_4_11__leaf_clock_top_branch_regs``
     - ``clkbuf_16``
     - 10
     - 836 um
     - 0.282 pF
     - 0.546 ns
   * - ``clknet_1_0_0_clock_top_branch_regs``
     - ``clkbuf_16``
     - 4
     - 1,452 um
     - 0.280 pF
     - 0.515 ns
   * - 5 signal nets
     - ``buf_2`` to ``buf_12``, an ``o22ai_4``, a ``nor3_4``
     - 1 to 5
     - 42 to 540 um
     - not read
     - 0.50 to 0.54 ns

On each clock net the driver's own output slew was within 0.01 ns of its
worst load's, so the slew comes from the driver's load, not from the wire's
resistance. The clock nets are the tree's upper nets, which the ECO stage
holds from repair. On the setup path, the launch register
``u_config_ctrl.reg_address[1]_reg`` is clocked through two padding stages
(5.38 ns late at ss) and the capture register
``u_config_ctrl.access_read_data[2]_reg`` 0.58 ns earlier; the path has 11.2
ns of logic, much of it repair buffers fanning the address out.

Trial top-route-8f: two more rounds on top-route-8d's result
------------------------------------------------------------

``eco.tcl`` got switches for its input and output checkpoints, report
prefix, balance, repair and the padding stages' pass number, and a new step
(``clock_clone.tcl``) that splits each clock net whose slowest load reads
over 0.45 ns at ss between its buffer and a copy beside it. The trials, in
order:

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
   * - copies, clock balance and repair in one round on top-route-8d's
       ``5_2_eco``
     - stopped by hand: the balance read the units below the six split nets
       up to 1.8 ns early (spread 2.189 ns as read, 651 stages to add). A
       check on the same database read a leaf 0.6 ns early on placement
       estimates against extracted values (4.658 against 5.265 ns), so a
       split net cannot be balanced before it is routed and extracted
   * - copies alone (round 2), then repair alone (round 3)
     - round 2 stopped with a segmentation fault in ``repair_antennas``
       (``setDiodeLoc``, in ``dbInst::getBBox``) on one split net with two
       pins over the antenna ratio; the same call in a fresh session on the
       saved database stopped the same way. The rounds now place their own
       diodes (one ``diode_2`` beside each pin that ``check_antennas``
       marks)
   * - the same with own diodes
     - round 2 ended clean (6 copies, 2 diodes, 0 markers, 0 antenna nets).
       The clock figures of its result could not run: the reader took an
       inner node of a copy's net for a pin of the copy, since the net had
       the copy's name (STA-1652). Copies' nets now get the suffix
       ``_net``, and every round sets net names apart from instance names
       before it saves, as ``names.tcl`` does after the route stage
   * - rounds 2 and 3 again, on the same input
     - recorded below as trial top-route-8f. Its extraction after round 1
       still named the first round's padding nets after their stages, and
       round 3 lost the inner nodes of those nets (1,000 STA-1652 warnings
       and more) when it read them: the fix above came after this trial

Trial top-route-8f's rounds:

- Round 2 (copies, 4 minutes): 6 clock buffers copied (0.453 to 0.586 ns
  read), 16 clock nets routed again, 2 diodes, no marker, no antenna net.
  Extracted: setup -0.183 ns at ss, hold -0.007 ns at ff, and no clock pin
  left over the slew limit; 11 signal pins over it (worst 0.54 ns).
- Round 3 (repair, 58 minutes): 60 cells added (29 hold buffers), 101
  resized, 3,103 nets routed again. The repair read setup +0.027 ns and hold
  +0.057 ns. Its detailed router started from 7,812 markers, reached 0 at
  iteration 24, and stayed clean through the antenna rounds (15 diodes).

Trial top-route-8f's finish stage and checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off command
     - SIGNOFF OPEN, 29 passed; open: slack (setup -0.024 ns at ss on one
       endpoint, ``u_config_ctrl.reg_address[1]_reg`` to
       ``u_config_ctrl.access_read_data[11]_reg``) and electrical (5 slew
       pins at ss, worst 0.529 ns at ``wire27471/A``, driven by
       ``_15990_``); hold met (+0.055 ns at ff); routing, antenna, DRC,
       LVS, clocks and IR (0.61%) clean
   * - clock figures
     - **FAIL**: skew 1.089 ns against 0.7, from
       ``u_buffer.u_bank1_col0.u_macro/clk0`` (4.510 ns) to
       ``u_buffer.u_bank0_col1.u_macro/clk1`` (5.599 ns); top registers
       4.676 to 5.517 ns, partition registers 5.229 to 5.513 ns, tap spread
       48.8 ps
   * - flat timing
     - FAIL: setup -0.025 ns at ss (``func``); hold +0.055 ns at ff
   * - hold-buffer share, SRAM read window (an estimate), scan shift,
       floorplan check and self-test, timing self-test, abstract views
     - PASS; the top's hold buffers are 0.99% of its cell area

The copies removed every clock slew miss, but each split subtree came
earlier, by up to 0.5 ns at the SRAM clock pins, and no balance followed.
So the copies belong before the balance, and the balance needs their routed
and extracted values. A repair that read the routed design almost whole
still fell 0.05 ns short once its changes were routed. A trial repair on
trial top-route-8f's result read 106 slew misses with its 20% margin and
left three of them (``_15990_/Y``, ``wire27471/A``, ``place23170/A``):
their nets are routed far over their pins' box (0.038 pF of wire for 53 um
between the pins of ``_15990_``'s net), and on the placement estimate that
repair reads for a net that it changes no miss is left.

The two-round ECO stage
-----------------------

From these, the ECO stage now runs ``eco.tcl`` twice (``make eco-top``):

- the first round routes the detoured nets again and splits the slow clock
  nets, with no balance and no repair;
- the second reads the first's extracted result, balances the tree, moves
  registers whose setup stays under the repair's margin behind one
  ``clkbuf_8`` stage where their outgoing paths keep 0.35 ns
  (``useful_skew.tcl``), gives each signal net with a load over 0.45 ns of
  routed slew one ``buf_8`` (``routed_slew.tcl``), and repairs.

Run top-route-8h
----------------

Run top-route-8h ran ``make final-top`` in a copy of the working tree at
commit b1fb564 on the working build, with make kept off the stages before
the ECO stage (``-o``), so that it started from top-route-8's routed
database. The first round ran on scripts that differ from the commit only in
comments and in ``routed_slew.tcl``, which the first round does not run.
Two attempts of the second round stopped at once and were mended before
this one: two partition outputs' buffers got the same name
(``u_event1_slew``), and the signal buffers, left unlegalized, stopped the
balance's placement check (DPL-0033).

- First round (16 minutes): 78 detoured nets routed again, 5 clock buffers
  copied (0.504 to 0.579 ns read), 9 diodes, 31 nets routed again, no
  marker, no antenna net. Extracted: setup +0.005 ns at ss, hold -0.039 ns
  at ff.
- Second round (72 minutes beside the release run): 25 detoured nets routed
  again (30,709 um); 46 signal nets buffered for routed slew; the balance
  read a spread of 0.995 ns and predicted 0.402 ns, with 178 stages added
  and 58 removed; useful skew found no register under the setup margin once
  the balance's changes were read on estimates, and added nothing; repair
  added 348 cells (10 hold buffers), resized 348 and removed none; 9,807
  nets routed again. The repair read setup +0.176 ns and hold +0.059 ns.
  The detailed router started from 33,756 markers, reached none at
  iteration 38, and stayed clean through the antenna rounds (54 diodes).
  Extracted: setup +0.093 ns at ss, hold -0.067 ns at ff.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off command
     - SIGNOFF FAIL, 27 passed. Open: slack (hold -0.067 ns at ff on 11
       endpoints and -0.060 ns at tt on 7, worst
       ``u_trigger.u_combine.data1[72]_reg`` to
       ``u_trigger.u_condition.data1[72]_reg``; setup met) and electrical
       (25 pins at ss, worst 0.912 ns at ``ANTENNA_eco_final_23/DIODE`` on
       the net of ``place24463``, which drives ``u_event1/cfg_wdata[6]``;
       7 pins at tt, worst 0.532 ns; no clock pin). Failed: record, since
       runs/signoff.csv held run top-route-8d's setup slack. Routing,
       antenna, DRC, LVS, clocks and IR (0.60%, 145.5 mW) clean; cell area
       345,879 um2
   * - clock figures
     - PASS: skew 0.659 ns (limit 0.7), tap spread 7.4 ps, insertion delay
       5.423 ns; top registers 4.764 to 5.423 ns, SRAM clock pins 4.804 to
       5.160 ns, partition registers 4.827 to 5.069 ns (an estimate,
       typical SRAM view)
   * - flat timing
     - FAIL: hold -0.067 ns at ff in ``func`` and ``shift``; setup +0.093 ns
       and hold +0.053 ns at ss
   * - hold-buffer share, SRAM read window (an estimate), scan shift,
       floorplan check and self-test, timing self-test, abstract views
     - PASS; hold buffers 0.72% of the design's cell area, 0.92% of the
       top's

What changed against run top-route-8d: the setup miss of the configuration
read path is gone (+0.093 ns, without useful skew), and so is every clock
slew miss. What is new:

- The worst hold path runs from ``u_trigger.u_combine.data1[72]_reg``
  straight to ``u_trigger.u_condition.data1[72]_reg`` with no logic. At ff
  its capture clock, behind ``clkbuf_leaf_84_clock_top_branch_regs``, to
  which the balance added two stages (``_pad2_0``, ``_pad2_1``), arrives at
  2.13 ns, and its launch clock, behind ``clkbuf_leaf_82``, at 1.74 ns. The
  repair read +0.059 ns with the balance's changed nets on placement
  estimates.
- The worst slew pins sit on two nets that the second round routed again
  with diodes of its own (``net24462``, 5 loads, and ``net24927``, 4 loads,
  0.85 to 0.91 ns). Why their routes came out so slow was not read.

Trial top-route-8i: a third round
---------------------------------

A third round of the same script on top-route-8h's result (repair with the
routed-slew buffers, no balance, no copies) was started by hand with the
switches that a third Makefile round would give it. It buffered 11 signal
nets for routed slew (``net24462`` at 0.912 ns and ``net24927`` at
0.848 ns among them), added 68 cells (23 hold buffers) and resized 96, and
its detailed router started from 12,479 markers on 3,680 nets routed again.
It fell by about 3% an iteration, at 3 to 4 minutes each beside the other
runs: 12,154 after iteration 4, 10,280 after iteration 9, 9,361 after
iteration 13, 34 minutes in. It was stopped there, since it would not have
converged before the end of the session. Of the 9,361 markers, 8,009 were
shorts and 1,328 metal spacing, half of them on met1, and most lay in the
middle of band A (x = 1,000 to 1,600 um, y = 400 to 1,000 um), the crowded
region where the route stage's markers and the detours also lie. Round 2
of run top-route-8h had started from 33,756 markers and converged; why this
round's router made so little headway was not read. It is not part of the
committed flow.
