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

The picture is the routed top of run top-route-8d (runs/2026-12-25-top-route-8b.rst),
with the four partitions along the south edge and the eight SRAMs above them.
The dense patch between the two SRAMs of the lowest row is the sequencer slot.

**Status: not signed off.** The event partition signs off: run event-eco-1
gives SIGNOFF PASS in every check of the sign-off command. The top does not
yet. Run top-route-8d took it to GDS with the committed scripts, from the
route stage of run top-route-8 (the detailed router converged without a cap,
no marker after iteration 22) through the ECO stage as now committed: it
routes again the 78 nets that the global router had taken far round, along
the partitions' north edges, and balances the routed clock tree on nominal
arrivals. Its router and every antenna round ended clean. The sign-off
command finds its routing, antenna, DRC, LVS and clock classes clean, and
judges it SIGNOFF FAIL on two open items: setup misses by 0.184 ns at ss on
two endpoints of the configuration read path and hold by 7 ps at ff on two
scan-data pins, and 42 pins exceed the 0.5 ns slew limit at ss, most of them
inputs of the top's clock-tree buffers on the tree's long upper nets, which
the ECO stage holds from repair. The clock figures meet their limits: skew
0.523 ns against 0.7. Every open item is in signoff/pending.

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.118 ns at ss, hold +0.066 ns at ff, IR drop 0.021%, 8.26 mW) | event-eco-1 |
| partition routing | clean | 0 router violations, DRC, LVS and antenna clean | event-eco-1 |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: slack and electrical open (see the status above), 28 checks pass | top-route-8d |
| top global route | no overflow | 0, 3.21 m of wire | top-route-8 (route stage of top-route-8d) |
| top routing | clean | sign-off's routing, antenna, DRC and LVS clean; no router marker after iteration 22 of the uncapped route, after each antenna round and after the ECO stage's router (iteration 23) and its antenna rounds | top-route-8d |
| setup and hold, flat, extracted | met | **setup -0.184 ns at ss and hold -0.007 ns at ff, missed** in `func` (hold -0.007 ns at ff in `shift` too); hold +0.262 ns at ss | top-route-8d, flat timing |
| tap spread at ss | at most 150 ps | 38.2 ps | top-route-8d, clock figures |
| insertion delay | at most 6.0 ns | 5.520 ns, at a top register | top-route-8d, clock figures |
| skew | at most 0.7 ns | 0.523 ns (0.857 ns as routed, before the ECO stage's clock balance), from a top register at 4.997 ns to a top register at 5.520 ns; top registers 4.997 to 5.520 ns, SRAM pins 5.009 to 5.518 ns, partition registers 5.233 to 5.506 ns (an estimate, typical SRAM view) | top-route-8d, clock figures |
| hold buffers | under 8% of cell area | 0.71% of the design (0.90% of the top) | top-route-8d, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.021% over its own pins; top 0.61% (11.0 mV) at 146.2 mW, with each SRAM at its Liberty power and 5 mW more, and each partition at its own run's 8.256 mW (an estimate, typical SRAM view) | top-route-8d, signoff ir |
| scan chains | every flip-flop, flushed | all 12 chains pass in the final netlists, the partitions' chains through the `test_mode` gate | top-route-8d, scan shift simulation |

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

The test command is `make ci`, which `.ci/run` calls. Run top-route-3 took
a clean checkout through `make signoff` in about four hours, resumed twice
while the top's scripts changed, and gave SIGNOFF PASS for the partition and
SIGNOFF FAIL for the top (runs/2026-12-24-top-route-3.rst). The top's stages
run on 10 threads (`make final-top THREADS=10`). Run top-route-8 took the top
from its tree database to GDS with the route stage in 111 minutes; run
top-route-8d took that routed database through the ECO stage as now
committed in 70 minutes, and the finish stage and its reports in a few more;
the top's part of the sign-off took about 14 minutes. No clean checkout has
been taken through `make signoff` since top-route-3, and the release run has
not been made.