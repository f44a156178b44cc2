Partition readback chains and ECO
=================================

Runs event-route-3 and event-eco-1 took ``tsq_event`` from synthesis to a
routed, clean database with the partition's readback rebuilt, and finished it
with a scripted ECO. The partition's own sign-off run passes every check.

Cause of the congestion
-----------------------

The half-perimeter wire length of run event-route-2's clock-tree database was
summed by the kind of net (a script that follows the nets forward from the
slice registers through buffers and back from ``read_data`` through the logic):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - length (mm)
   * - readback OR tree and word selects (cone of ``read_data``)
     - 3,586
     - 223
   * - slice bits and their buffers
     - 523
     - 103
   * - write data and its buffers
     - 63
     - 21
   * - clock
     - 378
     - 44
   * - everything else
     - 10,765
     - 312

The readback's balanced OR tree pairs words whose flip-flops sit with their
units all over the partition, so a third of the wire served a path that is
used only for register reads. Two placements were judged at global route on
the same netlist and did not help: the configuration flops fixed as a grid of
one row per word and one column per channel (1.20 m of wire, 76% usage,
195 overflows), and fixed in compact slots of one word each (1.60 m, 104%,
23,101 overflows). Placement without timing-driven mode saved 5% and
one-site padding around every cell cost 3%.

Fix
---

The readback now ORs the words in four chains that follow the units, and the
chain nets carry ``keep`` through synthesis, so the placer can line the units
up along them. This is an RTL change after the freeze, listed in the
specification with this reason. The bench (15 items), coverage (100% lines and
branches) and mutants (100%) pass on it. Synthesis gave 13,668 cells (from
14,215), and the outline became 478.86 um by 478.72 um at 54.02%.

.. list-table::
   :header-rows: 1

   * - global route
     - wire (m)
     - met1
     - met2
     - met3
     - met4
     - overflow
   * - event-route-2 (adjustments 0.2, 0.15, 0.1, 0.05)
     - 1.18
     - 80.6%
     - 83.5%
     - 72.3%
     - 69.5%
     - 103
   * - chains, same adjustments
     - 0.95
     - 66.0%
     - 67.1%
     - 47.5%
     - 46.7%
     - 0
   * - event-route-3, chains, 0.3, 0.2, 0.1, 0.05
     - 0.95
     - 69.5%
     - 67.6%
     - 53.7%
     - 49.4%
     - 0

Detailed routing of event-route-3 went from 17,816 violations after the first
iteration to 0 after the seventeenth, at 1 to 4 minutes an iteration on 8
threads. One antenna round (76 diodes) was routed clean in ten more
iterations. The route stage took 49 minutes.

ECO
---

The first sign-off run of event-route-3 failed on two items only:

- setup -0.108 ns at ss, from ``smp_rst_n`` into the enables of 15 clock
  gates, where the flow's own report had read +0.018 ns;
- clock slew of 154 ps at tt against 150 on the eight slice flip-flops of one
  leaf.

The flow had read the extracted parasitics with every clock net named like its
buffer, so those nets lost their parasitics in the route stage's timing. The
ECO stage (``flow/tsq_event/names.tcl`` and ``eco.tcl``) renames the nets
first, extracts again, splits each leaf whose sinks see more than 0.21 ns at ss,
repairs setup with a 0.2 ns margin, and routes the changed nets and their
neighbours again in place. A first version put the new leaf at the centre of
its half of the sinks, which loaded the delay cell ahead of the leaf with
wire and raised the partition's clock skew from 0.20 ns to 0.62 ns. The new
leaf now sits beside the old one. The router stopped once on a reset pin
without an access point (DRT-1231), whose net was then routed again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - event-route-3
     - event-eco-1
   * - setup, ss
     - -0.108 ns
     - +0.118 ns
   * - hold, ff
     - +0.064 ns
     - +0.066 ns
   * - clock slew, tt
     - 154 ps
     - 129 ps
   * - clock skew, ss
     - not recorded
     - 0.236 ns
   * - port skew
     - not recorded
     - 0.162 ns
   * - router violations, DRC, LVS, antenna
     - 0
     - 0
   * - power
     - 8.24 mW
     - 8.26 mW
   * - IR drop
     - not recorded
     - 0.021%

``signoff run signoff/tsq_event.toml --record`` on event-eco-1 passed every
check and failed only on the rows of signoff/pending that nothing failed any
more. Those rows were removed and the run repeated. The scan shift
simulation and flat timing were not run on this database yet.
