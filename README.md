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

The picture is the routed top of run release-1 (runs/2026-12-26-release-1.rst),
the clean run of release 1.0 at commit 03c64d3, with the four partitions along
the south edge and the eight SRAMs above them. The dense patch between the
two SRAMs of the lowest row is the sequencer slot.

**Status: not signed off.** Run release-1 took a clean checkout of commit
03c64d3 through `make signoff` in one uninterrupted run of 3 hours 59
minutes, then `make handoff` and `signoff run --release` on each level. The
event partition signs off: SIGNOFF PASS, with the release bars too. The top
does not: SIGNOFF FAIL, with routing, antenna, DRC, LVS, clocks and IR clean
and two items open, hold at ff (-0.027 ns on two endpoints; setup is met at
+0.043 ns) and 38 pins over the 0.5 ns slew limit at ss, inputs of the top's
clock-tree buffers on long upper nets (worst 0.563 ns). Its record check
failed too, since runs/signoff.csv held an earlier run's figures; it now
holds this run's. The clock figures meet their limits: skew 0.606 ns
against 0.7.

The ECO stage was then rebuilt in three rounds (commits b1fb564, 2deb014
and 5b24daa): the first splits the slow clock nets between their buffer and
a copy, the second balances the tree and repairs on the first's extracted
parasitics with detoured clock nets kept as routed, and the third repairs
hold alone; after each detailed route, the signal nets of markers left are
routed again. Run release-2 took a clean checkout of commit 5b24daa through
`make signoff` to GDS and the sign-off command's verdicts, and was stopped
before the project's own checks so that the
work could land (runs/2026-12-26-release-2.rst). The partition signs off.
The top is judged SIGNOFF FAIL with 27 checks passed and one item open:
26 pins over the slew limit at ss (worst 1.424 ns, on the output net of a
buffer that the third round added for routed slew). Setup and hold are met
at every corner (setup +0.020 ns at ss, hold +0.055 ns at ff in the
finish stage's reports); the slack class failed only on its stale pending
row, now removed, and the record check on release-1's figures. Routing,
antenna, DRC, LVS, clocks and IR passed. The project's own checks did not
run on it. The second round's router took 124 minutes; the second and third
rounds now route again only the nets of the cells that they change, which
took it to 76 minutes in trial top-route-9 and is not yet part of a clean
run. Every open item is in signoff/pending.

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
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: electrical open (26 slew pins at ss), slack met at every corner, 27 checks pass (see the status above); in release-1, slack and electrical open | release-2 (commit 5b24daa), stopped before the project's checks |
| top global route | no overflow | 0, 3.15 m of wire | release-1 |
| top routing | clean | sign-off's routing, antenna, DRC and LVS clean; the uncapped detailed router went from 30,410 markers to none at iteration 16 and stayed clean through each antenna round and the ECO stage's router | release-1 |
| setup and hold, flat, extracted | met | setup +0.043 ns at ss; **hold -0.027 ns at ff, missed** in `func` and `shift`; hold +0.150 ns at ss | release-1, flat timing |
| tap spread at ss | at most 150 ps | 53.9 ps | release-1, clock figures |
| insertion delay | at most 6.0 ns | 5.402 ns, at a top register | release-1, clock figures |
| skew | at most 0.7 ns | 0.606 ns, from a top register at 4.796 ns to a top register at 5.402 ns; top registers 4.796 to 5.402 ns, SRAM pins 4.860 to 5.200 ns, partition registers 5.010 to 5.299 ns (an estimate, typical SRAM view) | release-1, clock figures |
| hold buffers | under 8% of cell area | 0.64% of the design (0.71% of the top) | release-1, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.021% over its own pins; top 0.49% (8.85 mV) at 144.3 mW, with each SRAM at its Liberty power and 5 mW more, and each partition at its own run's 8.256 mW (an estimate, typical SRAM view) | release-1, signoff ir |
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
and the project's checks `make signoff` takes over six hours. The
top's part of the sign-off takes about 15 minutes.