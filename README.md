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

The picture is the routed top of run top-trial-1 (runs/2026-12-24-top-trial.rst),
with the four partitions along the south edge and the eight SRAMs above them.

**Status: not signed off.** The event partition signs off: run event-eco-1
gives SIGNOFF PASS in every check of the sign-off command, and its scan chains
pass the scan shift simulation (runs/2026-12-24-event-readback.rst). Its
routing converged once the configuration readback was built as four chains
along the units, a change after the RTL freeze that the specification lists
with its reason. The top does not sign off. Its H-tree is now drawn on met4
and met5 by script, but its detailed routing still does not converge in the
sequencer slot, where the logic sits at about 60% density and its own
configuration readback spans the slot. Every open item is in signoff/pending.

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
| top global route | no overflow | 0 | top-route-1 |
| top routing | clean | 26,691 router violations after iteration 6, stopped | top-route-1 |
| setup and hold, flat, extracted | met | -2.429 ns setup at ss (a partition scan output), -0.847 ns hold (a drain output), +0.06 ns on the sequencer loop | top-trial-1, flat timing |
| tap spread at ss | at most 150 ps | 302 ps flat in top-trial-1; with the H-tree now drawn on met4 and met5, 16 ps on the trial database through the abstract (not flat) | top-trial-1, clock figures |
| insertion delay | at most 6.0 ns | 6.892 ns | top-trial-1, clock figures |
| skew | at most 0.7 ns | 2.902 ns | top-trial-1, clock figures |
| hold buffers | under 8% of cell area | 0.72% (top 0.91%, partition 0.61%) | top-trial-1, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.018% over its own pins; top 0.47% (8.4 mV) at 136 mW, with the SRAMs' 5 mW each not shown to be included | signoff ir |
| scan chains | every flip-flop, flushed | all 12 chains pass in the final netlists (996 and 997 a partition, 1,003, 1,003, 1,004 and 89 at the top) | scan shift simulation |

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
| `make signoff` | both levels from the sources, `signoff run` on each, then flat timing, the clock figures, the hold-buffer share, the SRAM read window, the scan shift simulation and the self-tests of those checks |

The test command is `make ci`, which `.ci/run` calls. `make signoff` takes
hours and has not yet run end to end from a clean checkout.
