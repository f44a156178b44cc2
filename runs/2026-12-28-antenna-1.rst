Run antenna-1: both levels from an empty build folder with the diode's true antenna model, and the GDS antenna check
===================================================================================================================

Run antenna-1 built the partition and the top from an empty build folder,
at commit 9061c91 (the GDS antenna check, the run-time cell LEF and its
uses), and ran ``make signoff`` on that build at the same flow with the
check's annotation fix below. The partition's stages ran on 4 threads and
the top's on 10, as the settings pin them. Slacks are in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, in ``func`` mode on extracted
parasitics.

Why the flow changed
--------------------

The same empty folder first built the partition with the flow of commit
59ea385, whose stages read the kit's cell LEF. Its final
``check_antennas`` reported no net. The GDS antenna check
(``scripts/antenna_gds.py``), on that partition's ``6_final.gds``, found
one: ``g_word[13].u_unit.match0`` on met4, side-area ratio 3,067.7 against
2,945.5 (one flop input of 0.144 um2 of gate, 0.864 um2 of diffusion from
the driver and two diodes). ``check_antennas -verbose`` on the same
database read a met4 ratio of 763.34 against the same 2,945.48: it divided
the same side area by 0.579 um2, the flop's input and the two diodes'
``ANTENNAGATEAREA 0.4347``, which the kit's LEF gives the diode's pin
though the diode's layout has no poly (read in the kit's GDS: no shape on
66/20 in ``sky130_fd_sc_hd__diode_2``). Every diode thus lowered a net's
ratio as well as raising its limit, in the flow's repair and in the
sign-off command's ``antenna`` check, which reads the final database.

Commit 9061c91 makes every stage of both levels read a run-time copy of
the cell LEF without that gate area (``flow/common/cell_lef.py``). The
whole build ran again from synthesis at that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition, synthesis to hand-off views
     - 49 min (15:22 to 16:11 UTC)
     - 13,668 cells at synthesis; final ``check_antennas``: no net; 848
       diodes; GDS antenna check: no net over the limit on li1 to met4
       (47 s)
   * - top synthesis, floorplan, grid, placement, clock tree
     - 19 s, 2 s, 3 s, 201 s, 298 s
     - 18,721 cells at synthesis
   * - top route
     - 58 min (3,497 s)
     - global route: 995 antenna violations at the first of five repair
       iterations, 892 jumpers and 2,452 diodes over the five, 11 left;
       detailed router 26,749 markers at iteration 0, none at the end;
       antenna rounds: 262 nets (1,290 diodes), 26 (194), 3 (40), each
       routed again to no marker; no overflow, no unrouted net
   * - ECO rounds one to four
     - 706 s, 1,563 s, 281 s, 129 s
     - each router ended with no marker and each final ``check_antennas``
       with no net. Second round: balance +48/-63 stages, 280 buffers (7
       for hold), 346 cells resized, 3,274 nets routed again. Extracted
       after the fourth: setup +0.136, hold +0.051
   * - finish
     - 27 s
     - 4,068 diodes in the top's final netlist; ``check_antennas``: no
       net

Sign-off
--------

``make signoff`` on this build ran from 18:40 to 19:18 UTC (38 minutes;
every stage's stamp held) and failed: ``tsq_top`` SIGNOFF FAIL,
``check-floorplan-top`` FAIL and ``antenna-gds-top`` FAIL, every other
verdict PASS. ``signoff run`` in it:

- ``tsq_event``: SIGNOFF PASS, 28 checks passed; setup +0.080, hold
  +0.065, 8.28 mW; ``antenna`` passed on the database with the true diode
  model.
- ``tsq_top``: SIGNOFF FAIL, 30 checks passed, ``electrical`` failed:
  three pins over the 0.5 ns slew limit at ss in both modes, worst
  ``clkbuf_leaf_188_clock_top_branch_regs_pad0_0/A`` at 0.6665 ns and
  ``clkbuf_leaf_189_clock_top_branch_regs_pad0_0/A`` at 0.6658 ns, and
  ``clkload80/A``. All three are the loads of
  ``clknet_4_1__leaf_clock_top_branch_regs``, driven by a ``clkbuf_16``
  about 250 um away, whose wire the detour list read at 1,381 um for a
  601 um pin box after the first, second and third ECO rounds; the second
  and third rounds kept it as routed (they balance or repair), and the
  fourth routed it again and it came back over the limit. The ECO rounds'
  routed-slew step buffers signal nets only. Setup +0.137, hold +0.034,
  145.22 mW, 2.4565 m of wire; ``antenna``, ``routing``, ``drc`` and
  ``lvs`` passed.

The project's checks in ``make signoff``: flat timing PASS (setup +0.137
at ss, hold +0.034 at ff, in ``func`` and ``shift``), clock figures
(skew 0.520 ns, insertion delay 5.163 ns at
``u_config_ctrl.reg_write_data[2]_reg``, tap spread 5.3 ps), hold-buffer
share 0.72% of the design (0.93% of the top), SRAM read window (an
estimate), the scan shift simulation of both levels and every self-test
passed; ``antenna-gds-event`` passed and ``antenna-gds-top`` failed (below).

``check-floorplan-top`` failed on the routed database with one violation:
the VGND met4 strap at x 730.60 to 732.20 um runs from y -0.24 to 1,066.48
um over the west edge of ``u_event1`` (at x 730.94), where the plan keeps
met4 straps 0.5 um off a partition's side. The strap is in the grid stage's
database already. The grid's macro halo did not cut it, and the
partition's abstract, written from this run's new partition layout, has
its obstructions from 3.745 um inside its west edge on every layer; that
the abstract of release 1.2's partition reached further out, and cut the
strap there, is a guess that was not checked, since that build is gone.

GDS antenna check
-----------------

On the top's ``6_final.gds`` (``scripts/antenna_gds.py``, 4 threads, 347 s
in ``make signoff``, the same 7 findings as a run beside it), 7 nets are
over the limit, all on nets into the partitions'
``cfg_wdata`` pins, with no diffusion joined up to the layer at fault:

.. list-table::
   :header-rows: 1

   * - net (as ``scripts/antenna_gds_nets.py`` names it)
     - layer
     - ratio
     - limit
     - gate area (um2)
   * - ``net24132`` (to ``u_event2/cfg_wdata[14]`` and five top gates)
     - met2
     - 552.2
     - 400
     - 0.144
   * - inside ``u_event1``, at its pin edge
     - met3
     - 546.9
     - 400
     - 0.248
   * - ``net23730`` (to ``u_event2/cfg_wdata[9]``)
     - met2
     - 539.2
     - 400
     - 0.126
   * - inside ``u_event0``, at its pin edge
     - met2
     - 501.0
     - 400
     - 0.126
   * - ``net23734`` (to ``u_event0/cfg_wdata[9]``)
     - met2
     - 454.9
     - 400
     - 0.126
   * - inside ``u_event0``, at its pin edge
     - met2
     - 453.2
     - 400
     - 0.126
   * - inside ``u_event2``, at its pin edge
     - met2
     - 438.5
     - 400
     - 0.126

The partition's abstract gives ``cfg_wdata[9]`` and ``cfg_wdata[14]``
0.126 um2 of gate each, one cell input inside, and the metal at fault lies
partly inside the partition, between its pin and that input, which the
abstract does not state and ``check_antennas`` at the top therefore does
not see. The top's driver joins each net only through a
higher layer, and no diode stands on the partition's side of the pin. The
partition's own GDS check passed, since inside the partition those wires
are short. Not done in this run: a diode inside the partition at each
input pin, which would join the net at li1, or top diodes beside the
partition pins chosen by this check. These 7 nets stay as a miss.

The check's first run on the top stopped on met2 with "16 error shapes
against 6 annotations": KLayout returns every metal shape of a failing net
and one annotation a net, where the script had expected one shape a net.
It now requires at least one shape for each annotation, and the self-test
passed again before the run above.
