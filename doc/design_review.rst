Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was worked through as a concrete case, and the specification
carries its fix. The last column names the bench run (see tb/README.rst) or the
flow run (see runs/) that covers it. Rows marked *open* have no covering result
yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After an odd number of accesses, ``smp_rst_n`` alone resets the sample
       side's toggles while the ``hclk`` request stays 1, so the last AHB
       write is done again on reset registers. ``hresetn`` alone flips the
       request and makes an access with reset address and data.
     - high
     - The crossing resets as one unit. Each domain clears its half
       synchronously when its copy of the other reset is low, a launched
       request ends only on its acknowledge or that reset, ERROR while the
       sample reset is seen, held address and data not reset.
     - bench ``resets``, ``reset_sweep``
   * - R2
     - With ``hresetn`` released through a synchronizer, a write in the first
       cycle after release is sampled by flip-flops still in reset and
       completes with OKAY, so the data is lost.
     - high
     - The ``hclk`` domain takes ``hresetn`` directly, with recovery and
       removal timed.
     - bench ``resets``; recovery and removal are timed in the sign-off slack
       check of run top-trial-1, where every miss is on other paths
   * - R3
     - A shifted 0 reaching a reset synchronizer's second stage clears the
       domain, and a registered test enable at a partition port is itself
       shifted.
     - high
     - The reset synchronizer passes the pin reset through while
       ``test_mode`` is 1, both resets are held inactive in ``shift``, test
       ports are not registered.
     - scan shift simulation of the final partition netlist (both chains
       pass, run event-route-2) and of the top (run top-trial-1)
   * - R4
     - With a registered ``drn_ready``, ready high in cycles 0 to 9 and low
       in 10 to 49 loses entry 10 and repeats entry 11.
     - high
     - ``drn_ready`` drives the output register's load enable directly.
     - bench ``buffer``
   * - R5
     - With a read capture stage the loop from read issue to slot reuse is 4
       cycles, so a 3-entry queue gives 3 transfers in 4 cycles.
     - medium
     - Capture flip-flops at each SRAM, a 4-entry queue, reads issued against
       a count that includes reads in flight.
     - bench ``workload`` (``drain_entries_per_cycle``); read path in flat
       timing at ss and ff, run top-route-4: the SRAM read window keeps
       0.077 ns of margin at ff and 0.357 ns at ss at its worst capture flop
       (an estimate, typical-only SRAM view)
   * - R6
     - Without a mask, a range on channels 0 to 7 from 0x10 to 0x20 fires
       for 0x05 whenever channel 40 is 1.
     - high
     - A care mask per comparator, shared by both bounds and samples.
     - bench ``units``
   * - R7
     - Remote ``arm_in`` events arrive several cycles after the sender's
       sample and the chips' timestamps start on different cycles.
     - medium
     - A start bit on ``trig_out[0]`` reaches every chip's ``arm_in[0]``,
       clears the timestamp and sets level 0 at a fixed stage. Remote events
       act 4 cycles (8 samples) later on both samples of a pair.
     - bench ``cascade``
   * - R8
     - The SRAM stack did not fit the first outline, and mirroring row 2
       doubled the nets through it.
     - high
     - All SRAMs in R0, 60 um column gaps and row channels, a south strip for
       the sample buffers.
     - global route of run top-route-4: no overflow anywhere, at 12 to 30%
       of each layer's tracks; its detailed route, capped at nine
       iterations, left 4,074 markers, in the middle of band A and the
       sequencer slot and none in the SRAM channels, and in the routed chain
       trial under 1% of the wire in the hottest bins is on SRAM paths
       (runs/2026-12-24-top-spread.rst), so the SRAM field routes; the slot
       is F1
   * - R9
     - A delay stage on the top's own branch puts it 2.2 ns after the
       partitions and needs about 900 hold buffers.
     - high
     - Balance from both measured latencies, padding only at the four taps
       in identical cells.
     - flat timing of run top-route-4 at ss: tap spread 23.3 ps, insertion
       5.092 ns and skew 0.678 ns, all met; hold buffers 0.63% of cell area
       (met)
   * - R10
     - A binary level with a muxed 16-bit limit and a compare inside each
       step takes 14.4 ns for two steps against 12.2 ns.
     - medium
     - One-hot level, compares precomputed at the start of the cycle, only
       AND-OR selections in the loop.
     - flat timing of run top-route-4, routed and extracted at ss: setup
       met with +0.128 ns, at the sequencer's counter and the readback; bench
       ``sequencer`` cases where both samples of one cycle change level and
       step counters
   * - R11
     - Partition budgets counted from the tap hide hold misses at every
       partition input, since signoff counts from the mean arrival.
     - medium
     - Budgets against the mean arrival at the partition's registers, one set
       for all four placements.
     - partition SDC uses ``at_mean_arrival``; flat timing of run
       top-route-4 at ss and ff in all four placements: input setup at least
       +1.593 ns, input hold at least +0.427 ns, output setup at least
       +3.184 ns and output hold at least +0.029 ns, all met

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Clock at an SRAM at 4.0 ns and at its capture flip-flops at 4.6 ns. The
       read data ends just after the SRAM's next rising edge, and the
       flip-flops sample 0.6 ns later. The Liberty has no arc for the end of
       the data, so hold shows 5.5 ns of slack, and zero-skew simulation
       passes.
     - high
     - Each SRAM's port-1 clock and its capture flip-flops on one leaf of the
       tree, and an own check at both corners of capture arrival plus hold
       against the end of valid data.
     - flat timing of run top-trial-1 at both corners: read window margin at
       least +0.077 ns on all eight SRAMs, an estimate with the SRAM's output
       hold taken as 0 ns. ``clk1`` hangs from the capture flops' leaf through
       one ``clkbuf_2``.
   * - S2
     - ``hresetn`` alone falls while a configuration write is enabling 32
       bits. An asynchronous clear of the request synchronizer drops the
       write enable inside the setup window and tears the register. The
       other way round, ``smp_rst_n`` near an ``hclk`` edge changes the ERROR
       decision while the AHB state machine samples it.
     - high
     - Each reset reaches the other domain as data through two flip-flops and
       clears the crossing there synchronously, with priority. The toggles
       pass one more flip-flop, so the clear arrives first.
     - bench ``reset_sweep``; sign-off crossings check on the final netlist
       of run top-trial-1, which passes with the seven listed crossings
   * - S3
     - The master starts its run as it drives the start bit, so its
       timestamp leads the others by at least four samples.
     - high
     - With ``SYNC_START`` every chip, the master too, starts from
       ``arm_in[0]``, which the board returns to the master over a path
       matched to the others.
     - bench ``cascade``

Own review of the specification
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``hresetn`` rises, a read starts in the first ``hclk`` cycle and its
       request toggles 20 ns later. The sample side still holds its copy of
       ``hresetn`` low for up to 3 ``smp_clk`` cycles (36.6 ns), clears the
       request and the transfer waits for ever.
     - high
     - The sample side's copy is taken back into ``hclk``, and no request is
       launched while it is low.
     - bench ``resets`` (access in the first cycle after release)
   * - P2
     - With ``SYNC_START`` a level whose branch pulses ``trig_out[0]`` would
       restart the other chips.
     - medium
     - In that mode ``trig_out[0]`` carries only the start pulse and
       ``arm_in[0]`` reads as 0 in conditions.
     - bench ``cascade``

Review of the wider row 1 and the balanced top tree
---------------------------------------------------

Moving row 1's SRAMs and balancing the top's tree change the floorplan and the
clock plan, so both changes were worked through the same way before run
top-route-4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The sequencer slot, 683 um wide between row 1's SRAMs with two 60 um
       gaps, carried 4.7 um of routed wire per um2 against 3.4 in the
       partition. Detailed routing left 15,825 markers after nine iterations
       in run top-route-3, and spreading the logic at that width only moved
       it into band A, which then overflowed.
     - high
     - Row 1's SRAMs sit 40 um from the west and east edges, which widens the
       slot to 1,003 um, and the west ports move south of row 1. Global
       placement targets a density of 0.38.
     - run top-route-4: markers after the route stage's nine iterations
       fell from 15,825 to 4,074, and an uncapped copy of its route reached
       177 after iteration 24 and 251 after iteration 27, so detailed
       routing is still open
       (runs/2026-12-24-top-route-4.rst)
   * - F2
     - The top's tree spread its registers over 3.98 to 5.14 ns at ss and its
       SRAM clock pins up to 5.44 ns in run top-route-3, 1.468 ns of skew
       against 0.7 ns. The builder's near and far leaves differed by
       0.46 ns, and routing the tree on met1 and met2 added up to 0.7 ns to
       its longest nets.
     - high
     - Every leaf of the top's tree, and every clock gate, gets ``clkbuf_8``
       stages until it is within half a stage of the latest leaf, and the
       top's tree routes on met3 to met5.
     - flat timing of run top-route-4 at ss: skew 0.678 ns against 0.7,
       top registers 4.413 to 5.064 ns, SRAM clock pins 4.705 to 5.092 ns
       (an estimate), partition registers 4.790 to 5.048 ns
   * - F3
     - The leaf stages of F2 raise the top's mean latency by about 0.5 ns.
       R9 allows no padding on the top's branch, and the taps' eight-pad
       limit in the tree stage could be reached.
     - medium
     - The stages sit below the branch buffer, inside the top's tree, and
       only even out its leaves. The taps follow with six identical pads
       (4.902 ns against the top's 4.904 ns at ss in the tree stage).
     - tree stage of run top-route-4; flat timing of the same run: hold
       buffers 0.63% of cell area, hold at least +0.029 ns at ff
   * - F4
     - The drain pins of columns 0 and 3 move with row 1's SRAMs, and so do
       eight met4 feed points on the north edge. The committed supply feed
       points would then miss the grid, as in run top-route-3's first IR
       check.
     - low
     - ``make signoff`` writes the feed points from the grid, and the
       committed copy is regenerated with the change.
     - IR check of run top-route-4 with the regenerated feed points: 0.562%
       (10.1 mV) at 143.1 mW

Review of the closure changes
-----------------------------

The changes made to close the top's sign-off were worked through the same way
before run top-route-5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The global route reports no overflow while the detailed router starts
       from 40,000 markers in the middle of band A and a patch of the slot,
       and the capped route leaves 4,074 there.
     - high
     - The global router sees 0.4 of met1 in place of 0.2 in the route and
       ECO stages, so that it moves its long horizontal runs over the
       condition stage to met3 and leaves met1 to the pins. Found after
       eleven trials at global route and the router's first iterations.
     - runs top-route-7 and top-route-8: the uncapped detailed router
       reached no marker after iteration 22 (42.9 minutes), all three
       antenna rounds and the ECO stage's router routed clean again, and the
       sign-off command found the routing, antenna, drc and lvs classes
       clean on the layouts of trial top-route-7e and run top-route-8
       (runs/2026-12-25-top-trials-2.rst, runs/2026-12-25-top-route-7.rst,
       runs/2026-12-25-top-route-8.rst)
   * - G2
     - Each SRAM's 32 read capture flops hang from one leaf along 510 um,
       183 ps of clock slew at tt against 150, and 40 registers behind three
       clock gates miss the limit too.
     - medium
     - Four read leaves behind a read buffer of their own, with ``clk1`` on
       the nearest through a ``clkbuf_2``, and slow clock nets split by
       location.
     - the read buffers now sit among their flops (run top-route-6), and
       the read leaves' slew misses of trial top-route-5c are gone in run
       top-route-8. Once the ECO stage routed the detoured clock nets again
       (G5), sign-off's clocks class passed in runs top-route-8b and
       top-route-8d (runs/2026-12-25-top-route-8b.rst). Closed
   * - G3
     - The ECO stage can only size cells, since removing a buffer on the
       routed database stopped its repair (RSZ-0074, later GRT-0703).
     - medium
     - Signal wires are set aside during the repair, which then buffers and
       clones but removes no buffer.
     - ECO stage of trial top-route-5c: 17 buffers, 94 resized cells, setup
       -0.178 to +0.109 ns at ss
   * - G4
     - No check holds the top to its floorplan, and the met4 straps below the
       SRAMs ended 9.54 um from them where 10 um is planned.
     - low
     - The top's floorplan check runs in ``make signoff`` on the floorplan
       and routed databases, with broken copies it must fail, and the SRAM
       grid's south halo is 11 um.
     - check-floorplan-top and its self-test pass on top-route-5c,
       top-route-8 and top-route-8d
   * - G5
     - The global router takes clock nets, which may use met3 to met5 only,
       far round where band A is crowded: one net with 477 um between its
       pins had 2,436 um of wire, and the routed top's registers spread over
       0.99 ns, against 0.63 ns on the tree stage's estimate (skew 0.993 ns
       against 0.7 in trial top-route-7e).
     - high
     - The ECO stage routes the detoured nets again with no layer adjustment
       in its incremental global route (``flow/tsq_top/detours.py``), and
       balances the routed tree again (``flow/tsq_top/clock_balance.tcl``) on
       nominal arrivals, reading every net that it routes again on its
       placement estimate and taking out no padding stage slower than
       0.25 ns.
     - run top-route-8d: skew 0.523 ns, from 0.857 ns as routed, against a
       predicted 0.501 ns; no clock net is left over the detour measure.
       Closed (runs/2026-12-25-top-route-8b.rst)
   * - G6
     - The same detours take signal nets through met1 and met2 at four to
       ten times their pins' box (2,760 um for a 557 um box), and the ECO
       stage's repair, which estimates the nets that it changes from
       placement, does not see them: 108 pins over the slew limit at ss in
       trial top-route-7e.
     - high
     - The ECO stage routes them again as in G5 (78 nets, 82,131 um of wire
       in run top-route-8; 5 nets, 3,433 um, left in run top-route-8d), and
       its repair takes a slew margin of 20%. The crowding of the strip
       along the partitions' north edges, which makes the detours, is not
       mended.
     - run top-route-8d: 42 pins over the slew limit at ss (92 in
       top-route-8), worst 0.586 ns, most of them inputs of the top's clock
       tree buffers on the tree's upper nets, which the ECO stage holds from
       repair; a try with repeaters on those nets failed (run top-route-8c).
       Run release-1, the clean run of release 1.0: 38 such pins, worst
       0.563 ns. The two-round ECO stage after it splits those nets between
       their buffer and a copy and buffers signal nets on their routed slew:
       in run top-route-8h no clock pin was left over the limit, but 25
       signal pins were, worst 0.912 ns on two nets that its second round
       routed again with its own diodes (runs/2026-12-26-top-route-8f.rst).
       The three-round ECO stage keeps detoured clock nets as routed and
       buffers routed slew again in a third round; in its clean run
       release-2, 26 pins at ss, worst 1.424 ns on the output net of a
       buffer that the third round added, whose own routed wire it never
       reads (runs/2026-12-26-release-2.rst). Its causes: the rounds' own
       diodes for partition pins started at the partition's origin, buffers
       beside their drivers kept long wires, and detoured nets were never
       read. With those fixed, run release-2b left 6 pins on two nets
       (worst 0.660 ns), and the fourth ECO round (a ``buf_16`` beside a
       driver too weak for its load) took run closure-1 to no slew pin over
       at ss, tt or ff in the sign-off command's electrical class
       (runs/2026-12-26-closure-1.rst). Closed on a build whose stages up
       to the route are run release-2's, and again on run release-3 from an
       empty build folder: no pin over at ss, tt or ff, worst 0.422 ns
       (runs/2026-12-26-release-3.rst)
   * - G7
     - Two builds of the top's synthesis from the same inputs, in run
       release-2 and run clean-3, gave netlists that differ in 48 lines,
       each naming a different ``u_regs.level_chain`` net on a buffer's
       output, with the same 18,531 cells. Placement, routing and the ECO
       rounds follow the netlist, so a result that a build folder carries
       over from one run is not the result that an empty build of the same
       commit gives: clean-3's tree stage read setup +0.205 ns at ss where
       release-2's read -0.067 ns.
     - medium
     - Causes found and remedies applied in commits c78c809 and a6567da.
       Synthesis: in 116 more runs of the top's synthesis on the same
       inputs, about one in ten gave another netlist, with or without the
       synthesis tool's thread limit, single-threaded elaboration or fixed
       addresses; ``insbuf`` numbers the buffers of the tied nets in the
       order in which the module's connections reach it, and that order
       varies. Each such buffer is now named after the net it drives
       (``rename -wire``, 216 buffers): 20 of 20 probe runs and the two
       top syntheses of run repeat-1 and its trial gave one netlist.
       Placement: the read capture cells and the SRAM capture registers
       were sorted by their database handles, which follow memory
       addresses, so the capture cells went into other rows of their
       channels and the global placer started from other fixed cells
       (8,205 against 8,202 dummy instances from the same inputs). They are
       sorted by name now, and global placement runs on one thread; three
       placements of the same inputs then gave one database, and two more
       with global placement on 10 threads the same one, so the order was
       the whole cause. Two clock tree stages, two route stages and two
       first ECO rounds, each pair on 10 threads, gave one database each
       (run repeat-1 and its trial). A moving count was traced as well: a
       diode that antenna repair puts on the ``smp_rst_n`` tree is a pin
       without fanout under the port's ``set_max_delay -from``, so it ends
       a timed and excepted path. Run release-3 had one
       (``ANTENNA_2979``), run closure-1 none, which made the 323 to 324;
       with a repeating layout the count repeats too. The partition's
       netlist was the same in every build folder kept on this machine, and
       its synthesis inserts no such buffer
     - open: run repeat-1 and its trials repeated the top from synthesis
       through the first ECO round, byte for byte
       (runs/2026-12-27-repeat-1.rst), and the second to fourth ECO rounds
       and the finish stage of release 1.2's layout repeated byte for byte
       between two runs each (runs release-6, release-6b and release-6c,
       runs/2026-12-28-release-6b.rst); a ``make signoff``
       from an empty build folder that gives the recorded figures would
       close it, and was not run
