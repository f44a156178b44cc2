tsq_top floorplan
=================

The samples enter ``tsq_top`` along its south edge, pass through the four event
partitions and band A into the sequencer, are written into the SRAM field above
it, and leave as the drain stream at the north edge. The floorplan follows that
flow. The partitions sit in a row along the south edge, band A runs across the
block above them, and the SRAM field fills the rest up to a narrow north band.
The AHB-Lite slave and the scan ports are at the west edge, level with the
partitions and band A, and the cascade ports at the east edge, level with band
A. The scripts in ``flow/tsq_top`` build all of this by query (``floorplan.tcl``,
``pdn.tcl`` and ``place.tcl``), and the figures below are the ones that they
print.

Outline
-------

The outline is 5,325 sites by 750 rows, 2,449.5 um by 2,040.0 um (4.997 mm2,
1.20:1). The site count is odd, so that the vertical center line (x = 1,224.75
um) falls on a met2 track, where ``smp_clk`` enters. The core is the whole die.
The block has no power ring, and its straps end at the edges, where the chip
feeds them.

.. list-table:: Regions (um, from the lower left corner of the die)
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - south strip
     - 0 to 2,449.5
     - 0 to 10.88
     - input buffers of ``smp_d0`` and ``smp_d1``
   * - ``u_event0`` (R0)
     - 222.18 to 701.04
     - 10.88 to 489.60
     - channels 0 to 23
   * - ``u_event1`` (R0)
     - 730.94 to 1,209.80
     - 10.88 to 489.60
     - channels 24 to 47
   * - ``u_event2`` (MY)
     - 1,239.70 to 1,718.56
     - 10.88 to 489.60
     - channels 48 to 71
   * - ``u_event3`` (MY)
     - 1,748.46 to 2,227.32
     - 10.88 to 489.60
     - channels 72 to 95
   * - band A
     - 0 to 2,449.5
     - 489.60 to 605.46
     - combine stage, partition port logic, ``cfg_*`` drivers, H-tree branches
   * - SRAM row 1
     - 40.02 to 723.12 and 1,726.38 to 2,409.48
     - 605.46 to 1,022.00
     - two SRAMs
   * - sequencer slot
     - 723.12 to 1,726.38
     - 605.46 to 1,022.00
     - condition stage, sequencer loop, store pipeline, registers
   * - channel 1
     - 40.02 to 2,409.48
     - 1,022.00 to 1,081.56
     - read capture of row 1
   * - SRAM row 2
     - west, middle (883.20 to 1,566.30) and east slots
     - 1,081.56 to 1,498.10
     - three SRAMs
   * - channel 2
     - 139.84 to 2,309.66
     - 1,498.10 to 1,557.66
     - read capture of row 2
   * - SRAM row 3
     - west, middle and east slots
     - 1,557.66 to 1,974.20
     - three SRAMs
   * - north band
     - 0 to 2,449.5
     - 1,974.20 to 2,040.00
     - read capture of row 3, drain queue
   * - west strip
     - 0 to 222.18 beside the partitions, 0 to 40.02 beside row 1, 0 to 139.84
       above it
     - 10.88 to 2,040.0
     - AHB-Lite slave, crossing, ``hclk`` tree
   * - east strip
     - 2,409.48 to 2,449.5 beside row 1, 2,309.66 to 2,449.5 above it
     - above band A
     - spare room beside the field; the cascade registers sit in band A

Partitions
----------

The partitions are the 478.86 um by 478.72 um abstract of ``tsq_event`` (1,041
sites), placed in one row 4 rows above the south edge. The channels between them
are 65 sites (29.9 um), the widest odd number of sites within the 30 um that the
requirements allow. Both the row and the outline have an odd width in sites, so
the row is centered on the outline's center line in whole sites, and the center
channel (1,209.80 to 1,239.70 um) holds the line on which the H-tree trunk runs
north. ``u_event2`` and ``u_event3`` are mirrored. The partition's clock pin is at
its own center, so the mirror keeps it at the same local point, and every sample
pin and every top-level pin below it stays on a met2 track.

SRAM field
----------

Each ``sky130_sram_2kbyte_1rw1r_32x512_8`` is 683.1 um by 416.54 um (1,485
sites). Port 0 writes: its data, mask and low address pins are met4 pins on the
south edge, and its other address bits, chip select, write enable and clock are
met3 pins low on the west edge. Port 1 reads: its data pins are on the north edge,
five address bits and the chip select are on the east edge, and the top two address
bits are on the south edge. All eight SRAMs are in R0, so every write port faces
south toward the sequencer and every read port north toward the drain.

The field is three rows of three slots. The columns are 1,485 sites wide with
gaps of 131 sites (60.26 um), centered, which leaves strips of 139.84 um at both
sides. Each row's top edge lies 0.8 um above a multiple of the global router's
6.9 um gcell, an alignment that routed cleanly where tops at 2.5 and 3.6 um
overflowed. Rows are 69 gcells (476.1 um) apart, which leaves channels of
59.56 um, and row 3 is the highest row that keeps 60 um for the north band. Band
A is what remains between the partitions and row 1, 115.86 um.

Row 1 is wider than the rows above it. Its two SRAMs sit 87 sites (40.02 um)
from the west and east edges, so the sequencer slot between them is 1,003.26 um
wide rather than 683.1 um with two 60 um gaps. With the SRAMs in the column
positions of rows 2 and 3 the slot's logic carried 4.7 um of wire per um2 and
did not route (runs/2026-12-24-top-spread.rst). The 40 um strips outside row 1
still reach the SRAMs' edge pins, and the west ports were moved south of row 1.

Slot assignment
~~~~~~~~~~~~~~~

Column *j* of both banks holds channels 24j to 24j+23, which come from partition
*j*, so column *j* sits above partition *j* as far as the slots allow. The
partition centers are at x = 461.61, 970.37, 1,479.13 and 1,987.89 um, and the slot
centers at 481.39 (west), 1,224.75 (middle) and 1,968.11 um (east) in rows 2 and 3
and at 381.57 and 2,067.93 um in row 1. Columns 0 and 3 of both banks take four of
the six outer slots, 20 to 80 um off their partitions. Columns 1 and 2 share the
two middle slots, 254 um off, and the two left over go to the outer slots on their
own partition's side, 489 um off. Bank 0 fills rows 1
and 2 and bank 1 rows 2 and 3, so each bank's shared write address, chip select
and capture enable span two rows rather than three.

.. list-table::
   :header-rows: 1

   * - SRAM
     - slot
     - lower left corner (um)
   * - ``u_buffer.u_bank0_col0.u_macro``
     - row 1 west
     - 40.02, 605.46
   * - ``u_buffer.u_bank0_col3.u_macro``
     - row 1 east
     - 1,726.38, 605.46
   * - ``u_buffer.u_bank1_col0.u_macro``
     - row 2 west
     - 139.84, 1,081.56
   * - ``u_buffer.u_bank0_col1.u_macro``
     - row 2 middle
     - 883.20, 1,081.56
   * - ``u_buffer.u_bank0_col2.u_macro``
     - row 2 east
     - 1,626.56, 1,081.56
   * - ``u_buffer.u_bank1_col1.u_macro``
     - row 3 west
     - 139.84, 1,557.66
   * - ``u_buffer.u_bank1_col2.u_macro``
     - row 3 middle
     - 883.20, 1,557.66
   * - ``u_buffer.u_bank1_col3.u_macro``
     - row 3 east
     - 1,626.56, 1,557.66

The script finds the SRAMs by their master and reads bank and column from the
instance name (pattern ``u_bank(\d)_col(\d)``), so the table above is data in the
script and no instance list.

Channels and gaps
-----------------

Nothing routes across an SRAM except on met5, which runs east and west, so every
net that goes north past a row uses the column gaps or the side strips, and every
net to a port along a row uses the channel above or below it. Both are sized from
the nets that cross and the tracks that the global router may use, after its
layer adjustments (met1 0.45, met2 0.35, met3 0.2, met4 0.2, met5 0.1).

Row 2 is crossed by the writes of row 3 and the reads of row 1. Row 3's three
SRAMs take 3 x 32 data bits, bank 1's 9 write address bits and its chip select,
and row 1's two SRAMs send 2 x 32 captured bits north to the drain. With the read
address and enables of the lower rows this is about 193 nets. Row 3 is crossed by
the reads of rows 1 and 2, 5 x 32 bits and their controls, about 175 nets. In the
first placement, after buffering, 158 nets have pins both below and above row 2
and 100 both below and above row 3, because the drain's own logic sits partly in
channel 2 and the west strip.

A gap carries vertical wires on met2 (0.46 um pitch) and met4 (0.92 um pitch).
The met4 straps take about 13% of met4 in a gap, so the usable vertical tracks are

  0.65 / 0.46 + 0.8 x 0.87 / 0.92 = 1.41 + 0.76 = 2.17 tracks per um.

Split over the two gaps, row 2's 193 nets need 97 tracks each, or 45 um. Each gap
also takes the met3 control pins on the west and east edges of the SRAMs beside it,
and the cut rows and power halos cost about 4 um, so 131 sites (60.26 um) leave
about a quarter of the gap free. The side strips carry the rest of the traffic and
are not counted.

A channel carries horizontal wires on met3 (0.68 um pitch) and met5 (3.4 um pitch,
a quarter taken by the straps), and on met1 where the capture cells leave it free,
about half:

  0.8 / 0.68 + 0.9 x 0.75 / 3.4 + 0.5 x 0.55 / 0.34 = 1.18 + 0.20 + 0.81 = 2.19 tracks per um.

Where a gap opens into a channel, the wires of one SRAM turn into it: the write
port of the SRAM above (32 data, 9 address and the chip select and write enable, with
the mask pins tied locally) and the 32 captured read bits of the SRAM below, about
77 nets, 35 um of channel. The capture cells of the SRAM below take two to three
rows (8 um). 59.56 um leaves about a quarter of the channel free, the same margin
as the gaps.

Pins
----

Pins are on met2 at the north and south edges and on met3 at the west and east
edges, all on tracks, 1 um long.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - south
     - ``smp_d0[24N+i]``, ``smp_d1[24N+i]``
     - straight below pin ``smp_d0[i]`` or ``smp_d1[i]`` of ``u_eventN``
   * - south
     - ``smp_clk``, ``smp_rst_n``
     - on the center line, and 2.76 um east of it
   * - north
     - ``drn_data``, ``drn_valid``, ``drn_ready``
     - column *j*'s 24 channel bits and 8 timestamp bits in one group of 32 at a
       1.84 um pitch, centered over the two SRAMs of that column (x = 431.5, 853.1,
       1,596.4 and 2,018.0 um); valid and ready 1.84 um either side of the center line
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``hresetn``, ``hclk``,
       then the AHB-Lite inputs and outputs
     - in that order from south to north at a 2.72 um pitch, the last 10 um below
       row 1, 285.3 to 595.3 um
   * - east
     - ``arm_in[3:0]``, ``trig_out[3:0]``
     - from south to north at a 5.44 um pitch, centered on band A

Placement
---------

Soft placement blockages cover both row channels, the column gaps of rows 2 and 3,
the south strip, the channels between the partitions and a strip of eight rows
(21.76 um) along the partitions' top edge. The global placer leaves them empty,
and legalization may still put buffers there. The edge strip keeps the placer off
the partitions' pins: in runs release-4 and release-5 the second ECO round's
router stalled in the first rows above the meeting of ``u_event1`` and
``u_event2``, where placement buffers carried long nets along that edge. On the
same netlist, placement, tree and global route with the strip gave 124 signal
nets routed over twice their pins' half perimeter plus 100 um of guide, against
182 without it, 3.06 m of wire against 3.17 m, and no overflow; four rows gave
158 nets, sixteen 132 nets and 20 overflows (runs/2026-12-27-release-5.rst). In
run release-6, the first layout with the strip, the route stage's detailed router
went from 25,876 markers to none at iteration 11, against 28,455 and iteration 14
without it, and the first ECO round left 45 detoured nets against 101
(runs/2026-12-27-release-6.rst); its second ECO round's router reached no
marker after iteration 21, and that layout, finished as run release-6c, is
release 1.2 (runs/2026-12-28-release-6b.rst). Without the blockages the placer
fills the channels with unrelated logic, and the global router overflows where the
crossing nets enter. Logic in the south strip or between the partitions could
reach band A only around the partitions.

The read data of an SRAM is valid only from the falling edge to just after the
next rising edge, so the cells from each ``dout1`` pin to its capture flop (the
flop and, after synthesis, the two gates of its enable) are placed straight above
the pin in the channel before global placement. They stay fixed while the rest is
placed and are legalized with it.

The top's own logic clusters around the sequencer slot and the middle of band A.
Repair adds about half again to the cells there, so global placement is timing
driven, which repairs as it places. A plain placement at 0.6 ended near 0.85 in
that region after repair and overflowed the global router three times as much.
The target density is 0.38. On the wider row 1 the first detailed routing pass
left 44,600 markers at 0.45 and 41,000 at 0.38, and at 0.38 the logic spreads
over the whole width of the slot (runs/2026-12-24-top-route-4.rst). A lower
target spreads the logic further from the pins that it joins: at 0.32 the
placement and tree of the mended RTL, on 4 threads, routed globally with
4.00 m of wire and 5,653 overflows after 50 extra iterations, against 3.17 m
and none at 0.38 on 10 threads (trial place-d32 and run release-4,
runs/2026-12-27-release-5.rst).

Scan chains stay inside one clock domain. The sample domain's flops are split by x
into the three chains of ``scan_in[10:8]``, the ``hclk`` domain's flops form the
chain of ``scan_in[11]``, and each chain runs a serpentine over the rows from the
north. No chain ends on a synchronizer's first stage.

Rows are cut one row and six sites clear of every macro. Taps go every 14 um, and
no row segment is shorter than the 14 um between taps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, pitch (um)
     - where
   * - met1
     - east-west
     - 0.48, every row
     - rails of the standard cell rows
   * - met4
     - north-south
     - 1.6, a pair every 27.6
     - outside the partitions and SRAMs: 0.5 um clear of the partitions' sides,
       2 um clear of their south edge and 5 um above their north edge, 2 um clear
       of the SRAM sides and 10 um clear of the SRAMs' north and south edges
   * - met5
     - east-west
     - 1.6, a pair every 27.2
     - over everything; the block's supply pins

The met5 straps cross the partitions' met4 straps, which are the partitions'
supply pins, and the SRAMs' ``vccd1`` and ``vssd1`` strips on met4 at their west
and east edges, and join both with via4. The met4 straps stop at least 10 um short of the
SRAMs' north and south edges so that the met4 data and address pins there can turn
down to met3, and 5 um above the partitions so that they end clear of the met5 strap
that runs just above the partitions' north edge. The straps in the channels
beside the partitions keep the grid's pitch, which can't leave 2 um at all
eight sides. pdngen cuts the straps round a macro by the shapes of its
abstract, widened by the macro grid's halo, and not by its outline, so the
grid stage puts a met4 obstruction over each partition's outline, widened by
0.5 um at the sides, 2 um south and 5 um north, while pdngen runs, and
removes it after: a strap that would come nearer is cut there, whatever
obstructions the partition's abstract has.

Static IR drop
~~~~~~~~~~~~~~

The requirements allow 3% of static drop on each rail. The top gets 2% (36 mV
at 1.8 V) and each partition 1% (18 mV), because the drops add: the current of a
partition's cells crosses the top's grid before it reaches the partition's pins.
The chip feeds the block only at its edges, so the sources are the ends of the
met5 straps on the west and east edges and of the met4 straps on the north and
south edges, and signoff must be given those points and not the whole straps.

A met5 strap 2,449.5 um long and 1.6 um wide has 0.0285 x 2,449.5 / 1.6 = 43.6
ohm end to end. Taking the SRAMs at 5 mW each, the partitions and the top's own
logic at an estimated 110 mW more, 150 mW in all, each of the 75 straps of a rail
carries about 1.1 mA. Spread evenly and fed from both ends, that drops 1.1 mA x
43.6 ohm / 8 = 6 mV at the middle. If the whole current of the sequencer slot's
straps were drawn at the center it would be twice that, 12 mV. Both are well
inside 36 mV, before the met4 straps fed from the north and south edges are
counted.

Placement and global route
--------------------------

The first placement (run top-place-1) overflowed the global router 10,430 times
around the sequencer slot and band A. That router ran with the stricter layer
adjustments used above to size the channels (met1 0.45, met2 0.35, met3 0.2,
met4 0.2, met5 0.1), which hold back nearly half of met1 everywhere. The logic
in the slot and band A sits at about the partitions' cell density, so it gets
the partitions' adjustments (0.2, 0.15, 0.1, 0.05 and 0.05 on met5). On the
same floorplan the trial placement of run top-trial-1 then routed globally with
no overflow, at 28% of the tracks on met1 and met2 and 16% on met4. The outline
stays as derived in the specification.

The route stage later takes met1 at 0.4 (the placement's trial route keeps
0.2). At 0.2 the global router put 38% of the wire on met1, mostly long
horizontal runs through the condition stage at the top of band A, and the
detailed router, which needs met1 there to reach the pins, converged only
slowly. At 0.4 the global route still has no overflow, with 7% more wire,
and the detailed router starts from about half the markers (the record of
the second round of trials, trial m1c, and run top-route-7).

Clock trees
-----------

The H-tree is built by ``flow/tsq_top/cts.tcl`` from the positions of the
``smp_clk`` pin and the four partition clock pins, which it finds by query. A
root buffer sits just inside the pin. The trunk runs north up the center
channel to the center buffer, 4.5 rows above the partitions, and two branches
run west and east along band A to the pair buffers at x = 718.75 um and
1,730.75 um. From each pair buffer two branches of 253 um reach the taps, one
straight above each partition's clock pin. Every H-tree cell is a
``sky130_fd_sc_hd__clkbuf_16``, and the two halves mirror each other about the
center line, so every tap is reached through the same cells and the same
lengths of wire.

The H-tree's wires are drawn by ``flow/tsq_top/htree_route.tcl`` before the
global route: the trunk on one met4 track in the center channel, and each
branch on one met5 track in band A that keeps the met5 spacing from the power
straps. Each pin is reached by a via stack from li1 to met3, a met3 jog of at
least 0.7 um and a short met4 drop clear of the straps. The wires are FIXED,
so both routers route around them, and the script draws them again after each
step that removes wires (antenna repair and the incremental global route).
Asking the router to keep clock nets on met4 and met5
(``set_routing_layers -clock met4-met5``) did not work. The global router
lowers a net's layer range wherever the range has no free track, and band A
has one free met5 track per routing cell between the straps. In run
top-trial-1 the center net, two branches of 506 um, was routed with 3,417 um
of wire, mostly on met1 and met2, and the taps spread by 302 ps. With the
drawn wires the center net has 1,031 um, 1,015 um of it on met5, and on the
trial's database the taps spread by 16 ps after detailed routing.

The fifth branch leaves the center buffer through its own buffer and feeds the
top's tree, which the tree builder makes from the top's registers (clustered by
distance) and from each clock gate's registers. Four corrections follow. The
few registers that the builder hangs from an inner buffer move to the nearest
leaf. Each SRAM's 32 read capture flops move to one leaf of their own at the
depth of the builder's leaves, and the SRAM's ``clk1`` hangs from that leaf
through one ``clkbuf_2``, so that the SRAM is clocked a little after its
capture flops. The builder's leaves beside its trunk in the slot came 0.46 ns
ahead of those at the far end of the north band, so every leaf gets ``clkbuf_8``
stages ahead of it until it is within half a stage of the latest leaf. A read
capture leaf counts at the midpoint of its flops and its ``clk1``. The gated
branches, which the builder does not balance either, get the same stages ahead
of their gates.

The top's tree routes on met3 to met5, the layers that the tree stage's
estimate assumes. In run top-route-3 it routed on met1 to met5 and came out
mostly on met1 and met2, with about ten times the resistance. Its millimetre
nets then arrived up to 0.7 ns later than placed, which made about half of that
run's 1.468 ns of skew.

The route stage's global router still takes some nets far round where band A
is crowded, clock nets because they may use met3 to met5 only: in trial
top-route-7e one net of the top's tree with 477 um between its pins had
2,436 um of wire, down the channel between ``u_event0`` and ``u_event1`` and
along the die's south edge, and the top's registers spread over 0.99 ns. In
run top-route-8, 78 nets had more than twice their pins' half-perimeter plus
100 um of wire (82,131 um in all, 3 of them clock nets). Most of them have
their pins along the partitions' north edges at the foot of band A (y = 489
to 520 um, x = 600 to 1,930 um), where the partitions' output pins and the
repair buffers beside them sit, and the route stage's four overflowing
routing cells lie in the same strip. The ECO stage therefore routes those
nets again (``flow/tsq_top/detours.py`` lists them), with no layer
adjustment in its incremental global route, which routes only the nets that
the stage changes: in run top-route-8b 7 nets were left over the measure
(5,990 um), 5 of the 78 and 2 others. In the same first round it splits the
tree's slow clock nets, and its second round balances the routed tree once
more on the first round's extracted parasitics
(``flow/tsq_top/clock_balance.tcl``, described in the specification). After
the first round of run top-route-8h, 25 nets were still over the measure
(30,709 um, 2 of them clock nets), and the second round routes the signal
nets among them again and keeps the clock nets, which its balance reads on
their routed wires; the third round routes again the signal nets that are
still over the measure after the second, and the fourth those still over it
after the third.
The crowding of that strip itself is not mended.

The two sides of the split are then compared at ss: the tap plus the
partition's own mean latency (1.80 ns in the partition's clock-tree views)
against the mean arrival at the top's registers. In run top-trial-1 the taps
arrived at 1.76 ns and the top's registers at 4.40 ns, so each tap got four
identical ``clkbuf_16`` pads, which brought the partitions' side to 4.39 ns.
The four tap arrivals then differed by 11 ps with placement parasitics. With
the balanced leaves of run top-route-4 the top's registers arrive at 4.90 ns,
and six pads at each tap bring the partitions' side to 4.90 ns. The
``hclk`` tree is built by the same tree builder near the west edge.
