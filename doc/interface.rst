STRUVITE-TSQ interface
======================

This page gives what is seen at the ports and in the registers of
``tsq_top`` and of the event partition ``tsq_event``. The function behind it is
in the STRUVITE-TSQ specification. Times are in cycles of the clock named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``smp_clk``
     - in
     - 1
     - south, center
     -
     - sample clock, 82 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - south, beside ``smp_clk``
     - async
     - sample-domain reset, active low
   * - ``smp_d0``
     - in
     - 96
     - south, 24 bits below each partition
     - ``smp_clk``
     - earlier sample of the cycle
   * - ``smp_d1``
     - in
     - 96
     - south
     - ``smp_clk``
     - later sample of the cycle
   * - ``drn_data``
     - out
     - 128
     - north
     - ``smp_clk``
     - buffer entry: timestamp in [127:96], channels in [95:0]
   * - ``drn_valid``
     - out
     - 1
     - north
     - ``smp_clk``
     - ``drn_data`` holds an entry
   * - ``drn_ready``
     - in
     - 1
     - north
     - ``smp_clk``
     - the memory controller takes the entry at this edge
   * - ``arm_in``
     - in
     - 4
     - east
     - ``smp_clk``
     - events from other chips; bit 0 is the start input with ``SYNC_START``
   * - ``trig_out``
     - out
     - 4
     - east
     - ``smp_clk``
     - pulses of taken branches; bit 0 is the start pulse with ``SYNC_START``
   * - ``hclk``
     - in
     - 1
     - west
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - west
     - async assert
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - west
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - west
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - west
     - per chain
     - scan chains (see the specification's test section); ``scan_out[7:0]``
       are 0 while ``test_mode`` is 0

Sample stream and drain
-----------------------

A pair is taken from ``smp_d0`` and ``smp_d1`` at every rising edge of
``smp_clk``. Channel *c* of a sample is bit *c* of the port.

``drn_valid`` rises when the output register holds an entry and stays high
until the entry is taken (``drn_valid`` and ``drn_ready`` high at a rising
edge). ``drn_valid`` never waits for ``drn_ready``. ``drn_data`` is stable
while ``drn_valid`` is high and not taken. Entries come out in the order in
which they were stored, each exactly once. With ``drn_ready`` held high and
entries stored, one entry is delivered per cycle. ``drn_ready`` may change in
any cycle, and may be high while ``drn_valid`` is low. ``smp_rst_n`` drops
``drn_valid`` at once.

AHB-Lite slave
--------------

The slave supports single 32-bit transfers. A transfer starts when ``hsel``,
``htrans[1]`` and ``hready`` are high at a rising edge of ``hclk``.
``haddr[1:0]`` are ignored. Each transfer waits, with ``hreadyout`` low, while
it crosses to the sample domain and back. At the rated clocks it waits at most
8 ``hclk`` cycles for a top register and at most 10 for a partition register,
and up to 2 more for the first transfer after ``hresetn`` rises. The response
is OKAY, except for these cases, which get the two-cycle ERROR response
(``hresp`` high with ``hreadyout`` low, then ``hresp`` and ``hreadyout`` high):

* ``hsize`` other than word (2);
* any transfer that starts while the ``hclk`` side's copy of the sample reset
  is asserted, answered without waiting;
* a transfer that is waiting when the copy of the sample reset asserts.

The first two have no effect. A transfer of the third kind may have been
performed on the sample side before ``smp_rst_n`` asserted. The reset then
clears the register that it wrote, but a ``CTRL`` write with ``START`` and
``SYNC_START`` set may already have driven the start pulse on ``trig_out[0]``.

The sample reset neither clears nor changes the read data that the sample side
returns. A read whose acknowledge is already on its way to ``hclk`` when
``smp_rst_n`` asserts therefore ends OKAY with the register's value, or with
ERROR when the copy of the sample reset asserts before the acknowledge arrives.

Reads of unmapped addresses return 0 and writes to them are ignored, both with
OKAY. ``hrdata`` is 0 except in the last cycle of an OKAY read. A transfer in the
first cycle after ``hresetn`` rises is accepted and completes normally.

Register map
------------

All registers are in the sample domain. Writes to reserved bits are ignored
and reserved bits read 0. Every register resets to 0 with ``smp_rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``START`` (write 1, reads 0), [1] ``STOP`` (write 1, reads 0),
       [2] ``SYNC_START``, [3] ``CLEAR`` (write 1, reads 0)
   * - 0x004
     - ``STATUS``
     - R
     - [0] ``RUNNING``, [1] ``TRIGGERED``, [6:4] ``LEVEL`` (binary),
       [8] ``OVERFLOW``, [26:16] ``COUNT`` (stored entries not yet read, 0 to 1,024)
   * - 0x008
     - ``DROPS``
     - R
     - dropped samples, saturating
   * - 0x00C
     - ``TRIG_TS``
     - R
     - timestamp of the first trigger of the run, 0 until then
   * - 0x010, 0x014
     - ``TIMER0_LIMIT``, ``TIMER1_LIMIT``
     - RW
     - [31:0]
   * - 0x018, 0x01C
     - ``COUNTER0_LIMIT``, ``COUNTER1_LIMIT``
     - RW
     - [23:0]
   * - 0x100 + 0x20 L
     - ``A_WORD``
     - RW
     - [23:0] word events selected by condition A of level L. Bits at or above
       ``WORD_UNITS`` read 0 and ignore writes.
   * - 0x104 + 0x20 L
     - ``A_OTHER``
     - RW
     - [7:0] range events, [15:8] edge events, [19:16] ``arm_in``,
       [23:20] flags (``timer0``, ``timer1``, ``counter0``, ``counter1``),
       [24] mode (0 ANY, 1 ALL), [25] invert
   * - 0x108 + 0x20 L
     - ``B_WORD``
     - RW
     - as ``A_WORD``, for condition B
   * - 0x10C + 0x20 L
     - ``B_OTHER``
     - RW
     - as ``A_OTHER``, for condition B
   * - 0x110 + 0x20 L
     - ``OCCUR``
     - RW
     - [15:0] occurrence count of branch A
   * - 0x114 + 0x20 L
     - ``BRANCH_A``
     - RW
     - [2:0] ``GOTO``, [3] ``TRIGGER``, [7:4] ``PULSE``, [9:8] ``RESTART``
       (timer 1, 0), [11:10] ``COUNT`` (counter 1, 0), [13:12] ``CLEAR``
       (counter 1, 0)
   * - 0x118 + 0x20 L
     - ``BRANCH_B``
     - RW
     - as ``BRANCH_A``, for branch B
   * - 0x11C + 0x20 L
     - ``STORE``
     - RW
     - [1:0] 0 none, 1 every sample, 2 samples meeting A, 3 samples meeting B
   * - 0x1000 + 0x200 N + 4 a
     - partition N register a
     - RW
     - see the partition register map

``START`` and ``STOP`` written together act as ``START`` alone. A write to
``CTRL`` with ``START`` set drives the start pulse on ``trig_out[0]`` in the
following cycle when the same write sets ``SYNC_START``, and starts the run
locally when it clears it.

A write with ``CLEAR`` set discards the stored entries that have not yet been
read, and ``COUNT``, ``DROPS`` and ``OVERFLOW`` are 0 after it. Entries already
read into the drain are still delivered. The pair in stage 5 when the
``CLEAR`` acts falls before it, so its stores are discarded with the other
unread entries and its drops are cleared.

Partition register map
----------------------

Word address *a* (``cfg_addr``), channel *c* of the slice in bit *c*. Bits 31 to
24 are reserved.

.. list-table::
   :header-rows: 1

   * - word address
     - name
     - fields
   * - 2k (k below ``WORD_UNITS``)
     - ``WORD_VALUE[k]``
     - [23:0] value
   * - 2k + 1
     - ``WORD_CARE_NOT[k]``
     - [23:0] don't-care bits (1 = channel ignored)
   * - 0x40 + 4k (k = 0 to 7)
     - ``RANGE_LOW[k]``
     - [23:0] slice of the lower bound
   * - 0x41 + 4k
     - ``RANGE_HIGH[k]``
     - [23:0] slice of the upper bound
   * - 0x42 + 4k
     - ``RANGE_MASK[k]``
     - [23:0] care mask (1 = channel compared)
   * - 0x60 + 2k (k = 0 to 7)
     - ``EDGE_RISE[k]``
     - [23:0] rise enables
   * - 0x61 + 2k
     - ``EDGE_FALL[k]``
     - [23:0] fall enables

Other word addresses are unmapped.

Requests that meet
------------------

AHB access during a run
  Allowed. A configuration write takes effect at the rising edge after the
  sample side performs it. Each pair in stages 3 to 5 at that edge uses each
  register wholly old or wholly new, except that a ``CTRL`` write may reach the
  three uses of ``SYNC_START`` (start input, conditions, ``trig_out[0]``) at
  different pairs. The order between a write and the pairs within 3 cycles of
  it is therefore free. Every pair later is evaluated wholly with the new
  value. A register is never seen half-written.

Write to the current level's configuration
  Same rule. The flag mask, mode and invert of ``A_OTHER`` and ``B_OTHER`` are
  registered in stage 4 beside the condition's event term, so every pair
  evaluates each condition wholly with the old or wholly with the new value.

Read of a buffer entry right after its write
  An entry is offered to the drain's read no earlier than with a read
  registered two edges after its write was registered. An entry can therefore
  leave on ``drn_data`` no earlier than 4 cycles after its write.

Two samples stored with an odd write index
  Sample 0 goes to entry ``W`` (bank 1), sample 1 to ``W+1`` (bank 0, next
  address). Order is kept whatever the parity.

FIFO full
  A sample is dropped only when the FIFO has no room for it. With room for one
  entry, sample 0 is stored and sample 1 dropped, and with none both are
  dropped. ``DROPS`` counts each dropped sample, and ``OVERFLOW`` sticks until
  ``CLEAR``.

FIFO empty
  ``drn_valid`` stays low. An entry stored into an empty FIFO appears on
  ``drn_data`` 4 to 6 cycles after its write was registered, when
  ``drn_ready`` is high.

Reset of one domain during an access
  See the AHB-Lite slave above and the specification's reset table. After
  ``hresetn`` the interrupted write has landed or not, never twice.

Partition ports (``tsq_event``)
-------------------------------

Every data input goes to a flip-flop before any logic, and every output comes
straight from a flip-flop. The clock, the reset and the test ports are exempt.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``smp_clk``
     - in
     - 1
     - north, center
     - H-tree tap
   * - ``smp_rst_n``
     - in
     - 1
     - north
     - from the top's reset synchronizer, released synchronously
   * - ``smp_d0``, ``smp_d1``
     - in
     - 24 each
     - south
     - the slice of both samples
   * - ``cfg_sel``, ``cfg_we``
     - in
     - 1 each
     - north
     - access strobe and write flag
   * - ``cfg_addr``
     - in
     - 7
     - north
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - read data
   * - ``evt_word0``, ``evt_word1``
     - out
     - ``WORD_UNITS`` each
     - north
     - word slice results, samples 0 and 1
   * - ``evt_low_lt0``, ``evt_low_eq0``, ``evt_high_lt0``, ``evt_high_eq0``
     - out
     - 8 each
     - north
     - range slice results of sample 0: less than and equal to the lower and upper bound
   * - ``evt_low_lt1``, ``evt_low_eq1``, ``evt_high_lt1``, ``evt_high_eq1``
     - out
     - 8 each
     - north
     - the same for sample 1
   * - ``evt_edge0``, ``evt_edge1``
     - out
     - 8 each
     - north
     - edge slice results
   * - ``fwd_d0``, ``fwd_d1``
     - out
     - 24 each
     - north
     - the slice, delayed to line up with ``evt_*``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - north
     - the partition's two chains

The slice on ``smp_d*`` at edge *e* is in the input flip-flops after *e*, and
its results and ``fwd_*`` are on the outputs after *e* + 1.

Configuration bus
  The top drives ``cfg_sel``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` from
  flip-flops, and ``cfg_sel`` is high for exactly one cycle per access. The
  partition registers them at edge *e*, performs a write at edge *e* + 1, and
  for a read loads ``cfg_rdata`` at edge *e* + 1 with the register's value,
  which the top takes at edge *e* + 2. ``cfg_rdata`` holds its value until the
  next read. Unmapped addresses read 0 and ignore writes. Two accesses are at
  least 3 cycles apart.
