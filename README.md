# STRUVITE-TSQ

STRUVITE-TSQ is the trigger sequencer of a 96-channel logic analyzer
acquisition chip. It takes two 96-channel samples per cycle of an 82 MHz
sample clock, evaluates 16 word recognizers, 8 range comparators and 8 edge
detectors on each sample in four hardened event partitions, steps an 8-level
sequencer once per sample, and stores the qualified samples with a 32-bit
timestamp in a 1,024-entry buffer of eight sky130 SRAMs, which drains on a
128-bit valid/ready stream. It is configured over a 32-bit AHB-Lite slave and
cascades over four chips for 384 channels. The process is sky130hd.

![routed top](doc/images/tsq_top_route.png)

The picture is the routed top of run release-3 (runs/2026-12-26-release-3.rst),
drawn by the finish stage's picture step, with the four partitions along the
south edge and the eight SRAMs above them. The dense patch between the two
SRAMs of the lowest row is the sequencer slot.

**Status: release 1.1 (run release-3) is the signed-off release, and its
RTL predates three mends of the top's RTL at commit fa79381. The head
carries those mends and is not signed off: the second ECO round of its new
layout did not converge in the crowded middle of band A in runs release-4
and release-5, so no sign-off run of the head's top exists and `make
signoff` at the head has not been seen to pass.** The mends are listed in the specification's
changes since the freeze: the flag fields of `A_OTHER` and `B_OTHER` are
registered in stage 4 beside the condition terms, the pair in stage 5 at a
`CTRL.CLEAR` falls before it, and the crossing's read data register keeps
its value through the sample reset. The bench has a test for each, which
fails on the RTL before the mends and passes after them. At commit
cacc58b the sign-off command's design, bench, coverage and mutant checks
passed for the top (lines 100%, branches 98.1%, 30 of 30 and 20 of 20
mutants), and `tsq_event` was judged SIGNOFF PASS (27 checks) on the
partition build of run release-4, whose layout is unchanged. The head's
one later RTL change (commit d039872, for Icarus) gives the same
synthesized netlist, and the landing test passed on it. Runs release-4
and release-5 are in runs/2026-12-27-release-4.rst and
runs/2026-12-27-release-5.rst. Run release-5 took up release-4's build at
the second ECO round, which repeated release-4's marker counts and then
stalled at 271 markers after iterations 22 and 23 (6 to 25 minutes an
iteration), all of them above the meeting of `u_event1` and `u_event2`.
Three trials beside it (the first round buffering routed slew, with and
without the neighbours' nets, and a full reroute of the signal nets) and a
placement at a lower density showed no way round that region within the
ECO stage, and all were reverted or left out. Commit b6d28c3 then put a
soft placement blockage over the eight rows along the partitions' top edge
into the top's floorplan: judged at global route on the same netlist, the
route stage held 124 detoured nets against 182, with 3.06 m of wire against
3.17 m and no overflow. Run release-6 (runs/2026-12-27-release-6.rst)
builds the top with it from synthesis: its route stage took 37 minutes
against 81 (no overflow, router to no marker at iteration 11), and its
first ECO round, after commit 4cb4407 mended a stop on two tie cells that
the route stage's diodes crowded, took 6.4 minutes and left 45 detoured
nets against 101 and setup at -0.162 ns at ss. Its second round was routing
when this status was written (64 markers after iteration 16, each
iteration 1 to 3 minutes, against 971 after iteration 14 in run
release-4), so no layout of the head has been signed off.

Release 1.1 was judged as follows. Run release-3 took a clean checkout of
commit f1725d7 through `make signoff` in one uninterrupted run of 4 hours
27 minutes, from an empty build folder and an empty home directory
(runs/2026-12-26-release-3.rst). The sign-off command judged tsq_event
SIGNOFF PASS (27 checks passed) and tsq_top SIGNOFF FAIL with 29 checks
passed and record failed: runs/signoff.csv held run closure-1's figures,
and the excepted endpoint count was 324 against 323. Every other check of
the top and every project check passed (flat timing setup +0.062 ns at ss,
hold +0.060 ns at ff). `signoff run signoff/tsq_top.toml --record` on the
same build then gave SIGNOFF PASS with 29 checks passed and wrote
runs/signoff.csv (commit 37ce3e6), and on a clean checkout of 37ce3e6
`make handoff` and `signoff run --release` passed on both levels. Release
1.1 (doc/release.rst) is cut from that run. The figures in the table below
are run release-3's unless the row says otherwise.

Since release 1.1 the top's flow has been made repeatable (design review
G7, still open, runs/2026-12-27-repeat-1.rst), and two causes of run
repeat-1's misses were mended in the flow at commit 76e717f: the route
stage holds detoured nets through its repair, so that no repeaters are
placed along a detour, and the ECO rounds keep the diodes that they place
on clock nets. The tool writes the congestion markers of the ECO stage's
incremental global routes into files named after a database handle in the
checkout's root (two in run release-4, untracked), and the report files
that the scripts name are never written. The handle strings suggest that
the router keeps the file name as a pointer into a string that Tcl has
freed by then. This was reasoned from the names and not confirmed in the
tool's source.

Earlier runs: run release-1, the clean run of release 1.0 at commit
03c64d3, judged the top SIGNOFF FAIL on hold at ff (-0.027 ns) and 38 slew
pins (runs/2026-12-26-release-1.rst). Run release-2, a clean run of commit
5b24daa with the three-round ECO stage, left 26 slew pins at ss
(runs/2026-12-26-release-2.rst). Run closure-1, with the fourth ECO round
and a build folder carried over from release-2 through the route stage,
gave the first SIGNOFF PASS of the top, with `--record`
(runs/2026-12-26-closure-1.rst).

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| bench throughput | at least 2.0 evaluated samples a cycle | 2.0 | signoff bench, run `test=workload` |
| drain throughput | one entry a cycle | 1.0 | signoff bench, run `test=workload` |
| trig_out latency | at most 7 cycles | 6 | signoff bench, run `test=latency` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants |
| coverage | 90% of lines and branches | top 100% and 98.1%, partition 100% and 100% | signoff coverage |
| partition cells | about 14,000 (ceiling 28,000) | 13,668 at synthesis | event-eco-1 |
| partition utilization | 54% at the start | 54.0% at floorplan | event-eco-1 |
| outline | 1.2:1 | 2,449.5 by 2,040.0 um (1.20:1), derived in the specification | doc/floorplan.rst |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, with the release bars too (setup +0.118 ns at ss, hold +0.066 ns at ff, IR drop 0.021%, 8.26 mW) | release-1 |
| partition routing | clean | 0 router violations, DRC, LVS and antenna clean | release-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with `--record` on the build of `make signoff`; in `make signoff` itself SIGNOFF FAIL on record alone (excepted endpoints 324 against 323) | release-3 (commit f1725d7, empty build folder) |
| top global route | no overflow | 0, 3.21 m of wire | release-3 |
| top routing | clean | sign-off's routing (32,670 signal nets, no open, short or rule violation), antenna (no net), DRC (236 rules) and LVS clean; the route stage's detailed router went from 32,384 markers to none at iteration 22, and each ECO round's router ended with none | release-3 |
| setup and hold, flat, extracted | met | setup +0.062 ns at ss, hold +0.060 ns at ff, in `func` and `shift`; hold +0.369 ns at ss | release-3, flat timing |
| tap spread at ss | at most 150 ps | 10.0 ps | release-3, clock figures |
| insertion delay | at most 6.0 ns | 5.174 ns, at an SRAM clock pin | release-3, clock figures |
| skew | at most 0.7 ns | 0.408 ns; top registers 4.766 to 5.154 ns, SRAM pins 4.809 to 5.174 ns, partition registers 4.825 to 5.068 ns (an estimate, typical SRAM view) | release-3, clock figures |
| hold buffers | under 8% of cell area | 0.72% of the design (0.92% of the top) | release-3, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.021% over its own pins (release-1); top 0.601% (10.8 mV, VPWR) at 145.4 mW, with each SRAM at its Liberty power and each partition at its own run's 8.256 mW (an estimate, typical SRAM view) | release-3, signoff ir |
| scan chains | every flip-flop, flushed | all 12 chains of the top and the partition's chains pass in the final netlists, the partitions' chains through the `test_mode` gate | release-1, scan shift simulation |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; `tsq_pkg` holds the sizes |
| model/, tb/ | reference model and the self-checking top-level testbench, scan bench |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, by level |
| signoff/ | sign-off configuration, locked limits, supply feed points, open items |
| scripts/ | the project's own checks, and `track_usage.py`, a diagnostic of routing track usage by region that no check or target runs |
| tests/cases/ | bad inputs that the project's checks must fail on |
| doc/ | specification, interface, floorplan, design review, integration notes |
| runs/ | table of runs, a record of each run that decided something, sign-off figures |

## Use

The tools are the ones installed on the build machine: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off. The sky130 PDK is found
under `$PDK_ROOT`.

| command | does |
| --- | --- |
| `make ci` | the landing test: sign-off's lock, design, bench, coverage and mutant checks, the partition's flow through placement with its constraint checks, `signoff run --early` on both levels, the floorplan and scan check with its failing case, the four-state check and the scan shift self-test |
| `make event-final` | the partition to GDS with its hand-off views |
| `make final-top` | the top to GDS on the partition's routed views |
| `make abstract-top` | the top's LEF and Liberty, one corner a session |
| `make check-floorplan-top` | the top's floorplan check on its floorplan and routed databases: SRAM and partition slots, mirrors, channels, pins, keep-outs, routing layers, and the H-tree's wires and taps; `make check-floorplan-top-selftest` runs it on broken copies |
| `make handoff` | the hand-off folder `build/handoff` with the top's views, the partition's views and budgets, the flat timing and clock reports, and a manifest of every file; `make handoff-selftest` runs the manifest on broken folders |
| `make signoff` | both levels from the sources, `signoff run` on each, then flat timing, the clock figures, the hold-buffer share, the SRAM read window, the scan shift simulation, the top's floorplan check and the self-tests of those checks |

The test command is `make ci`, which `.ci/run` calls; the landing test
of commit d039872 took 14 minutes on a clean clone with an empty home
directory, on four cores beside a flow run. `make signoff` from an empty build folder took 4 hours 27
minutes in run release-3 (runs/2026-12-26-release-3.rst), on 4 threads for
the partition and 10 for the top, as the settings pin them: the partition
49 minutes, the top's route 83 and its four ECO rounds 17, 61, 2.8 and 2.8
minutes, and the sign-off command on both levels with the project's checks
the last 37 minutes. `signoff run` with `--record` on the top took
15 minutes more.