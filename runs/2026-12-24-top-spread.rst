Spreading the sequencer slot
============================

Runs top-spread-a and top-spread-b tried to lower the cell density in the
sequencer slot by placement alone, on the top's new RTL (the level readback
as one chain, the partitions' scan outputs gated by ``test_mode``) and the
views of event-eco-1. Both were judged at placement and stopped there. Each
ran the committed stage scripts with only the lines below changed.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - legalization padding
     - global-route adjustments (met1 to met5)
   * - top-route-1
     - density 0.5, timing-driven
     - tie cell only
     - 0.2, 0.15, 0.1, 0.05, 0.05
   * - top-spread-a
     - density 0.45, timing-driven, 2 sites of padding each side
     - 1 site each side, every cell
     - 0.3, 0.2, 0.1, 0.05, 0.05 (the partition's)
   * - top-spread-b
     - as a, at density 0.40 and routability-driven
     - 1 site each side, every cell
     - as a

A third copy with stricter adjustments (0.45, 0.3, 0.15, 0.1, 0.05) was
stopped during its placement-stage global route, before any result, when a
and b had shown the outcome.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - placed HPWL
     - setup at placement (ss)
     - global route after placement
   * - top-route-1's settings with the chain RTL (trial)
     - 1.80 m
     - +0.627 ns
     - 0 overflow, 2.76 m
   * - top-spread-a
     - 2.10 m
     - -0.221 ns
     - 19,895 overflow after 50 extra iterations, 5.04 m
   * - top-spread-b
     - 2.85 m
     - -2.016 ns (TNS -48.6 ns)
     - still in its extra iterations when stopped

In top-spread-a the slot's 50 um bins fell from 50 to 88% to 30 to 50%, and
band A took 102,000 um2 of cells instead of 73,000. The global router's own
lines::

    met1   376978  186861  49.57%  10 /  1 / 9582
    met2   366466  213846  58.35%   1 /  9 / 7282
    Total 1302840  569693  43.73%  19 / 13 / 19895
    [INFO GRT-0018] Total wirelength: 5043437 um

The overflow lies along band A and over the partitions, where met1 to met4
have no capacity and the router detoured nets on met5. Spreading the logic
pushes more of it into band A, which already carries every net between the
partitions' north pins and the slot, and the partition's stricter
adjustments leave band A too few horizontal tracks. Routability-driven
placement in top-spread-b inflated cells over 63% of the tiles, which cost
58% more wire than top-route-1 and 2 ns of setup on the sequencer loop.

Padding alone (top-route-2)
---------------------------

Neither spread was kept. Run top-route-2 kept density 0.5 and the
adjustments of top-route-1 and added only the legalization padding of one
site beside every cell, aimed at the pin conflicts between neighbours that
make up seven in ten of the router's markers. It ran on the committed
scripts at 8 threads and was stopped after the first detailed iteration.

.. list-table::
   :header-rows: 1

   * - run
     - setup at placement (ss)
     - tree stage (ss setup, ff hold)
     - global-route wire
     - markers after iteration 0
   * - top-route-1 (readback multiplexer)
     - -0.041 ns
     - +0.216 ns, +0.051 ns
     - 3.03 m
     - 58,321
   * - chain trial, no padding
     - +0.627 ns
     - not recorded
     - 2.87 m
     - 46,086
   * - top-route-2, chain and padding
     - -1.142 ns
     - +0.197 ns, +0.069 ns
     - 3.26 m
     - 65,013

With padding the slot's 50 um bins held 50 to 60% and none above 70%, but
legalization moved cells off their placed spots, the wire grew by 13%, and
the router found more markers, not fewer. Across these runs the count after
iteration 0 follows the global-route wire, not the local cell density, so
the slot's problem is the amount of wire that crosses it.

Where the wire goes
-------------------

The routed database of the chain trial (iteration 0 only) was read net by
net, each net traced through its repair buffers to its driver and grouped by
the registers at the ends of its cone. Two windows were measured: band A's
center (x 1,100 to 1,300 um, y 500 to 600 um) and the slot's center (the
same x, y 600 to 900 um).

.. list-table::
   :header-rows: 1

   * - group
     - band A center (mm)
     - slot center (mm)
   * - events into the condition stage
     - 22.1
     - 10.4
   * - ``evt_*`` from the partitions to the combine stage
     - 19.3
     - 9.8
   * - level configuration into the condition stage
     - 18.9
     - 11.1
   * - level configuration into the sequencer loop
     - 0
     - 65.2
   * - sequencer loop
     - 0
     - 67.2
   * - readback
     - 5.9
     - 41.7
   * - configuration writes (``cfg_*`` and the top's strobes)
     - 9.8
     - 26.9
   * - all nets
     - 95.2
     - 279.9

Both windows carry 4.7 um of wire per um2, against 3.4 on average and 4.25
in the densest 50 um bin of the partition, while their pin density is lower
than the partition's. Markers rise from 67 per 50 um bin at 3.0 to 3.5 um of
wire per um2 to 396 per bin above 5.0. The top's adjustments (met1 0.2,
met2 0.15) let the global router fill 51 to 53% of met1's tracks in these
windows, against 31% in the partition, which is why it reports no overflow.
The level configuration, its readback and its writes make up about 43% of
the wire in the hottest bins. The SRAM paths are under 1%.

Fix
---

The padding was withdrawn. The next run (top-route-3) is the chain RTL on
top-route-1's settings with the detailed route capped at 8 iterations, to
reach a verdict. Cutting the wire through the slot needs a change to the
floorplan or the RTL structure, which is still open. The candidates, by the
wire they would take out of the hottest bins (estimates from the grouped
wire): a region of its own for the condition stage with its 576 mask bits
(about 160 mm), the level readback served from elsewhere than the slot
(about 68 mm), and the partitions' ``evt_*`` and ``cfg_rdata`` folded per
pair in band A (about 35 mm).

A stricter global-route adjustment in the slot alone was tried on the
clock-tree database of top-route-3 (met1 0.5, met2 0.4 and met3 0.2 in the
box from (800, 490) to (1650, 960) um, 4 threads). The global router
ended with 31,471 overflows and 4.35 m of wire after 50 extra iterations,
so the slot's wire has nowhere else to go, and the trial was stopped before
detailed routing.
