Hand-off views of top-route-8d read back
========================================

Run top-route-8d was chosen for the hand-off, and ``make handoff
RUN=top-route-8d THREADS=4`` was run in the working checkout, whose build
folder held its stages. Before that, the stamp recipes that ``make -n
handoff`` lists were computed again into scratch files. All 19 stamps of
both levels were unchanged and every stage output was newer than its stamp,
so nothing was rebuilt, and the hashes of the top's database, GDS, netlist,
DEF and views were the same after the target as before it. The target
stopped in the flat timing, though::

    flat_timing_func_slow: failed, see build/timing/logs/flat_timing_func_slow.log
    make[1]: *** [Makefile:389: flat-timing-func-slow] Error 1
    make: *** [Makefile:439: handoff] Error 2

The hand-off target ran the flat timing as a line of its own recipe, so a
flat timing that failed ended the target before the folder was written.
Top-route-8d misses setup at ss and hold at ff in flat timing, so the target
as it stood could not write its folder, while the top, not signed off, is to
hand off from its best routed database. The folder was first written with
``make -i handoff RUN=top-route-8d THREADS=4``, which carries on past failing
recipe lines. The flat timing then ran in all four sessions, and the whole
target took about 6 minutes::

    FAIL setup WNS -0.184 ns at u_config_ctrl.access_read_data[2]_reg/D
    FAIL hold WNS -0.007 ns at u_trigger.u_condition.data1[45]_reg/SCD
    flat_timing_shift_slow: 47 s
    FAIL hold WNS -0.007 ns at u_trigger.u_condition.data1[45]_reg/SCD
    clock_figures: 56 s
    antenna_lef: build/handoff/tsq_top.lef, 444 signal pins, 265 with gate area, 182 with diffusion area, 3 without a terminal inside: haddr[0] haddr[1] htrans[0]
    handoff_manifest: 43 files, run top-route-8d, 0fa2001-dirty
    handoff_manifest: tap_spread_ps 38.2, limit at most 150 ps, met
    handoff_manifest: insertion_delay_ns 5.520, limit at most 6 ns, met
    handoff_manifest: clock_skew_ns 0.523, limit at most 0.7 ns, met
    handoff_manifest: design_hold_buffer_pct 0.71, limit under 8 %, met

The target was then changed: it deletes the old timing reports, runs the
flat timing with ``-k`` and goes on whatever its verdicts, and the manifest
records each verdict and fails on any report that is missing. Its
description of the clock reports was corrected as well (see What looked
wrong). ``make handoff RUN=top-route-8d`` with that change, at commit f0c7461
with the change in the working tree, wrote the folder without ``-i``::

    make: [Makefile:443: handoff] Error 2 (ignored)
    handoff_manifest: 43 files, run top-route-8d, f0c7461-dirty
    handoff_manifest: tap_spread_ps 38.2, limit at most 150 ps, met
    handoff_manifest: insertion_delay_ns 5.520, limit at most 6 ns, met
    handoff_manifest: clock_skew_ns 0.523, limit at most 0.7 ns, met
    handoff_manifest: design_hold_buffer_pct 0.71, limit under 8 %, met

The read-back below was made on the first folder; the second holds the same
views from the same database, with new flat timing reports of the same
verdicts.

The manifest lists the flat timing of ``func`` at ss and ff and of ``shift``
at ff as FAIL, and the other five timing reports as PASS, the SRAM read
window as an estimate. The checkout was marked ``dirty`` because documents,
the run table and the open items were being edited in the working tree. The
flow's scripts, the constraints and the Makefile were those of commit
0fa2001. ``make handoff-selftest`` then failed both of its cases as it must::

    handoff-selftest: no_shift_sdc failed as expected: missing tsq_top.shift.sdc
    handoff-selftest: cut_clock_report failed as expected: no PASS or FAIL line in timing/clock_figures.txt

The views therefore come from top-route-8d, which is not signed off at the
top. The sign-off command judges it SIGNOFF FAIL with slack and electrical
open (runs/2026-12-25-top-route-8b.rst).

Each view was then read once as integration would, in fresh sessions with
the kit's files from the PDK, by short scripts outside the repository, in
about two minutes on 4 threads. The sha256 of all 43 files matched the
manifest.

Abstract
--------

OpenROAD read the kit's technology LEF, its cell LEF and ``tsq_top.lef``::

    lef tsq_top class BLOCK size 2449.5 by 2040 um, 449 pins, origin [0, 0]
    lef tsq_top pins by use {'GROUND': 1, 'POWER': 1, 'SIGNAL': 447}
    lef tsq_top signal pins with ANTENNAGATEAREA 265, with ANTENNADIFFAREA 182, with neither 3: haddr[0] haddr[1] htrans[0]
    lef tsq_top pin shapes by layer {'met1': 1502, 'met2': 324, 'met3': 123, 'met5': 449}
    lef tsq_top signal pins on the east edge, met3: 8
    lef tsq_top signal pins on the north edge, met2: 130
    lef tsq_top signal pins on the south edge, met2: 194
    lef tsq_top signal pins on the west edge, met3: 115
    lef tsq_top obstruction met5: 1 shapes, first 0 -0.24 2449.5 2040.24
    lef tsq_top pin hclk INPUT met3 at (0.50, 358.70) gate [1.2867] diffusion [0.4347]

Each layer from nwell to met5 has one obstruction over the outline, reaching
0.24 um past the south and north edges. The supply pins have met1 and met5
shapes only. The partition's abstract read the same way. It is 478.86 by
478.72 um with 291 pins, 87 signal pins carry gate area and 194 diffusion
area, ``cfg_wdata[31:24]`` carry neither, and the supply pins are on met4.

The outline, rows and PINS section of ``tsq_top.def`` gave the same die
(5,325 sites by 750 rows) and the same positions, layers and pitches as the pin table of the
integration notes, which was written from top-route-4. One detail was added
to that table, since each of the two outer ``drn_data`` groups has one step
of 1.38 um among its 1.84 um steps.

Timing
------

Reference. A session of the routed top, on its database with the SPEF of
the corner, the partition's timing models and the functional SDC, gave the
mean clock arrival at the top's registers and the worst slack of each port
group against the budgets of the integration notes, at ss, tt and ff. A
session of the partition's routed database with its own SDC did the same
for the partition's budgets::

    block tsq_top ss_100C_1v60 mean_arrival smp_clk 5.129 hclk 1.044
    block tsq_top tt_025C_1v80 mean_arrival smp_clk 2.861 hclk 0.590
    block tsq_top ff_n40C_1v95 mean_arrival smp_clk 1.893 hclk 0.394
    block tsq_top ss_100C_1v60 worst setup -0.184 hold 0.262
    block tsq_top ff_n40C_1v95 worst setup 2.495 hold -0.007
    block tsq_event ss_100C_1v60 mean_arrival smp_clk 2.035

Netlist, parasitics and SDC. OpenSTA read the kit's cell Liberty, the kit's
SRAM Liberty, the partition's models from the folder, ``tsq_top.v``, the
SPEF and ``tsq_top.func.sdc`` at ss, tt and ff, and ``tsq_top.shift.sdc`` at
ss and ff. No SPEF or SDC read gave a warning. Of the drivers, 753 have no
parasitics, and none of them drives a load. The worst slacks were those of
the reference, setup -0.184 ns at ss and hold -0.007 ns at ff in both modes,
and every port group came within 3 ps of it. In this session the SDC's mean
arrival counts the 16 SRAM clock pins and the four partitions' clock pins
as registers, which an OpenROAD session leaves out as macros (3,030 pins of
``smp_clk`` against 3,010), so the mean moved by 3 ps and another register
was taken as the reference. On the database of top-route-8c, read while the
scripts were written, the same difference took an SRAM clock pin as the
reference and moved the sample clock's port slacks by about 0.06 ns.

In the netlist each partition's clock pin is driven by its tap
``clock_htree_tapN`` behind eight ``clkbuf_16`` (``clock_htree_tapN_pad0``
to ``pad7``) from the branch buffer ``clock_htree_west`` or
``clock_htree_east``. The ECO stage's log gives two of them as its clock
balance (``balance: 2 stages at each tap``).

Timing models. A wrapper module, written from the abstract's pins, was
linked in OpenROAD on the kit's Liberty and ``tsq_top_<corner>.lib`` at
each corner. Board clocks took the reference's mean arrival as source
latency, each port group took its budget, and ``smp_clk`` and ``hclk`` were
propagated, as the integration notes say. ``check_setup`` named
``smp_rst_n``, which has no budget, and ``scan_out[7:0]``, which are held at
0 while ``test_mode`` is 0.

.. list-table:: Worst port slack (ns), setup at ss and hold at ff, top-route-8d
   :header-rows: 1

   * - ports
     - setup, block
     - setup, view
     - hold, block
     - hold, view
   * - ``smp_d0``, ``smp_d1``
     - +3.163
     - +3.633
     - +0.517
     - +0.704
   * - ``drn_ready``
     - +0.940
     - +1.594
     - +0.077
     - +0.292
   * - ``drn_data``, ``drn_valid``
     - +3.672
     - +3.754
     - +0.306
     - +0.342
   * - ``arm_in``
     - +0.628
     - +1.295
     - +0.172
     - +0.381
   * - ``trig_out``
     - +2.708
     - +2.767
     - +0.547
     - +0.621
   * - AHB-Lite inputs
     - +1.115
     - +7.779
     - +0.071
     - +0.150
   * - AHB-Lite outputs
     - +8.616
     - +8.819
     - +0.297
     - +0.305
   * - ``scan_in[10:0]``
     - +1.196
     - +1.747
     - +0.552
     - +0.756
   * - ``scan_out[10:0]``
     - +1.880
     - +2.038
     - +0.305
     - +0.341

Every group meets its budget in both. The view is up to 0.67 ns optimistic
on input setup (``arm_in``), 0.22 ns on input hold (``drn_ready``) and
0.21 ns on the outputs. The block's worst AHB-Lite input is ``hresetn`` into
the sample domain's synchronizer under the crossing bound, which the model
does not hold. The view at tt met every budget as well, with at least
+3.043 ns of setup and +0.283 ns of hold slack. With ideal clocks the inputs
came out 5.0 ns late and the outputs 5.0 ns early at ss, as the notes warn::

    views tsq_top ss_100C_1v60 ideal sample        192 ports  setup -1.325   hold 7.717
    views tsq_top ss_100C_1v60 ideal arm_in          4 ports  setup -3.662   hold 6.740
    views tsq_top ss_100C_1v60 ideal drain         129 ports  setup 9.234    hold -3.919

The partition's models under their own wrapper, against its budgets from its
mean arrival (2.035, 1.130 and 0.747 ns at ss, tt and ff), met every budget.
Against its own database they were optimistic by up to 0.30 ns on input
setup, where the database's worst path ends at a clock gate's enable, by
0.12 ns on input hold and by 0.11 ns on the outputs.

Layout
------

KLayout read ``tsq_top.gds``::

    gds dbu 0.001 um, 344 cells, top cells ['tsq_top']
    gds top tsq_top bbox -0.190 -0.240 2449.690 2040.240 um, 2449.880 by 2040.480 um
    gds child sky130_sram_2kbyte_1rw1r_32x512_8 x8 bbox 683.100 by 416.540 um, 18 child cells, empty False
    gds child tsq_event x4 bbox 478.860 by 478.720 um, 101 child cells, empty False
    gds places of tsq_event: (222.18, 10.88) plain 0; (730.94, 10.88) plain 0; (2227.32, 10.88) mirrored 180; (1718.56, 10.88) mirrored 180
    gds standard cell instances in tsq_top: 185979 of 155 masters
    gds empty cells under tsq_top: 0 []
    gds layers: 53
    gds layers past the outline: 14

The four partitions and eight SRAMs are merged in, ``u_event2`` and
``u_event3`` mirrored, and no cell is empty. The top cell's pin shapes match
the abstract on every layer, and every signal pin has a text label (324 on
met2, 123 on met3). The layout reaches past the outline on 14 layers, by
0.24 um at most. At the south and north edges these are the rails and cells
of the first and last rows (met1 0.24 um, li1 0.085 um) and the power grid,
whose via stacks reach 0.185 um past the edge and whose met4 straps reach
0.24 um past it. At the west and east edges it is the nwell of the rows
(0.19 um). Of the top cell's 78 met4 shapes that cross the south edge, 60
end at y = 5.9 um, 15 run up to 593.2 um and 3 run the whole height. The
integration notes had said that the met4 straps end within 2.5 um of the
north and south edges, which this layout does not bear out.

Compared with top-route-4
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-8d
   * - ``make handoff``
     - wrote the folder
     - stopped at the failing flat timing, folder written with ``-i``; with
       the changed target, written without it
   * - signal pins with gate and diffusion area
     - 265 and 180
     - 265 and 182
   * - standard cell instances in the top cell
     - 184,964 of 156 masters
     - 185,979 of 155 masters
   * - mean arrival of ``smp_clk`` at ss
     - 4.841 ns
     - 5.129 ns
   * - view against block, input setup and hold
     - up to 0.62 and 0.20 ns optimistic
     - up to 0.67 and 0.22 ns optimistic
   * - ideal clocks, input and output shift at ss
     - about 4 ns
     - about 5.0 ns

What looked wrong
-----------------

* ``make handoff`` wrote no folder while flat timing failed, although the
  hand-off of a block that is not signed off goes on from its best routed
  database. The folder of top-route-8d first needed ``make -i``; the target
  has since been changed, as above.
* The clock reports in the folder, which the manifest called the port
  budgets' reference (its description now says what they are), average the registers of both clocks (3,119 of them,
  4.900 ns at ss against 5.129 ns for ``smp_clk`` and 1.044 ns for
  ``hclk``). They are also taken without the SDC's driving cell on the clock
  pins. In the partition's session that alone moves the mean from 2.035 to
  1.890 ns at ss, and 1.890 ns is the figure of the partition's clock
  report. The integration notes give the per-clock means of the reference.
* In the timing models the ``smp_clk`` arc ``max_clock_tree_path`` is below
  ``min_clock_tree_path`` on the falling edge at every corner (3.490 against
  4.590 ns at ss) and on both edges at ff (1.248 against 1.775 ns rising).
  These arcs serve only a session with ideal clocks. Not traced further.

Not read
--------

The netlist with supply pins, the DEF beyond its pins, outline and rows, and
the three scripts were hashed but not read into a session. The partition's
SDC files in the folder were not read. The partition's session read the
checkout's functional SDC, which is the same file. No DRC or LVS was run on
the hand-off GDS. Its hash is the one that the sign-off run of top-route-8d
judged, with DRC and LVS passing there and the partitions and SRAMs as black
boxes. The ``shift`` mode was read through the netlist and its SDC only,
since the timing models hold the functional mode alone. No chip session with
the block placed in a floorplan was made.
