Run release-4: the three RTL mends in a new layout of the top
=============================================================

Run release-4 builds both levels of commit 76e717f on one machine from an
empty build folder, with ``make event-final final-top abstract-top``; the
clone was brought to later commits during the run, which change only the
bench, the documents and records. Commit d039872 rewrote the flag-field
selects of ``tsq_seq_step`` for Icarus, and a synthesis of it gave the same
netlist, byte for byte (MD5 5654b68f). The RTL carries the three mends of
commit fa79381:

- the flag mask, mode and invert of ``A_OTHER`` and ``B_OTHER`` are
  registered in stage 4 beside each condition's event term
  (``tsq_condition``), because a write between a pair's stages 4 and 5 let
  that pair join the old event term with the new flag fields;
- the pair in stage 5 when ``CTRL.CLEAR`` acts is not written, and
  ``COUNT``, ``DROPS`` and ``OVERFLOW`` are loaded with 0 (``tsq_buffer``),
  because that pair's writes were decided on the room before the CLEAR;
- ``access_read_data`` in ``tsq_config_ctrl`` has no reset, because the
  sample reset cleared it while an acknowledge was on its way to ``hclk``.

The bench has a test for each (``condition_write``, ``clear_full`` and
``reset_read``, inside the runs ``sequencer_local``, ``buffer`` and
``reset_sweep``). With rtl/ of 6450ef3 those three runs fail and the other
nine pass: 34 of 34 condition-write trials, 7 of 7 CLEAR trials, and 15 of
60 and 13 of 74 reset points that ended OKAY with 0. On the mended RTL every
run passes.

Two changes to the top's flow from run repeat-1 went in with it (commit
76e717f). The route stage holds every signal net whose global-route guides
are over twice its pins' half perimeter plus 100 um through its repair, so
that no repeaters are placed along a detour. The ECO rounds keep the diodes
that they place on clock nets.

Stages
------

The partition's stages ran on 4 threads, the top's on 10, as the settings
pin them, beside bench and sign-off runs on four other cores.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition, synthesis to hand-off views
     - 77 min
     - 13,668 cells at synthesis, the same netlist as before (its RTL is
       unchanged); route 56 min, ECO 17 min
   * - top synthesis
     - 34 s
     - 18,733 cells (release-3: 18,531); the 202 more are mostly the 96
       flag-field registers and their scan muxes
   * - top floorplan, grid, placement, clock tree
     - 2 s, 6 s, 318 s, 427 s
     - after the tree, on placement estimates: setup -0.015 ns at ss, hold
       +0.051 ns at ff
   * - top route
     - 81 min
     - global route: no overflow, 3.17 m. 182 signal nets held through the
       repair (87 mm of half perimeter, 242 mm of guide). Repair: 2,146
       cells resized and 679 buffers for slew; setup from -1.400 to -0.596
       ns with the test controls free (the worst at ``scan_out[6]``, which
       the functional mode does not time); 339 hold endpoints. Detailed
       router: 28,455 markers at iteration 0, none at iteration 14; antenna
       rounds 1,060 and 41 diodes; two antenna nets left for the ECO stage
   * - top ECO, first round
     - 18 min
     - as routed, extracted: setup +0.091 ns at ss, hold +0.035 ns at ff.
       174 detoured nets routed again, 143 of them nets that the route
       stage held; 5 clock buffers copied, 14 clock nets split; 39 diodes;
       router to no marker, no antenna net. Extracted: setup +0.100 ns at
       ss, hold +0.023 ns at ff
   * - top ECO, second round
     - running at the time of this record
     - as routed, extracted: setup +0.100 ns at ss, hold +0.023 ns at ff.
       98 detoured nets and 3 detoured clock nets; 167 signal nets buffered
       for routed slew; clock balance +124/-65 stages, spread as routed
       1.043 ns, predicted 0.466 ns; repair on estimates: setup +0.121 ns,
       hold +0.053 ns; 405 buffers added (10 for hold), 368 cells resized,
       65 buffers removed; 3,545 nets routed again. Router: 11,866 markers
       after iteration 1, 5,458 after iteration 8, then 3,861, 2,271,
       1,679, 1,330, 1,094 and 971 after iterations 9 to 14, which took 17,
       19, 12, 8, 18 and 15 minutes (17:49 UTC)

Held nets
---------

The route stage held 182 signal nets through its repair. After the
detailed route, 174 nets were routed over twice their pins' half perimeter
plus 100 um, and 143 of those were held nets, which the first ECO round
then routed again. The worst came back at 3,917 um of wire for 383 um
between its pins (``net25212``). The route stage's result read setup
+0.091 ns at ss and hold +0.035 ns at ff on extracted parasitics, against
-0.482 ns of setup in run repeat-1. The layouts differ in their netlists
as well, so the gain cannot be put down to the held nets alone.

The held nets go into the detailed route without repeaters, and the second
round's repair is the first to buffer them on extracted parasitics. That
round had more to route again than in run release-3 (3,545 nets against
2,368), and its router converged more slowly in the middle of band A
(x 1,100 to 1,400 um, y 400 to 700 um), where 3,025 of the 3,861 markers
after iteration 9 were met1 and met2 shorts.

Compared with run release-3, the second round buffered more nets for
routed slew (167 against 63), added more buffers (405 against 359) and
routed more nets again (3,545 against 2,368). The held nets may account for
part of that, since they reach the round without repeaters. The new
flag-field registers add 96 flip-flops to the same crowded region. Which of
the two slows the router most was not measured. The marker count fell in
every iteration, though by only 11% in iteration 14, and the round was
still running when the session's work was landed, which ends it. The layout needs that
round to finish, the third and fourth rounds, the finish stage and then
``signoff run signoff/tsq_top.toml --record`` followed by ``make signoff``.

What was not run
----------------

At the time of this record the third and fourth ECO rounds, the finish
stage, the top's abstract and every sign-off run of the top's layout had
not run. runs/signoff.csv is unchanged, so it holds run release-3's
figures, which a new layout will not match.

The partition's sign-off on this run's build (``signoff run
signoff/tsq_event.toml``, with the bench of commit cacc58b) gave SIGNOFF
PASS, 27 passed, with its record check met against runs/signoff.csv. An
earlier run on the same build with fifteen bench runs failed the design
check ("15 runs (at most 12)"), which is why the three new tests run inside
existing runs.

The tool wrote two files named after a database handle
(``_80e17cfbb0550000_p_odb__dbInst``) into the checkout's root during the
first ECO round, at 15:35 and 15:38 UTC, when its two diode passes ended
their incremental global routes. They hold horizontal congestion markers in
the middle of band A. The report file that those calls name
(reports/eco_diode_congestion.rpt) was not written.
