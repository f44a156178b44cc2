STRUVITE-TSQ release 1.0
========================

Release 1.0 hands ``tsq_top`` to chip integration as a hard block in
sky130hd: the trigger sequencer of a 96-channel logic analyzer chip at 82 MHz,
with four hardened event partitions and eight SRAMs. This is a draft. The
closing run of the release has not been made, and every figure below is from
run top-route-8d, the current build, marked as such, to be replaced by the
closing run's figures.

Run top-route-8d took the routed database of run top-route-8 through the ECO
stage of commit 0fa2001, which routes the detoured nets again and balances
the clock tree on nominal arrivals, and through the finish stage. The
sign-off command finds its routing, antenna, DRC and LVS clean and its clock
checks within their limits. It judges the top SIGNOFF FAIL on setup at ss
(-0.184 ns on two endpoints), hold at ff (-0.007 ns on two scan-data pins)
and 42 pins over the slew limit at ss (runs/2026-12-25-top-route-8b.rst).
The clock skew is 0.523 ns against 0.7. The top is not signed off, and the
release run has not been made.

Contents
--------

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
and for top-route-8d it lists the failing flat timing reports as FAIL.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - result, top-route-8d
     - closing run
   * - ``make signoff``, sign-off command on ``tsq_event``
     - not run again, since the partition's database is that of
       event-eco-1. Its last sign-off run gave SIGNOFF PASS with 28 checks
       passed.
     - to be filled
   * - ``make signoff``, sign-off command on ``tsq_top``
     - SIGNOFF FAIL with 28 checks passed and slack and electrical open, run
       by the command on the working build and not by ``make signoff``. The
       clocks class failed only on its stale open-item row, since removed.
     - to be filled
   * - flat timing, both levels, both modes, ss and ff
     - FAIL, setup -0.184 ns at ss and hold -0.007 ns at ff in ``func``,
       with hold +0.262 ns at ss. In ``shift`` setup is met and hold is
       -0.007 ns at ff.
     - to be filled
   * - clock figures, hold-buffer share, SRAM read window
     - PASS, the read window an estimate
     - to be filled
   * - scan shift simulation, both levels
     - PASS, all 12 chains of the top's final netlists. The partition's own
       simulation was not run again.
     - to be filled
   * - self-tests of the project's checks
     - PASS for the timing, floorplan check and hand-off self-tests. The
       scan shift self-test was not run again.
     - to be filled
   * - ``make handoff`` and the read-back of its views
     - ``make handoff`` wrote the folder, once its target no longer stopped
       at the failing flat timing. Its views were read in OpenROAD, OpenSTA
       and KLayout (run record of the second hand-off read-back).
     - to be filled

Run top-route-8d took the route stage's database of run top-route-8 through
the ECO and finish stages in the working build folder, on the partition of
run event-eco-1. Run top-route-3 had taken a clean checkout through ``make
signoff`` before the top's scripts last changed.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - top-route-8d
     - closing run
   * - setup and hold, flat, extracted
     - met at ss and ff, both modes
     - missed, setup -0.184 ns at ss and hold -0.007 ns at ff
     - to be filled
   * - partition budgets in all four placements
     - met
     - input setup at least +0.884 ns, output hold at least +0.113 ns
     - to be filled
   * - tap spread at ss
     - at most 150 ps
     - 38.2 ps
     - to be filled
   * - insertion delay
     - at most 6.0 ns
     - 5.520 ns, at a top register
     - to be filled
   * - skew over the sample domain
     - at most 0.7 ns
     - 0.523 ns, between two top registers
     - to be filled
   * - hold buffers
     - under 8% of the cell area
     - 0.71%
     - to be filled
   * - static IR drop
     - 3%, of which 2% in the top and 1% in a partition
     - top 0.612%, partition 0.021% (event-eco-1), estimate (SRAM at 5 mW)
     - to be filled
   * - trigger-out latency
     - at most 7 cycles
     - 6 cycles
     - to be filled
   * - outline
     - 1.2:1, die area at most 4,997,000 um2
     - 2,449.5 by 2,040.0 um
     - to be filled

Signed off
----------

The event partition ``tsq_event`` is signed off. Run event-eco-1 gave SIGNOFF
PASS in every check of the sign-off command, and the sign-off runs of
top-route-3 and top-route-4 gave it again on the same database, as did its
last run, with 28 checks passed. It routes clean, with no DRC, LVS or
antenna fault.

The top is not signed off.

Open items
----------

Each open item of the top stands in signoff/pending, with the figures of the
last judged layout. The table below is from run top-route-8d and is replaced
by the closing run's.

.. list-table::
   :header-rows: 1

   * - item
     - best figure, top-route-8d
     - cause
   * - slack
     - setup -0.184 ns at ss on 2 of 7,019 endpoints,
       ``u_config_ctrl.reg_address[1]_reg`` to
       ``u_config_ctrl.access_read_data[2]_reg``, and hold -0.007 ns at ff
       on 2 scan-data pins, ``u_regs.g_level[6].a_other[16]_reg`` to
       ``u_trigger.u_condition.data1[45]_reg/SCD``, in both modes
     - the routed paths came out worse than the ECO stage's repair read them
       on its estimates, by 0.30 ns on the setup path, and from +0.052 ns to
       -0.007 ns on the hold paths
   * - electrical
     - 42 pins over the 0.5 ns slew limit at ss, none at tt or ff, worst
       0.586 ns at ``clkbuf_3_2_0_clock_top_branch_regs_split0/A``
     - most are inputs of the top's clock-tree buffers on the tree's upper
       nets, which drive other tree buffers over up to a millimetre of met3 to
       met5 and which the ECO stage holds from repair

Not checked
-----------

* The layout reaches up to 0.24 um past the block's outline: the rails and
  cells of the first and last rows and the met4 straps at the south and north
  edges, the rows' nwell at the west and east edges (read from the GDS of
  top-route-8d, run record of the second hand-off read-back). No check of
  the block against a chip's shapes beside it was made, and the integration
  notes ask the chip to keep its spacing from them.

* No clean checkout has been taken through ``make signoff`` since run
  top-route-3. Run top-route-8d was built in the working build folder from
  the route stage's database of top-route-8.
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
