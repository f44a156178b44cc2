STRUVITE-TSQ integration notes
==============================

``tsq_top`` is delivered as a hard block. The chip places it with its south
edge toward the front-end deserializers and its north edge toward the memory
controller, and feeds it over the ends of its power straps. This page lists
what the block hands over, where ``make`` writes it, and what the chip must
provide. The ports and registers are in doc/interface.rst, the floorplan and
pin plan in doc/floorplan.rst, and the clocks, resets and test modes in the
specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/tsq_top``
     - made by
   * - layout, partitions and SRAMs merged in
     - ``6_final.gds``
     - ``make final-top``
   * - placed and routed database, DEF
     - ``6_final.odb``, ``6_final.def``
     - ``make final-top``
   * - netlist, without and with supply pins
     - ``6_final.v``, ``6_final_power.v``
     - ``make final-top``
   * - parasitics at ss, tt and ff
     - ``6_final.ss_100C_1v60.spef`` and the two others
     - ``make final-top``
   * - abstract
     - ``views/tsq_top.lef``
     - ``make abstract-top``
   * - timing views, one corner each
     - ``views/tsq_top_ss_100C_1v60.lib`` and the two others
     - ``make abstract-top``
   * - constraints
     - constraints/tsq_top.func.sdc and constraints/tsq_top.shift.sdc in the
       repository
     -

The partition's own views (``build/tsq_event/views``) are inputs of the top
and are not needed by the chip. The SRAM has a typical Liberty only, so every
figure that runs through an SRAM is an estimate, and the SDC gives the SRAM
twice the cells' derate.

Outline and pins
----------------

The block is 2,449.5 um by 2,040.0 um, with the core equal to the die. Pins
are 1 um long on met2 at the north and south edges and on met3 at the west and
east edges, all on the kit's routing tracks. Each sample pin lies straight
below its partition's input, so the chip's sample wires run straight north
into the block. The block uses met1 to met5 throughout, and the chip must keep
its own wiring out of the outline.

Power
-----

The block has no ring. Its met5 straps run east to west across the whole
block, a VPWR and VGND pair every 27.2 um, and its met4 straps run north to
south between the macros. The chip connects to the ends of the met5 straps at
the west and east edges and to the ends of the met4 straps at the north and
south edges. The sign-off drop analysis feeds exactly these points (the list
in signoff/tsq_top.power.toml, written by scripts/power_sources.tcl). Of the
3% static drop, the block's own grid takes 2% and each partition 1%, so the
chip's grid up to the strap ends is not part of this budget.

Clocks and resets
-----------------

``smp_clk`` enters at the center of the south edge and drives the H-tree and
the top's own tree. The chip must deliver it with the slew of a
``sky130_fd_sc_hd__buf_2`` into the pin or better. The insertion delay from the
pin to the registers is given by the timing views; with the port budgets
counted from the mean register arrival, the chip's own clock tree need not
balance against it. ``hclk`` enters on the west edge and clocks only the
AHB-Lite slave.

``smp_rst_n`` and ``hresetn`` are asynchronous to assert and each is released
through its own domain's synchronizer. Each must be held low for at least the
specification's minimum of 8 ``hclk`` cycles (160 ns).

Port budgets
------------

The block is timed with the external delays below, in both directions from the
mean clock arrival at its registers. The chip must meet them on its side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``smp_d0``, ``smp_d1``
     - ``smp_clk``
     - 4.9 ns, 0 ns
     -
   * - ``drn_ready``; ``drn_data``, ``drn_valid``
     - ``smp_clk``
     - 6.1 ns, 0 ns
     - 6.1 ns, 0 ns
   * - ``arm_in``; ``trig_out``
     - ``smp_clk``
     - 6.7 ns, 0 ns
     - 6.7 ns, 0 ns
   * - AHB-Lite inputs and outputs, ``hresetn``
     - ``hclk``
     - 9.0 ns, 0 ns
     - 9.0 ns, 0 ns
   * - ``scan_in``; ``scan_out``, in ``func``
     - the chain's clock
     - 6.1 ns, 0 ns
     - 6.1 ns, 0 ns
   * - ``scan_in``; ``scan_out``, in ``shift`` (50 ns)
     - the chain's clock
     - 20 ns, 0 ns
     - 20 ns, 0 ns

In ``func`` the chains are idle, but the scan ports keep the default budget
of the specification.

Inputs are driven like a ``sky130_fd_sc_hd__buf_2`` and outputs see 10 fF
(``trig_out`` 20 fF).

Test
----

Every flip-flop is on one of twelve scan chains. ``scan_in[7:0]`` and
``scan_out[7:0]`` carry the partitions' chains, two each, ``scan_in[10:8]``
the top's three ``smp_clk`` chains and ``scan_in[11]`` its ``hclk`` chain. In
the ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both resets are held
high and both clocks run at 20 MHz. The chain lengths are printed by the scan
shift simulation (``make scan-shift-top``). ``test_mode`` also opens every
clock gate and bypasses both reset synchronizers, so the chip's test
controller owns the resets while it is 1. While ``test_mode`` is 0,
``scan_out[7:0]`` are held at 0, and ``scan_out[11:8]`` follow the last
flip-flops of the top's chains.

State of the hand-off
---------------------

The block is not signed off. The README lists each target against its
measured figure, and signoff/pending lists every open item with its reason.
