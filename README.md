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

The picture is the routed top of run antenna-2 (runs/2026-12-28-antenna-2.rst),
drawn by the finish stage's picture step, with the four partitions along the
south edge and the eight SRAMs above them. The dense patch between the two
SRAMs of the lowest row is the sequencer slot; the band along the
partitions' top edge is kept free of cells by the floorplan's soft blockage
(doc/floorplan.rst, section Placement).

**Status: release 1.2 (run release-6c, doc/release.rst) is the last
signed-off release; its antenna checks read the kit's diode model (below).** It carries the three mends of the top's RTL (commit fa79381),
which the specification lists under its changes since the freeze: the flag
fields of `A_OTHER` and `B_OTHER` are registered in stage 4 beside the
condition terms, the pair in stage 5 at a `CTRL.CLEAR` falls before it,
and the crossing's read data register keeps its value through the sample
reset. The bench has a test for each, which fails on the RTL before the
mends and passes after them.

**The head signs off neither level.** Run antenna-2
(runs/2026-12-28-antenna-2.rst) built the partition from placement and the
top from its floorplan at commit f72d0e3, with three mends: a diode fixed
beside each partition input pin but the clock's and kept on the pin's net
(`flow/tsq_event/place.tcl`, `eco.tcl`), met4 keep-outs round the
partitions while the top's grid is built (`flow/tsq_top/pdn.tcl`), and a
last ECO round that splits or moves the buffer of every clock net still
over 90% of the slew limit (`flow/tsq_top/clock_clone.tcl`). `make
signoff` on that build: `tsq_top` SIGNOFF FAIL on `levels` alone (30
checks passed, `electrical` among them; setup +0.114 ns, hold +0.039 ns),
the top's floorplan check PASS; `tsq_event` SIGNOFF FAIL on `slack`
(-0.021 ns, `smp_rst_n` into a clock gate), `electrical` (one 367 um net
at 1.653 ns against 1.496 ns) and `record` (a new layout, no new record);
the GDS antenna check clean in the partition and 5 nets over the limit at
the top (405.4 to 675.1 against 400, met2 and met3, not yet named). Every
other project check passed. All of these are open.

Release 1.2's layout was made with the kit's diode model, and its GDS has
not been read by the GDS antenna check (its build folder is gone). On the
partition built by the same flow in run antenna-1's build folder, that check found one net
over the limit (3,067.7 against 2,945.5 on met4) that `check_antennas`
read at 763, so release 1.2 is to be taken as not clean of antenna faults.

`make signoff` at commit d662242, in the build folder of run release-6c,
judged `tsq_event` SIGNOFF PASS (28 checks passed) and `tsq_top` SIGNOFF
PASS (31 checks passed), and every project check passed: flat timing
(setup +0.018 ns at ss, hold +0.051 ns at ff, in `func` and `shift`), the
clock figures (skew 0.424 ns, insertion delay 5.315 ns, tap spread 17.7
ps), the hold-buffer share (0.79%), the SRAM read window (an estimate), the
scan shift simulation of both levels, the top's floorplan check and the
self-tests of those checks. It took 27 minutes, since every stage's stamp held. At the
same commit and in the same build, `make handoff RUN=release-6c` wrote the
hand-off folder (43 files) and `signoff run --release` judged both levels
SIGNOFF PASS under the release bars.

The build folder was not empty at the start: run release-6 built the top
from synthesis on run release-4's partition build, whose stamps held, and
the layout was finished over two sessions, as runs/2026-12-27-release-6.rst
and runs/2026-12-28-release-6b.rst record. Run antenna-1 built both
levels from an empty build folder at commit 9061c91 (`make event-final`,
`make final-top`, then `make signoff` on that build), on a flow changed
since release 1.2, so it does not test whether a rebuild repeats release
1.2's figures; its partition took 49 minutes and the top's stages about 1 hour
57 minutes (16:11 to 18:08 UTC).

The new layout needed two changes to the top's floorplan and ECO stage
since release 1.1. A soft placement blockage over the eight rows along the
partitions' top edge (commit b6d28c3) let the second ECO round converge,
where in runs release-4 and release-5 it stalled at 271 markers above the
meeting of `u_event1` and `u_event2` (runs/2026-12-27-release-5.rst). And
the third ECO round now repairs setup with useful skew as well as hold, on
the second round's extracted result (commit 0f5d9f0): the second round's
repair read the configuration read path at +0.078 ns on estimates, and it
came out at -0.238 ns once routed. Commit 1712010 mends the useful skew's
reading of slacks, which were 1e9 times too large; the layout came out the
same byte for byte. The ECO script's hold-only mode (`ECO_REPAIR=hold`),
the third round's until then, stays in `flow/tsq_top/eco.tcl` but no round
runs it any more; it last ran as the third round at commit df62935, in run
release-6 (runs/2026-12-28-release-6b.rst).

Known weaknesses, each written down in the run records:

- At the head (run antenna-2), the partition fails sign-off's `slack`
  (-0.021 ns on the reset's way into a clock gate) and `electrical` (net
  `g_word[10].u_unit.match1`, an `and3_1` driving one flop 367 um away
  with 13 diodes, 1.653 ns): the partition's ECO stage repairs no slew.
  Its `record` check fails since the layout is new and no record was
  written. The top fails `levels` through the partition.
- At the head, the top's GDS breaks the antenna rule on 5 nets (405.4 to
  675.1 against 400 on met2 and met3) about the partitions' north edge,
  with no diffusion joined; their cause is not yet found.
- At the head, the clock skew is 0.667 ns against the 0.7 ns limit (run
  antenna-1: 0.520 ns).
- The last ECO round's clock split has no balance after it; a clock net
  over the limit whose driver is not a tree buffer is only listed in that
  round's report.
- The GDS antenna check does not check the cut layers' area rules, which
  `check_antennas` checks on the database.
- In release 1.2, setup at ss holds +0.018 ns of slack, on the configuration read path
  into six bits of `u_config_ctrl.access_read_data`, whose registers the
  third ECO round moved behind useful-skew stages.
- Design review G7 stays open. Commits c78c809 and a6567da removed the
  causes found of builds that differed (buffer names in synthesis, the
  order of fixed cells in placement), and run repeat-1 repeated the top
  from synthesis through the first ECO round byte for byte
  (runs/2026-12-27-repeat-1.rst); the second ECO round repeated byte for
  byte between runs release-6 and release-6c, and the third and fourth
  rounds and the finish stage between runs release-6b and release-6c. No
  `make signoff` from an empty build folder has shown that a whole rebuild
  gives the recorded figures; run antenna-1 rebuilt from an empty folder
  on a changed flow, which cannot show it.
- The tool writes the congestion markers of the ECO stage's incremental
  global routes into files named after a database handle in the checkout's
  root, and the report files that the scripts name are never written. The
  handle strings suggest that the router keeps the file name as a pointer
  into a string that Tcl has freed by then; this was reasoned from the
  names and not confirmed in the tool's source.

Release 1.1 (run release-3, commit 37ce3e6) was the signed-off release
before the mends; doc/release.rst keeps its record. Earlier runs: run
release-1, the clean run of release 1.0 at commit 03c64d3, judged the top
SIGNOFF FAIL on hold at ff (-0.027 ns) and 38 slew pins
(runs/2026-12-26-release-1.rst). Run release-2 left 26 slew pins at ss
(runs/2026-12-26-release-2.rst). Run closure-1 gave the first SIGNOFF PASS
of the top (runs/2026-12-26-closure-1.rst). Runs release-4 and release-5,
the first layouts with the mends, did not converge in the second ECO round.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| bench throughput | at least 2.0 evaluated samples a cycle | 2.0 | signoff bench, run `test=workload` |
| drain throughput | one entry a cycle | 1.0 | signoff bench, run `test=workload` |
| trig_out latency | at most 7 cycles | 6 | signoff bench, run `test=latency` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, release-6c |
| coverage | 90% of lines and branches | top 100% and 98.1%, partition 100% and 100% | signoff coverage, release-6c |
| partition cells | about 14,000 (ceiling 28,000) | 13,668 at synthesis | event-eco-1 |
| partition utilization | 54% at the start | 54.0% at floorplan | event-eco-1 |
| outline | 1.2:1 | 2,449.5 by 2,040.0 um (1.20:1), derived in the specification | doc/floorplan.rst |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed in `make signoff` at d662242 (setup +0.118 ns at ss, hold +0.066 ns at ff, 8.26 mW); with the release bars too in release-1 (IR drop 0.021%) | release-6c (partition build of release-4, layout unchanged since release-1) |
| partition routing | clean | 0 router violations, DRC, LVS and antenna clean | release-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, in `make signoff` at commit d662242, its record compared with the figures that `--record` wrote on the same build | release-6c |
| top GDS antennas | the technology LEF's side-area ratios, macros' metal and gates included | 5 nets over the limit, 405.4 to 675.1 against 400 on met2 and met3 (the partition: none) | antenna-2, GDS antenna check |
| top global route | no overflow | 0, 3.06 m of wire | release-6 (route stage of release-6c's build) |
| top routing | clean | sign-off's routing (32,478 signal nets, no open, short or rule violation), antenna (no net), DRC (236 rules) and LVS clean; the route stage's detailed router went from 25,876 markers to none at iteration 11, and each ECO round's router ended with none | release-6c |
| setup and hold, flat, extracted | met | setup +0.018 ns at ss, hold +0.051 ns at ff, in `func` and `shift`; hold +0.359 ns at ss | release-6c, flat timing |
| tap spread at ss | at most 150 ps | 17.7 ps | release-6c, clock figures |
| insertion delay | at most 6.0 ns | 5.315 ns, at `u_config_ctrl.access_read_data[4]_reg`, behind a useful-skew stage | release-6c, clock figures |
| skew | at most 0.7 ns | 0.424 ns; top registers 4.892 to 5.315 ns, SRAM pins 4.962 to 5.255 ns, partition registers 4.995 to 5.249 ns (an estimate, typical SRAM view) | release-6c, clock figures |
| hold buffers | under 8% of cell area | 0.79% of the design (1.11% of the top) | release-6c, hold-buffer share |
| static IR drop | 3% (top 2%, partition 1%) | partition 0.021% over its own pins (release-1); top 0.583% (10.5 mV, VGND) and 0.574% (10.3 mV, VPWR) at 147.4 mW, with each SRAM at its Liberty power and each partition at its own run's 8.256 mW (an estimate, typical SRAM view) | release-6c, signoff ir |
| scan chains | every flip-flop, flushed | all 12 chains of the top and the partition's chains pass in the final netlists, the partitions' chains through the `test_mode` gate | release-6c, scan shift simulation |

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
| `make ci` | the landing test: sign-off's lock, design, bench, coverage and mutant checks, the partition's flow through placement with its constraint checks, `signoff run --early` on both levels, the floorplan and scan check with its failing case, the four-state check, the scan shift self-test and the GDS antenna check's self-test |
| `make event-final` | the partition to GDS with its hand-off views |
| `make final-top` | the top to GDS on the partition's routed views |
| `make abstract-top` | the top's LEF and Liberty, one corner a session |
| `make check-floorplan-top` | the top's floorplan check on its floorplan and routed databases: SRAM and partition slots, mirrors, channels, pins, keep-outs, routing layers, and the H-tree's wires and taps; `make check-floorplan-top-selftest` runs it on broken copies |
| `make handoff` | the hand-off folder `build/handoff` with the top's views, the partition's views and budgets, the flat timing and clock reports, and a manifest of every file; `make handoff-selftest` runs the manifest on broken folders |
| `make antenna-gds-event`, `make antenna-gds-top` | the GDS antenna check on each level's final GDS (`scripts/antenna_gds.py`): side-area ratios of li1 to met5 against the technology LEF's limits, with the metal and gates inside the SRAMs and partitions and each driver or diode counted from the layer that joins it; `make antenna-gds-selftest` runs it on drawn cases |
| `make signoff` | both levels from the sources, `signoff run` on each, then flat timing, the clock figures, the hold-buffer share, the SRAM read window, the scan shift simulation, the top's floorplan check, the GDS antenna check of both levels and the self-tests of those checks |

The test command is `make ci`, which `.ci/run` calls; the landing test
of commit 38c1b89 took 12.4 minutes on a clean clone with an empty home
directory, on four cores beside the release runs. `make signoff` from an empty build folder took 4 hours 27
minutes in run release-3 (runs/2026-12-26-release-3.rst), on 4 threads for
the partition and 10 for the top, as the settings pin them: the partition
49 minutes, the top's route 83 and its four ECO rounds 17, 61, 2.8 and 2.8
minutes, and the sign-off command on both levels with the project's checks
the last 37 minutes. `signoff run` with `--record` on the top took
15 minutes more. With the edge strip (runs release-6 and release-6c) the
top's route took 37 minutes and its four ECO rounds 6.4, 52, 3.8 and 3.5
minutes, the second in two sessions; `make signoff` on that build, with
every stamp holding, 27 minutes.