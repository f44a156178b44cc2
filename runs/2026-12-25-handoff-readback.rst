Hand-off views of top-route-4 read back
=======================================

``make handoff`` was run in a clone of the repository whose build folder held
the stages of run top-route-4, on 3 threads, with ``RUN=top-route-4``. Every
flow stage was up to date by its content stamps, so nothing was rebuilt. The
flat timing, clock figures, hold-buffer share and SRAM read window ran again
on the same database (about 7 minutes) and gave the figures of top-route-4
unchanged. The views therefore come from top-route-4, which is not signed off
at the top (its open items are in signoff/pending and in the run record of
top-route-4).

::

    antenna_lef: build/handoff/tsq_top.lef, 444 signal pins, 265 with gate area, 180 with diffusion area, 3 without a terminal inside: haddr[0] haddr[1] htrans[0]
    handoff_manifest: 43 files, run top-route-4, b17fd70-dirty
    handoff_manifest: tap_spread_ps 23.3, limit at most 150 ps, met
    handoff_manifest: insertion_delay_ns 5.092, limit at most 6 ns, met
    handoff_manifest: clock_skew_ns 0.678, limit at most 0.7 ns, met
    handoff_manifest: design_hold_buffer_pct 0.63, limit under 8 %, met

The checkout was marked ``dirty`` because the hand-off target itself was not
yet committed. ``make handoff-selftest`` then failed both of its cases as it
must, a folder without ``tsq_top.shift.sdc`` and a clock report cut before
its verdict.

Each view was then read once as integration would, by scripts that were not
kept, in fresh sessions with the kit's files from the PDK only.

Abstract
--------

OpenROAD read the kit's technology LEF, its cell LEF and ``tsq_top.lef``::

    lef tsq_top class BLOCK size 2449.5 by 2040.0 um, 449 pins, origin [0, 0]
    lef tsq_top pins with ANTENNAGATEAREA 265, with ANTENNADIFFAREA 180
    lef tsq_top pin shapes by layer {'met1': 1502, 'met2': 324, 'met3': 123, 'met5': 449}
    lef tsq_top obstructions by layer {'li1': 1, 'met1': 1, 'met2': 1, 'met3': 1, 'met4': 1, 'met5': 1, 'nwell': 1, 'pwell': 1}
    lef tsq_top pin hclk INPUT gate [(1.2867, None)] diffusion [(0.4347, None)]

The supply pins have met5 and met1 shapes only. The met4 strap ends at the
north and south edges, which the sign-off drop analysis takes as feed points,
are not pins of the abstract.

Timing models
-------------

A wrapper module that instantiates ``tsq_top`` was linked in OpenROAD on the
kit's Liberty and ``tsq_top_<corner>.lib`` at each corner. Each port group was
timed against its budget from the specification and the functional SDC, with
a virtual clock whose source latency was the mean register arrival of the
block at that corner (``smp_clk`` 4.841, 2.713 and 1.801 ns, ``hclk`` 1.022,
0.574 and 0.386 ns at ss, tt and ff). The same groups were timed in a session
of the routed top itself with its functional SDC and extracted parasitics,
which is the reference.

The first read-back used ideal clocks and missed by up to 2.7 ns::

    views ss_100C_1v60 sample         192 ports  setup -0.880   hold 7.439
    views ss_100C_1v60 drn_ready        1 ports  setup -2.726   hold 6.268
    views ss_100C_1v60 drain          129 ports  setup 8.759    hold -3.368
      -4.31    7.52   macro clock tree delay

The view carries the block's clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``smp_clk`` (4.314 and 4.993 ns at ss), and
with an ideal clock OpenSTA took that delay off the launch and the capture
side, although the check and output arcs already hold it. With ``smp_clk``
and ``hclk`` propagated the view agrees with the block:

.. list-table:: Worst port slack (ns), setup at ss and hold at ff, top-route-4
   :header-rows: 1

   * - ports
     - setup, block
     - setup, view
     - hold, block
     - hold, view
   * - ``smp_d0``, ``smp_d1``
     - +3.061
     - +3.494
     - +0.595
     - +0.769
   * - ``drn_ready``
     - +1.029
     - +1.648
     - +0.141
     - +0.343
   * - ``drn_data``, ``drn_valid``
     - +3.623
     - +3.706
     - +0.292
     - +0.327
   * - ``arm_in``
     - +1.649
     - +2.243
     - +0.057
     - +0.248
   * - ``trig_out``
     - +2.674
     - +2.735
     - +0.554
     - +0.629
   * - AHB-Lite inputs
     - +1.132
     - +7.798
     - +0.074
     - +0.152
   * - AHB-Lite outputs
     - +8.635
     - +8.826
     - +0.318
     - +0.328
   * - ``scan_in[10:0]``
     - +1.786
     - +2.263
     - +0.429
     - +0.604
   * - ``scan_out[10:0]``
     - +2.073
     - +2.221
     - +0.344
     - +0.384

Every group meets its budget in both. The view is up to 0.62 ns optimistic
on input setup and 0.20 ns on input hold. The block's worst AHB-Lite input
is ``hresetn`` into the sample domain's synchronizer under the crossing bound,
which the model does not hold. The view at tt, with propagated clocks, was
not run. The integration notes give the propagated clocks and the block's own
figures.

Layout
------

KLayout read ``tsq_top.gds``::

    gds dbu 0.001 um, 343 cells, top cells ['tsq_top']
    gds top tsq_top bbox -0.190 -0.240 2449.690 2040.240 um, 2449.880 by 2040.480 um
    gds child sky130_sram_2kbyte_1rw1r_32x512_8 x8 bbox 683.100 by 416.540 um, 18 child cells, empty False
    gds child tsq_event x4 bbox 478.860 by 478.720 um, 101 child cells, empty False
    gds standard cell instances in tsq_top: 184964 of 156 masters
    gds empty child cells: 0 []
    gds layers: 53

The four partitions and eight SRAMs are merged in, and no child cell is
empty. The layout reaches 0.24 um beyond the outline on met1 (68/20 and
68/16, the rails centred on the south and north edges) and 0.19 um on nwell
(64/20) at the west and east edges. The met5 pin shapes (72/16)
number 449 in the top cell.

Not read
--------

The netlists, the SPEF files, the DEF and the SDC files were copied and
hashed but not read into a chip session. The partition's views were not read
back here, since they are the ones that the top's own flow reads. No DRC or
LVS was run on the hand-off GDS, whose DRC, LVS and antenna faults are those
of top-route-4's sign-off run.
