Second round of trials on the top's routing and clock tree
==========================================================

After run top-route-5 the detailed router still had not converged in the
middle of band A and the bottom of the sequencer slot (the routing trials on
the top's hot spots give the first round), and run top-route-5c left the clock
skew at 0.828 ns against 0.7. This round looked again at the cause in the
routed and global-routed databases and tried the changes that follow from it.
Each trial ran the flow's scripts from a copy of the working tree, at the
thread count given, on the partition of run event-eco-1. Of the routing
changes only met1 at 0.4 (trial m1c) went into the flow, and the read buffer
placement did too.

What the hot spot is
--------------------

Of the 4,874 markers that run top-route-5c left after iteration 8, 3,640 lie
in one strip of 250 um by 90 um, x 1,100 to 1,350 um and y 540 to 630 um, at
the top of band A and the bottom of the slot, west of the tree's center point.
Most are met1 shorts (2,072) and met2 shorts (625). The strip holds 1,324
cells with 4,408 signal pins, 0.196 pins per um2 at 52% cell density, against
0.157 pins per um2 at 46% in the same height of band A further west, which
routes. Its cells are the condition stage's gates (``o22ai``, ``a221oi``,
``nor4``, and inverters of the level masks), 445 placement repair buffers and
47 more from the wire repair. The nets with the most markers are repair
buffers' outputs that carry one stage-3 event to 4 to 12 condition gates over
130 to 350 um of x and under 90 um of y: the condition stage lies in a thin
horizontal band between the event registers in band A and the level
configuration registers in the slot, so 64 event nets with 32 loads each run
side by side along it.

A picture of met1 alone over x 1,100 to 1,250 um and y 540 to 630 um of the
routed database shows nearly every met1 track taken, mostly by long
horizontal runs. The global router put 950 mm of the 2.5 m of wire on met1,
more than on any other layer.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - threads
     - result
   * - t1
     - SDC slew limit 1.0 ns on the top's own nets in place of 0.5, with 0.5
       ns kept on the SRAMs' and partitions' inputs through their views
     - 10, then 5
     - placement repair added 2,040 and 691 buffers in its two timing-driven
       rounds, against 4,984 and 1,634; 23,548 nets against 29,307; 2.75 m of
       placed wire against 2.90 m; setup -0.579 ns at placement and +0.091
       ns after the tree, against -0.246 and +0.182. With the flow's
       adjustments the global route had no overflow and the detailed
       router's iteration 0 left 43,828 markers, against 39,671 for trial e0
       of the first round on the same adjustments; stopped. The strip's cell
       density fell to 0.37 but its pin density stayed at 0.192 per um2:
       repair sized the condition gates down (345 ``o22ai_1`` in place of
       ``o22ai_2`` and ``o22ai_4``), so the same pins sat in less area. (A
       first global route of t1 without any adjustment gave 69,710 markers
       in iteration 0; it is not comparable with e0 and is left out of the
       judgement.)
   * - t5
     - three sites of padding on either side of each of the 2,436 cells in
       the condition stage's cone (the gates between the stage-3 event and
       configuration registers and the stage-4 term registers)
     - 5
     - setup -0.438 ns at placement and +0.176 ns after the tree; the strip's
       pin density fell to 0.181 per um2; with the flow's adjustments the
       detailed router left 39,821 and 25,262 markers after iterations 0 and
       1, against e0's 39,671 and 26,350
   * - m1a
     - met1 adjustment 0.7, the others as in the flow (0.15, 0.1, 0.05,
       0.05), on the tree database of top-route-5
     - 6
     - 8,512 overflow after 50 extra iterations, 4.47 m of wire against
       3.01 m; the overflow spread over band A, the slot, met5 over the
       partitions and over the SRAMs; stopped
   * - m1b
     - as m1a, on the tree database of t1
     - 6
     - 9,683 overflow, 4.29 m; stopped
   * - m1c
     - met1 adjustment 0.4, the others as in the flow, on the tree database
       of run top-route-6 (its record is with top-route-7)
     - 4
     - no overflow after 13 extra iterations, 3.20 m of wire against 3.01 m;
       met1 took 114,700 of the global router's units against 130,000, met3
       96,200 against 77,000. The detailed router left 29,513 and 14,688
       markers after iterations 0 and 1, against 42,242 and 27,268 for the
       same tree in run top-route-6; met1 shorts after iteration 0 fell from
       22,433 to 12,324
   * - m1d
     - met1 0.5 and met2 0.25, the others as in the flow, same tree
     - 5
     - still overflowing after 47 of 50 extra iterations; stopped
   * - t2
     - as t1, global placement density 0.30 in place of 0.38
     - 7
     - setup -1.309 ns at placement; stopped
   * - t3
     - as t1, density 0.25
     - 7
     - setup -1.777 ns at placement; stopped
   * - cont
     - a second ``detailed_route`` call with 8 iterations on the routed
       database of top-route-5c (4,874 markers after iteration 8)
     - 5
     - 4,875, 4,542 and 4,413 markers after its iterations 0, 1 and 2, at
       3.7 minutes each; stopped. The continuous route of top-route-5 went
       from 4,874 to 4,222, 2,559 and 1,419 in its iterations 9 to 11, so a
       fresh call, which starts the router's schedule again with small
       windows, converges more slowly than one call run on.

The worst placement path of t2 runs from a level's configuration register
(``u_regs.g_level[7].branch_b[0]_reg``) through 37 cells to a timer flag of
the stage-5 loop, so spreading the whole top moves the loop apart and costs
about 0.7 ns per step of density.

What the trials show: the strip needs most of the met1 and met2 capacity
that the flow's adjustments give the global router. Where the global router
sees much less of met1 (m1a, m1b, m1d), it detours through the whole top and
overflows. Fewer repair buffers (t1) and padding of the condition stage (t5)
leave the detailed router where it was. A moderate cut of met1, to 0.4, keeps
the global route free of overflow and takes 44% of the markers away after
iteration 1 (m1c): the long horizontal runs move to met3, and the detailed
router keeps met1 for the pins. The route stage now uses it (run
top-route-7).

Clock nets on met1 and met2
---------------------------

The route stage's first global route needed 11 to 12 extra iterations to
clear its overflow, and the global router's guides then put clock nets on
met1 and met2 for hundreds of microns, although the flow allows clock nets
met3 to met5 only. A probe of the route stage on t1's tree database printed
the guides of one SRAM's read buffer net after each step::

    probe after_gr clock_read_5 guides: li1 30 met1 468 met2 511 met3 429 met4 40
    probe end clock_read_5 guides: li1 30 met1 468 met2 511 met3 429 met4 40

A global route of the same database without the flow's adjustments, and so
without extra iterations, kept that net on met3 and met4 (862 um and 476 um).
In run top-route-5c the same net carried 0.249 pF at ss and 0.68 ns of slew
at the read leaves' inputs, the 55 electrical misses' worst, and it made that
SRAM's ``clk1`` the latest clock pin of the design. Not fixed: the global
router's overflow repair does not keep a clock net's layers, and the flow has
no step that checks clock guides.

Read buffers in their channel
-----------------------------

The read buffer of each SRAM's capture subtree was placed beside the builder's
buffer whose input it shares. For three SRAMs that buffer sat one SRAM row
away from the capture flops, so the read net crossed an SRAM: in run
top-route-5c the read nets of ``u_bank0_col0``, ``u_bank1_col1`` and
``u_bank1_col3`` carried 0.26, 0.25 and 0.30 pF at ss, against 0.05 to 0.07
pF where the buffer was in the channel, and the read leaves' arrivals spread
from 4.75 to 5.38 ns at ss, one read subtree to the next. The tree stage now
places the read buffer at the middle of its capture flops. On t1's placement
(trial t1c) every read net then stayed in its channel, within 8 um of y and
about 300 um of x.
