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

The picture is the routed top of run closure-1 (runs/2026-12-26-closure-1.rst),
drawn by the finish stage's picture step, with the four partitions along the
south edge and the eight SRAMs above them. The dense patch between the two
SRAMs of the lowest row is the sequencer slot.

**Status: tsq_event and tsq_top judged SIGNOFF PASS by the sign-off
command, on run closure-1's build, whose stages up to the top's route come
from an earlier run (see below).** Run
closure-1 took a clean checkout of commit 0f5b678 through `make signoff`
in one uninterrupted run, with run release-2b's build folder copied in
(runs/2026-12-26-closure-1.rst). The build's stamps hold each stage's
inputs by content, so the partition and the top's stages up to its route
stage were taken as built by run release-2, a clean run from an empty
build folder, and the top's four-round ECO stage and everything after it
ran again. In `make signoff` the sign-off command judged tsq_event SIGNOFF
PASS and tsq_top SIGNOFF FAIL with 28 checks passed and two failed on
stale files alone: electrical, whose pending row was still listed though
all 19 of its items passed (no pin over the slew limit at ss, tt or ff),
and record, against release-1's figures in runs/signoff.csv. Every project
check passed: flat timing (setup +0.037 ns at ss, hold +0.056 ns at ff),
clock figures (skew 0.449 ns), hold-buffer share, SRAM read window, scan
shift and the top's floorplan check, with their self-tests. With the
pending row removed (commit d47f06a, nothing else changed), `signoff run
signoff/tsq_top.toml --record` on a clean clone of that commit, on the same
build, gave SIGNOFF PASS with 29 checks passed and wrote runs/signoff.csv;
`signoff run --release` then gave SIGNOFF PASS on both levels (tsq_top 30
checks, its record among them). signoff/pending is empty. No release has
been cut from this build (doc/release.rst).

Earlier runs: run release-1, the clean run of release 1.0 at commit
03c64d3, judged the top SIGNOFF FAIL on hold at ff (-0.027 ns) and 38 slew
pins (runs/2026-12-26-release-1.rst). Run release-2, a clean run of commit
5b24daa with the three-round ECO stage, left 26 slew pins at ss
(runs/2026-12-26-release-2.rst): the ECO stage's own diodes for two
partition pins went to the partition's origin, 480 um from the pins, and
its routed-slew buffers went beside their drivers on long wires and missed
the detoured nets. Run release-2b, with those fixed, left 6 slew pins on
two nets and one scan net over the antenna ratio, which the fourth ECO
round now handles. A clean run from an empty build folder with the
four-round ECO stage has not been made: top synthesis does not repeat
exactly between builds (48 net names on constant nets differ, design review
G7), so such a run would place and route a different, equivalent netlist.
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
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with `--record` on commit d47f06a; in `make signoff` of 0f5b678, SIGNOFF FAIL on the stale pending row and record alone (see the status above) | closure-1 (commit 0f5b678, build carried over from release-2 through the route stage) |
| top global route | no overflow | 0, 3.21 m of wire | release-2 (route stage taken over by closure-1) |
| top routing | clean | sign-off's routing (32,845 signal nets, no open, short or rule violation), antenna (no net), DRC (236 rules) and LVS clean; the route stage's detailed router went from 31,422 markers to none at iteration 23, and each ECO round's router ended with none | closure-1 |
| setup and hold, flat, extracted | met | setup +0.037 ns at ss, hold +0.056 ns at ff, in `func` and `shift`; hold +0.363 ns at ss | closure-1, flat timing |
| tap spread at ss | at most 150 ps | 16.1 ps | closure-1, clock figures as run again by `make handoff` |
| insertion delay | at most 6.0 ns | 5.515 ns, at an SRAM clock pin | closure-1, clock figures as run again by `make handoff` |
| skew | at most 0.7 ns | 0.449 ns; top registers 5.067 to 5.444 ns, SRAM pins 5.172 to 5.515 ns, partition registers 5.255 to 5.508 ns (an estimate, typical SRAM view) | closure-1, clock figures as run again by `make handoff` |
| hold buffers | under 8% of cell area | 0.74% of the design (0.96% of the top) | closure-1, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.021% over its own pins (release-1); top 0.545% (9.81 mV, VGND) at 147.6 mW, with each SRAM at its Liberty power and each partition at its own run's 8.256 mW (an estimate, typical SRAM view) | closure-1, signoff ir |
| scan chains | every flip-flop, flushed | all 12 chains of the top and the partition's chains pass in the final netlists, the partitions' chains through the `test_mode` gate | release-1, scan shift simulation |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; `tsq_pkg` holds the sizes |
| model/, tb/ | reference model and the self-checking top-level testbench, scan bench |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, by level |
| signoff/ | sign-off configuration, locked limits, supply feed points, open items |
| scripts/ | the project's own checks |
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

The test command is `make ci`, which `.ci/run` calls. Run release-1 took
a clean checkout of commit 03c64d3 through `make signoff` in one
uninterrupted run of 3 hours 59 minutes (runs/2026-12-26-release-1.rst), on
4 threads for the partition and 10 for the top, as the settings pin them;
its top route took 72 minutes and its one-round ECO stage 79, beside other
runs. The two-round ECO stage committed after it took 16 and 72 minutes in
run top-route-8h, also beside other runs. In run release-2, alone on the
machine until its second ECO round, the top's route took 80 minutes and
the three ECO rounds 15, 146 and 35 minutes; its top stages ended 5 hours
43 minutes after the start, and with the sign-off command on both levels
and the project's checks `make signoff` takes over six hours. In run
closure-1, whose second and third rounds route again only the nets of the
cells that they change, the four ECO rounds took 14, 86, 12 and 2.4
minutes; from an empty build folder that puts `make signoff` at about five
hours, not measured. The top's part of the sign-off takes about 15
minutes.