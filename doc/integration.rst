STRUVITE-TSQ integration notes
==============================

``tsq_top`` is delivered as a hard block of 2,449.5 um by 2,040.0 um. The chip
places it with its south edge toward the front-end deserializers and its north
edge toward the memory controller, and feeds it at the ends of its power
straps. Inside are four copies of the event partition ``tsq_event`` along the
south edge and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros above them.
The ports and registers are given in the interface description, section
Top-level ports, and the floorplan in the floorplan description.

Release 1.2 is handed off from run release-6c, with both levels SIGNOFF
PASS in one ``make signoff`` (runs/2026-12-28-release-6b.rst, release notes
section Release 1.2). It carries three mends of the top's RTL and a soft
placement blockage along the partitions' top edge; no port, pin, outline,
macro place, power strap or constraint changed, so the ports, pins and
budgets are release 1.0's. Its timing, clock and drop figures are in the
release notes and its run record; the figures in these notes were not read
again on its hand-off folder.

Release 1.1 is handed off from run release-3, a clean ``make signoff``
from an empty build folder, with both levels SIGNOFF PASS under the release
bars (runs/2026-12-26-release-3.rst, release notes section Release 1.1). Between
the two release commits only the top's ECO stage, its finish stage's input
and the Makefile changed (no RTL, constraint, floorplan, placement, clock
tree stage or route script), so the ports, pins and budgets are release 1.0's;
its timing, clock and drop figures are in the release notes and its run
record. The figures in these notes are
still release 1.0's, as below, and were not read again on release-3's
hand-off folder.

Release 1.0 is handed off from run release-1, a clean ``make signoff`` of
commit 03c64d3 (runs/2026-12-26-release-1.rst). The sign-off command judges
its top SIGNOFF FAIL with slack (hold -0.027 ns at ff) and electrical (38
clock-tree pins over the slew limit at ss) open. The clock figures and the
mean clock arrivals and the port budgets' slacks below are from run
release-1, whose hand-off views were read back (release run record). The
pin positions, the drop analysis, the scan chains and the boundary slacks
were read again from release-1's hand-off DEF, sign-off reports, final
netlists and flat timing. A few remarks that were only checked on the
earlier run top-route-8d still name that run. Figures marked *estimate* rest
on the SRAM's typical-only Liberty view or on an abstract of the partition.

Hand-off views
--------------

``make handoff`` builds the folder ``build/handoff`` from the same stages as
``make signoff``, runs the flat timing again on that database, and writes
``manifest.txt``. The manifest lists every file with what it is, its size and
sha256, the run name (``RUN``), the commit, the tool versions, the verdict of
each timing report and the clock and hold-buffer figures against the
specification's limits. The target fails when a listed file is missing or
empty, when a file is not listed, or when a tool does not answer. A failing
flat timing verdict does not stop it, since a block that is not signed off is
still handed off from its routed database: for release-1 the manifest
lists the flat timing of ``func`` and ``shift`` at ff as FAIL.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
   * - layout, partitions and SRAMs merged in
     - ``tsq_top.gds``
   * - placed and routed design with the pin placement
     - ``tsq_top.def``
   * - abstract, with antenna areas on the signal pins
     - ``tsq_top.lef``
   * - timing model at ss, tt and ff, functional mode
     - ``tsq_top_ss_100C_1v60.lib`` and the two others
   * - clock arrival at the top's registers at each corner
     - ``tsq_top_clock_ss_100C_1v60.txt`` and the two others
   * - netlist without and with supply pins
     - ``tsq_top.v``, ``tsq_top_power.v``
   * - parasitics at ss, tt and ff
     - ``tsq_top.ss_100C_1v60.spef`` and the two others
   * - constraints of both modes
     - ``tsq_top.func.sdc``, ``tsq_top.shift.sdc``
   * - partition abstract, timing models and budgets
     - ``partition/tsq_event.lef``, ``partition/tsq_event_*.lib``,
       ``partition/tsq_event.func.sdc``, ``partition/tsq_event.shift.sdc``
   * - floorplan, H-tree and H-tree wiring scripts
     - ``scripts/floorplan.tcl``, ``scripts/cts.tcl``, ``scripts/htree_route.tcl``
   * - flat timing of both levels, clock figures, hold-buffer share, SRAM read
       window
     - ``timing/``

The timing model is written in the functional mode from the extracted
parasitics, with the clock propagated, so every arc of it already holds the
block's clock insertion. It has no scan shift arcs. The clock reports
average the registers of both clocks and are taken without a driving cell on
the clock pins, so their mean is not the reference of the port budgets. The
table under Clocks gives that reference for each clock.

The antenna areas of the abstract are the gate area of every cell, SRAM and
partition pin that a port's net reaches inside the block and the diffusion
area of its drivers and diodes, as the masters in the final database give
them (``flow/tsq_top/antenna_lef.py``). The cells' masters come from the
flow's copy of the kit's cell LEF, in which the diode cell's pin has its
diffusion area and no gate area, since the diode's layout holds no gate; the
kit's own LEF gives that pin 0.4347 um2 of gate area, and a router that
reads it counts every diode as a gate. The SRAM's own LEF has no antenna
values, and the flow's copy gives each SRAM input 0.06 um2, so a port that
reaches an SRAM pin directly carries that assumed value. An input port whose
net reaches no gate inside the block gets the same 0.06 um2: ``haddr[1:0]``
and ``htrans[0]``, which reach nothing inside, and any port that reaches only
diodes. The abstract states no metal inside the block, so a chip's
``check_antennas`` does not see the block's own wire on a port's net; the
GDS antenna check (``make antenna-gds-top``) reads the block's GDS with that
metal.

Both SDC files source the sign-off installation's ``sdc.tcl`` for
``at_mean_arrival``, which sets each port delay against the register whose
clock arrival is nearest the mean of the block's own registers. A chip
session that reads the SDC needs that file, or it replaces those delays as
described under Clocks. Note that in an OpenSTA session without the block's
database, ``sdc.tcl`` counts the SRAMs' and the partitions' clock pins among
the registers and can take another reference register. On the netlist,
SPEF and SDC of top-route-8d this moved the port slacks by at most 3 ps.

Outline and pins
----------------

The die is 2,449.5 um by 2,040.0 um (5,325 sites by 750 rows), with the core
equal to the die and no power ring. The pins are 1 um long and lie on the
kit's routing tracks, on met2 at the north and south edges and on met3 at the
west and east edges. Positions are the pin centres in um from the lower left
corner of the block, read from the hand-off DEF of release-1.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position
     - track
   * - south
     - ``smp_d0[95:0]``, ``smp_d1[95:0]``
     - met2
     - x = 238.97 to 2,210.53, 24 pairs below each partition
     - ``smp_d0[i]`` and ``smp_d1[i]`` on neighbouring tracks (0.92 um), pairs
       19.32 um apart, each pin straight below the partition's own pin
   * - south
     - ``smp_clk``
     - met2
     - x = 1,224.75, the centre line
     -
   * - south
     - ``smp_rst_n``
     - met2
     - x = 1,227.51
     - 2.76 um east of ``smp_clk``
   * - north
     - ``drn_data[127:0]``
     - met2
     - four groups of 32, centred at x = 431.5, 853.1, 1,596.4 and 2,018.0
     - 1.84 um within a group, with one step of 1.38 um in each outer
       group. Group j holds channels 24j to 24j+23 and timestamp bits 96+8j
       to 103+8j.
   * - north
     - ``drn_valid``, ``drn_ready``
     - met2
     - x = 1,222.91 and 1,226.59
     - 1.84 um either side of the centre line
   * - west
     - ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``, ``test_mode``
     - met3
     - y = 285.26 to 353.26
     - 2.72 um, from south to north in that order
   * - west
     - ``hresetn``, ``hclk``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
       ``hready``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
     - met3
     - y = 355.98 to 595.34 (``hclk`` at 358.70)
     - 2.72 um, from south to north in that order
   * - east
     - ``arm_in[3:0]``, then ``trig_out[3:0]``
     - met3
     - y = 528.70 to 566.78
     - 5.44 um, from south to north

The layout reaches up to 0.24 um beyond the outline. At the south and north
edges the met1 rails and the cells of the first and last rows reach 0.24 um
past it, and so do the power grid's met4 straps, with their via stacks up to
0.185 um past it on met2 and met3. At the west and east edges the nwell of
the rows reaches 0.19 um past it. The chip must keep its own shapes at the
kit's spacing from these. The block uses met1 to met5 over its whole outline,
and the abstract obstructs all five layers over the outline and 0.24 um past
the south and north edges, so the chip routes around it and reaches each pin
from outside the edge. The H-tree runs on met4 in the channel between
``u_event1`` and ``u_event2`` and on met5 in band A, inside the block. The
chip must keep its own wiring, fill and power grid out of the outline.

Power
-----

The supply pins are ``VPWR`` and ``VGND``. Their met5 straps run east to
west across the whole block, 1.6 um wide, a pair every 27.2 um, and end at the
west and east edges, where the chip connects to them. The met1 rails of the
cell rows also end at the west and east edges and are part of the pins. The
block's met4 straps run north to south outside the partitions and the SRAMs,
and those that reach the south and north edges end 0.24 um past them, as
read from the GDS.

The sign-off drop analysis of release-1 fed each rail at the ends of its
straps, 1 um inside the end, as listed in signoff/tsq_top.power.toml (written
by ``scripts/power_sources.tcl`` from the power grid).

.. list-table::
   :header-rows: 1

   * - rail
     - met5 ends, west and east
     - met4 ends, north and south
     - current
     - drop (release-1)
   * - ``VPWR``
     - 148
     - 176
     - 80.2 mA (144.3 mW at 1.8 V), *estimate*
     - 0.45% (8.1 mV), *estimate*
   * - ``VGND``
     - 150
     - 170
     - 80.2 mA, *estimate*
     - 0.49% (8.9 mV), *estimate*

The power of 144.3 mW takes each SRAM at its Liberty power plus 5 mW and
each partition at the 8.256 mW of its own run, so the current and the drop
are estimates. Of the specification's 3% static drop, the block's own grid
takes 2% and each partition 1%, and the chip's grid up to the strap ends is
not part of this budget.

Note that the met4 strap ends at the north and south edges are not pins of
the abstract. A chip that feeds only the met5 ends gives the block fewer
sources than the analysis assumed, and that case was not analysed.

Clocks
------

``smp_clk`` enters at the centre of the south edge and drives the H-tree,
which reaches one tap per partition, and a fifth branch for the top's own
registers and the SRAM clock pins. ``hclk`` enters on the west edge at y =
358.70 um and clocks only the AHB-Lite slave and its half of the crossing. The
clocks are asynchronous. The chip must deliver each with the slew of a
``sky130_fd_sc_hd__buf_2`` into the pin or better.

.. list-table:: Clock figures of ``smp_clk`` at ss, flat, release-1
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - tap spread
     - at most 150 ps
     - 53.9 ps (taps at 3.166 to 3.220 ns)
   * - insertion delay
     - at most 6.0 ns
     - 5.402 ns at a top register
   * - skew over the sample domain
     - at most 0.7 ns
     - 0.606 ns, from a top register at 4.796 ns to a top register at
       5.402 ns
   * - top registers
     -
     - 4.796 to 5.402 ns
   * - SRAM clock pins
     -
     - 4.860 to 5.200 ns, *estimate*
   * - partition registers
     -
     - 5.010 to 5.299 ns
   * - hold buffers
     - under 8% of the cell area
     - 0.64% (561 cells over both levels)

The earliest and the latest clock pin are top registers, so the skew and the
insertion delay do not rest on the SRAM's view.

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The table gives that mean at each corner,
read back in a session of the routed top with its functional SDC.

.. list-table:: Mean clock arrival at the top's port registers (ns), release-1
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``smp_clk``
     - 4.936
     - 2.763
     - 1.826
   * - ``hclk``
     - 0.981
     - 0.550
     - 0.372

The budgets hold as stated when the chip's registers at the other end of each
path see the clock edge at the same time as the block's mean register, so the
chip balances its tree to these registers against this insertion delay. A chip
register that is clocked earlier by some amount loses that amount on the
paths into the block and gains it on the paths out of it, and the reverse
for a later register.

In a chip session with the Liberty view, the same check is made with a
virtual clock whose source latency is the mean arrival above, the budgets set
against it, and ``smp_clk`` and ``hclk`` propagated. The view carries the
block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and with an ideal clock OpenSTA takes that delay off both the launch and
the capture side, which made every input look about 5 ns late and every
output about 5 ns early in the read-back. With propagated clocks the view gave
the block's own port slacks within 0.21 ns on the outputs, and up to 0.67 ns
more setup slack at ss and 0.22 ns more hold slack at ff on the inputs. The
view's check arcs were probably written without the block's 5% on-chip
variation, which was not traced further. In the views of top-route-8d the
``max_clock_tree_path`` arc of ``smp_clk`` is below its
``min_clock_tree_path`` arc on the falling edge at every corner and on both
edges at ff, which matters only with an ideal clock. The block's own figures
below are the ones to sign against.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - block slack at ss, setup and hold (release-1)
   * - ``smp_d0``, ``smp_d1``
     - ``smp_clk``
     - 4.9 ns, 0 ns
     -
     - +3.172 ns, +1.758 ns, *estimate* (ends at the partition's abstract)
   * - ``drn_ready``
     - ``smp_clk``
     - 6.1 ns, 0 ns
     -
     - +0.926 ns, +0.600 ns
   * - ``drn_data``, ``drn_valid``
     - ``smp_clk``
     -
     - 6.1 ns, 0 ns
     - +3.556 ns, +0.894 ns
   * - ``arm_in``
     - ``smp_clk``
     - 6.7 ns, 0 ns
     -
     - +0.573 ns, +0.748 ns
   * - ``trig_out``
     - ``smp_clk``
     -
     - 6.7 ns, 0 ns
     - +2.569 ns, +1.621 ns
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 9.0 ns, 0 ns
     -
     - +1.133 ns, +0.392 ns
   * - AHB-Lite outputs
     - ``hclk``
     -
     - 9.0 ns, 0 ns
     - +8.658 ns, +1.011 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 6.1 ns, 0 ns
     - 6.1 ns, 0 ns
     - +1.487 ns, +0.674 ns

The worst setup slack of the AHB-Lite inputs is ``hresetn`` into the sample
domain's synchronizer, which is timed by the crossing bound of 12.2 ns. At ff
the smallest hold slack at a port is +0.077 ns, from the AHB-Lite address
into the slave's address register, and the next is +0.125 ns on
``drn_ready`` (release-1).
The block's own timing miss, hold at ff (see State of the hand-off), lies on
a path inside the top and reaches no port.

Inputs are driven like a ``sky130_fd_sc_hd__buf_2`` and outputs see 10 fF,
``trig_out`` 20 fF because it goes to a pad. So the chip has the budget itself outside the block. A
4.9 ns input budget, for example, must hold the clock-to-output time of the
front end's register and the wire to the ``smp_d*`` pin, and a 6.1 ns output
budget must hold the wire from ``drn_data`` and the setup time of the memory
controller's register.

Resets
------

``smp_rst_n`` and ``hresetn`` are active low and asynchronous to assert.
``smp_rst_n`` is released through the sample domain's synchronizer and has no
clock budget, only the crossing bound of 12.2 ns. ``hresetn`` must be released
synchronously to ``hclk``, as the AHB-Lite protocol requires, and is timed
with the 9.0 ns budget. Each must be held low for at least 8 cycles of
``hclk`` (160 ns) with both clocks running, as the specification gives in
section Resets, together with what a reset of one domain alone does.

Test
----

Every flip-flop is on one of twelve scan chains, and every chain stays in one
clock domain and one level. While ``test_mode`` is 0, ``scan_out[7:0]`` are
held at 0, and ``scan_out[11:8]`` follow the last flip-flops of the top's
chains. ``test_mode`` also opens every clock gate and bypasses the sample
domain's reset synchronizer, so the chip's test controller owns the resets
while it is 1.

.. list-table:: Scan chains, final netlists of release-1
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flip-flops
   * - two per partition
     - ``scan_in[2N+1:2N]``, ``scan_out[2N+1:2N]`` for ``u_eventN``
     - ``smp_clk``
     - 996 and 997
   * - top
     - ``scan_in[10:8]``, ``scan_out[10:8]``
     - ``smp_clk``
     - 1,003, 1,003, 1,004
   * - top
     - ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 89

The scan shift simulation flushed a pattern through all twelve chains of the
final netlists. In the ``shift`` mode the chip must hold ``scan_en``,
``test_mode``, ``smp_rst_n`` and ``hresetn`` at 1 and run both clocks at
20 MHz (50 ns). Every scan and functional port then has 20 ns of input and
output delay against its clock, and the crossings keep their bound of 12.2 ns.
The longest chain needs 1,004 shift cycles, 50.2 us at 20 MHz.

Cascade
-------

Four chips give 384 channels, and each takes 96 of them on its own
``smp_d0`` and ``smp_d1``. One chip is the master. Its ``trig_out[0]`` is
wired to ``arm_in[0]`` of all four chips, its own included, over paths of
equal delay, and every chip runs with ``CTRL.SYNC_START`` set. A write of
``CTRL.START`` to the master then drives ``trig_out[0]`` high for one cycle,
and every chip starts on ``arm_in[0]`` at the same stage, so all four begin
on the same sample pair and their timestamps agree. The start pair is the
pair that was on ``smp_d*`` two cycles before ``arm_in[0]`` was high.

Bits 3 to 1 carry events between the chips. A bit that a chip sends on
``trig_out`` for the pair on its pins in cycle *c* acts on the pair that the
receiving chip had on its pins in cycle *c* + 4, 8 samples later in
timestamp. The wiring of bits 3 to 1 is the board's choice. The
specification gives these rules in section Start and cascade.

A path from one chip's ``trig_out`` to another's ``arm_in`` runs through two
pads and the board in one cycle. With both chips' clocks aligned at their mean
register arrival, the budgets leave 12.2 - 6.7 = 5.5 ns after the edge for
``trig_out`` to reach its pin and take 6.7 ns after the edge at the receiving
pin, so 1.2 ns remain for the pads and the board. Run release-1 gives
``trig_out`` 2.569 ns and ``arm_in`` 0.573 ns of setup slack at ss beyond
these budgets. The four chips' ``smp_clk`` must be aligned for that, and
``arm_in[0]`` must reach all four chips in the same cycle.

Partition budgets
-----------------

One set of budgets serves all four placements of ``tsq_event``, in R0 for
``u_event0`` and ``u_event1`` and mirrored for ``u_event2`` and ``u_event3``.
The budgets count from the mean clock arrival at the partition's own
registers, and their derivation is in the specification, section Partition
budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - budget, ``func``
     - budget, ``shift``
   * - ``smp_d0``, ``smp_d1``, ``cfg_*``, ``smp_rst_n``
     - input 7.0 ns max, 0 ns min
     - 20 ns
   * - ``evt_*``, ``fwd_*``, ``cfg_rdata``
     - output 8.5 ns max, 0 ns min
     - 20 ns

Flat timing of both levels with extracted parasitics shows the slack of
every path across each partition's boundary. All four placements meet their
budgets in both modes.

.. list-table:: Worst flat slack across the partition boundary (ns), ``func``, release-1
   :header-rows: 1

   * - placement
     - input setup, ss
     - input hold, ff
     - output setup, ss
     - output hold, ff
   * - ``u_event0`` (R0)
     - +1.979
     - +0.375
     - +2.511
     - +0.212
   * - ``u_event1`` (R0)
     - +1.854
     - +0.444
     - +2.983
     - +0.186
   * - ``u_event2`` (MY)
     - +1.840
     - +0.517
     - +3.554
     - +0.164
   * - ``u_event3`` (MY)
     - +1.182
     - +0.537
     - +5.616
     - +0.205

Hold at ss is at least +0.616 ns. In ``shift`` the setup slacks are above
+25 ns and the hold slacks are those of ``func``. Over the whole design in
``func``, setup at ss is +0.043 ns and hold at ss +0.150 ns, and hold at ff
is -0.027 ns, missed on a path inside the top.

If the partition is rebuilt, its views and GDS change under the top, and the
integrator must check these again on the new top:

* the partition's pin positions and its clock pin's local point, which the
  top's floorplan fixes, so the abstract must keep them exactly;
* the partition's own mean clock latency, against which each tap was padded
  (seven ``clkbuf_16`` padding stages ahead of each tap buffer in release-1,
  five from the tree stage and two from the ECO stage's clock balance, for
  1.890 ns inside the partition at ss by its clock report), and so the tap
  spread, insertion delay and skew;
* flat timing at ss and ff in both modes, with the boundary slacks of all
  four placements, and the hold-buffer share;
* the top's own timing models, which hold the partition's timing, and the
  top's sign-off run with DRC and LVS on the merged GDS.

State of the hand-off
---------------------

The views of release 1.2 come from run release-6c, which is signed off at
both levels: setup +0.018 ns at ss, hold +0.051 ns at ff, no pin over the
slew limit, routing, antenna, DRC and LVS clean, skew 0.424 ns, no pending
item.

The views of release 1.1 come from run release-3, which is signed off at
both levels: setup +0.062 ns at ss, hold +0.060 ns at ff, no pin over the
slew limit, routing, antenna, DRC and LVS clean, skew 0.408 ns, no pending
item. The rest of this section describes release 1.0.

The views of release 1.0 come from run release-1, which is not signed off
at the top. Its routing is finished, and the sign-off command finds no
routing, antenna, DRC or LVS fault in it. Its clock checks pass, and the
clock figures and the hold-buffer share are within their limits. The command
judges it SIGNOFF FAIL on two open items, slack and slew. Setup is met
(+0.043 ns at ss); hold misses by 0.027 ns at ff on two endpoints inside the
top, from ``u_trigger.u_condition.data0[49]_reg`` to
``u_trigger.u_sequencer.data0[49]_reg``. At ss 38 pins exceed the 0.5 ns
slew limit, worst 0.563 ns, inputs of the top's clock-tree buffers. Flat
timing shows the same hold miss. The partition is signed off. Every open
item, with its figure and cause, is in signoff/pending, and the release
notes list them.
