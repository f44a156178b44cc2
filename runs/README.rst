Runs
====

One row per run that decided something. Slacks are in ns at ss_100C_1v60 for
setup and at the worst of ss and ff for hold, in ``func`` mode, with 5% OCV
and 0.37/0.05 ns uncertainty. Clocks are ideal before the clock tree, and
parasitics are placement estimates before routing. Routed runs give the
sign-off run's slack on extracted parasitics and the router's marker count
as DRC. Overflow is the global
router's total. Area is the placed standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - event-place-1
     - ``tsq_event``
     - placement
     - -0.68
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - 2026-12-23-event-place.rst
   * - event-place-2
     - ``tsq_event``
     - placement
     - +0.995
     - 0
     - +0.056
     - not run
     - not run
     - 127,913
     - 2026-12-23-event-place.rst
   * - top-place-1
     - ``tsq_top``
     - placement, trial global route
     - +0.06
     - 0
     - -0.29 (ideal clocks)
     - 10,430
     - not run
     - 264,000
     - 2026-12-23-top-place.rst
   * - event-route-1
     - ``tsq_event``
     - detailed routing, stopped in iteration 5
     - +0.214 (global route)
     - 0
     - +0.173 (global route)
     - 103
     - 28,992 after iteration 4
     - 135,435
     - 2026-12-24-event-route.rst
   * - event-route-2
     - ``tsq_event``
     - GDS, detailed routing stopped after iteration 8
     - +0.073
     - 0
     - +0.085
     - 0
     - 13,111
     - 134,861
     - 2026-12-24-event-route.rst
   * - top-trial-1
     - ``tsq_top``
     - GDS, on the partition's clock-tree views, detailed routing stopped after
       iteration 8
     - -4.307 (scan_out[6]); -0.115 on registers
     - not recorded
     - -0.130 (tt)
     - 0
     - 26,146
     - 327,673
     - 2026-12-24-top-trial.rst

   * - event-route-3
     - ``tsq_event``
     - GDS, readback in chains, detailed routing to 0 violations
     - -0.108
     - not recorded
     - +0.064
     - 0
     - 0
     - 137,580
     - 2026-12-24-event-readback.rst
   * - event-eco-1
     - ``tsq_event``
     - GDS after the ECO stage, SIGNOFF PASS
     - +0.118
     - 0
     - +0.066
     - 0
     - 0
     - 137,670
     - 2026-12-24-event-readback.rst
   * - top-route-1
     - ``tsq_top``
     - detailed routing on the routed partition's views, stopped in the
       antenna round
     - +1.702 (global route)
     - not recorded
     - -0.144 (global route)
     - 0
     - 26,691 after iteration 6
     - not recorded
     - 2026-12-24-top-route.rst
   * - top-spread-a
     - ``tsq_top``
     - placement, stopped
     - -0.221 (placement)
     - not recorded
     - -0.342 (ideal clocks)
     - 19,895
     - not run
     - not recorded
     - 2026-12-24-top-spread.rst
   * - top-spread-b
     - ``tsq_top``
     - placement, stopped
     - -2.016 (placement)
     - -48.625
     - -0.323 (ideal clocks)
     - not recorded
     - not run
     - not recorded
     - 2026-12-24-top-spread.rst
   * - top-route-2
     - ``tsq_top``
     - detailed routing, stopped after iteration 0
     - +1.454 (global route)
     - not recorded
     - -0.196 (global route)
     - 0
     - 65,013 after iteration 0
     - 266,508 (placement)
     - 2026-12-24-top-spread.rst
   * - top-route-3
     - ``tsq_top``
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF FAIL (routing
       open)
     - +0.110
     - 0
     - +0.026
     - 0
     - 15,825 after iteration 8, 18,476 after the ECO
     - 327,364
     - 2026-12-24-top-route-3.rst
   * - wide50
     - ``tsq_top``
     - detailed routing, stopped after iteration 0
     - +0.308 (global route)
     - not recorded
     - -0.336 (global route)
     - 0
     - 51,596 after iteration 0
     - not recorded
     - 2026-12-24-top-route-4.rst
   * - wide45
     - ``tsq_top``
     - detailed routing, stopped after iteration 0
     - +1.686 (global route)
     - not recorded
     - -0.339 (global route)
     - 0
     - 44,626 after iteration 0
     - not recorded
     - 2026-12-24-top-route-4.rst
   * - wide38
     - ``tsq_top``
     - detailed routing, stopped after iteration 0
     - +1.492 (global route)
     - not recorded
     - -0.357 (global route)
     - 0
     - 41,006 after iteration 0
     - not recorded
     - 2026-12-24-top-route-4.rst
   * - top-route-4
     - ``tsq_top``
     - ``make signoff`` from the floorplan: GDS, SIGNOFF FAIL (routing
       open)
     - +0.128
     - 0
     - +0.029
     - 0
     - 4,074 after iteration 8, 4,566 after the ECO
     - 325,557
     - 2026-12-24-top-route-4.rst
   * - top-route-4b
     - ``tsq_top``
     - detailed routing without the cap, stopped at the end of the session
     - +1.697 (global route)
     - not recorded
     - -0.357 (global route)
     - 0
     - 251 after iteration 27 (177 after iteration 24)
     - not recorded
     - 2026-12-24-top-route-4.rst
   * - e0
     - ``tsq_top``
     - global route and two router iterations from top-route-4's tree stage, no change
     - as top-route-4
     - not recorded
     - not recorded
     - 0
     - 39,671 after iteration 0, 26,350 after iteration 1
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - e1
     - ``tsq_top``
     - as e0, stricter layer adjustments
     - as top-route-4
     - not recorded
     - not recorded
     - 14,226
     - 60,238 after iteration 0
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - p1
     - ``tsq_top``
     - placement, routability-driven, stopped in its trial global route
     - -1.102 (placement)
     - not recorded
     - not recorded
     - overflow, not finished
     - not run
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - p2
     - ``tsq_top``
     - two router iterations, pin-dense cells padded
     - +0.117 (tree stage)
     - not recorded
     - not recorded
     - 0
     - 41,150 after iteration 0, 26,273 after iteration 1
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - p3, p4
     - ``tsq_top``
     - placement with density screens, legalization failed or stopped
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - p5
     - ``tsq_top``
     - tree stage with density screens removed after global placement, stopped in global route
     - -0.889 (tree stage)
     - not recorded
     - +0.055 (tree stage)
     - overflow, not finished
     - not run
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - e3
     - ``tsq_top``
     - as e0, stricter adjustments over the hot spots only, stopped in iteration 0
     - as top-route-4
     - not recorded
     - not recorded
     - 6,874
     - not finished
     - not recorded
     - 2026-12-25-top-route-trials.rst
   * - top-route-5
     - ``tsq_top``
     - detailed routing without a cap, stopped during iteration 12
     - +1.693 (global route)
     - not recorded
     - -0.225 (global route)
     - 0
     - 1,419 after iteration 11
     - not recorded
     - 2026-12-25-top-route-5.rst
   * - top-route-5c
     - ``tsq_top``
     - GDS with the route capped at iteration 8 and no antenna round, sign-off's top part step by step: SIGNOFF FAIL (routing open)
     - +0.058
     - 0
     - +0.066
     - 0
     - 4,874 after iteration 8, 10,574 after the ECO
     - 327,010
     - 2026-12-25-top-route-5.rst
   * - t1
     - ``tsq_top``
     - tree stage with the SDC's slew limit at 1.0 ns, then iteration 0 of the detailed router
     - -0.579 (placement), +0.091 (tree stage)
     - not recorded
     - +0.072 (tree stage)
     - 0
     - 43,828 after iteration 0
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - t5
     - ``tsq_top``
     - tree stage with padding on the condition stage's cone, then iterations 0 and 1
     - -0.438 (placement), +0.176 (tree stage)
     - not recorded
     - +0.055 (tree stage)
     - 0
     - 39,821 and 25,262 after iterations 0 and 1
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - m1a, m1b
     - ``tsq_top``
     - global route with met1 at 0.7
     - as top-route-5 and t1
     - not recorded
     - not recorded
     - 8,512 and 9,683
     - not run
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - m1c
     - ``tsq_top``
     - global route with met1 at 0.4, then iterations 0 and 1
     - as top-route-6
     - not recorded
     - not recorded
     - 0
     - 29,513 and 14,688 after iterations 0 and 1
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - m1d
     - ``tsq_top``
     - global route with met1 at 0.5 and met2 at 0.25, stopped in its extra iterations
     - as top-route-6
     - not recorded
     - not recorded
     - overflow, not finished
     - not run
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - t2, t3
     - ``tsq_top``
     - placement at density 0.30 and 0.25 with the slew limit at 1.0 ns, stopped
     - -1.309 and -1.777 (placement)
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - cont
     - ``tsq_top``
     - a second router call on the routed database of top-route-5c, stopped after its iteration 2
     - as top-route-5c
     - not recorded
     - not recorded
     - not run
     - 4,413 after its iteration 2, from 4,874
     - not recorded
     - 2026-12-25-top-trials-2.rst
   * - top-route-6
     - ``tsq_top``
     - read buffers among their flops; detailed routing without a cap, stopped during iteration 10
     - +0.210 (tree stage)
     - not recorded
     - +0.069 (tree stage)
     - 0
     - 4,303 after iteration 9
     - not recorded
     - 2026-12-25-top-route-7.rst
   * - top-route-7
     - ``tsq_top``
     - met1 at 0.4 in the global route; detailed routing without a cap converged, three antenna rounds; the ECO stage's router converged too, then the stage failed on its script, edited while it ran
     - +1.546 (global route)
     - not recorded
     - -0.200 (global route), +0.050 after the ECO repair
     - 0
     - 0 after iteration 22, after each antenna round and after the ECO router's iteration 22
     - not recorded
     - 2026-12-25-top-route-7.rst
   * - top-route-7e
     - ``tsq_top``
     - trial: top-route-7's routed database through the ECO stage (H-tree drawn again, one antenna round) and finish, judged by the sign-off command in a scratch folder: SIGNOFF FAIL, routing, antenna, drc and lvs clean; skew 0.993 ns
     - -0.029 (sign-off), +0.045 (flat)
     - -0.038 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 342,220 (sign-off's cell area)
     - 2026-12-25-top-route-8.rst
   * - top-route-8
     - ``tsq_top``
     - H-tree drawn again in each antenna round; ECO stage with the clock balance after routing (fourth attempt); GDS; SIGNOFF FAIL with slack, clocks and electrical open, routing, antenna, drc and lvs clean; skew 0.733 ns
     - -0.126
     - -0.126
     - +0.059
     - 0
     - 0
     - 343,844 (sign-off's cell area)
     - 2026-12-25-top-route-8.rst
   * - top-route-8b
     - ``tsq_top``
     - top-route-8's route through a new ECO stage: detoured nets routed again, clock balance on nominal arrivals; GDS; SIGNOFF FAIL with slack and electrical open, clocks met; skew 0.852 ns
     - -0.046
     - -0.046
     - +0.055 (flat, ff)
     - 0
     - 0
     - 341,020 (sign-off's cell area)
     - 2026-12-25-top-route-8b.rst
   * - top-route-8c
     - ``tsq_top``
     - as 8b with repeaters on slow clock nets and estimates for the nets routed again; GDS; not judged: the repeaters slowed the tree and the balance misread it
     - -0.320 (final stage report)
     - -0.961 (final stage report)
     - -1.119 (final stage report, ss)
     - 0
     - 0
     - not judged
     - 2026-12-25-top-route-8b.rst
   * - top-route-8d
     - ``tsq_top``
     - as 8c without the repeaters; slow padding stays in; repair slew margin 20%; GDS; SIGNOFF FAIL with slack and electrical open; skew 0.523 ns, met
     - -0.184
     - -0.305
     - -0.007
     - 0
     - 0
     - 346,710 (sign-off's cell area)
     - 2026-12-25-top-route-8b.rst
   * - top-route-8e
     - ``tsq_top``
     - trial: as 8d with repair margins of 0.35 ns for setup and 0.1 ns for hold, in a scratch worktree; stopped in the ECO router at 66 markers after iteration 26; not judged
     - +0.027 (repair's estimate)
     - not recorded
     - +0.100 (repair's estimate, ff)
     - 0
     - 66 when stopped
     - not judged
     - 2026-12-25-top-route-8b.rst
   * - top-route-8f
     - ``tsq_top``
     - trial: top-route-8d's result through two more ECO rounds, clock nets split between their buffer and a copy (6), then repair alone; GDS; SIGNOFF OPEN with slack and electrical open (5 signal slew pins, worst 0.529 ns; no clock pin over); skew 1.089 ns, **missed**, since no balance followed the split
     - -0.024
     - -0.024
     - +0.055
     - 0
     - 0
     - 347,837 (sign-off's cell area)
     - 2026-12-26-top-route-8f.rst
   * - release-1
     - both
     - ``make signoff`` on a clean clone of 03c64d3 (one ECO round), uninterrupted, 3 h 59 min; ``make handoff``; partition SIGNOFF PASS; top SIGNOFF FAIL with slack (hold) and electrical (38 clock slew pins, worst 0.563 ns) open and the record check failed; skew 0.606 ns, met
     - +0.043
     - 0
     - -0.027
     - 0
     - 0
     - 340,186 (sign-off's cell area)
     - 2026-12-26-release-1.rst
   * - top-route-8h
     - ``tsq_top``
     - the two-round ECO stage of b1fb564 from top-route-8's route: first round 5 clock buffers copied, second round balance, 46 routed-slew buffers and repair; GDS; SIGNOFF FAIL with slack (hold) and electrical (25 signal slew pins, worst 0.912 ns) open and the record check failed; skew 0.659 ns, met; no clock slew miss
     - +0.093
     - 0
     - -0.067
     - 0
     - 0
     - 345,879 (sign-off's cell area)
     - 2026-12-26-top-route-8f.rst
   * - top-route-8i
     - ``tsq_top``
     - trial: a third ECO round (repair with routed-slew buffers, no balance) on top-route-8h's result, run by hand; stopped in its router at 9,361 markers after iteration 13 (from 12,479), not converging within the session; not judged
     - +0.093 (as read at its start)
     - not recorded
     - -0.067 (as read at its start, ff)
     - 0
     - 9,361 when stopped
     - not judged
     - 2026-12-26-top-route-8f.rst
   * - top-route-8j
     - ``tsq_top``
     - trial: rounds 2 and 3 of the three-round ECO stage of 2deb014 on top-route-8h's first-round result, detoured clock nets kept; round 2 converged (12,328 markers to none); round 3 cut off by the machine's replacement; not judged
     - +0.129 (round 2, extracted)
     - not recorded
     - +0.054 (round 2, extracted, ff)
     - 0
     - 0 after round 2
     - not judged
     - 2026-12-26-top-route-8j.rst
   * - release-1-eco3
     - ``tsq_top``
     - trial: release-1's route through the ECO stage of 2deb014; round 1's router stalled at 666 markers from iteration 10 to 64; stopped in round 2; a trial routing the 322 marker nets again took that database to no marker in 1,324 s
     - -0.305 (round 1, after the clock buffer copies)
     - not recorded
     - not recorded
     - 0
     - 666 after round 1
     - not judged
     - 2026-12-26-top-route-8j.rst
   * - release-1-eco3b
     - ``tsq_top``
     - trial: release-1's route through the ECO stage of 5b24daa with the marker passes; cut off by the machine's replacement during round 1, nothing read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not judged
     - 2026-12-26-top-route-8j.rst
   * - release-2
     - both
     - ``make signoff`` on a clean clone of 5b24daa (three ECO rounds) to GDS, top stages in 5 h 43 min (round 2's router 124 min); partition SIGNOFF PASS; top SIGNOFF FAIL with electrical open (26 slew pins at ss, worst 1.424 ns on a third-round slew buffer's net), slack failed only on its stale pending row and record on release-1's figures; stopped in the flat timing
     - +0.020
     - 0
     - +0.055
     - 0
     - 0
     - 350,810 (sign-off's cell area)
     - 2026-12-26-release-2.rst
   * - top-route-9
     - ``tsq_top``
     - trial: release-2's second round without the neighbours' nets (2,971 nets routed again against 9,305); router converged at iteration 34 in 76 min against 124; stopped in its antenna rounds; not judged
     - as release-2 before routing
     - not read
     - not read
     - 0
     - 0 after its router's first call
     - not judged
     - 2026-12-26-release-2.rst
   * - release-2b
     - both
     - ``make signoff`` on a clean clone of 1fe13f2 with release-2's build folder (partition and top through route taken as built), ECO stage and after again, 2 h 23 min; partition SIGNOFF PASS; top SIGNOFF FAIL: electrical open (6 slew pins at ss, worst 0.660 ns), antenna (one scan net, 592.86 against 400) and record failed; every project check passed
     - +0.038
     - 0
     - +0.056
     - 0
     - 0
     - 350,930 (sign-off's cell area)
     - 2026-12-26-closure-1.rst
   * - eco-4a to eco-4e
     - ``tsq_top``
     - trials of a fourth ECO round on release-2b's third-round result: plain routed-slew rounds (4a, 4b), antenna buffer halfway (4c), beside the pin with a ``buf_8`` beside a weak driver (4d), with a ``buf_16`` there (4e: no slew pin over at ss, no antenna net)
     - +0.037
     - 0
     - +0.056
     - 0
     - 0
     - not read
     - 2026-12-26-closure-1.rst
   * - clean-3
     - both
     - ``make signoff`` on a clean clone of 1fe13f2 with an empty build folder; partition views identical to release-2's; top synthesis netlist differed in 48 net names and its placement did not repeat either (found in run release-3), so its route differed (31,722 markers to none at iteration 39); stopped in its route stage's first antenna round, its ECO stage being replaced
     - not read
     - not read
     - not read
     - 0
     - 0 after its main detailed route
     - not read
     - 2026-12-26-closure-1.rst
   * - closure-1
     - both
     - ``make signoff`` on a clean clone of 0f5b678 (four ECO rounds) with release-2b's build folder (partition and top through route are release-2's), ECO stage and after again; rounds 1 to 3 as in release-2b; partition SIGNOFF PASS; top SIGNOFF FAIL on its stale pending row and record alone, every project check passed; ``--record`` on d47f06a (pending row removed): top SIGNOFF PASS, 29 passed
     - +0.037
     - 0
     - +0.056
     - 0
     - 0
     - 350,983 (sign-off's cell area)
     - 2026-12-26-closure-1.rst
   * - release-3
     - both
     - ``make signoff`` on a clean clone of f1725d7 with an empty build folder, 4 h 27 min; partition views identical to release-2's, top netlist clean-3's; partition SIGNOFF PASS; top SIGNOFF FAIL on record alone (excepted endpoints 324 against 323), every other check and every project check passed; ``--record`` on its build: top SIGNOFF PASS, 29 passed; on 37ce3e6 ``make handoff`` (43 files) and ``--release``: SIGNOFF PASS on both levels (27 and 30 passed); release 1.1
     - +0.062
     - 0
     - +0.060
     - 0
     - 0
     - 346,010 (sign-off's cell area)
     - 2026-12-26-release-3.rst
   * - repeat-1
     - ``tsq_top``
     - ``make signoff`` on a clean clone of a6567da (G7 remedies) with release-3's partition build; top synthesis, placement, clock tree and route repeated byte for byte in trials beside it; first ECO round's router restarted in the same session after DRT-1231 kept 1,172 markers, stopped; again at 6a1f9d9 (round restarted in a new session) on the same build: rounds 1 to 3 routed clean, setup -0.295 ns at ss after round 2 (a detoured repeater chain to a clock gate's enable), round 4 stopped on a clock net over the antenna limit; no sign-off run
     - -0.295 (ECO round 3, extracted)
     - -0.460
     - +0.053 (ff, ECO round 3)
     - 0
     - 0 in each ECO round
     - not read
     - 2026-12-27-repeat-1.rst
   * - release-4
     - ``tsq_top``
     - three RTL mends (fa79381) and detoured nets held through the route stage's repair (76e717f), from an empty build folder; partition SIGNOFF PASS; top through route and the first ECO round, second round still routing at the time of the record; no sign-off run of the top
     - +0.100 (ECO round 1, extracted)
     - 0.000
     - +0.023 (ff, ECO round 1)
     - 0
     - 0 in the route stage and round 1
     - not read
     - 2026-12-27-release-4.rst
   * - release-5
     - ``tsq_top``
     - run release-4's build taken up at the second ECO round, on commit 2ebd546; the round repeated release-4's through iteration 14 (971 markers); 271 markers after iteration 22 at the time of the record; no sign-off run of the top
     - +0.100 (ECO round 1, extracted)
     - 0.000
     - +0.023 (ff, ECO round 1)
     - 0
     - 271 after iteration 22 of round 2
     - not read
     - 2026-12-27-release-5.rst
   * - release-4b
     - ``tsq_top``
     - trial: the first ECO round also buffers routed slew (5e32df5), on release-4's route; 157 nets detoured after it; stopped in round 2, reverted
     - -6.949 (ECO round 1, extracted)
     - -12.680
     - +0.028 (ff, ECO round 1)
     - 0
     - 0 in round 1
     - not read
     - 2026-12-27-release-5.rst
   * - release-4d
     - ``tsq_top``
     - trial: as release-4b without the neighbours' nets (30ed87e); 160 nets detoured after round 1; stopped in round 2, reverted
     - -7.402 (ECO round 1, extracted)
     - -21.953
     - +0.023 (ff, ECO round 1)
     - 0
     - 0 in round 1
     - not read
     - 2026-12-27-release-5.rst
   * - place-d32
     - ``tsq_top``
     - trial: global placement at a target density of 0.32, 4 threads, to the route stage's global route
     - -0.046 (after the tree, estimates)
     - -0.046
     - +0.057 (ff, after the tree)
     - 5,653
     - not run
     - not read
     - 2026-12-27-release-5.rst
   * - full-reroute
     - ``tsq_top``
     - trial: the second round's database before its router, every signal net routed again from a new global route, 6 threads
     - -0.816 (extracted)
     - -6.605
     - +0.030 (ff)
     - 0
     - 0 after iteration 14
     - not read
     - 2026-12-27-release-5.rst
   * - edge-4
     - ``tsq_top``
     - trial: soft blockage over the 4 rows along the partitions' top edge, to the route stage's global route, 10 threads; 158 nets held
     - +0.208 (after the tree, estimates)
     - 0
     - +0.057 (ff, after the tree)
     - 0
     - not run
     - not read
     - 2026-12-27-release-5.rst
   * - edge-8
     - ``tsq_top``
     - trial: as edge-4 with 8 rows; 124 nets held, 3.06 m of wire; the strip went into the floorplan (b6d28c3)
     - +0.054 (after the tree, estimates)
     - 0
     - +0.052 (ff, after the tree)
     - 0
     - not run
     - not read
     - 2026-12-27-release-5.rst
   * - edge-16
     - ``tsq_top``
     - trial: as edge-4 with 16 rows; 132 nets held
     - +0.183 (after the tree, estimates)
     - 0
     - +0.050 (ff, after the tree)
     - 20
     - not run
     - not read
     - 2026-12-27-release-5.rst
   * - release-6
     - ``tsq_top``
     - the floorplan with the partitions' edge strip (b6d28c3), top from synthesis on release-4's partition build; route 37 min, router to none at iteration 11; first ECO round stopped on crowded tie cells, mended (4cb4407), then 6.4 min; second round, continued in the next session, 49.5 min, router to none after iteration 21; finished with its own flow; trial sign-off (no lock, no partition run beside it) SIGNOFF FAIL on slack, lvs, levels and record
     - -0.240 (sign-off trial -0.23997)
     - -0.806
     - +0.051 (ff)
     - 0
     - 0 in every round; trial drc passed
     - 333,068 (cell area)
     - 2026-12-27-release-6.rst, 2026-12-28-release-6b.rst
   * - release-6b
     - ``tsq_top``
     - release-6's build after the second ECO round, third round with setup repair and useful skew (0f5d9f0), fourth round, finish, abstract; trial sign-off slack passed, lvs, levels and record failed as above
     - +0.018 (sign-off trial +0.017641)
     - 0
     - +0.051 (ff)
     - 0
     - 0 in every round
     - 333,178 (cell area)
     - 2026-12-28-release-6b.rst
   * - release-6c
     - ``tsq_top``
     - release-6's build after the first ECO round, rounds two to four with the mended useful skew (1712010), finish, abstract; databases byte for byte those of release-6b; make signoff at d662242: both levels SIGNOFF PASS (28 and 31 checks), every project check PASS; release 1.2
     - +0.017641 (sign-off)
     - 0
     - +0.051214 (ff, sign-off)
     - 0
     - 0 in every round
     - 333,178 (cell area)
     - 2026-12-28-release-6b.rst
   * - antenna-1 (partition)
     - ``tsq_event``
     - empty build folder at 9061c91, cell LEF without the diode's gate area; SIGNOFF PASS (28 checks); GDS antenna check: no net over the limit (the same flow with the kit's LEF had left one, 3,067.7 against 2,945.5 on met4)
     - +0.080465 (sign-off)
     - 0
     - +0.065434 (ff, sign-off)
     - 0
     - 0
     - 138,060 (cell area, sign-off)
     - 2026-12-28-antenna-1.rst
   * - antenna-1
     - ``tsq_top``
     - empty build folder at 9061c91 to GDS, make signoff: SIGNOFF FAIL on electrical (3 clock pins at 0.6665 ns against 0.5 at ss, one detoured leaf net), 30 checks passed; GDS antenna check: 7 nets over the limit (438.5 to 552.2 against 400, met2 and met3) on nets into partition inputs
     - +0.13663 (sign-off)
     - 0
     - +0.033908 (ff, sign-off)
     - 0
     - 0 in every round
     - 340,680 (cell area, sign-off)
     - 2026-12-28-antenna-1.rst
   * - antenna-2 (partition)
     - ``tsq_event``
     - placement onward at f72d0e3 on antenna-1's build: a fixed diode at each input pin, put back on its pin's net after the ECO stage's repair; SIGNOFF FAIL on slack (-0.020588), electrical (one 367 um net at 1.653 ns) and record; GDS antenna check: no net over the limit
     - -0.020588 (sign-off)
     - 1
     - +0.1133 (ff, sign-off)
     - 0
     - 0
     - 139,320 (cell area, sign-off)
     - 2026-12-28-antenna-2.rst
   * - antenna-2
     - ``tsq_top``
     - floorplan onward at f72d0e3 on the partition above, grid keep-outs and the last ECO round's clock rule; make signoff: SIGNOFF FAIL on levels alone (30 passed; electrical passed), floorplan check PASS; GDS antenna check: 5 nets over the limit (405.4 to 675.1 against 400)
     - +0.11417 (sign-off)
     - 0
     - +0.038629 (ff, sign-off)
     - 0
     - 0 in every round
     - 342,430 (cell area, sign-off)
     - 2026-12-28-antenna-2.rst
