Runs release-6b and release-6c: the top's ECO stage finished, and setup repaired in the third round
===================================================================================================

Run release-6 (runs/2026-12-27-release-6.rst) built the top with the
partitions' edge strip from synthesis and stopped, with the session, in the
router of its second ECO round. This record takes that build on from there.
The top's stages run on 10 threads and the partition's on 4, as the
settings pin them. Every slack below is in ns, setup at ss_100C_1v60 and
hold at ff_n40C_1v95, in ``func`` mode on extracted parasitics.

Release-6 finished with its own flow
------------------------------------

The build folder of run release-6 survived the stop. ``make event-final
final-top abstract-top signoff/tsq_top.power.toml`` in a checkout of
commit df62935 (whose flow is that of commit 4cb4407) went on at the second
ECO round, as the stage stamps allowed; the partition and the top's stages
up to the first round did not run again.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - second ECO round
     - 49.5 min (2,970 s), two sessions
     - the same edits as in run release-6: 110 nets buffered for routed
       slew, balance +196/-13 stages, repair on estimates to setup +0.078
       and hold +0.051, 448 buffers (22 for hold), 312 resized, 3,214 nets
       routed again. The first session stopped again on
       ``u_regs.g_level[3].branch_b[13]_reg/RESET_B`` (DRT-1231, net
       ``net21641``), as in run release-6. The second session's router:
       17,711 markers after iteration 0, 6,630 after 1, 725 after 9, 73
       after 14, 64 after 16, 130 after 17, then none after iteration 21;
       35 diodes on 31 nets and then 2 on 2 nets, each routed to no marker.
       Extracted: **setup -0.238 (TNS -0.799)**, hold +0.051
   * - third round (hold repair alone)
     - 203 s
     - 9 buffers (5 for hold), 48 nets routed again; setup -0.238, hold
       +0.051
   * - fourth round
     - 208 s
     - setup -0.240 (TNS -0.806), hold +0.051
   * - finish, extraction, abstract
     - 27 s, 31 s, 37 s
     - cell area 333,068 um2, 372 hold buffers (1.11% of the cell area), no
       antenna net

Every setup miss ran from ``u_config_ctrl.reg_address[0]_reg`` to six bits
of ``u_config_ctrl.access_read_data``: the configuration read path, 11.5 ns
from the launch flop's clock pin to the capture flop's D pin at ss, most of
it logic and placement buffers. On the worst path the launch clock arrived
at 5.23 ns (late) and the capture clock at 4.81 ns (early), and the
reconvergence pessimism removal gave back 0.35 ns of that. The second
round's repair read the path at +0.078 on estimates of the clock balance's
new stages. The third round, which repaired hold alone, left it there.

A trial sign-off run of this layout (``signoff run signoff/tsq_top.toml
--out`` a folder of its own, in a checkout outside the project's own
folder, so that no lock was compared and no sign-off run of the partition
lay beside it) gave SIGNOFF FAIL with 26 checks passed and four failed:
slack (setup -0.23997 ns, 6 of 7,210 endpoints, by 0.806 ns in all), lvs
and levels (the partition's GDS had no sign-off run of its own in that
folder) and record (runs/signoff.csv held run release-3's figures). drc
passed in 905 s. The trial is not a sign-off.

Release-6b: the third round repairs setup (commit 0f5d9f0)
-----------------------------------------------------------

Commit 0f5d9f0 makes the third round (now ``eco_timing``, database
``5_4_eco_timing``) run the useful skew and the setup repair beside the hold
repair, on the second round's extracted result with the balance fixed; it
repairs no slew, so that few nets are routed again. Each round's stamp now
holds the round's switches too.

Run release-6b copied run release-6's build folder after the second round.
The first two rounds' stamps were written again in the new form without
running the rounds, since their inputs, scripts and switches were unchanged
in content (the eco.tcl change adds a mode that those rounds do not use),
and their databases' dates were set after the new stamps, since ``make``
compares a stamp and its stage's output by date. ``make`` then ran the
third and fourth rounds, the finish stage and the abstract.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - third round
     - 229 s
     - useful skew: six ``access_read_data`` registers (setup -0.238 to
       -0.059, outgoing slack over 9 ns) moved behind five ``clkbuf_8``
       stages; repair on extracted parasitics: setup +0.124, hold +0.051;
       14 buffers (5 for hold), 3 resized, 75 nets routed again; router 366
       markers, none after iteration 3; 2 diodes, routed to none.
       Extracted: **setup +0.018 (TNS 0)**, hold +0.051
   * - fourth round
     - 205 s
     - 2 slew buffers, 2 diodes, 13 nets routed again; router 151 markers,
       none after iteration 3. Setup +0.018, hold +0.051
   * - finish
     - 31 s
     - cell area 333,178 um2, 372 hold buffers (1.11%), no antenna net, no
       unconnected supply pin

A trial sign-off run of this layout, set up as the one above, gave SIGNOFF
FAIL with 27 checks passed and three failed: lvs and levels, for the same
reason as above, and record. slack passed: setup +0.017641 ns at ss, hold
+0.051214 ns at ff.

The third round's useful-skew report printed the slacks as -238140006.735
and the like. ``useful_skew.tcl`` passed ``get_property``'s slack, which is
in ns already, through ``sta::time_sta_ui`` once more, so that the 0.1 ns
margin and the 0.35 ns of outgoing room were tested against zero: only
registers with a negative slack could move, and any positive outgoing slack
passed. Commit 1712010 reads the slack as given and stops the stage on a
finite slack beyond 1,000 ns. On a two-flop netlist ``get_property`` read
11.286780 and the doubly converted value 11286780319.2; the new check
stopped on the second and passed the first.

Release-6c: the head's flow from the first round's result (commit 1712010)
----------------------------------------------------------------------------

The mended useful skew can move registers whose slack lies between 0 and
0.1 ns, in the second round as well as the third, so run release-6c ran
the second round again. Its build folder is a copy of run release-6's after
the first round; that round's stamp was written again in the new form
without running it (it does not read the useful skew), and its database's
date set after it. ``make
event-final final-top abstract-top signoff/tsq_top.power.toml`` in a
checkout of commit 1712010 then ran rounds two to four, the finish stage
and the abstract.

Run release-6c started at 01:18 and ended at 02:22 UTC, with other runs
beside it until about 01:50. One of them, a preview in a folder of its
own, ran the head's third and fourth rounds, finish and abstract on run
release-6b's second-round result, and gave release-6b's databases byte for
byte; the project's checks of ``make signoff`` (flat timing, the timing,
scan and floorplan checks and their self-tests) passed on it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - second round
     - 52 min (3,119 s), two sessions
     - useful skew: no register under the 0.1 ns margin at that point
       (after the balance, on estimates), so no stage, as in run release-6.
       The first session stopped on the same pin, and the router's marker
       counts repeated run release-6's. ``5_3_eco_final.odb`` is byte for
       byte run release-6's (which run release-6b took over), as is the
       round's summary
   * - third round
     - 228 s
     - the same six registers moved behind the same five stages (no
       register lay between 0 and 0.1 ns with the outgoing room);
       ``5_4_eco_timing.odb`` byte for byte that of run release-6b
   * - fourth round, finish, abstract
     - 207 s, 27 s, 33 s
     - ``5_5_eco_last.odb``, ``6_final.odb``, ``6_final.v`` and
       ``6_final.def`` byte for byte those of run release-6b; the SPEF and
       GDS files differ only in their dates. Flow timing of ``6_final``:
       setup +0.018 at ss, hold +0.051 at ff, in ``func``; in ``shift``
       setup +8.932 at ss, hold +0.051 at ff

The layout at the head's flow is thus the one of run release-6b, and the
mended useful skew changed nothing in it.

Sign-off
--------

All sign-off runs below read the build folder of run release-6c from
checkouts in the project's own folder, so the lock was compared.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``signoff run signoff/tsq_event.toml`` at 1712010
     - about 8 min
     - SIGNOFF PASS, 28 passed: setup +0.11752, hold +0.066444, 8.2562 mW,
       as in run release-4's build, whose partition layout this is
   * - ``signoff run signoff/tsq_top.toml --record`` at 1712010
     - about 12.5 min
     - SIGNOFF PASS, 30 passed (record not compared); 18 figures written to
       runs/signoff.csv, committed as d662242: setup +0.017641 at ss, hold
       +0.051214 at ff, 16,664 timed endpoints, 15 exceptions covering 323
       endpoints, cell area 340,558 um2 (the sign-off command's count), 2.448
       m of wire, 147.4 mW at tt on the bench's workload
   * - ``make signoff`` at d662242, in a second checkout of the same commit
       beside the first, with the same build folder
     - 27.3 min (1,639 s), every stage's stamp held
     - ``tsq_event`` SIGNOFF PASS, 28 passed; ``tsq_top`` SIGNOFF PASS, 31
       passed (record passed on the figures above); flat timing, timing self-test, scan shift of the partition and of the
       top, scan shift self-test, the top's floorplan check and its
       self-test PASS; exit status 0
   * - ``make handoff RUN=release-6c`` at d662242, same checkout and build
     - 261 s
     - 43 files and the manifest (run release-6c, commit d662242), every
       timing verdict PASS, the SRAM read window an estimate. The 43
       sha256 sums were checked, the three timing models read by OpenSTA
       one after another, the GDS read by KLayout (-0.19, -0.24 to
       2,449.69, 2,040.24 um), the LEF's size read as 2,449.5 by 2,040 um
       with 449 pins
   * - ``signoff run signoff/tsq_event.toml --release``, then the same for
       ``tsq_top``, each with its own ``--out``
     - 279 s, 738 s
     - ``tsq_event`` SIGNOFF PASS, 28 passed; ``tsq_top`` SIGNOFF PASS, 31
       passed, the same figures

The verdicts that ``make signoff`` collected (build/signoff/verdicts.txt):

.. code-block:: text

   tsq_event: SIGNOFF PASS tsq_event: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   tsq_top: SIGNOFF PASS tsq_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat-timing: PASS
   timing-selftest: PASS
   scan-shift-event: PASS
   scan-shift-top: PASS
   scan-shift-selftest: PASS
   check-floorplan-top: PASS
   check-floorplan-top-selftest: PASS

The closing lines of the sign-off command's output for the top:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 741 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tsq_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the top's sign-off run in ``make signoff``: no pin over the slew
limit at ss, tt or ff (worst 0.404 ns at ss, on the SRAM address pin
``u_buffer.u_bank1_col3.u_macro/addr1[2]``); routing: 32,478 signal nets,
no open, short or rule violation; antenna: no net; DRC: 236 KLayout rules,
no marker, the GDS's shapes and cells equal to the database's; LVS clean
with the partition and the SRAM as black boxes; static IR drop 0.574% on
VPWR (10.3 mV) and 0.583% on VGND (10.5 mV), an estimate (typical SRAM
view). Flat timing: setup +0.018 at ss (``u_config_ctrl.access_read_data[0]_reg``),
hold +0.051 at ff (``u_trigger.u_condition.flag_config_a[12]_reg``), the
same in ``shift`` mode except setup +8.932; the worst partition boundary
slack is +0.495 ns of setup at u_event3's inputs. Clock figures at ss: tap
spread 17.7 ps, insertion delay 5.315 ns at
``u_config_ctrl.access_read_data[4]_reg`` (behind a useful-skew stage),
skew 0.424 ns. Hold buffers: 696, 0.79% of the design's cell area, 1.11%
of the top's.

What was not run
----------------

``make signoff`` from an empty build folder was not run at d662242, the
release commit of release 1.2; the build folder's history is given above. The
partition's stages did not run in this session; its layout is run
release-4's, signed off again here. The hand-off's timing models were not
timed under a wrapper against the partition budgets, and the hand-off
folder's other files were read back only as listed above.
