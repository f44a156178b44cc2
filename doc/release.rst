STRUVITE-TSQ releases
=====================

Release 1.2
-----------

Release 1.2 hands ``tsq_top`` to chip integration signed off, with the
three mends of the top's RTL since release 1.1 (commit fa79381). The
release is the layout of run release-6c (runs/2026-12-28-release-6b.rst).
The release commit is d662242, at which ``make signoff``, ``make handoff``
and ``signoff run --release`` ran in that run's build folder; later commits
add the documents and run records that describe it.

Changes since release 1.1:

- RTL (commit fa79381, listed in the specification's changes since the
  freeze): a write to ``A_OTHER`` or ``B_OTHER`` of the current level during
  a run no longer gives one pair a mix of the old and the new value; a
  ``CTRL.CLEAR`` while the FIFO is full and dropping no longer leaves
  ``DROPS`` and ``OVERFLOW`` set or drops a sample for want of the room that
  the CLEAR has made; a read whose acknowledge is on its way to ``hclk``
  when ``smp_rst_n`` asserts no longer ends OKAY with 0. The bench has a
  test for each.
- Floorplan (commit b6d28c3): a soft placement blockage over the eight rows
  along the partitions' top edge. Ports, pins, outline, macro places and
  the power grid are release 1.1's.
- ECO stage: tie cells that a route-stage diode crowds are legalized again
  before a round's own cells (commit 4cb4407); the third round repairs setup
  with useful skew as well as hold (commit 0f5d9f0); the useful skew reads
  slacks in ns (commit 1712010).

Signed off
~~~~~~~~~~

Both levels, in one ``make signoff`` at commit d662242: ``tsq_event``
SIGNOFF PASS (28 checks passed), ``tsq_top`` SIGNOFF PASS (31 checks
passed, record among them), and every project check PASS.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - result, run release-6c
   * - ``make event-final final-top abstract-top
       signoff/tsq_top.power.toml`` at commit 1712010
     - the top's ECO rounds two to four, finish and abstract, on run
       release-6's build after the first round; databases byte for byte
       those of run release-6b
   * - ``signoff run signoff/tsq_event.toml``, then ``signoff run
       signoff/tsq_top.toml --record``, at 1712010
     - ``tsq_event`` SIGNOFF PASS, 28 passed; ``tsq_top`` SIGNOFF PASS, 30
       passed; 18 figures written to runs/signoff.csv (commit d662242)
   * - ``make signoff`` at d662242
     - 27 minutes, every stage's stamp held; ``tsq_event`` SIGNOFF PASS, 28
       passed; ``tsq_top`` SIGNOFF PASS, 31 passed; flat timing, clock
       figures, hold-buffer share, SRAM read window (an estimate), scan
       shift on both levels, the top's floorplan check and the self-tests
       PASS
   * - ``make handoff RUN=release-6c`` and ``signoff run --release`` on
       each level, at d662242
     - ``make handoff``: 4.4 min, 43 files, the manifest names run
       release-6c and commit d662242, every timing verdict PASS (the SRAM
       read window an estimate). Read back in part: the 43 sha256 sums
       checked, the three timing models each read by OpenSTA, the GDS read
       by KLayout (outline as above), the LEF's size 2,449.5 by 2,040 um
       with 449 pins. ``signoff run --release``: ``tsq_event`` SIGNOFF PASS,
       28 passed (4.7 min); ``tsq_top`` SIGNOFF PASS, 31 passed (12.3 min)

The build folder was not empty at the start, so this is not a clean run of
the kind that release 1.1 came from: run release-6 built the top from
synthesis on run release-4's partition build, the session's stop cut it in
the second ECO round, and the stamps of the first two rounds were written
again in a new form without running them (runs/2026-12-28-release-6b.rst
says which and why). ``make signoff`` from an empty build folder has not
been run at the release commit.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release-6c
   * - setup and hold, flat, extracted
     - met at ss and ff, both modes
     - setup +0.018 ns at ss, hold +0.051 ns at ff
   * - tap spread at ss
     - at most 150 ps
     - 17.7 ps
   * - insertion delay
     - at most 6.0 ns
     - 5.315 ns, at a register behind a useful-skew stage
   * - skew over the sample domain
     - at most 0.7 ns
     - 0.424 ns
   * - hold buffers
     - under 8% of the cell area
     - 0.79% of the design, 1.11% of the top
   * - static IR drop
     - 3%, of which 2% in the top and 1% in a partition
     - top 0.583%, partition 0.021% (release-1), an estimate (typical SRAM
       view, SRAM at its Liberty power)
   * - slew
     - at most 0.5 ns
     - no pin over at ss, tt or ff; worst 0.404 ns at ss, an SRAM address
       pin
   * - trigger-out latency
     - at most 7 cycles
     - 6 cycles
   * - outline
     - 1.2:1, die area at most 4,997,000 um2
     - 2,449.5 by 2,040.0 um

Open and not checked
~~~~~~~~~~~~~~~~~~~~

No item is pending. Setup at ss keeps +0.018 ns on the configuration read
path. Design review G7 stays open: the causes found of builds that
differed were removed (commits c78c809 and a6567da); run repeat-1
repeated the top from synthesis through the first ECO round byte for byte
on the flow of its day, and the second to fourth ECO rounds and the finish
stage of this release repeated byte for byte between two runs each (runs
release-6, release-6b and release-6c), but no ``make signoff`` from an
empty build folder has shown that a whole rebuild gives
the recorded figures; the sign-off command's record check would report
one that does not. The
items under release 1.0's Not checked below apply to this release too;
release-6c's GDS spans -0.19, -0.24 to 2,449.69, 2,040.24 um (read with
KLayout), 0.24 um past the outline, as release-1's did.

Antennas: the flow of this release read the kit's cell LEF, which gives the
diode's pin 0.4347 um2 of antenna gate area though the diode has no gate,
so its ``check_antennas`` runs and the sign-off command's ``antenna`` check
counted each diode as a gate and passed nets that break the rule; none of
them saw the metal inside the partitions and SRAMs either. This release's
GDS was not read by the GDS antenna check that came after it (commit
9061c91), and its build is gone. On the partition built by the same flow,
that check found one net over the limit (run antenna-1,
runs/2026-12-28-antenna-1.rst), so this release is to be taken as not
clean of antenna faults.

Release 1.1
-----------

Release 1.1 hands ``tsq_top`` to chip integration signed off. The release
commit is 37ce3e6. Its release run, release-3, took a clean checkout of
commit f1725d7 through ``make signoff`` in one uninterrupted run from an
empty build folder; commit 37ce3e6 differs from it only in
runs/signoff.csv, which the sign-off command wrote from that run's build
with ``--record``. ``make handoff`` and ``signoff run --release`` on each
level then ran on a clean checkout of 37ce3e6 with the same build
(runs/2026-12-26-release-3.rst).

Changes since release 1.0: the top's ECO stage in four rounds on the routed
database (repair and clock balance, slew buffering on routed wires, hold,
and the last slew and antenna pins), with the fixes of runs release-2 and
release-2b (commits b1fb564 to 0f5b678), and signoff/pending emptied.

Signed off
~~~~~~~~~~

Both levels. ``tsq_event`` SIGNOFF PASS in ``make signoff`` (27 checks
passed) and with the release bars. ``tsq_top``: in ``make signoff`` the
sign-off command judged it SIGNOFF FAIL with 29 checks passed and one
failed, record, since runs/signoff.csv then held run closure-1's figures
and the excepted endpoint count was 324 against 323; with ``--record`` on
the same build SIGNOFF PASS, 29 passed; with the release bars on commit
37ce3e6 SIGNOFF PASS, 30 passed. Every project check passed in ``make
signoff``.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - result, run release-3
   * - ``make signoff`` of f1725d7, empty build folder
     - 4 hours 27 minutes; ``tsq_event`` SIGNOFF PASS, 27 passed;
       ``tsq_top`` SIGNOFF FAIL on record alone, 29 passed; flat timing,
       clock figures, hold-buffer share, SRAM read window (an estimate),
       scan shift on both levels, the top's floorplan check and the
       self-tests PASS
   * - ``signoff run signoff/tsq_top.toml --record``
     - SIGNOFF PASS, 29 passed; 18 figures written to runs/signoff.csv
   * - ``make handoff RUN=release-3`` on 37ce3e6
     - 43 files; the manifest names run release-3 and commit 37ce3e6, every
       timing verdict PASS (the SRAM read window an estimate). Read back in
       part: sha256 sums, the LEF, the GDS and the three timing models
       each read alone (run record)
   * - ``signoff run --release``, ``tsq_event`` then ``tsq_top``
     - ``tsq_event`` SIGNOFF PASS, 27 passed; ``tsq_top`` SIGNOFF PASS, 30 passed

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release-3
   * - setup and hold, flat, extracted
     - met at ss and ff, both modes
     - setup +0.062 ns at ss, hold +0.060 ns at ff
   * - tap spread at ss
     - at most 150 ps
     - 10.0 ps
   * - insertion delay
     - at most 6.0 ns
     - 5.174 ns, at an SRAM clock pin
   * - skew over the sample domain
     - at most 0.7 ns
     - 0.408 ns
   * - hold buffers
     - under 8% of the cell area
     - 0.72% of the design, 0.92% of the top
   * - static IR drop
     - 3%, of which 2% in the top and 1% in a partition
     - top 0.601%, partition 0.021% (release-1), an estimate (typical SRAM
       view, SRAM at its Liberty power)
   * - slew
     - at most 0.5 ns
     - no pin over at ss, tt or ff; worst 0.422 ns at ss
   * - trigger-out latency
     - at most 7 cycles
     - 6 cycles
   * - outline
     - 1.2:1, die area at most 4,997,000 um2
     - 2,449.5 by 2,040.0 um

Open and not checked
~~~~~~~~~~~~~~~~~~~~

No item is pending. Design review G7 stays open: top synthesis gives
another, equivalent netlist in about one run in ten, and top placement on
10 threads does not repeat exactly, so a rebuild of 37ce3e6 from an empty
build folder may give another layout, which the sign-off command's record
check would then report. The release is the layout of run release-3. The
hand-off views of release-3 were read back in part: the timing models
were not timed under a wrapper against the budgets. The items under
release 1.0's Not checked below apply to this release too; release-3's GDS
reaches 0.24 um past the outline, as release-1's did.

Release 1.0
-----------

Release 1.0 hands ``tsq_top`` to chip integration as a hard block in
sky130hd: the trigger sequencer of a 96-channel logic analyzer chip at 82 MHz,
with four hardened event partitions and eight SRAMs. The release commit is
03c64d3. Its release run, release-1, took a clean checkout of that commit
through ``make signoff`` in one uninterrupted run, then ``make handoff`` and
``signoff run --release`` on each level (runs/2026-12-26-release-1.rst).

The event partition is signed off. The top is not: the sign-off command
judges it SIGNOFF FAIL on hold at ff (-0.027 ns on two endpoints) and 38
pins over the slew limit at ss, with routing, antenna, DRC, LVS, clocks and
IR clean and setup met. The release goes out from this routed database, not
signed off.

Commit b1fb564, after the release commit, rebuilt the top's ECO stage in two
rounds, and commits 2deb014 and 5b24daa added a third round and the routing
of leftover markers' nets. None of this is part of release 1.0. Its trial on
the working build (run top-route-8h) is recorded beside the release run, and
run release-2, a clean run of commit 5b24daa, reached GDS with setup and
hold met and the top judged SIGNOFF FAIL on electrical alone (26 slew pins
at ss), and was stopped before the project's own checks and the hand-off
(runs/2026-12-26-release-2.rst), so no later release existed before
release 1.1 above.

Commits 52ce6fd to 0f5b678 mended the causes of release-2's slew misses and
added a fourth ECO round for the last slew and antenna misses. Run
closure-1 took a clean checkout of commit 0f5b678 through ``make signoff``
with a build folder carried over from run release-2 through the route
stage, so it is not a release run, which starts from an empty build
folder; its verdicts are in runs/2026-12-26-closure-1.rst and the README.
No release was cut from it. Release 1.1 above comes from run release-3,
the clean run from an empty build folder that followed.

Contents
~~~~~~~~

The release is one commit of the repository. It holds the RTL and its
reference model, the self-checking testbench and the scan bench, the
constraints of both modes, the flow scripts of both levels from synthesis to
GDS with the ECO stages, the sign-off configuration with its locked limits
and open items, the project's own checks with their failing cases, the
documents and the run records.

No generated file is part of the commit. ``make handoff`` builds the views
from a checkout, through the same stages as ``make signoff``, into
``build/handoff`` with a manifest of each file's sha256, the run, the commit
and the tool versions. The views are the layout, the DEF, the abstract with
antenna areas, the timing models at ss, tt and ff, the netlists with and
without supply pins, the parasitics at three corners, the SDC of both modes,
the partition's abstract, timing models and budgets, the floorplan and H-tree
scripts, and the flat timing and clock reports. The integration notes
describe them, section Hand-off views. A failing flat timing verdict does
not stop the folder: the manifest lists each timing report with its verdict,
and for release-1 it lists the failing flat timing reports at ff as FAIL.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - result, run release-1
   * - ``make signoff``, sign-off command on ``tsq_event``
     - SIGNOFF PASS, 27 checks passed; with ``--release`` too
   * - ``make signoff``, sign-off command on ``tsq_top``
     - SIGNOFF FAIL, 27 checks passed, slack and electrical open, and the
       record check failed, since runs/signoff.csv held run top-route-8d's
       figures; ``--release`` fails the open items as well
   * - flat timing, both levels, both modes, ss and ff
     - FAIL: hold -0.027 ns at ff in ``func`` and ``shift``; setup +0.043 ns
       and hold +0.150 ns at ss
   * - clock figures, hold-buffer share, SRAM read window
     - PASS, the read window an estimate
   * - scan shift simulation, both levels, and its self-test
     - PASS, all chains of both final netlists
   * - self-tests of the timing and floorplan checks, top floorplan check
     - PASS
   * - ``make handoff``
     - 43 files, manifest of run release-1 at commit 03c64d3, the flat timing
       reports at ff listed as FAIL. Its views were read back in OpenROAD,
       OpenSTA and KLayout as those of run top-route-8d had been (release
       run record, section Read-back of the hand-off folder).

``make signoff`` took 3 hours 59 minutes, with the partition's stages on 4
threads and the top's on 10, beside other runs.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release-1
   * - setup and hold, flat, extracted
     - met at ss and ff, both modes
     - setup +0.043 ns at ss; **hold -0.027 ns at ff, missed**
   * - tap spread at ss
     - at most 150 ps
     - 53.9 ps
   * - insertion delay
     - at most 6.0 ns
     - 5.402 ns, at a top register
   * - skew over the sample domain
     - at most 0.7 ns
     - 0.606 ns, between two top registers
   * - hold buffers
     - under 8% of the cell area
     - 0.64% of the design, 0.71% of the top
   * - static IR drop
     - 3%, of which 2% in the top and 1% in a partition
     - top 0.49%, partition 0.021%, an estimate (typical SRAM view, SRAM at
       its Liberty power and 5 mW more)
   * - trigger-out latency
     - at most 7 cycles
     - 6 cycles
   * - outline
     - 1.2:1, die area at most 4,997,000 um2
     - 2,449.5 by 2,040.0 um

Signed off
~~~~~~~~~~

The event partition ``tsq_event`` is signed off. Run release-1 rebuilt it
from its sources and gave SIGNOFF PASS with 27 checks passed, with the
release bars too. It routes clean, with no DRC, LVS or antenna fault.

The top is not signed off.

Open items
~~~~~~~~~~

Each open item of the top stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - item
     - figure, release-1
     - cause
   * - slack
     - hold -0.027 ns at ff on 2 of 7,014 endpoints,
       ``u_trigger.u_condition.data0[49]_reg`` to
       ``u_trigger.u_sequencer.data0[49]_reg``, in both modes; setup met
     - a path with no logic between two leaves of the top's tree, which the
       ECO stage's repair read on placement estimates of the nets that it
       and the clock balance changed
   * - electrical
     - 38 pins over the 0.5 ns slew limit at ss, none at tt or ff, worst
       0.563 ns at ``clkbuf_leaf_61_clock_top_branch_regs/A``
     - inputs of the top's clock-tree buffers on the tree's upper nets, whose
       ``clkbuf_16`` drivers carry 0.28 to 0.38 pF of wire and which the
       ECO stage holds from repair

The two-round ECO stage after the release splits such clock nets and met
setup by +0.093 ns in run top-route-8h, with no clock pin over the slew
limit; it left hold at -0.067 ns at ff and 25 signal pins over the slew
limit (worst 0.912 ns).

Not checked
~~~~~~~~~~~

* The layout reaches up to 0.24 um past the block's outline: the rails and
  cells of the first and last rows and the met4 straps at the south and north
  edges, the rows' nwell at the west and east edges (read from the GDS of
  top-route-8d and of release-1, run records of the second hand-off read-back and of release-1). No check of
  the block against a chip's shapes beside it was made, and the integration
  notes ask the chip to keep its spacing from them.

* The SRAM has a typical Liberty view only, so every figure through an SRAM
  (the arrivals at its clock pins, read window, power and IR drop) is an
  estimate, and no SRAM path was timed at ss or ff with the SRAM's own corner
  data.
* The drop analysis fed the met4 strap ends at the north and south edges as
  well as the met5 ends. The met4 ends are not pins of the abstract, and a
  feed at the met5 ends alone was not analysed.
* The top's timing models cover the functional mode only. The ``shift`` mode
  was timed flat and in the block's own sign-off, not through the views.
* The block was not placed in a chip, so no chip-level DRC, LVS, antenna or
  timing run with the abstract and the SDC was made. The read-back timed the
  views alone under a wrapper.
* No silicon exists.
