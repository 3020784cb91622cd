======================
Tamarisk-SCU interface
======================

Tamarisk-SCU takes one 4096-bit read stream of elements and gives back four
1024-bit write streams of compacted rows, one per slice. An AXI4-Lite register
bus on ``axi_clk`` starts and ends passes, sets the predicate and programs the
row addresses. Every ``clk`` port is sampled and driven at the rising edge of
``clk``, and every ``s_axi_*`` port at the rising edge of ``axi_clk``.
``axi_clk`` runs at half the rate of ``clk`` with its rising edges aligned to
those of ``clk``.

The structure behind these ports, the constants and the performance rules
are given in Tamarisk-SCU specification.


Top ports
=========

All outputs are driven straight from registers, except the data, address,
mask and last bits of the write streams. Each of these passes one two-input
multiplexer after its registers, which selects the output entry of the drain
retime that holds the beat on the stream. ``scan_out`` is tied to 0 until the
scan chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.45 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer on ``clk``
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising edges aligned with
       ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register reset, active low, asserted asynchronously, released through
       a two-flop synchronizer on ``axi_clk``
   * - ``mem_rd_valid``
     - in
     - 1
     - ``clk``
     - read beat valid
   * - ``mem_rd_ready``
     - out
     - 1
     - ``clk``
     - registered ready. A beat is taken at each edge where both are 1.
   * - ``mem_rd_data``
     - in
     - 4096
     - ``clk``
     - 64 elements, lane l in bits 64l+63 to 64l
   * - ``mem_rd_mask``
     - in
     - 64
     - ``clk``
     - bit l = 1 when lane l holds an element, 0 for padding
   * - ``mem_rd_last``
     - in
     - 1
     - ``clk``
     - last beat of the pass
   * - ``mem_wr_valid``
     - out
     - 4
     - ``clk``
     - bit s: slice s has a write beat
   * - ``mem_wr_ready``
     - in
     - 4
     - ``clk``
     - bit s: the memory takes slice s's beat at each edge where both are 1
   * - ``mem_wr_data``
     - out
     - 4096
     - ``clk``
     - bits 1024s+1023 to 1024s for slice s, element j of the beat in bits
       64j+63 to 64j of that
   * - ``mem_wr_addr``
     - out
     - 152
     - ``clk``
     - bits 38s+37 to 38s: byte address of slice s's beat
   * - ``mem_wr_mask``
     - out
     - 64
     - ``clk``
     - bits 16s+15 to 16s: element valid bits of slice s's beat
   * - ``mem_wr_last``
     - out
     - 4
     - ``clk``
     - bit s: last beat of a row
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes, bit n for bits 8n+7 to 8n
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (00) or SLVERR (10)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 160
     - ``clk``, ``axi_clk``
     - scan chain inputs: bits 32s+31 to 32s for slice s, bits 159 to 128
       for the top
   * - ``scan_out``
     - out
     - 160
     - ``clk``, ``axi_clk``
     - scan chain outputs, same map


Elements and lanes
==================

An element is 64 bits: the key in bits 31:0 and the row ID in bits 63:32.
Lane l of a read beat is ``mem_rd_data[64l+63:64l]`` with mask bit
``mem_rd_mask[l]``. Lanes 16s to 16s+15 go to slice s as its lanes 0 to 15.

- An element survives when its mask bit is 1 and KEY_LO <= key <= KEY_HI,
  compared unsigned. With KEY_LO above KEY_HI nothing survives.
- Its digit is (key >> DIGIT_OFFSET) & 0xF, where key bits above 31 read as
  0. Offsets 29 to 31 therefore give digits with zero upper bits.
- Its bucket is the digit, and its stream index is 16 x slice + bucket (0 to
  63).

The survivors of one slice and bucket fill rows of 128 elements in arrival
order: beat order first, then lane order within a beat. A row closes when it
holds 128 elements, or with fewer at the end of a pass. No row spans two
passes.

A row of count elements leaves on its slice's write stream as beats k = 0 to
ceil(count / 16) - 1:

- element j of beat k (bits 64j+63 to 64j of the slice's data) is row
  position 16k + j,
- mask bit j of beat k is 1 when 16k + j < count,
- the address is {row address[27:0], k[2:0], 7'b0}, the row address in 1 KB
  units being the stream's NEXT at the row's event, so beat k lies at byte
  row address x 1024 + 128k,
- ``mem_wr_last`` is 1 on the last beat.

The data of lanes whose write mask bit is 0 is not specified.


Streams
=======

Read stream
-----------

The block takes a read beat at every rising ``clk`` edge at which
``mem_rd_valid`` and ``mem_rd_ready`` are both 1, and assumes nothing else of
the source. ``mem_rd_ready`` is 1 only while a pass runs, the core is out of
reset, and every enabled slice has room for a beat. It is 0 in the cycle
after a beat with ``mem_rd_last`` = 1 is taken, and stays 0 until the next
START. A disabled slice's quarter of the data and mask is ignored.

Write streams
-------------

Each slice's write stream stands alone. A beat of slice s leaves at every
rising ``clk`` edge at which ``mem_wr_valid[s]`` and ``mem_wr_ready[s]`` are
both 1. Once ``mem_wr_valid[s]`` is 1, it and the slice's data, address, mask
and last bits stay unchanged until the beat leaves. ``mem_wr_ready`` may
take any value in any cycle.

A slice's rows leave whole, one after another, in the order in which the
slice closed them (section Contention and order). A row whose stream has
overflowed never appears on the stream.


Register bus
============

The register bus is an AXI4-Lite slave with 32-bit data and 12-bit byte
addresses, without protection signals. Address bits 1:0 are ignored.

- The block serves one access at a time. A write needs its address and its
  data, which may come in either order or together. The next access is taken
  after the response handshake of the last one.
- When a read and a write are presented together, the order in which they
  are served is free. Each is served whole.
- Every response stays valid, unchanged, until its ready is 1.
- Writes honour ``s_axi_wstrb`` per byte, on registers and table words alike.
  Byte lanes with strobe 0 keep their value.
- An unmapped address reads 0 and ignores writes, with response OKAY. A write
  to a read-only register is ignored with OKAY. Bits outside a register's
  fields read 0 and ignore writes.
- SLVERR is given, with no effect, only for the cases in section Pass
  control and section Resets.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 START, bit 1 FLUSH, both written as 1 to act. Reads 0.
   * - 0x004
     - STATUS
     - R
     - see text
     - bit 0 RUNNING, bit 1 FLUSHING, bits 7:4 SLICE_BUSY (one per slice),
       bit 8 CORE_RESET
   * - 0x008
     - SLICE_EN
     - RW
     - 0xF
     - bits 3:0, slice s enabled when bit s is 1. Copied at START.
   * - 0x00C
     - KEY_LO
     - RW
     - 0x00000000
     - lowest surviving key. Copied at START.
   * - 0x010
     - KEY_HI
     - RW
     - 0xFFFFFFFF
     - highest surviving key. Copied at START.
   * - 0x014
     - DIGIT_OFFSET
     - RW
     - 0
     - bits 4:0. Copied at START.
   * - 0x018
     - OVERFLOW_LO
     - R/W1C
     - 0
     - bit i: stream i (0 to 31) has overflowed
   * - 0x01C
     - OVERFLOW_HI
     - R/W1C
     - 0
     - bit i: stream 32 + i has overflowed
   * - 0x040 + 16s
     - BEATS[s]
     - R
     - 0
     - beats taken by slice s, flush beats included
   * - 0x044 + 16s
     - SURVIVORS[s]
     - R
     - 0
     - surviving elements of slice s
   * - 0x048 + 16s
     - ROWS[s]
     - R
     - 0
     - rows closed by slice s, full and partial, dropped ones included,
       each counted at its row event
   * - 0x04C + 16s
     - DROPPED[s]
     - R
     - 0
     - rows of slice s dropped because their stream had overflowed
   * - 0x400 + 4i
     - NEXT[i]
     - RW
     - undefined
     - bits 27:0, next row address of stream i (0 to 63) in 1 KB units
   * - 0x600 + 4i
     - LIMIT[i]
     - RW
     - undefined
     - bits 27:0, row address at which stream i overflows

- STATUS reflects the core. It reads 0x100 while the register domain sees
  the core in reset, and 0 when the core is idle with no slice busy.
  SLICE_BUSY bit s is 1 while slice s holds a beat, a filling row with
  elements, a full row or a drain, or the top still holds a beat or an
  unserved row event of its rows. Once STATUS reads 0, every row of the
  earlier passes has taken its address and left on its write stream, or has
  been dropped. The counters and OVERFLOW bits then hold their final values.
- The four counters of each slice are 32 bits wide, wrap, and are reset by
  ``rst_n`` only. START does not clear them. A read returns the value that
  the counter held in some cycle during the access.
- OVERFLOW bits are sticky. Writing 1 clears a bit, and writing 0 leaves it.
  A bit that is set and cleared in the same core cycle ends set.
- DROPPED counts a row at its row event, when the event finds the stream
  at its limit.
- NEXT and LIMIT live in SRAM. They have no reset value and keep their
  contents through every reset.


Pass control
============

The core is in one of three pass states, shown in STATUS bits 0 and 1:

.. list-table::
   :header-rows: 1

   * - state
     - RUNNING
     - FLUSHING
     - read stream
   * - IDLE
     - 0
     - 0
     - ``mem_rd_ready`` = 0
   * - RUNNING
     - 1
     - 0
     - beats taken while every enabled slice has room
   * - FLUSHING
     - 0
     - 1
     - ``mem_rd_ready`` = 0

- START in IDLE, with at least one bit of SLICE_EN set, copies SLICE_EN,
  KEY_LO, KEY_HI and DIGIT_OFFSET into the core and moves to RUNNING.
- A read beat with ``mem_rd_last`` = 1 ends the pass and moves to FLUSHING.
- FLUSH in RUNNING stops the read stream from the next cycle on. The block
  then sends one flush beat to every enabled slice, as soon as every enabled
  slice has room. The state stays RUNNING until the flush beat is sent, then
  moves to FLUSHING. Read beats taken before the FLUSH belong to the pass and
  are placed before the flush.
- FLUSHING moves to IDLE once every enabled slice has processed its last
  beat, the last read beat or the flush beat.

Closed rows may still be on their way out in IDLE, and SLICE_BUSY shows the
slices whose rows have not all left. A START in IDLE is taken even while
SLICE_BUSY is not 0. The new pass's rows then leave after the earlier pass's
rows on each slice's stream.

A CTRL write is judged against the pass state in the core cycle that takes
it, and its response comes after that. These CTRL writes end with SLVERR and
have no effect:

- START while RUNNING or FLUSHING,
- START while SLICE_EN is 0,
- START and FLUSH in one write,
- FLUSH in IDLE or FLUSHING,
- FLUSH while an earlier FLUSH waits for its flush beat to be sent,
- any CTRL write while the core is in reset (section Resets).

A CTRL write with neither bit set, or with strobe 0 on byte 0, does nothing
and ends with OKAY. A FLUSH taken in the same core cycle as a read beat with
``mem_rd_last`` = 1 ends with OKAY, the read beat ends the pass, and no flush
beat is sent.


Slice ports
===========

Each ``scu_slice`` copy (``u_slice_0`` to ``u_slice_3``) has all its ports on
its spine edge, and registers every input and every output inside. All ports
are timed on ``clk``, and the scan ports also in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low. It is the top's synchronized core
       reset, registered once more in the top next to the slice, and the
       slice registers it again before use.
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``in_data``
     - in
     - 1024
     - ``clk``
     - 16 elements, lane j in bits 64j+63 to 64j
   * - ``in_mask``
     - in
     - 16
     - ``clk``
     - element valid bits
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of a pass. A flush beat alone has ``in_last`` = 1 and
       ``in_mask`` = 0.
   * - ``in_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse for each beat popped from the beat queue
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - drained beat valid
   * - ``out_data``
     - out
     - 1024
     - ``clk``
     - element j of beat k is row position 16k + j
   * - ``out_mask``
     - out
     - 16
     - ``clk``
     - bit j = 1 when 16k + j < row count
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat of the row
   * - ``out_bucket``
     - out
     - 4
     - ``clk``
     - the row's bucket, on every beat of the row
   * - ``out_credit``
     - in
     - 1
     - ``clk``
     - one-cycle pulse for each beat that the top has freed
   * - ``row_valid``
     - out
     - 1
     - ``clk``
     - row event: a row closed, full or partial
   * - ``row_bucket``
     - out
     - 4
     - ``clk``
     - its bucket
   * - ``row_count``
     - out
     - 8
     - ``clk``
     - its element count, 1 to 128
   * - ``row_credit``
     - in
     - 1
     - ``clk``
     - one-cycle pulse for each descriptor word freed
   * - ``cfg_key_lo``
     - in
     - 32
     - ``clk``
     - lowest surviving key
   * - ``cfg_key_hi``
     - in
     - 32
     - ``clk``
     - highest surviving key
   * - ``cfg_digit_offset``
     - in
     - 5
     - ``clk``
     - digit offset
   * - ``cfg_enable``
     - in
     - 1
     - ``clk``
     - 0 when the slice is disabled and gets no beats
   * - ``stat_busy``
     - out
     - 1
     - ``clk``
     - a beat, a filling row with elements, a full row or a drain is in the
       slice
   * - ``stat_flushed``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when the fill pointer has processed a last beat and
       closed all its rows
   * - ``stat_beats``
     - out
     - 32
     - ``clk``
     - beats taken, flush beats included, wrapping
   * - ``stat_survivors``
     - out
     - 32
     - ``clk``
     - survivors, wrapping
   * - ``stat_rows``
     - out
     - 32
     - ``clk``
     - rows reported by row events, wrapping
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - scan chain outputs, tied to 0 until stitching

The ``cfg_*`` inputs hold still from the first beat of a pass until
``stat_flushed`` for its last beat. The top changes them only for a START
taken in IDLE, at the second ``clk`` edge after it, which is at least one
cycle before the first beat of the pass reaches the slice. The ``stat_*``
counters are reset by ``rst_n`` only.

Credit handshakes
-----------------

The slice streams have no ready signals. Each uses credits, counted in
one-cycle pulses that may come in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - stream
     - credits held by
     - after reset
     - spent on
     - returned by
   * - ``in_``
     - top, per slice
     - ``BEAT_QUEUE_DEPTH``
     - each beat with ``in_valid`` = 1
     - ``in_credit``
   * - ``out_``
     - slice
     - ``OUT_CREDITS``
     - each beat with ``out_valid`` = 1
     - ``out_credit``
   * - ``row_``
     - slice
     - ``ROW_CREDITS``
     - each row event
     - ``row_credit``

A sender never sends without a credit, and a receiver never returns more
credits than it was sent beats. The constants are given in Tamarisk-SCU
specification, section Queues and credits.

A slice's row events and its drained rows have one order. Each row's event
comes before its first ``out_`` beat, and the top matches them in order.


Contention and order
====================

Each case below gives what is seen at the ports.

Table word and descriptor engine
--------------------------------

A row event of stream i reads LIMIT[i], reads NEXT[i] and writes NEXT[i] + 1
back in three table cycles that nothing splits. A register access to the
same word in those cycles is served before the event's first read or after
its write-back, and either order may occur.

- A read of NEXT[i] returns the value before the event or the value after
  its write-back, never another.
- A write of v to NEXT[i] either lands first, so the row takes address v
  and NEXT[i] ends at v + 1 (or the row overflows and NEXT[i] stays v, if v
  >= LIMIT[i]), or lands after, so the row takes the old address and NEXT[i]
  ends at v.
- A write to LIMIT[i] lands before or after the event's compare, and the
  row overflows or not by that LIMIT.
- A write with partial strobes reads the word and writes it back in two
  table cycles that no event splits, so the bytes not written keep one value
  of the word, from before or after an event.

Between events the order of register accesses and events on one word is
free.

Configuration written during a pass
-----------------------------------

SLICE_EN, KEY_LO, KEY_HI and DIGIT_OFFSET take the written value at once and
read it back, but the running pass keeps the copy taken at its START. The
next START copies the new values. A START during a pass ends with SLVERR and
changes nothing (section Pass control).

START and FLUSH while busy, with no slice, or together
------------------------------------------------------

The outcomes are those of section Pass control: START while RUNNING or
FLUSHING, START with SLICE_EN = 0, and START and FLUSH in one write end with
SLVERR and change nothing. FLUSH is taken only while RUNNING. START in IDLE
is taken even while slices still drain the earlier pass.

Two rows closing in one cycle
-----------------------------

Rows that one slice closes in the same cycle are ordered by bucket, the lower
bucket first. The full rows and the partial rows closed by one last beat form
one set ordered by bucket, and a bucket that closes a full row and a partial
row in that beat sends the full row first. The row events, the descriptor
look-ups and the rows on the slice's write stream all follow this order, and
ROWS counts every one.

Rows of different slices closing in one cycle are independent. The two
slices of a pair share a descriptor engine, and the order in which it serves
them is free, since their streams differ.

Survivors meeting on one bank
-----------------------------

Survivors go to banks by the map in Tamarisk-SCU specification, section Row
buffers and bank map. When several survivors of one beat meet on one bank,
the bank writes the lowest lane first, one survivor per bank per cycle, and
the rest wait. The rows' contents do not depend on it, because each
survivor's position is fixed by its rank. Only the rate changes, by the cost
rule of Tamarisk-SCU specification, section Performance. With the write
streams ready, a long stream of such beats is taken at one beat per cost of
the costliest slice's beat.

Write-stream back-pressure
--------------------------

While ``mem_wr_ready[s]`` is 0, slice s's beat waits with its payload held.
The top stores up to ``OUT_CREDITS`` + 1 more beats of the slice, then the
slice stops draining. Its full rows stay full, a bucket that needs a free
buffer holds the slice's fill pointer, and the slice's beat queue fills. The
top then has no room for that slice, and ``mem_rd_ready`` falls for the whole
read stream, since the slices stay in step. The other slices' write streams
go on with the rows they have closed. No element is lost, repeated or moved,
and all resumes in order when ``mem_wr_ready[s]`` returns.

A stream reaching its limit
---------------------------

A stream with NEXT = a and LIMIT = b above a writes rows at a, a + 1 and so
on up to b - 1. At the event of a row of stream i with NEXT[i] >= LIMIT[i]:

- NEXT[i] is not changed,
- the stream's overflow bit is set (bit i of OVERFLOW_LO for i below 32,
  bit i - 32 of OVERFLOW_HI otherwise),
- the row is closed and counted in ROWS, and DROPPED of its slice counts
  it, but none of its beats appear on the write stream.

Later rows of the stream are dropped the same way until a register write
raises LIMIT[i] or lowers NEXT[i], which applies to events after it (section
Table word and descriptor engine). Other streams and the order of the
slice's remaining rows are not affected.

A disabled slice
----------------

A slice whose SLICE_EN bit was 0 at the START of the pass gets no beats and
no flush beat, and its quarter of the read data and mask is ignored. Its
counters, its streams' table words and their OVERFLOW bits do not change,
and the pass does not wait for it. Its write stream stays quiet, except for
rows that it closed in an earlier pass while enabled, which still leave.

Padding lanes and an empty flush beat
-------------------------------------

A lane with mask 0 never survives, whatever its key, and is not counted in
SURVIVORS. A beat counts in BEATS of its slice whatever its mask. A beat
whose quarter has no survivors and is not a last beat changes no row.

A last read beat with a partial mask places its survivors first, and then
every partial row of the slice closes. A flush beat has mask 0 and only
closes the partial rows. A slice with no partial row closes nothing, and the
pass ends all the same.

Resets
------

The minimum reset lengths are given in Tamarisk-SCU specification, section
Resets. No port takes a transfer while the logic behind it is in reset.

While ``rst_n`` is low, with the register domain running:

- ``mem_rd_ready`` and all four ``mem_wr_valid`` bits are 0.
- STATUS reads 0x100 once the register domain sees the core in reset.
- Every CTRL write and every table read or write taken after the fall ends
  with SLVERR and has no effect. A table read returns 0.
- SLICE_EN, KEY_LO, KEY_HI and DIGIT_OFFSET are read and written as usual.
- The counters and OVERFLOW read 0, and writes to OVERFLOW do nothing.
- A CTRL write or table access that the core has not finished when
  ``rst_n`` falls ends with SLVERR, and a table write that ends so may or may
  not have landed. One that the core finished before the fall can still end
  with OKAY, only at the first ``axi_clk`` edge after the fall, and has then
  acted.

After ``rst_n`` rises the core is IDLE, all counters and OVERFLOW bits are 0,
every slice is empty and every buffer free. Rows that were not written out
are lost, and the tables hold what they held. CORE_RESET reads 1 until the
register domain sees the core out of reset, at most 4 ``axi_clk`` cycles
after ``rst_n`` rises. A CTRL write or table access taken while CORE_RESET
reads 1 ends with SLVERR, and any later one is served. ``mem_rd_ready`` stays
0 until a START, and that pass starts clean.

While ``axi_rst_n`` is low, with the core running:

- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are 0, and the bus takes nothing.
- The core carries on with the configuration copied at START. The read and
  write streams, the counters and the OVERFLOW bits go on as before. A
  running pass ends only with ``mem_rd_last``.
- An access in progress when ``axi_rst_n`` falls gets no response. A table
  write that the core has already taken lands whole or not at all. A CTRL
  write that the core has already taken acts or not, which of the two is
  free.

After ``axi_rst_n`` rises, SLICE_EN, KEY_LO, KEY_HI and DIGIT_OFFSET hold
their reset values, and the core's registers (STATUS, counters, OVERFLOW)
hold the core's current values. The bus takes nothing before the second
``axi_clk`` edge after ``axi_rst_n`` rises. An access presented in the first
cycle after the reset waits until then, is taken within 5 ``axi_clk`` cycles
of the rise, and is served as usual.

With both resets low together, both sets of rules hold, and only the SRAM
contents survive. If the register domain leaves reset first, it reads
CORE_RESET = 1 and answers as above until the core is out. If the core leaves
first, it stays IDLE until a START.
