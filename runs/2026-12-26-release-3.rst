Run release-3: ``make signoff`` of commit f1725d7 from an empty build folder
============================================================================

Run release-3 is ``make signoff`` on a clean clone of commit f1725d7 (the
four-round ECO stage of commit 0f5b678, with only records and
signoff/pending changed since), with an empty build folder and an empty
home directory, from 19:35:01 to 00:02:36 UTC: 4 hours 27 minutes, the
partition's stages on 4 threads and the top's on 10, as the settings pin
them. Beside it ran the top-synthesis probes below (for about 45 minutes
during the partition's and the top's early stages, four or five single
synthesis runs at a time) and one landing test (8 minutes, during the
top's second ECO round).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition, synthesis to hand-off views
     - 49 min
     - its LEF, Liberty at three corners, clock reports and views SDC
       identical, byte for byte, to run release-2's
   * - top synthesis
     - 16 s
     - 18,531 cells; the netlist identical (MD5) to run clean-3's, which
       differs from run release-2's in the 48 lines of design review G7
   * - top floorplan, grid, placement, clock tree
     - 2 s, 3 s, 244 s, 238 s
     - after the tree, on placement estimates: setup +0.210 ns at ss, hold
       +0.069 ns at ff
   * - top route
     - 83 min
     - global route: no overflow, 3.21 m. Detailed router: 32,384 markers
       at iteration 0, none at iteration 22; the antenna rounds added 1,799
       and 160 diodes, their router passes went from 12,658 and 1,108
       markers to none, the last from 38 to none; one antenna net left for
       the ECO stage
   * - top ECO, first round
     - 17 min
     - 78 detoured nets routed again; 5 clock buffers copied, 14 clock nets
       split and routed again; 5 buffers and 9 diodes added, 31 nets
       routed again; router 2,446
       markers to none. Extracted: setup +0.006 ns at ss, hold -0.039 ns
       at ff
   * - top ECO, second round
     - 61 min
     - 63 nets buffered for routed slew; clock balance +172/-61 stages,
       predicted spread 0.4 ns; 359 buffers added (10 hold buffers), 347
       cells resized, 61 buffers removed, 34 diodes; 2,368 nets routed
       again. Router: 18,508 markers at iteration 0, none at iteration 24;
       antenna rounds from 29 nets to none. Extracted: setup +0.061 ns at
       ss, hold +0.050 ns at ff
   * - top ECO, third round
     - 2.8 min
     - 1 net buffered for routed slew, 1 hold buffer; 12 nets routed
       again; router 182 markers to none. Extracted: setup +0.062 ns, hold
       +0.060 ns
   * - top ECO, fourth round
     - 2.8 min
     - 1 net buffered for routed slew; 3 nets and 4 detoured nets routed
       again; router 159 markers to none; no diode, no antenna net.
       Extracted: setup +0.062 ns at ss, hold +0.060 ns at ff
   * - finish, abstract
     - 33 s, 40 s
     - setup +0.062 ns at ss, hold +0.060 ns at ff, in ``func`` and
       ``shift``; 338,313 um2 of cells in the top by the flow's count,
       no antenna net, no unconnected supply pin

The incremental global route of the first ECO round reported congestion
(GRT-0115, one overflow on ``net20677``), which its detailed router then
cleared. The tool wrote that round's and the second round's congestion
markers into two files named after an object's address
(``_b8c90bbf2c560000_p_odb__dbInst``) in the checkout's root, outside the
build folder, since the ECO stage's closing ``global_route
-end_incremental`` names no report file. They are untracked, so the
checkout stays clean, but they should go into the build folder.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off command, ``tsq_event``, in ``make signoff``
     - SIGNOFF PASS, 27 passed
   * - sign-off command, ``tsq_top``, in ``make signoff``
     - SIGNOFF FAIL, 29 passed; failed: record alone, 19 of 20 figures
       within 2% of runs/signoff.csv (run closure-1's) and
       ``excepted_endpoints`` 324 against 323, a count with no tolerance
       below one. Which endpoint the count gained was not read; timed
       endpoints went from 16,216 to 16,217
   * - flat timing, both modes, ss and ff
     - PASS: setup +0.062 ns at ss
       (``u_config_ctrl.access_read_data[2]_reg/D``), hold +0.060 ns at ff
       (``u_trigger.u_sequencer.data0[35]_reg/SCD``), hold +0.369 ns at ss
   * - clock figures
     - PASS: tap spread 10.0 ps (taps 2.980 to 2.990 ns), insertion delay
       5.174 ns (``u_buffer.u_bank0_col3.u_macro/clk1``), skew 0.408 ns
       (top registers 4.766 to 5.154 ns, SRAM pins 4.809 to 5.174 ns,
       partition registers 4.825 to 5.068 ns, the last an estimate on the
       typical SRAM view)
   * - hold-buffer share
     - PASS: 0.72% of the design's cell area (637 cells), 0.92% of the top's
   * - SRAM read window
     - PASS, an estimate (typical SRAM view): least margin 0.064 ns at ff,
       0.318 ns at ss
   * - scan shift (top, partition, self-test), timing self-test, floorplan
       check of the top and its self-test
     - PASS
   * - sign-off command, ``tsq_top``, with ``--record``, on the same build
       and clone
     - SIGNOFF PASS, 29 passed; record not applicable, since the run wrote
       runs/signoff.csv (committed as 37ce3e6)

The sign-off command's figures on this build: setup +0.062 ns at ss, hold
+0.060 ns at ff; no pin over the slew limit at ss, tt or ff (worst
0.422 ns at ss, ``u_buffer.u_bank1_col0.u_macro/addr0[6]``); clock slew
139.9 ps at tt against 150; routing with no open, short or rule violation
over 32,670 signal nets and 2.668 m of wire; no antenna net; DRC clean
over 236 KLayout rules (978 s); LVS clean over 185,921 instances; static IR
drop 0.601% on VPWR (10.8 mV) and 0.513% on VGND against 2%; power
145.4 mW at tt on the workload test, 109.4 mW of it in the SRAMs at their
Liberty power, an estimate; 346,010 um2 of cells by its count.

Hand-off and release bars
-------------------------

After commit 37ce3e6 (the figures above written to runs/signoff.csv, no
other change) the clone was brought to it, so that the hand-off manifest
names a clean commit, and then ran ``make handoff RUN=release-3`` and
``signoff run --release`` on each level, one after the other.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make handoff RUN=release-3``
     - 43 files; the manifest names run release-3 and commit 37ce3e6, every
       timing verdict PASS (the SRAM read window an estimate), tap spread,
       insertion delay, skew and hold-buffer share met; 5 minutes. Its
       antenna step noted 3 of the LEF's 444 signal pins without a
       terminal inside (``haddr[0]``, ``haddr[1]``, ``htrans[0]``)
   * - ``signoff run signoff/tsq_event.toml --release``
     - SIGNOFF PASS, 27 passed, 4 minutes
   * - ``signoff run signoff/tsq_top.toml --release``
     - SIGNOFF PASS, 30 passed, its record check 20 of 20 against the
       figures just written, 13 minutes

A shorter read-back than release-1's followed, each view in a session of
its own:

- the manifest's 43 sha256 sums matched the files;
- the top's LEF, read in OpenROAD after the kit's technology and cell
  LEF: one BLOCK macro ``tsq_top`` of 2,449.5 by 2,040.0 um with 449 pins,
  447 of them signal pins;
- the GDS in KLayout: 344 cells, one top cell ``tsq_top``, 53 layers, a box
  from (-0.19, -0.24) to (2,449.69, 2,040.24) um, so the layout again
  reaches up to 0.24 um past the outline; under the top cell 185,909
  standard cells, 8 SRAMs and 4 partitions (and 343,942 other instances,
  vias among them, not sorted further);
- the timing models at ss, tt and ff, each read alone in OpenSTA: one cell
  ``tsq_top`` with 461 pin objects in each. The difference from the LEF's
  449 pins was traced afterwards in the tt model's text: 449 ``pin``
  groups, the bits of 12 buses among them inside ``bus`` groups (``arm_in``,
  ``drn_data``, ``haddr``, ``hrdata``, ``hsize``, ``htrans``, ``hwdata``,
  ``scan_in``, ``scan_out``, ``smp_d0``, ``smp_d1``, ``trig_out``), and
  OpenSTA lists each bus as a pin object beside its bits: 449 + 12 = 461.

Not done for this run: the timing models linked under a wrapper and timed
against the budgets, the netlist with its SPEF and SDC in plain OpenSTA,
and the pin order in the DEF, which release-1's read-back did.

Top synthesis repeat probes (design review G7)
----------------------------------------------

While the run went on, the top's synthesis (``flow/tsq_top/synth.tcl`` of
commit f1725d7, the same RTL and SRAM view) was run again 116 times in
scratch folders, four or five at a time, and each netlist's MD5 compared.
Each run takes about 22 s.

.. list-table::
   :header-rows: 1

   * - variant
     - runs
     - netlists
   * - as committed
     - 20
     - 18 gave run release-3's netlist, 2 others
   * - ``YOSYS_MAX_THREADS=1`` in the environment
     - 20
     - 17 release-3's, 3 others
   * - that, and ``read_slang --threads 1``
     - 12
     - 10 release-3's, 2 others
   * - address-space randomization off (``setarch -R``)
     - 12
     - 11 release-3's, 1 other
   * - RTLIL written out before and after ``splitnets``, ``opt_clean`` and
       ``hilomap``
     - 16
     - 14 release-3's, 2 others
   * - ``opt_clean -purge`` twice before ``hilomap``
     - 16
     - 15 release-3's, 1 other
   * - ``rename -wire -suffix _tie`` on the cells that ``insbuf`` adds,
       right after it
     - 20
     - 20 identical (a netlist of its own, with 216 buffers named after
       the nets they drive)

The netlists that differ carry the same cells; they differ only in which
``insbuf`` buffer drives which tied net. The RTLIL dumps show why: the
module's list of connections that reaches ``insbuf`` holds the same 52
connections (216 tied bits) in every run, in the same order in most runs
(``u_regs.level_chain[255]`` first) and in another in some (``[93]``,
``[31]`` or ``[223]`` first), and ``insbuf`` numbers its buffers in that
order. The order of the module's wires already differs between runs after
``abc`` (all 16 dumps there differ); the written netlist hides that, since
names are sorted before they are written, except for these numbered
buffers. What in the synthesis tool makes the order vary was not found:
neither its thread limit, nor single-threaded elaboration, nor fixed
addresses removed it.

Naming each buffer after the net it drives makes the netlist the same in
every probe run. It is not applied at commit f1725d7: run release-3 was
already under way, and the renamed netlist is a different one from the
netlist that the run placed and routed.

Top placement does not repeat either
------------------------------------

Run release-3's top netlist, floorplan and grid are identical (MD5) to run
clean-3's, and the placement stage's inputs are the same by content (its
stamps are equal), but the placed databases differ. The two placement logs
part at the first iteration of the initial placement (HPWL 5,096,112,987
against 5,096,107,547 after iteration 1), with every line before it equal;
the clock tree then read setup +0.210 ns at ss against +0.205 ns, and the
detailed router finished at iteration 22 against 39. The partition, placed
on 4 threads, came out identical in every run compared (release-2,
clean-3, closure-1 and this one). The comment in the top's settings that
the 10 threads are pinned so that a run repeats exactly is therefore
wrong for the placement stage; it is left as it is, since a change to that
file would start the top's stages again, and listed under design review G7.

What went unchecked
-------------------

- ``make signoff`` itself judged the top SIGNOFF FAIL, on record alone;
  the SIGNOFF PASS is the ``--record`` run's on the same build. A second
  ``make signoff`` from an empty build folder, which would compare against
  the figures now recorded, was not run. Since neither top synthesis nor
  top placement repeats exactly, such a run may route a different layout
  and move a figure, the endpoint counts most easily.
- Which endpoint the excepted count gained against run closure-1 was not
  read.
- The hand-off views of this run were read back only in part (above).
- The probes ran one synthesis script on one machine; the remedy above was
  tried in 20 runs only, and its netlist was not taken through the flow.
