STRUVITE-TSQ specification
==========================

STRUVITE-TSQ is the trigger sequencer of a 96-channel logic analyzer acquisition
chip. Each cycle of the 82 MHz sample clock (``smp_clk``, 12.2 ns) it takes two
96-channel samples from the front-end deserializers, evaluates 32 trigger units
on each sample, steps an 8-level sequencer once per sample, and writes the
samples that the current level qualifies, with a 32-bit timestamp, into a
1,024-entry buffer. The buffer drains to the memory controller on a 128-bit
valid/ready stream. Configuration arrives over a 32-bit AHB-Lite slave on its
own 50 MHz clock (``hclk``). Four chips cascade for 384 channels.

The block is built in sky130hd as a top level, ``tsq_top``, that holds four
copies of one hardened event partition, ``tsq_event``, and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports and registers, with every
rule that a testbench needs, are in the STRUVITE-TSQ interface description.
This document covers the function, the pipeline, the resets, the clocks and the
floorplan.

Levels and units
----------------

Partition ``u_eventN`` (N = 0 to 3, west to east) takes channels 24N to
24N+23 of both samples. The number of word recognizers per partition is the
package constant ``WORD_UNITS`` in ``tsq_pkg``, so that no instance overrides a
parameter.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - does
   * - input stage, output stage
     - ``tsq_event``
     - partition
     - registers the slice and the configuration bus, registers the results
   * - configuration
     - ``tsq_event_config``
     - partition
     - word, range and edge settings of the slice, readback
   * - word recognizer
     - ``tsq_word_unit``
     - partition
     - value and don't-care compare of one unit, both samples
   * - range comparator
     - ``tsq_range_unit``
     - partition
     - masked less and equal against both bounds, both samples
   * - edge detector
     - ``tsq_edge_unit``
     - partition
     - rise and fall enables, both samples
   * - combine
     - ``tsq_combine``
     - top
     - one event per unit and sample from the four slices
   * - condition
     - ``tsq_condition``
     - top
     - branch conditions of all levels, precomputed
   * - sequencer
     - ``tsq_sequencer``
     - top
     - level, occurrence count, timers, counters, store and trigger decisions, timestamp
   * - buffer
     - ``tsq_buffer``
     - top
     - FIFO pointers, drop counting, SRAM banks and read capture
   * - drain
     - ``tsq_drain``
     - top
     - four-entry output queue and the ``drn_*`` stream
   * - AHB-Lite slave
     - ``tsq_ahb``
     - top
     - the ``hclk`` side of the configuration crossing
   * - configuration control
     - ``tsq_config_ctrl``
     - top
     - the sample side of the crossing, register decode, ``cfg_*`` bus master
   * - registers
     - ``tsq_regs``
     - top
     - control, limits and level configuration of the top
   * - wrappers
     - ``tsq_sram``, ``tsq_clock_gate``, ``tsq_sync``, ``tsq_reset_sync``
     - both
     - the only places that instantiate a macro or a kit cell

Trigger units
-------------

Every unit is evaluated on both samples of a cycle. The earlier sample
of a cycle is sample 0 (``smp_d0``) and the later one sample 1 (``smp_d1``).
Sample 1 is taken 6.1 ns after sample 0 by the front end.

Word recognizer
  Unit *k* has a value bit ``V[c]`` and a don't-care bit ``D[c]`` for each
  channel *c*. The slice result is the AND over the slice's channels of
  ``D[c] | (x[c] == V[c])``. The top ANDs the four slices, so word event *k*
  is true when every channel that is not don't-care equals its value.

Range comparator
  Unit *k* has a lower bound ``L``, an upper bound ``H`` and a care mask ``M``,
  96 bits each, of which a partition holds its 24-bit slice. Channel 95 is the
  most significant bit. The compared value is ``x & M``, and both bounds are
  masked the same way, so masked channels compare equal and a bus on any set
  of channels can be compared (with the other channels toggling freely). For
  its slice of each bound a partition gives *less* and *equal*; *greater* is
  neither. The top cascades the slices from ``u_event3`` down to ``u_event0``
  and range event *k* is true when ``L & M <= x & M <= H & M``.

Edge detector
  Unit *k* has a rise enable ``R[c]`` and a fall enable ``F[c]`` per channel.
  Sample 0 is compared with sample 1 of the previous cycle, and sample 1 with
  sample 0 of the same cycle. The slice result is the OR over channels of
  ``R[c] & !p[c] & x[c] | F[c] & p[c] & !x[c]``, where ``p`` is the previous
  sample, and the top ORs the four slices. The previous-sample register
  resets to zero and runs whether or not the sequencer is running.

With ``WORD_UNITS`` at 16, events 0 to 15 are the word recognizers, 16 to 23
the range comparators and 24 to 31 the edge detectors. The register layout
gives word units a field of 24 bits and the others fields of 8, so the layout
does not move with ``WORD_UNITS``.

Sequencer
---------

The sequencer has 8 levels, a one-hot level register, a 16-bit occurrence
counter, two 32-bit timers and two 24-bit counters. It is defined here one
sample at a time. Both samples of a cycle are stepped in that cycle, sample 1
from the state that sample 0 leaves, and the reference model
(model/tsq_model.sv) follows exactly these rules.

Conditions
  Level *L* has two conditions, A and B. Each selects inputs by mask from the
  word, range and edge events of the sample, the four ``arm_in`` bits of the
  cycle, and four flags (``timer0``, ``timer1``, ``counter0``, ``counter1``).
  In mode ANY the condition is the OR of the selected inputs (false when none
  is selected), in mode ALL it is their AND (true when none is selected), and
  an invert bit inverts the result. Mask bits of word units at or above
  ``WORD_UNITS`` select nothing.

Flags
  Timer *t* flag is ``T[t] >= TIMER_LIMIT[t]`` and counter *c* flag is
  ``C[c] >= COUNTER_LIMIT[c]``, both with the values that this sample sees.

Branches
  With level *L*, occurrence count ``O`` and conditions ``a`` and ``b`` for
  the sample:

  * branch A is taken when ``a`` is true and ``O == OCCUR[L]``;
  * otherwise branch B is taken when ``b`` is true;
  * a taken branch moves the level to its ``GOTO`` field (which may be *L*
    itself) and sets ``O`` to 0 for the next sample;
  * when no branch is taken and ``a`` is true, ``O`` counts up by one
    (saturating at 65,535), so ``OCCUR[L] = n`` takes branch A on the
    (n+1)-th sample that meets A in this level.

Actions of a taken branch
  * ``TRIGGER``: the first trigger of a run sets ``STATUS.TRIGGERED`` and
    records the sample's timestamp in ``TRIG_TS``;
  * ``PULSE[3:0]``: the matching ``trig_out`` bits are high for one cycle,
    the OR over both samples of the cycle;
  * ``RESTART[1:0]``: the timer is 0 for the next sample;
  * ``COUNT[1:0]``: the counter counts up by one (saturating at 2^24-1);
  * ``CLEAR[1:0]``: the counter is 0 for the next sample, winning over
    ``COUNT``.

Timers
  A timer counts samples. It is 0 for the first sample of a run and one more
  for each later sample, saturating at 2^32-1, unless the previous sample's
  branch restarted it.

Store qualification
  ``STORE[L]`` decides for each sample at its level *L* (the level before its
  own branch): 0 stores nothing, 1 stores every sample, 2 stores the samples
  that meet A, 3 those that meet B.

Run control
  A run starts at one sample pair (the start pair). Its sample 0 has
  timestamp 0, level 0, ``O`` 0, both timers and counters 0, and
  ``TRIGGERED`` clear. Sample 1 of a pair has the timestamp of sample 0 plus
  one. Outside a run nothing is evaluated, stored or pulsed, and the state
  stays as the last sample left it. ``CTRL.STOP`` ends a run after the pairs
  already in stage 5. A start during a run starts a new one.

Start and cascade
-----------------

With ``CTRL.SYNC_START`` clear, a write of ``CTRL.START`` starts the run
locally. With it set, ``arm_in[0]`` is the start input and reads as 0 in the
conditions, ``trig_out[0]`` carries only the start pulse, and a write of
``CTRL.START`` drives ``trig_out[0]`` high for one cycle instead of starting
the run. On a board of four chips the master's ``trig_out[0]`` reaches the
``arm_in[0]`` of every chip, its own included, over matched paths. Every chip,
the master too, then starts on ``arm_in[0]`` at the same stage, so all four
begin on the same sample pair and their timestamps agree. The start is
registered in stage 3 together with a pair, and that pair is the start pair.
For ``arm_in[0]`` this is the pair that was on ``smp_d*`` two cycles before
the pin was high, the same pair that any other ``arm_in`` bit acts on. A local
start is registered at the edge after the ``CTRL`` write is performed, so both
kinds of start act at the same stage.

An ``arm_in`` bit is registered once per cycle and acts on both samples of the
pair that was on ``smp_d*`` two cycles earlier. An event that a chip sends on
``trig_out`` for the pair on its pins in cycle *c* therefore acts on the pair
that the receiving chip had on its pins in cycle *c* + 4, which is 8 samples
later in timestamp.

Pipeline
--------

A pair on the ``smp_d*`` pins in cycle 0 moves through these stages. Each row
names the register at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - where
     - registered at the end of the cycle
   * - 0
     - 1
     - partition, south edge
     - the slice at the partition's input flip-flops
   * - 1
     - 2
     - partition
     - slice results (``evt_*``) and the delayed slice (``fwd_*``)
   * - 2
     - 3
     - top, band above the partitions
     - combined events (2 x 32), ``arm_in``, start marker
   * - 3
     - 4
     - top, sequencer slot
     - condition inputs of all 8 levels for both samples, with everything that
       does not depend on the state precomputed, and the flag mask, mode and
       invert of every ``A_OTHER`` and ``B_OTHER``
   * - 4
     - 5
     - top, sequencer slot
     - level, occurrence count, timers, counters, store decisions, trigger
       actions, timestamp
   * - 5
     - 6
     - top
     - ``trig_out``, and the SRAM's own input registers (write port)
   * - 6
     -
     - pins
     - ``trig_out`` shows the pair's pulses
   * - 7
     -
     - top
     - the entry can be read (read issue registered)

So ``trig_out`` moves 6 cycles after the pair was on the pins, within the
specification's bound of 7.

The stage-5 loop holds only AND-OR selections of precomputed bits. Stage 4
evaluates the event and ``arm_in`` part of both conditions of all eight
levels for both samples, with mode and invert applied, and registers each
condition's flag mask, mode and invert beside that term. Stage 5 joins the
term with the flags under these registered fields, not under the configuration
registers, so that every pair reads each condition register wholly from one
value even when a write lands between its stages 4 and 5. Sample 0 is decided
at the one-hot level. Sample 1 is decided in parallel for each of the four
outcomes of sample 0 (branch A, branch B, no branch with A met, no branch
without it), and sample 0's outcome then selects one, because deciding sample
1 after sample 0 in series misses the cycle by about 4 ns at ss. The
occurrence count and its increment are compared at the start of the cycle
with the current level's ``OCCUR``, and the zero test with all eight. The
timer and counter flags are loop registers themselves. Each timer and counter
keeps three flag bits (at its value, one sample on, and after a restart or
clear), and their next values are compared from the candidate sums (T+2,
T+3, C to C+3, and the small values after a restart or clear) in parallel with
the decisions, so no magnitude compare sits in front of them. A limit written
during a run reaches the flags one pair later, inside the rule that the order
around a configuration write is free. The timestamp counts modulo 2^32.

Buffer
------

An entry is 128 bits: channels 95 to 0 in bits 95 to 0 and the timestamp in
bits 127 to 96. The buffer is a FIFO of 1,024 entries in two banks. Bank *b*
holds the entries whose index has bit 0 equal to *b*, at SRAM address
``index[9:1]``. Each bank is four SRAMs side by side. SRAM column *j* (*j* = 0
to 3) of an entry holds channels 24j to 24j+23 in its bits 23 to 0 and
timestamp bits 8j to 8j+7 in its bits 31 to 24, so that column *j* is fed
mostly by partition *j*. Writes use port 0 and reads port 1.

When a pair has two stores they go to entries ``W`` and ``W+1``, which are in
different banks whatever the parity of the write index ``W``. Sample 0 is
always written first. A sample is dropped only when the FIFO has no room for
it. With room for only one entry, sample 0 is stored and sample 1 is dropped.
Each dropped sample increments ``DROPS`` (saturating at 2^32-1) and sets the
sticky ``STATUS.OVERFLOW``. ``CTRL.CLEAR`` discards the stored entries that
have not yet been read, and ``COUNT``, ``DROPS`` and ``OVERFLOW`` are 0 after
it. The pair in stage 5 when the ``CLEAR`` acts falls before it. Its stores
are not written, so they are discarded with the other unread entries, and its
drops are cleared. Entries already read into the drain are still delivered.

The SRAM registers its inputs on the rising edge and writes and reads on the
falling edge. An entry whose write was registered at edge *e* is read no
earlier than with a read registered at edge *e* + 2. The read data of an SRAM
is valid only from the falling edge to just after the next rising edge, and the
half cycle cannot carry it across the SRAM field, so flip-flops next to each
SRAM's read port capture it at the next rising edge, and the drain takes it one
cycle later. Each SRAM's port-1 clock pin and its capture flip-flops are on one
leaf of the clock tree, to keep the capture edge inside the window in which the
data is still valid. Because the SRAM's Liberty has no arc for the end of that
window, the project's own clock script checks it at both corners (capture clock
arrival plus hold time before the SRAM clock arrival plus the SRAM's hold of
its output).

Drain
-----

The drain reads one entry per cycle, alternating banks. From read issue to the
output register the loop is four cycles (issue, SRAM read, capture, queue), so
the output queue has four entries, the output register among them, and a read
is issued only when the count of queued entries plus reads in flight is below
four. ``drn_ready`` drives the output register's load enable directly,
without a register, because a registered ready loses an entry when a stall
starts and repeats one when it ends. With ``drn_ready`` held high the drain
delivers one entry per cycle.

Configuration and crossings
---------------------------

The AHB-Lite slave is in the ``hclk`` domain and all configuration registers
are in the sample domain. Each access crosses as a request toggle through a
synchronizer, with address, write flag and data held stable in the slave until
the acknowledge toggle returns through another synchronizer. ``hreadyout`` is
low until then. A read returns the register's value at the cycle in which the
sample side performs the access. The partitions' registers are reached over the
``cfg_*`` bus (see the interface description).

The crossing resets as one unit, and each domain clears its half of it
synchronously when it learns that the other domain is in reset.

``hresetn``
  The ``hclk`` domain takes ``hresetn`` directly, asserted asynchronously. Its
  release is synchronous to ``hclk`` by the AHB-Lite protocol, so recovery and
  removal are timed within the 9.0 ns budget, and a transfer in the first
  cycle after the release is accepted. The sample domain brings ``hresetn`` in
  through a two-flop synchronizer as data, and while that copy is low it
  clears its request synchronizer, the extra delay stage behind it and its
  acknowledge toggle, with priority over a new request. An access that the
  sample side has already started is completed, but not acknowledged. The
  ``hclk`` side takes this copy back through another two-flop synchronizer
  and launches no request while it is low, so that a request cannot reach a
  sample side that is still clearing.

``smp_rst_n``
  Asserted asynchronously and released through a two-flop reset synchronizer
  in the sample domain, whose output also resets the partitions. The ``hclk``
  side brings the synchronized sample reset in through a two-flop
  synchronizer as data. While that copy is low it clears its request toggle
  and its acknowledge synchronizer, ends a launched request with an ERROR
  response, and answers ERROR, without waiting, to every access that starts.

The request and acknowledge toggles each pass a two-flop synchronizer and one
more flip-flop before the edge is taken. The reset copies pass two flip-flops,
so the clear reaches the toggle logic no later than a toggle changed by the
same reset. The held address and data registers are not reset. There are no
multicycle paths and no false paths inside a clock domain.

The sample side's read data register has no reset either. The sample reset
neither clears nor changes it, so a read whose acknowledge is already on its
way to ``hclk`` when ``smp_rst_n`` asserts ends OKAY with the register's value
if the acknowledge arrives before the ``hclk`` side's copy of the reset, and
with ERROR otherwise. A read that the sample side has not yet acknowledged
ends with ERROR.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``smp_rst_n``
     - 8 cycles of ``hclk`` (160 ns), with both clocks running
     - clears the sample domain and the partitions: configuration, sequencer,
       buffer pointers, drain (``drn_valid`` falls at once). The read data
       register of the crossing keeps its value. The sample domain leaves
       reset two ``smp_clk`` edges after ``smp_rst_n`` rises. The ``hclk``
       side answers ERROR from 2 to 3 ``hclk`` cycles after the assertion
       until 2 to 3 ``hclk`` cycles after the sample domain leaves reset, and
       ends a waiting access with ERROR.
   * - ``hresetn``
     - 8 cycles of ``hclk`` (160 ns), with both clocks running
     - clears the ``hclk`` domain (``hreadyout`` 1, ``hresp`` OKAY). The
       sample domain keeps its configuration and its run. A write whose
       request reached the sample side before the clear is performed, a
       later one is not, and no write is ever repeated or made with a reset
       address or data.

The minimum lengths cover the two-flop copies in the other domain, the copy
back, and the longest access on the sample side (a partition read, 4 cycles),
with margin. Both resets may be asserted together, or overlap in any way.

Clocks
------

``smp_clk`` clocks the partitions, the top's sample logic and the SRAMs. It
enters at the center of the south edge and runs up a scripted H-tree to one tap
per partition and a fifth branch for the top's own registers and SRAM clock
pins. ``hclk`` clocks only the AHB slave and the ``hclk`` half of the crossing,
near the west edge. The clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``smp_clk``
     - 12.2 ns
     - 50 ns
   * - ``hclk``
     - 20 ns
     - 50 ns

Setup is timed at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95 in
every mode, with 0.37 ns of setup and 0.05 ns of hold uncertainty and 5% of
on-chip variation. The H-tree's tap spread must stay within 150 ps at ss,
insertion delay within 6.0 ns and skew within 0.7 ns over the whole sample
domain. Clock gates (``tsq_clock_gate``, a ``sky130_fd_sc_hd__sdlclkp``) gate
the configuration registers, and their test enable is ``test_mode``.

The top's tree is built to a balance of its own, because the tree builder
leaves its near and far leaves up to 0.7 ns apart. At ss on placement
estimates, every leaf and every clock gate gets ``clkbuf_8`` stages until it
is within half a stage (about 0.1 ns) of the latest leaf, and the four taps get
identical ``clkbuf_16`` stages until the partitions' mean register arrival is
within half a tap stage of the top's. Each SRAM's ``clk1`` hangs in the
subtree of its own read capture flops, about 0.24 ns after the latest of them
at ss. Clock nets are split until no register or SRAM clock pin sees more than
0.2 ns of slew at ss, which is about 130 ps at tt against the 150 ps limit.
Routing, the SRAM's wider derate and on-chip variation widen the spread that
the tree leaves by about 0.3 ns, so the 0.7 ns skew limit keeps only a few
tens of picoseconds of margin, and the SRAM clock pins behind a weak cell can
use it up. Every change to the tree is therefore judged by the flat timing
and the clock figures of the routed design.

The global router takes some of the tree's nets far round where band A is
crowded, since clock nets may use met3 to met5 only, and the routed tree then
spreads by about 1.0 ns (trial top-route-7e). The ECO stage therefore works
on the tree once more, in four rounds. Each round routes its changes in place
around the clock nets that it leaves alone, and its result is extracted
before the next step reads it.

The first round changes only what placement estimates cannot judge:

- It routes again every net that the route stage took round, those with more
  than twice the half-perimeter of their pins' box plus 100 um of wire,
  clock and signal nets alike.
- It splits every clock net whose slowest load sees more than 0.45 ns of
  slew at ss (90% of the limit) between its buffer and a copy of that buffer
  beside it on the same input net: along the axis on which the loads spread
  further, the loads on one side of the buffer move to the copy, or the
  farther half where all lie on one side. No load changes depth. Such a
  net's slew comes from its driver's load (0.36 to 0.38 pF of wire on the
  ``clkbuf_16`` nets of run top-route-8d, whose loads read within 0.01 ns
  of the driver's output), so halving the load halves the slew's growth. A
  split subtree
  comes earlier, by up to 0.5 ns at ss (trial top-route-8f), so the balance
  must follow on the split tree's extracted parasitics: placement estimates
  read the tree's long upper nets up to 0.6 ns early.

The second round reads every net that the first did not change on the
first's extracted parasitics. It and the later rounds keep the clock nets
that are still detoured on their routed wires: the router takes them round
again, and
read on an estimate in run top-route-8h, two leaves below one such net were
read 0.46 ns early and given two stages each, which left them 0.47 ns late
and the paths into them short of hold at ff.

- It balances the tree: each leaf, read buffer and clock gate moves toward
  one common arrival by whole ``clkbuf_8`` stages of about 0.2 ns, padding
  goes in ahead of early units and comes out ahead of late ones, each
  removal worth its own measured delay, and the four taps may take up to
  three further stages copied from their own padding. The common arrival is
  the one with the least predicted spread, counting 1 ps for each stage
  moved, and no arrival may pass the 6.0 ns of insertion delay.
- A register whose setup slack at ss stays under the repair's 0.1 ns margin,
  and whose own outgoing paths keep 0.35 ns, moves behind one ``clkbuf_8``
  stage on its clock net (useful skew). The configuration read path, from
  ``u_config_ctrl.reg_address`` to ``u_config_ctrl.access_read_data``, has
  11.2 ns of logic at ss, and repair alone reached +0.027 ns on it.
- A signal net with a load over 0.475 ns of slew at ss on its routed wire
  gets one ``buf_8``. Where its loads more than 150 um from the driver lie
  within 50 um of their centre, the buffer takes them halfway between the
  driver and that centre, or halfway along the way round the SRAM or
  partition that lies across it, and the nearer loads stay; otherwise it
  takes every load beside the driver. A detoured signal net is read on its
  extracted parasitics before its wire goes. Repair estimates every net
  that it changes from placement, and left three such pins over the limit
  after each round. In run release-2 the rule was one of counts (halfway
  with one load, beside the driver with more), and no detoured net was
  read: nets that run 430 to 640 um to one gate and its diodes, two of them
  round an SRAM, kept their long wires and made 12 of its 26 slew misses.
- It repairs slew, setup (0.1 ns margin) and hold (0.05 ns margin).

The third round reads the second's extracted result, on which every stage
that the balance moved is routed. It gives useful skew as the second round
does, repairs setup (0.1 ns margin) and hold (0.05 ns margin), buffers the
signal nets whose routed slew at ss is again over 0.475 ns, as the second
round does, and routes the still detoured signal nets again; it neither
repairs slew nor changes the balance, so that few nets are routed again. The
second round's repair reads the balance's new stages on estimates: in run
top-route-8h, whose ECO stage had no third round, a path that the second
round's hold repair read at +0.059 ns at ff ended at -0.067 ns, and a
partition input net that it routed again went from 0.35 to 0.90 ns of slew
at ss; in run release-6, whose third round repaired hold alone, the
configuration read path that the second round's repair read at +0.078 ns at
ss ended at -0.238 ns.

The fourth round reads the third's extracted result and changes only the
nets that are still over a limit. It buffers routed slew as the second and
third rounds do, with one more rule: where the worst load's slew is within
20% of the driver's own output slew, the driver is too weak for its load and
the buffer goes beside it. And each gate pin that the third round's final
``check_antennas`` still marks gets a ``buf_8`` beside it that takes that pin
alone, so that the long wire ends on the buffer's input, whose gate area is
4.7 times that of a scan flop's ``SCD``. Each clock net whose slowest load
is still over 0.45 ns of slew at ss is split by the first round's rule, so
that no clock net's routed slew is left unbounded after the tree stage, with
one more: the buffer, or its copy, goes to the centre of its own loads where
that centre lies over 100 um from the buffer and within 100 um of the box of
the input net's other pins, and where all the loads lie within 100 um of
their centre, the buffer only moves there. Such a net had its slew from the
wire, not from the load: on run antenna-1's third-round database,
``clkbuf_4_1__f_clock_top_branch_regs`` stood 450 um north of its three
loads and read 0.53 ns. A net whose buffer moves loses the antenna diodes
of its old wire. The first round does not move buffers, since the long wire
would move onto the input net ahead of the balance (trial clock-1 on run
antenna-1's route-stage database left five pins at 0.55 to 0.67 ns). A net
whose driver is not a tree buffer (a clock gate, an H-tree cell) cannot be
split so and is listed in the round's report. The
round does not repair, and no balance follows it: a subtree that it splits
or moves comes earlier, which the flat timing and the clock figures of the
routed design judge. On run antenna-1's third-round database, trial
clock-4 moved ``clkbuf_4_1__f_clock_top_branch_regs`` 561 um to its
loads and split one more net; no pin was left over the slew limit, and
setup at ss went from +0.136 to +0.087 ns and hold at ff from +0.051 to
+0.029 ns in the flow's own reports. In run release-2b, whose ECO stage had three rounds, 6 pins on
two nets stayed over the slew limit at ss (worst 0.660 ns: a buffer that the
third round put halfway along 290 um in the crowded middle of band A, whose
two halves came back routed at 604 and 717 um, and a net round an SRAM that
the third round routed again), and one scan net stayed over the antenna
ratio on met1 (592.86 against 400) with six diodes beside its pin, which the
router had joined to the net through met2.

All arrivals are compared at their nominal delay, midway between early and
late as the clock figures take them: the balance divides the late arrivals
that it reads by the SDC's late derate. Every net that a round changes is
read on its placement estimate until it is routed. All rounds place their
antenna diodes themselves, one beside each pin that ``check_antennas``
marks, because ``repair_antennas`` stopped with a segmentation fault on a
database with the split clock nets. A diode starts at its pin; on a
partition pin it started at the partition's origin in run release-2, and
the three diodes that its second round gave the pins
``u_event2/cfg_addr[5]`` and ``[6]`` were legalized 480 um below them,
which made the other 14 of its slew misses.

Each round routes again the nets of the cells that it adds, resizes or
rewires. The first round also routes again every net of each cell within
3 um of a new or resized cell, so that no neighbour's pin is left without an
access point; the second and third do not, since in run release-2 those
neighbours' nets made up most of the second round's 9,305 nets and kept its
detailed router 124 minutes in the middle of band A, and without them trial
top-route-9 converged in 76 minutes with no such pin. A pin that loses its
access point still has its net routed again, and after each detailed route
the signal nets of any marker left are routed again, up to three times,
before a round stops on them.

Every stage of both levels reads a run-time copy of the kit's cell LEF in
which the diode cell's pin has its diffusion area and no gate area, as its
layout has no gate (``flow/common/cell_lef.py``). With the kit's LEF,
``check_antennas`` counted each diode's 0.4347 um2 as gate area too, so a
diode lowered a net's ratio as well as raising its limit, and a net passed
that the wafer would not: on the partition's net
``g_word[13].u_unit.match0`` the check read 763 on met4 where the GDS gives
3,068 against 2,945. The GDS antenna check (``scripts/antenna_gds.py``)
judges each level's final GDS with the metal and gates inside the SRAMs and
the partitions, which ``check_antennas`` sees only through their LEF
values. The wire that reaches a partition's input pin at the top and the
partition's own wire from that pin to its first gate charge the same gates,
and neither level's ``check_antennas`` sees both. So the partition's
placement stage fixes a diode at the free site nearest each input pin but
the clock's, ahead of global placement, and joins it to the pin's net, which
protects both wires from li1 upward. A buffer that repair puts at an input
port takes every load of the port's net, the diode too, so the ECO stage
puts each diode back on its pin's net after its last repair, and the finish
stage stops if one is off it. The partition's abstract gives each such pin
the diode's diffusion area beside its gate area.

Test
----

Scan is full. Every flip-flop is a scan flip-flop and the clock gates take
``test_mode`` as test enable. Chains never cross a clock domain or a level
boundary, and no chain ends on a synchronizer's first stage. In ``shift``
``scan_en`` and ``test_mode`` are 1 and both reset pins are held inactive. The
sample domain's reset synchronizer passes the pin reset straight through while
``test_mode`` is 1, so that shifting a 0 through it cannot clear the domain.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - domain
     - top-level ports
   * - 2 per partition
     - ``tsq_event``
     - ``smp_clk``
     - ``scan_in[2N+1:2N]``, ``scan_out[2N+1:2N]`` for ``u_eventN``
   * - 3
     - ``tsq_top``
     - ``smp_clk``
     - ``scan_in[10:8]``, ``scan_out[10:8]``
   * - 1
     - ``tsq_top``
     - ``hclk``
     - ``scan_in[11]``, ``scan_out[11]``

The partitions' chains reach ``scan_out[7:0]`` through an AND with
``test_mode``, so these ports stay at 0 in the functional mode.

Sizes
-----

The number of word recognizers was chosen from the first synthesis of each
level (flow/tsq_event/synth.tcl and flow/tsq_top/synth.tcl, sky130hd at
ss_100C_1v60). With ``WORD_UNITS`` at 16 the partition has 14,282 cells
(13,635 without buffers), 1,993 flip-flops and 73 clock gates, which is
nearest to the planned 14,000 cells a partition, so ``WORD_UNITS`` stays
at 16. A quick synthesis with a plain ABC script gave 7,366 cells at 12 and
9,580 at 24 against 8,122 at 16. The count moves by about 180 cells a
recognizer there and by about 1.8 times that in the flow's synthesis, so 12
(about 13,000 cells) or 24 (about 16,800) would both lie further from the
plan. These two figures are scaled, not synthesized in the flow. The
top has 18,220 cells of its own besides the macros (estimate 14,500, ceiling
29,000), most of them in the level configuration, the three stages of sample
data that travel with the trigger path, and the drain. The block holds about
75,000 cells in all.

RTL freeze
----------

The RTL is frozen as it stands in rtl/ at the commit that declares this
section. The bench passes every run on it, catches all 50 mutants of the
standard draw, and covers 100% of the lines and 98% of the branches of the top
and all of the partition's. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, and its commit names that reason.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The partition's readback ORs the words in four chains that follow the
       units (``read_chain`` in ``tsq_event_config``), and the chain nets are
       kept through synthesis. The function is unchanged.
     - Detailed routing of the partition did not converge (run
       event-route-2). In its clock-tree database the readback's OR tree and
       select logic held 223 mm of the 704 mm of half-perimeter wire length,
       because a balanced tree pairs words from all over the partition. With
       the chains the global route needs 0.95 m of wire instead of 1.18 m.
   * - The top's level readback runs as one chain over the eight levels
       (``level_chain`` in ``tsq_regs``), in which each level ORs in its
       selected word, instead of one multiplexer over the 64 level words. The
       chain nets are kept through synthesis. The function is unchanged.
     - Detailed routing of the top did not converge in the sequencer slot (run
       top-route-1). The cone of the configuration read data held 625 mm of
       the 2,855 mm of half-perimeter wire length in its clock-tree database.
   * - The partitions' scan outputs reach the top's ``scan_out[7:0]`` through
       an AND with ``test_mode``, so these ports are 0 in the functional mode.
       The top's own chains still end on ``scan_out[11:8]`` directly.
     - In run top-trial-1 the partitions' scan outputs missed the functional
       output budget by up to 4.3 ns at ss. With about 4.5 ns of clock
       insertion, no partition flop can reach the west edge inside the 6.1 ns
       budget, and the ports carry nothing in the functional mode.
   * - The flag mask, mode and invert of ``A_OTHER`` and ``B_OTHER`` are
       registered in stage 4 beside each condition's event term
       (``flag_config_a`` and ``flag_config_b`` in ``tsq_condition``), and stage
       5 reads them from there.
     - A write to ``B_OTHER`` during a run let one pair store sample 0 under a
       condition that neither value gives, because stage 5 read the new flag
       fields against the old stage-4 term. The testbench has a test for it.
   * - The pair in stage 5 when ``CTRL.CLEAR`` acts is not written, and
       ``COUNT``, ``DROPS`` and ``OVERFLOW`` are loaded with 0
       (``tsq_buffer``).
     - A ``CLEAR`` while the FIFO was full left ``DROPS`` 2 and ``OVERFLOW``
       set, because that pair's writes were decided on the room before the
       ``CLEAR`` and kept after it. The testbench has a test for it.
   * - The sample side's read data register of the crossing
       (``access_read_data`` in ``tsq_config_ctrl``) has no reset.
     - A read whose acknowledge was on its way back when ``smp_rst_n``
       asserted ended OKAY with 0, and the asynchronous clear could reach the
       ``hrdata`` flip-flops at their sampling edge. The testbench has a test
       for it.

Outline
-------

The outline is derived from the measured areas and then from the way the
macros pack. The partition is 476.10 um by 476.00 um at 54% utilization, so
the four take 906,494 um2. Each SRAM is 683.1 um by 416.54 um, so the eight
take 2,276,308 um2. The top's own cells measured 312,276 um2 after the trial
clock tree (taps, tree and repair included, run top-trial-1 in runs/), which
at the partitions' 54% needs 578,289 um2. The sum is 3.76 mm2, or 2,124 um by
1,770 um at 1.2:1.

That rectangle cannot hold the SRAM field. Three columns of SRAMs with two
60 um gaps are 2,169.8 um wide, and the height is fixed by the stack from
south to north:

.. list-table::
   :header-rows: 1

   * - layer of the stack
     - height (um)
   * - south strip
     - 10.88
   * - partitions
     - 476.00
   * - band A
     - 118.58
   * - three SRAM rows
     - 1,249.62
   * - two row channels
     - 119.12
   * - north band
     - 65.80
   * - total
     - 2,040.00

At 1.2:1 a height of 2,040 um gives 2,449.5 um of width (5,325 sites), which
holds the field with 139.8 um strips at both sides for the AHB-Lite slave and
the cascade ports. The die is 4.997 mm2. With band A and the north band cut to
their 60 um minimum the stack would be 1,975.6 um and the die 4.68 mm2, but
band A carries the combine stage, the H-tree and the partition port logic, and
the trial placement fills its middle. The die-area goal is therefore 5.0 mm2,
and any later outline must keep the field's width and this stack.

Partition budgets
-----------------

The partition's port budgets are derived from the top's and count, like
every budget here, from the mean clock arrival at the partition's own
registers. One set serves all four placements.

.. list-table::
   :header-rows: 1

   * - ports
     - partition budget
     - derivation
   * - ``smp_d0``, ``smp_d1``
     - input 7.0 ns max, 0 ns min
     - 4.9 ns outside the block, then the top's input buffer in the south strip
       and a wire of about 20 um to the partition pin, with 2.1 ns allowed. The
       partition keeps 12.2 - 7.0 - 0.37 = 4.83 ns for its port buffer and
       the input flip-flop's setup.
   * - ``cfg_*``, ``smp_rst_n``
     - input 7.0 ns max, 0 ns min
     - launched by the top's flip-flops (0.6 ns clock to output at ss) and
       carried up to 1.3 mm across band A in about 3 ns, with margin for the
       tap spread.
   * - ``evt_*``, ``fwd_*``, ``cfg_rdata``
     - output 8.5 ns max, 0 ns min
     - the top keeps 8.5 - 0.37 = 8.13 ns for up to 1.2 mm of wire to the
       combine stage and the range cascade (four AND-OR levels, about 1.5 ns
       at ss), and the partition keeps 3.33 ns for clock to output and an
       output buffer.
   * - all ports in ``shift``
     - 20 ns input and output
     - the top's ``shift`` budget, at 50 ns.

The minimum delays are 0 ns, so hold at the partition's inputs is met for any
wire in any placement. Flat timing at ff then shows the real minimum across
the boundary. The tap spread of up to 150 ps moves a partition's mean arrival
against the top's, and the budgets above leave more than that on each side.
