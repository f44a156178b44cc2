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

The picture is the routed top of trial top-route-5c (runs/2026-12-25-top-route-5.rst),
with the four partitions along the south edge and the eight SRAMs above them.
The dense patch between the two SRAMs of the lowest row is the sequencer slot.

**Status: not signed off.** The event partition signs off: run event-eco-1
gives SIGNOFF PASS in every check of the sign-off command, and did again on
the same database beside run top-route-7. The top does not yet. Its detailed
routing now converges: with the global router taking met1 at 0.4 in place of
0.2, the uncapped router of run top-route-7 reached no marker after
iteration 22 in 43 minutes, and each of its three antenna rounds routed clean
again (runs/2026-12-25-top-route-7.rst; the trials that led there are in
runs/2026-12-25-top-trials-2.rst). Those antenna rounds left the H-tree's
root and center nets without their drawn wires. The ECO stage now draws them
again before its repair, and its router converged too, in 62 minutes, but
the stage then failed on its own script, edited while it ran, before it
saved its database; so top-route-7 has no GDS and its sign-off classes were
not judged. The figures below therefore still come from trial top-route-5c, a
route capped at iteration 8, where routing, antenna, DRC, LVS and slew stay
open with the unfinished routing and the skew misses its limit at 0.828 ns.
The read buffers that made that skew now sit among their capture flops, not
yet judged on a routed database. Every open item is in signoff/pending.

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
| top global route | no overflow | 0, 3.21 m of wire | top-route-7 |
| top routing | clean | converged, not yet judged: no router marker after iteration 22 of the uncapped route, after each of its three antenna rounds and after the ECO stage's router (iteration 22), which then failed before saving; no GDS. The last judged layout (capped at iteration 8) left 4,874 markers, 10,574 after its ECO stage | top-route-7, top-route-5c |
| setup and hold, flat, extracted | met | setup +0.058 ns at ss, hold +0.300 ns at ss and +0.066 ns at ff in `func`, and met in `shift`; on the routed database with its markers left | top-route-5c, flat timing |
| tap spread at ss | at most 150 ps | 6.6 ps (taps at 2.970 to 2.977 ns) | top-route-5c, clock figures |
| insertion delay | at most 6.0 ns | 5.351 ns, at an SRAM clock pin (an estimate, typical SRAM view) | top-route-5c, clock figures |
| skew | at most 0.7 ns | **0.828 ns, missed**, from a read capture flop at 4.523 ns to an SRAM clock pin at 5.351 ns; top registers 4.523 to 5.157 ns, SRAM pins 4.625 to 5.351 ns, partition registers 4.814 to 5.058 ns | top-route-5c, clock figures |
| hold buffers | under 8% of cell area | 0.72% | top-route-5c, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.021% over its own pins; top 0.515% (9.27 mV) at 144.1 mW, with each SRAM at its Liberty power and 5 mW more, and each partition at its own run's 8.256 mW (an estimate, typical SRAM view) | top-route-5c, signoff ir |
| scan chains | every flip-flop, flushed | all 12 chains pass in the final netlists, the partitions' chains through the `test_mode` gate | top-route-5c, scan shift simulation |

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
SIGNOFF FAIL for the top (runs/2026-12-24-top-route-3.rst). The top's stages run on 10
threads. In run top-route-5 the uncapped route stage had not converged after
90 minutes and was stopped, so no run of the committed scripts has reached
GDS at the top yet. Trial top-route-5c reached it with the route capped by
`DROUTE_END_ITER=8 ANTENNA_ROUNDS=0` (the ECO stage with `DROUTE_END_ITER=1`)
in 62 minutes from the tree stage (52 of them in the route stage), and the top's part of the sign-off took 16
minutes more. No clean checkout has been taken through `make signoff` since
top-route-3, and the release run has not been made.
