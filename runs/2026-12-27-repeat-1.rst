Run repeat-1: the top made repeatable, and its ECO router restarted in a new session
====================================================================================

Run repeat-1 is ``make signoff`` on a clean clone of commit a6567da, which
applies the remedies of design review G7, with the partition's build folder
taken from run release-3 and an empty top build folder. The partition's
stamps were equal, so none of its stages ran again; its views had come out
identical, byte for byte, in runs release-2 and release-3. The top's stages
ran on 10 threads, global placement on one.

The first attempt (01:34 to 03:48 UTC) reached the top's first ECO round,
whose detailed router stopped on a pin without an access point and, started
again in the same session, kept its markers; it was stopped there. Commit
6a1f9d9 makes an ECO round start again in a new session in that case, and
changes nothing that the stages up to the route read (their stamps were
checked equal). The same clone, brought to 6a1f9d9, then ran ``make
signoff`` again on the same build folder from 03:48 UTC: the ECO stage ran
again, and stopped in its fourth round at 05:14:40 UTC, before the finish
stage and the sign-off command (below).

A first start of ``make signoff`` at commit c78c809, with an empty build
folder, was stopped 11 minutes in, in the partition's route stage, when the
placement trials below found the capture cells' order; it decided nothing.

Beside the run, three trials in scratch clones checked whether the top
repeats, one of them on the five cores that the run left free (its
processes pinned to them, the run's to the other ten).

Remedies under test
-------------------

- Top synthesis names each buffer that ``insbuf`` adds after the net it
  drives (commit c78c809). Two top syntheses of commits c78c809 and a6567da
  (trial repeat-1b and the run) gave one netlist, MD5 72b2074a, the same
  as 20 probe runs of the remedy in run release-3.
- Top placement: the read capture cells and the SRAM capture registers were
  sorted by their database handles, whose order follows memory addresses.
  Two placements of commit c78c809 from identical netlist, floorplan and
  grid (trials repeat-1b and repeat-1c) read 8,205 and 8,202 dummy
  instances and different fixed area before the placer's first iteration,
  and parted at it. Commit a6567da sorts them by name; global placement
  runs on one thread since c78c809. After the run, two trials of the
  placement stage with global placement on 10 threads (a local edit of
  the trial clones, not committed) gave the database of the one-thread
  placements (MD5 2e50eb53) in 267 s and 258 s: the order was the whole
  cause. The one thread stays, since it costs no time; commit 2984ce1
  words the comments so (a comment change, which starts the top's stages
  again in a build of an earlier commit).
- The ECO stage's diode round names its congestion report (c78c809). This
  did not stop the stray files: the run left five files named after an
  object's address (``_18375ede34560000_p_odb__dbInst`` and others) in the
  clone's root, written at 03:59, 04:11, 04:12, 04:49 and 05:09 UTC, during
  the first three ECO rounds, each holding one congestion marker of the
  incremental global route. The diode rounds' own reports were written
  into the build folder. What writes the stray files was not found.

Repeat checks
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - compared
     - result
   * - top synthesis
     - run and trial repeat-1b
     - identical netlists (MD5 72b2074a)
   * - placement
     - run and trials repeat-1b and repeat-1c, commit a6567da; then the
       two trials again with global placement on 10 threads
     - five identical databases (MD5 2e50eb53); the stage took 247 s,
       245 s and 248 s on one thread, 267 s and 258 s on 10 (those two
       side by side), against 244 s on 10 threads in run release-3
   * - clock tree
     - run and trial repeat-1b
     - identical databases (MD5 83caea81 after the stage, 15634460 after
       the tree alone)
   * - global route and its antenna repair
     - run and trial repeat-1b
     - the databases differ as files (MD5 e452f8ef and f8c4854e), but the
       DEF written from each is identical, as are the 300,451 routing
       guides and the 97,840 preferred access points read from them; the
       logs are equal up to run times and memory figures
   * - detailed route
     - run and trial repeat-1b (10 threads each, the trial on five cores)
     - identical routed databases (MD5 c712b739) and DEF; the marker count
       of every router iteration the same in both logs. The trial's route
       took 153 min on five cores, the run's 101 min on ten

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition
     - not run
     - release-3's build folder, stamps equal
   * - top synthesis, floorplan, grid
     - 18 s, 2 s, 4 s
     - 18,531 cells
   * - top placement, clock tree
     - 247 s, 243 s
     - after the tree, on placement estimates: setup +0.120 ns at ss,
       hold +0.054 ns at ff
   * - top route
     - 101 min (trial repeat-1b's route on the other five cores)
     - global route: no overflow, 3.19 m; antenna repair 2,152 diodes in
       five iterations. Detailed router: 30,750 markers at iteration 0,
       none at iteration 16; three antenna rounds (244 nets and 846
       diodes, 16 and 60, 5 and 10), their router passes to none; no
       marker, no unrouted net, five nets over the antenna limit left for
       the ECO stage
   * - top ECO, first round, first attempt (commit a6567da)
     - stopped after 26 min
     - as routed: setup -0.482 ns at ss, hold -0.052 ns at ff. The
       detailed router stopped at 80% of its first iteration with 1,172
       markers on a pin without an access point (DRT-1231,
       ``u_regs.g_level[6].a_other[7]_reg/RESET_B``). As the stage then
       did, it removed that net's wire and started the router again in
       the same session: 3,026 markers at iteration 0, 1,172 from iteration
       6 to its end at 64, the count of the stop. Its pass over the
       markers' 526 nets stopped on another such pin
       (``u_trigger.u_combine.event1[29]_reg/RESET_B``) and, restarted,
       ended with 1,423 markers, which stayed through all 64 iterations;
       the run was stopped in the second pass. The markers lay over the
       whole top, 1,139 shorts and 272 spacing errors on met1 to met5,
       157 of them with a supply net, the most in the middle of band A
   * - top ECO, first round (commit 6a1f9d9)
     - 25 min, two sessions
     - the first session stopped at the same pin, listed its net and
       ended; the second routed it again from the start with the round's
       other 19 nets and the 57 detoured ones: 1,854 markers at iteration
       0, none at iteration 8. 5 clock buffers copied, 15 clock nets split,
       14 diodes; its antenna rounds left one net over the limit, the
       clock net ``clknet_4_13__leaf_clock_top_branch_regs``, whose diodes
       the stage takes off again (4 diodes taken off clock nets).
       Extracted: setup -0.276 ns at ss, hold -0.008 ns at ff
   * - top ECO, second round
     - 49 min, two sessions
     - the first session stopped 9.5 minutes in, in iteration 4 of its
       router, on ``u_trigger.u_combine.event1[29]_reg/RESET_B`` (the pin
       of the first attempt's pass); the second: clock balance +159/-42
       stages (predicted spread 0.517 ns), 2 useful-skew stages, 39 nets
       buffered for routed slew, 310 buffers added (9 for hold), 356 cells
       resized, 42 buffers removed; 3,020 nets routed again; router 17,365
       markers at iteration 0, none at iteration 19; antenna rounds from
       5 nets to the same clock net alone (6 diodes taken off clock nets).
       Its repair read setup +0.058 ns at ss on estimates; extracted:
       setup -0.295 ns at ss (TNS -0.469 ns), hold +0.038 ns at ff
   * - top ECO, third round
     - 9.6 min
     - 5 hold buffers and 3 nets buffered for routed slew; 53 nets routed
       again, router 368 markers to none. Its three antenna rounds each
       took up the same clock net alone, whose diodes came off again, and
       it stayed over the limit.
       Extracted: setup -0.295 ns at ss, hold +0.053 ns at ff
   * - top ECO, fourth round
     - 19 s, failed
     - stopped by its own check: the net left over the antenna limit is
       the clock net ``clknet_4_13__leaf_clock_top_branch_regs`` (met3
       side-area ratio 519.14 against 400 at
       ``clkbuf_leaf_35_clock_top_branch_regs/A``), which the round's
       antenna split does not take, since the ECO stage holds clock nets
       as routed. ``make signoff`` ended there at 05:14:40 UTC, before
       the finish stage and the sign-off command

The first round of run release-3 met no pin without an access point, so the
restart in the same session had never run on the top before this run. A
trial on the five free cores ran the first ECO round of commit 6a1f9d9 on
its own copy of the route (trial repeat-1b): the same two sessions, and a
database identical to the run's (MD5 5d35d14e).

What the run leaves open
------------------------

The repeatable top closes worse than run release-3 did. Its route read
setup -0.482 ns at ss as routed, against -0.003 ns in release-3, and after
the second ECO round the worst path runs from
``u_config_ctrl.reg_address[0]_reg`` to the enable of the clock gate
``u_regs.g_level[5].g_word[3].u_gate.u_cell`` at -0.295 ns: the decoded
select leaves the middle of band A at about (1,058, 699) um through a chain
of eight repeaters (``wire27256`` to ``wire27263``, 2.5 ns) that runs north
to y = 1,039 um and back south to y = 783 um, and the gate's clock, behind six
padding buffers of the tree stage, still arrives 1.45 ns before the
launching register's. The gate's enable net runs from the ``o21ai`` at
(1,058, 699) um to the gate's ``GATE`` pin at (1,330, 664) um, 307 um
apart, but its repeaters stand at y = 745, 873, 998, 1,039, 1,039, 1,012,
898 and 783 um, about 1,100 um from cell to cell; no macro lies between the
two ends. The
repeaters are the route stage's: they are in neither the placement nor the
clock tree database of the run, and first in its global-route checkpoint,
at the places where they stay. That stage repairs slew and setup on
global-route parasitics right after the global route, so its repeaters
follow the net's global route, and that route went round the crowded middle
of band A. The ECO stage's detour check (a wire over twice its pins' half
perimeter plus 100 um) reads each repeater's net alone, and none of the
nine nets of the chain was on any round's detour list, so the enable was
never routed again. (A placement
trial with its positions printed after global placement, repair and
legalization showed the repeaters absent there too.) The second round's
repair had read the path met on placement estimates. Nothing was changed
for it in this session.

The antenna rounds of the ECO stage take diodes back off clock nets, so a
clock net over the antenna limit stays over it, and the fourth round stops.
The net ``clknet_4_13__leaf_clock_top_branch_regs`` was not among the
five nets that the route stage left over the limit; it is first reported
after the first ECO round, and its wire in that round's result differs
from the route stage's (the round reports 44 clock wires changed, and its
log names this net nowhere). Why the round changed this wire was not read,
and nothing was changed for it in this session.

Neither issue is in signoff/pending: no sign-off run judged this layout.

What went unchecked
-------------------

- The sign-off command, flat timing, clock figures and the other project
  checks did not run on this layout; ``make signoff`` stopped in the fourth
  ECO round. runs/signoff.csv is unchanged (run release-3's figures).
- Whether the partition repeats was not run again: the run used run
  release-3's partition build, whose views had repeated between runs
  release-2 and release-3.
- Whether the second to fourth ECO rounds repeat was not compared; the
  first round was.
- The global-route databases differ as files while their DEF, guides and
  access points are equal; what else they hold was not read.

The landing test of commit 6a1f9d9 passed (rc 0 in 533 s, on a clean clone
with an empty home directory, pinned to five cores beside the run).
