==========================
Tamarisk-SCU specification
==========================

Tamarisk-SCU is the stream-compaction scatter unit of the near-memory
analytics accelerator, one unit per HBM3 stack. It reads a 4096-bit stream of
64-bit elements, keeps the elements whose key lies in a programmed range,
sorts the survivors into 16 buckets by a 4-bit digit of the key, and writes
each bucket back as whole 1 KB DRAM rows. It is built in ASAP7 for 1.45 GHz,
at about 315,000 cells and 132 SRAM macros as placed.

What is seen at the ports and registers, and the outcome wherever two
requests meet, is given in Tamarisk-SCU interface. This document gives the
structure, the sizes and the reasons for them.


Function
========

An element holds a 32-bit key and a 32-bit row ID. A read beat carries 64
elements with one mask bit each, and the top hands lanes 16s to 16s+15 to
slice s, so every slice sees one 16-element beat per cycle.

- An element survives when its mask bit is 1 and the key lies between KEY_LO
  and KEY_HI (unsigned, both included). Lanes with mask 0 are padding and
  never survive.
- Its bucket is the digit (key >> DIGIT_OFFSET) & 0xF.
- A row is 128 survivors of one bucket of one slice, 1 KB. It leaves the
  block as 8 beats of 16 elements.
- Each slice and bucket forms a row stream, 64 in all, with stream index
  16 x slice + bucket. A stream has a next-row address and a limit in the
  address tables. Each row takes the next address, and a stream at its limit
  drops its rows and sets a sticky overflow bit.
- A pass starts with START and ends with the last read beat or with a FLUSH
  written over the register bus. The end of a pass closes every partial row,
  which leaves with an element mask.


Levels and names
================

We harden one partition, ``scu_slice``, and place it four times in
``scu_top``.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
     - cells limit
     - signal layers
   * - slice
     - ``scu_slice``
     - ``u_slice_0`` (NW), ``u_slice_1`` (NE), ``u_slice_2`` (SW),
       ``u_slice_3`` (SE)
     - 70,000 cells, 32 macros
     - 140,000
     - M1 to M6
   * - top
     - ``scu_top``
     -
     - 35,000 own cells, 4 macros
     - 70,000
     - M1 to M7

The cells limit is a ceiling at twice the estimate, because synthesis
settings alone move the count by about half. The machine signs off about
110,000 synthesized cells in one level, so the trial synthesis decides the
bank count ``BANKS`` (16, with 8 and 4 kept buildable), which moves the slice
size most. M8 and M9 carry power only.

The units and their instance names follow. The SRAMs, clock gates and reset
synchronizers stand behind the wrappers ``scu_sram_2p``, ``scu_sram_1p``,
``scu_clock_gate`` and ``scu_reset_sync``, and these are the only cell-level
wrappers.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instance
     - job
   * - slice
     - ``scu_slice_input``
     - ``u_input``
     - port registers
   * - slice
     - ``scu_predicate``
     - ``u_predicate``
     - range test and digit per lane
   * - slice
     - ``scu_ranker``
     - ``u_ranker``
     - survivor count per bucket, rank per lane
   * - slice
     - ``scu_beat_queue``
     - ``u_beat_queue``
     - ranked beats in front of the fill pointer
   * - slice
     - ``scu_fill_pointer``
     - ``u_fill_pointer``
     - fill pointers and buffer states
   * - slice
     - ``scu_compactor``
     - ``u_compactor``
     - position, buffer, bank and word per survivor
   * - slice
     - ``scu_crossbar``
     - ``u_crossbar``
     - 16-lane by 16-bank crossbar and its queue
   * - slice
     - ``scu_row_buffer``
     - ``u_row_buffer``
     - write registers and the 32 row-buffer macros (``*u_sram*``)
   * - slice
     - ``scu_drain``
     - ``u_drain``
     - close queue, row events and the drain
   * - slice
     - ``scu_slice_control``
     - ``u_control``
     - flush, busy detection, counters, clock-gate enables
   * - top
     - ``scu_input_split``
     - ``u_input_split``
     - west-edge read registers, in-credit counters, flush injection
   * - top
     - ``scu_spine_retime``
     - ``u_spine_retime``
     - mid-spine stage towards slices 1 and 3
   * - top
     - ``scu_drain_retime``
     - ``u_drain_retime_0`` to ``_3``
     - write-stream stages, storage, output entries, row address, overflow
       drop
   * - top
     - ``scu_descriptor``
     - ``u_descriptor_0``, ``u_descriptor_1``
     - row events to descriptors, one per slice pair
   * - top
     - ``scu_sram_1p``
     - ``u_addr_table`` in each descriptor
     - address table, ``fakeram7_64x28``
   * - top
     - ``scu_sram_2p``
     - ``u_desc_queue`` in each descriptor
     - descriptor queue, ``fakeregfile_32x46``
   * - top
     - ``scu_regs``
     - ``u_regs``
     - AXI4-Lite register block on ``axi_clk``
   * - top
     - ``scu_core_control``
     - ``u_control``
     - core end of the register bus, pass commands, configuration copies
   * - top
     - ``scu_reset_sync``
     - ``u_reset_core``, ``u_reset_axi``
     - reset synchronizers

Pair 0 (``u_descriptor_0`` with its table and queue) serves slices 0 and 1
in the north. Pair 1 serves slices 2 and 3 in the south.


Slice pipeline
==============

Cycle 0 is the edge that captures a beat at the slice port. Without bank
conflicts a beat moves one stage per cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``scu_slice_input``
     - port registers for ``in_*`` and ``cfg_*``, and the slice's own
       register of ``rst_n``
   * - 1
     - ``scu_predicate``
     - survive = mask and KEY_LO <= key <= KEY_HI, digit
   * - 2, 3
     - ``scu_ranker``
     - survivor count per bucket (0 to 16), and each survivor's rank among
       the lower lanes of its bucket (0 to 15)
   * - 3/4
     - ``scu_beat_queue``
     - ``BEAT_QUEUE_DEPTH`` entries. An empty queue takes the rank stage's
       result straight into its head register, so it adds no cycle. Each pop
       returns an ``in_credit``.
   * - 4
     - ``scu_fill_pointer``
     - in one cycle, per bucket: pointer += count, row end, buffer flip and
       buffer states. Holds the head beat while a buffer it needs is not
       free or while it has no crossbar credit.
   * - 5
     - ``scu_compactor``
     - per survivor: position = old pointer + rank, buffer, bank, word
   * - 6
     - ``scu_crossbar``
     - per-bank request vectors into the crossbar queue
       (``XBAR_QUEUE_DEPTH`` entries)
   * - 7
     - ``scu_crossbar``
     - grant: each bank takes its lowest pending lane, the others retry in
       the next cycle. Write guard.
   * - 8
     - ``scu_row_buffer``
     - SRAM write registers (enable, address and data per bank)
   * - 9
     - macro
     - write captured

The fill-pointer update is a one-cycle loop by requirement, and nothing else
may sit in it. The head of the beat queue is a register, and so are the
buffer-free flags and the crossbar credit count that stage 4 reads. No ready
signal runs combinationally through more than one stage. Stages 0 to 3 and 5
to 6 never stall. The beat queue absorbs the holds of stage 4 and the crossbar
queue those of stage 7, and credits keep both from overflowing (section
Queues and credits).

Row buffers and bank map
------------------------

Each bucket b has two buffers, u = 0 and u = 1, each holding one row. The 32
buffers of a slice live in 32 ``fakeregfile_128x64`` macros. At ``BANKS`` =
16 each bank k (0 to 15) holds two of them, macro u = 0 and macro u = 1.

Element position p (0 to 127) of row (b, u) sits in bank (p[3:0] + b) mod
16, macro u of that bank, word {b, p[6:4]}. The 7-bit word address carries
the bucket in bits 6:3 and p[6:4] in bits 2:0.

The rotation by the bucket number keeps a beat with one survivor in each
bucket free of conflicts while the pointers move together. Without it all 16
survivors would land on one bank and the beat would cost 16 cycles. The
survivors of one bucket in one beat take consecutive positions, so they never
share a bank.

With ``BANKS`` below 16, v = (p[3:0] + b) mod 16 selects bank v mod
``BANKS``, macro u x 16 / ``BANKS`` + v / ``BANKS`` of that bank, word {b,
p[6:4]}. The cost rule counts survivors per such bank, and the drain reads
one beat in 16 / ``BANKS`` cycles.

Buffer states and stage 4
-------------------------

Each buffer is free, filling or full. At reset all 32 are free and no bucket
has a filling buffer. Stage 4 writes only into a filling buffer. For the head
beat, stage 4 applies these rules to every bucket b with count[b] > 0:

- If b has no filling buffer, it takes its free buffer with the lower index,
  with pointer 0. If neither buffer is free, the whole beat holds.
- new = pointer + count[b]. Below 128 the pointer becomes new.
- At 128 or above, row (b, current buffer) closes full with 128 elements.
  Above 128 the other buffer must be free, or the whole beat holds. It then
  takes positions 0 to new - 129 and the pointer becomes new - 128. At exactly
  128 the bucket takes the other buffer with pointer 0 if that is free, and
  otherwise keeps no filling buffer until a later beat needs one.
- A beat that holds changes nothing. Stage 4 also holds while it has no
  crossbar credit.
- A beat with no survivors and no close is dropped at stage 4. It still pops
  the queue and returns its credit.

A full buffer becomes free when its drain starts, in the cycle its first
word is read, and not when the drain ends. Without that, one busy bucket
would wait about four cycles in every eight beats for its other buffer.

Closing rows
------------

Rows closed in one cycle are ordered lower bucket first. The full closes and
the flush closes of one beat form one set in bucket order, and a bucket that
closes both a full row and a partial row in one beat sends the full row
first.

Closed rows enter the close queue in that order. A serializer takes one row
per cycle while it holds a row credit. It sends the row event (``row_valid``,
``row_bucket``, ``row_count``) and puts the row into the drain's row queue in
the same cycle, so row events and drains have one order. At most 32 rows can
be full, so 32 entries bound both queues. A row is reported when it closes at
stage 4, which lets the top look up its address while its last elements are
still in the pipeline.

Drain
-----

A row may start to drain only when every element of it is in the SRAM,
meaning that the beat that closed it has passed stages 7 and 8 and its macro
write. Closes carry a sequence number, and the drain counts the closing beats
that have finished.

Row (b, u, count) leaves as beats k = 0 to ceil(count / 16) - 1, each on an
out credit. Each beat reads word {b, k} of macro u in every bank, rotates the
16 words back by b (element j of the beat comes from bank (j + b) mod 16) and
registers the result on ``out_*``. Each bank's buffer is selected next to its
macros by its own copy of the select register, and the rotation is set by a
one-hot register per output lane, so that no select net spans the slice. Bit j
of ``out_mask`` is set when 16k + j < count, and ``out_last`` marks the last
beat. A full row leaves in 8 beats back to back at ``BANKS`` = 16.

Write guard. A buffer is free while its old row is still being read, so the
next row of its bucket can start in it. A write into buffer (b, u), word
{b, k}, while that buffer drains waits at stage 7 until the drain has issued
the read of word k at an earlier edge. Writes and drain reads therefore never
meet on one word. With the write stream ready, writes trail the drain by
several cycles and the guard never waits, so a single bucket that takes every
survivor still runs at one beat per cycle.

Flush
-----

A pass ends with a last beat (``in_last`` = 1). It is either the last read
beat, with its own mask, or a flush beat that the top injects for a register
FLUSH, with ``in_mask`` = 0. Stage 4 first places the beat's own survivors.
Every bucket whose filling buffer then has a pointer above 0 closes it as a
partial row with count = pointer and keeps no filling buffer. A bucket takes
a buffer again only when a later beat brings it survivors, and only a free
one, so the first beats of the next pass can never write into a row that has
not drained. ``stat_flushed`` pulses when stage 4 has processed the last beat.

Crossbar
--------

Each survivor's request goes to its bank. In each cycle every bank grants the
lowest-numbered pending lane of the head entry that passes the write guard.
Granted lanes leave, and the head entry pops when all its lanes are granted.
Beats are written in order, so the next entry waits. At most ``BANKS``
survivors are written per cycle.

The bank of every lane is decoded when its entry becomes the head, so the
grant starts from registered one-hot requests. Each bank's write data, word
and buffer are selected in the grant cycle and registered at stage 7, so that
the select is placed with the queue and only the stage 7 registers' wires
cross to the banks. A select after the stage 7 edge was tried, and it drew the
select's gates to the macro edges, where the router could not close. A beat's
element data enters the crossbar queue in the cycle after stage 4 passes it
on, one cycle ahead of its addresses.


Queues and credits
==================

Every queue in front of a stage that can hold is sized by the credit round
trip of its loop, so that the loop sustains one beat per cycle and the queue
holds every beat that has a credit when the stage stops.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - holder of the credits
     - covers
   * - ``BEAT_QUEUE_DEPTH``
     - 10
     - top, per slice (``in_credit``)
     - beat queue entries
   * - ``XBAR_QUEUE_DEPTH``
     - 4
     - stage 4
     - crossbar queue entries
   * - ``OUT_CREDITS``
     - 6
     - slice (``out_credit``)
     - beats of storage per slice in ``scu_drain_retime``
   * - ``ROW_CREDITS``
     - 16
     - slice (``row_credit``)
     - descriptor queue words per slice
   * - ``SLICE_SCAN_CHAINS``
     - 32
     - 
     - slice scan chains
   * - ``TOP_SCAN_CHAINS``
     - 32
     - 
     - the top's own scan chains

Beat queue
----------

The top spends an in credit when it accepts a read beat. For slice 1 or 3 the
credit can be spent again ten cycles later:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 1
     - west-edge register in ``scu_input_split`` (beat accepted, credit spent)
   * - 2
     - mid-spine stage (slices 1 and 3 only)
   * - 3 to 6
     - slice stages 0 to 3, the last one writing the head of the empty beat
       queue
   * - 7
     - stage 4 takes the head and pops it
   * - 8
     - ``in_credit`` register at the slice port
   * - 9
     - the top's credit counter
   * - 10
     - ``mem_rd_ready`` register, which now counts the returned credit

The beat that reuses the credit is accepted at cycle 11. The top therefore
needs ten credits per slice to accept a beat in every cycle, and a queue of
ten entries holds every beat in flight when stage 4 stops, so it never
overflows. Where two of these steps share an edge (the pop and the
``in_credit`` register, or the counter and the ready register), the loop is
shorter and the credits leave entries to spare. Slices 0 and 2 have no
mid-spine stage and one more credit to spare. The split accepts a read beat
only when every enabled slice has a credit, so the east slices set the rate
and all slices stay in step.

Crossbar queue
--------------

Stage 4 spends a crossbar credit for every beat it passes on, and stage 7
returns it when the queue's head entry pops:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 1
     - stage 5 register (beat passed on by stage 4, credit spent)
   * - 2
     - stage 6 writes the crossbar queue
   * - 3
     - stage 7 grants every lane of the head entry and pops it
   * - 4
     - stage 4's credit count, which now holds the returned credit

Stage 4 can pass on the next beat on this credit at cycle 5, so four credits
sustain one beat per cycle, and four entries hold every beat that stage 5 and
6 carry when stage 7 waits. A beat that spends c cycles at stage 7 lets stage
4 pass on one beat per c cycles, which gives the conflict cost in section
Performance.

Write-stream storage
--------------------

The drain spends an out credit for every beat it reads. For slice 1 or 3:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 1
     - read address and enable registers of the row buffer (credit spent)
   * - 2
     - macro read of word k
   * - 3
     - ``out_*`` register at the slice port
   * - 4
     - mid-spine stage of ``scu_drain_retime`` (slices 1 and 3 only)
   * - 5
     - the beat leaves the retime's storage for a free output entry on
       ``mem_wr_*``, or is dropped, and the ``out_credit`` register pulses
   * - 6
     - ``out_credit`` port register inside the slice, which the drain counts
       in the same cycle as its credit count

The next read on this credit issues at cycle 7, so six credits sustain one
beat per cycle. A further register between the port register and the read
decision would cost one beat in seven. The slice's output register and the
mid-spine stage cannot stop, so the retime stores ``OUT_CREDITS`` beats per
slice besides its two output entries, and every beat in flight finds a place
when ``mem_wr_ready`` falls. A beat that waits for its row's descriptor waits
in the same storage. A dropped beat returns its credit like a sent one.

Row events
----------

A row event holds its row credit until its descriptor word leaves the
descriptor queue for the drain retime's head register. The per-slice event
queue in ``scu_descriptor`` and the slice's 16-word ring in the descriptor
queue can therefore never overflow. Rows beyond the credits wait in the
slice's close queue, which holds all 32.


Top
===

Input split
-----------

``scu_input_split`` registers ``mem_rd_*`` at the west edge and keeps one in
credit counter per slice. ``mem_rd_ready`` is a register and is 1 only while
a pass is running, the core is out of reset, at least one slice is enabled
and every enabled slice has a credit, counting a beat accepted in the same
cycle. A disabled slice's quarter of the beat is never loaded (its register
bank's clock gate stays closed) and the slice gets no ``in_valid``. Slices 0
and 2 are driven straight from the west-edge registers, slices 1 and 3
through the mid-spine stage ``u_spine_retime``. For a register FLUSH the split
sends one beat with last = 1 and mask = 0 to every enabled slice, as soon as
every enabled slice has a credit.

Drain retime
------------

Each ``scu_drain_retime`` carries one slice's ``out_*`` to its ``mem_wr_*``
stream through register stages, with one more mid-spine stage for slices 1
and 3 and storage for ``OUT_CREDITS`` beats. It holds the slice's head
descriptor in registers, prefetched from the descriptor queue, and attaches
the row address at the row's first beat. A row whose descriptor has the
overflow bit set is dropped whole (no ``mem_wr_valid``). ``out_credit``
pulses for every beat that leaves the storage, for an output entry or
dropped, and ``row_credit`` pulses for every descriptor word taken from the
queue.

The write stream is driven from two output entries. A pointer register
selects the entry on the ports, and it is copied eight times to bound its
fanout into the port multiplexers. A beat moves from the storage into an
entry only when that entry was free at the start of the cycle, so the move,
the storage pointers and the credit depend on registers alone.
``mem_wr_ready`` reaches only the two entry flags, the pointer copies and
``mem_wr_valid``. While the stream is ready at most one entry is in use, a
beat that arrives from the slice is on the ports at the next edge, and the
stream carries one beat per cycle. After a stop both entries can be full.
The older one leaves first, and the next beat moves into its entry while the
other is on the ports, so the stream resumes without a gap.

Descriptor engine
-----------------

Each ``scu_descriptor`` takes the row events of its two slices, queued per
slice, and serves each event in three cycles of its address table:

#. read LIMIT of the row's stream (table cycle t),
#. read NEXT of the stream (t + 1),
#. write NEXT + 1 back, unless NEXT >= LIMIT (t + 3).

The compare NEXT >= LIMIT is registered in cycle t + 2 as four 7-bit parts
(above and equal for the upper three, at least for the lowest) and joined in
the write-back cycle, because the table's read data (218 ps after the clock)
leaves no room for a wider compare into its own write enable in one cycle.
NEXT itself is registered in cycle t + 2, and NEXT + 1 is formed from that
register in the write-back cycle. Cycle t + 2 is free for the next event's
LIMIT read, so back-to-back events still use three table cycles each, and a
NEXT read never comes before the previous event's write-back.

When NEXT >= LIMIT the stream has overflowed. NEXT is not written, the
stream's sticky overflow bit is set, DROPPED of the slice counts the row and
the descriptor is marked overflow. The engine never writes NEXT past LIMIT,
so NEXT never wraps. The descriptor
{address = NEXT, bucket, count, overflow} is then pushed into the slice's
ring in the descriptor queue. Each slice's events keep their order. The order
between the two slices of a pair is free, since they use different streams.

An event that finds its slice's event queue empty starts its LIMIT read in
the cycle that ``row_valid`` is seen, instead of a cycle later from the
queue. When both slices of a pair raise such an event in one cycle, the west
slice goes first, because the east slice's beats pass one more retiming stage
on their way to the drain retime and can wait a cycle for their descriptor
without delaying the first write beat. Events that wait in the queues are
served in turn.

Address tables
--------------

Each pair has one ``fakeram7_64x28`` (single port, read data in the cycle
after the read). Values are 28-bit row addresses in 1 KB units.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 15
     - NEXT of the first slice of the pair (slice 2p), buckets 0 to 15
   * - 16 to 31
     - NEXT of the second slice (slice 2p + 1), buckets 0 to 15
   * - 32 to 47
     - LIMIT of slice 2p, buckets 0 to 15
   * - 48 to 63
     - LIMIT of slice 2p + 1, buckets 0 to 15

Word w of pair p is stream 32p + w for NEXT and stream 32p + w - 32 for
LIMIT, so the register window entry NEXT[i] is word i mod 32 of table
i / 32, and LIMIT[i] is word 32 + (i mod 32) of the same table.

The table has one port. An event takes three table cycles and is never
split. A register access takes two cycles that no event uses, a read and,
for a write, the write of the word merged by its byte strobes. The word
address, data and strobes of the access are copied into the descriptor engine
when the access starts, so the merge of the read word with the written bytes
is made next to the table. Once it waits it is served before the next
event starts. A pair at full rate closes two rows in eight cycles, one per
slice, and so uses 6 of 8 table cycles.
A waiting register access also breaks one cycle of overlap between events,
so it delays the pair's events by at most three cycles, which the event
queues absorb.

Descriptor queues
-----------------

When a slice's ring is empty, its retime's head slot is free and no queue
read is under way, the descriptor skips the queue and loads the retime's head
register in the write-back cycle, and the row credit returns at once. The
choice is made from registers in the compare cycle. Otherwise the descriptor
is written into the queue and fetched in order.


Each pair has one ``fakeregfile_32x46`` (two ports). Words 16j to 16j + 15
form a ring for slice j of the pair (j = 0 for slice 2p).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:18
     - row address, the stream's NEXT at the event (1 KB units)
   * - 17:14
     - bucket
   * - 13:6
     - element count, 1 to 128
   * - 5
     - overflow
   * - 4:0
     - zero

Register block
--------------

``scu_regs`` is an AXI4-Lite slave on ``axi_clk`` with one access at a time.
KEY_LO, KEY_HI, DIGIT_OFFSET and SLICE_EN are copied into core registers,
which only ``rst_n`` resets, when a pass starts. The ``cfg_*`` ports therefore
hold still through a pass whatever the register domain does.

Each slice's ``cfg_*`` ports are driven from a copy of its own, which is
placed at the slice and loaded one cycle after the core registers. The first
read beat or flush beat of a pass reaches a slice port no earlier than the
third ``clk`` edge after START (pass state, then ``mem_rd_ready`` or the
flush injection, then the west-edge register). Every copy therefore holds the
new values one cycle before the first beat arrives. Apart from reset, a copy
changes only after a START in IDLE, when every enabled slice has already
flushed the earlier pass.

The counters and the overflow bits are core registers that the bus reads
over a synchronous path. Every value that crosses between ``clk`` and
``axi_clk`` is registered on both sides and held for at least one
``axi_clk`` cycle, as a level or a toggle, so no single-cycle ``clk`` pulse
is ever sampled by an ``axi_clk`` register. Table accesses go to the
descriptor engine of their pair.


Performance
===========

- A slice takes one beat per cycle. With the write streams ready and no bank
  conflicts the block accepts at least 990 read beats per 1000 cycles in a
  long stream. The testbench prints this as ``FIGURE input_beats_per_kcycle``
  in the sustained workload, and the single-bucket and one-per-bucket runs
  are held to the same figure.
- A beat whose survivors meet on one bank spends max(1, m) cycles at stage 7,
  where m is the largest number of its survivors on any one bank. Each extra
  survivor on the busiest bank costs one cycle. Since the slices stay in
  step, a long stream of such beats is accepted at the rate of the costliest
  slice.
- Without bank conflicts a beat reaches its SRAM write at most 10 cycles
  after the slice port (cycle 9 of section Slice pipeline).
- With the block otherwise idle, no bank conflict and the write stream
  ready, the first beat of a row is valid on its write stream at most 14
  ``clk`` edges after the edge that takes the read beat that closes it, for
  slices 0 and 2, and at most 16 for slices 1 and 3.
- Writes into a draining buffer never slow a single busy bucket while its
  write stream is ready (section Drain).

The sustained rate is set for ``BANKS`` = 16. A lower bank count writes fewer
survivors per cycle, so if the trial synthesis moves ``BANKS`` below 16 the
goal becomes 990 x ``BANKS`` / 16 and the change is reviewed again.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the register domain. Both
are active low, asserted asynchronously at the pins and released through a
two-flop ``scu_reset_sync`` of their own domain. Every other register uses a
synchronous reset from its domain's synchronized reset, because ASAP7's scan
flops have no asynchronous reset. The top registers its synchronized core
reset once more for each slice, next to the slice's port, and the slice
registers it again. Each domain sees a registered copy of the other
domain's synchronized reset. The address tables and descriptor queues are
SRAMs and keep their contents through any reset.

- ``rst_n`` alone aborts the pass. Pass state, core copies of the
  configuration, credits, queues, buffer states, counters and overflow bits
  return to their reset values, and every buffer is free. ``mem_rd_ready`` and
  ``mem_wr_valid`` are 0. The register domain keeps its registers, and
  answers core-side accesses with SLVERR while it sees the core in reset.
- ``axi_rst_n`` alone resets the register block, which accepts nothing while
  it lasts. The core finishes its pass with the copied configuration, and
  its counters and overflow bits keep their values.
- Both together reset everything but the SRAM contents.

The outcomes seen at the ports are given in Tamarisk-SCU interface, section
Resets.

Minimum lengths
---------------

``rst_n`` must stay low for at least 16 ``clk`` cycles, and ``axi_rst_n`` for
at least 8 ``axi_clk`` cycles. The testbench applies exactly these lengths.

Both synchronizer flops clear asynchronously, so the synchronizer needs no
time on assertion, and its release adds two edges after the pin rises. The
core reset has to reach every core register at an edge of its own, possibly
gated, clock, and the register domain has to see it and settle the
handshake between the domains. Counting ``clk`` edges from the assertion:

.. list-table::
   :header-rows: 1

   * - edge
     - reached
   * - 1
     - top registers on the ungated clock, top gate enable registers forced
       on, the top's reset register of each slice
   * - 2
     - top registers behind a gate (one gated edge), the slice's reset
       register
   * - 3
     - slice registers on the ungated clock, slice gate enables forced on
   * - 4
     - slice registers behind a gate (one gated edge), and the register
       domain's copy of the core reset, taken at the next ``axi_clk`` edge
       (at most edge 2) and seen by the bus logic one ``axi_clk`` edge later
   * - 6
     - a core-side access that the core had not finished at the assertion
       is answered with SLVERR,
       and both ends of the request and response handshake are back at
       their reset values

Sixteen cycles cover this with ten to spare.

The register reset has to reach the register block, and the core side of the
register path has to finish or drop whatever it holds. The register block is
in reset by the second ``axi_clk`` edge, one gated edge included. The core
takes its copy of the register reset at the next ``clk`` edge. A table access
that the core has already taken ends within one event and its own two table
cycles, five ``clk`` cycles, and its write lands whole or not at all. Its
response is dropped. All of this is done by the third ``axi_clk`` edge, and
eight cycles leave five to spare.


Clock gating
============

The clock gates are hierarchical:

- one root gate per slice, enabled while the slice has work (a beat in
  flight or queued, a filling row with elements, a full or draining row, a
  pending row event, ``in_valid`` seen) or is in reset,
- one gate per pipeline stage, enabled by the valid of the stage before,
- one gate per bank on the macros' write clock, enabled by the write
  enable, and one on the read clock, enabled by the read enable,
- at the top, gates on the wide register banks (each slice's quarter of the
  west-edge register, the mid-spine stage, the retime storage and output
  entries), enabled by a valid or load register,
- gates that synthesis infers for registers with a load enable.

Every explicit gate's enable comes from registers on the ungated clock, with
no logic of the reset tree in between. The gate sits earlier in the tree than
the registers it feeds, so its enable has less than a period. Every gate is
forced open while its domain's synchronized reset is asserted, so that a
synchronous reset reaches the registers behind a closed gate. In the slices
and at the west-edge quarters the enable registers themselves are forced on
in reset. At the top, where a gate opens on a valid from another unit, its
enable is the OR of that valid and a copy of the synchronized reset kept in
a register next to the gate. Stage 0's ``in_valid`` register and the root
enable register run on the ungated clock, so a beat that arrives at a sleeping
slice wakes it. Stage 0's data and configuration registers run on the
ungated clock without an enable and capture in every cycle, and the beat
valid marks the cycles that carry a beat. No gate takes its enable from a
port.

At least 90% of the registers of each level must sit behind a clock gate,
counted on the synthesized netlist. An idle or disabled slice toggles no SRAM
enable and its bank clocks stay gated. The partial and idle workloads show
it in the activity of the macros' enable pins.


Scan
====

The design has full scan. Synthesis maps registers to DFFHQN types that have
an SDFH twin, and the flow swaps every one for its SDFH cell after the
floorplan. ASAP7's SDFH cells have only an inverted output, so the chains
invert. No ASAP7 scan cell has an asynchronous clear, so the synchronizer
flops stay out of the chains. The chains are stitched by placement after the
first global placement.

- Each chain stays within one clock domain and holds at most 1,500
  registers.
- A slice has 32 chains (``SLICE_SCAN_CHAINS``). The top has 32 chains of its
  own (``TOP_SCAN_CHAINS``) over ``clk`` and ``axi_clk``, so ``scan_in`` and
  ``scan_out`` are 160 bits wide, with bits 32s+31 to 32s for slice s and
  bits 159 to 128 for the top.
- 32 chains of 1,500 hold 48,000 registers per level. The top's registers
  are led by the retime storage and output entries, 4 x 8 beats of about
  1,050 bits or some 34,000 registers, of 45,000 in all. That storage alone
  is close to the top's estimate of 35,000 own cells, and the trial
  synthesis gives both levels' counts.
- No chain ends on a synchronizer's first stage.
- Every clock gate's test enable is ``scan_en``, so the gates pass the clock
  in shift.

The RTL ties ``scan_out`` to 0 until the chains are stitched. Scan is shifted
at 10 ns on both clock ports.


Threshold voltages
==================

LVT is the base. SLVT goes only on paths that need it, at most 32% of cells
at each level.


Clocks and constraints
======================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - ``clk``
     - ``clk``
     - 689.655 ps (1.45 GHz)
     - core clock, both levels
   * - ``axi_clk``
     - ``axi_clk``
     - 1379.31 ps (725 MHz)
     - ``clk`` divided by two outside the block, rising edges aligned at the
       pins, both clocks created from time 0
   * - shift
     - both clock ports
     - 10 ns (100 MHz)
     - mode ``shift``, ``scan_en`` = 1

The modes are ``func`` (``scan_en`` = 0 by case analysis) and ``shift``
(``scan_en`` = 1). Every SDC names its clocks ``clk`` and ``axi_clk`` in both
modes.

- Setup is timed at SS, 0.63 V, 100 C. Hold is timed at SS and at FF.
  Power is reported at the typical corner.
- Clock uncertainty is 21 ps for setup and 8 ps for hold.
- OCV is 5%, as derates of 0.95 early and 1.05 late on cells and nets. The
  macros have a typical Liberty view only. They are derated by 10% instead,
  and every slack through them is an estimate.
- ``clk`` and ``axi_clk`` are timed together with no synchronizers. A path
  in either direction gets one ``clk`` period, from a ``clk`` edge to the next
  ``axi_clk`` edge or back.
- ``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Only the wire to their
  synchronizer's clear pins is bounded, to a third of a ``clk`` period (230
  ps) by set_max_delay with -ignore_clock_latency and with no hold check,
  which keeps each synchronizer near its pin.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.
Inputs are driven by BUFx2_ASAP7_75t_R and outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - outside, min
   * - ``mem_*``
     - ``clk``
     - 280 ps
     - 0
   * - ``s_axi_*``
     - ``axi_clk``
     - 620 ps
     - 0
   * - slice inputs
     - ``clk``
     - 400 ps
     - 30 ps
   * - slice outputs
     - ``clk``
     - 400 ps
     - 0

Every slice port is registered on both sides, and the wire between them lies
in the spine, outside the slice. A path from a top register to a slice port
register spends the outside share on the top register's clock-to-output, the
repeated spine wire up to the slice edge, and the difference between the
top's and the slice's clock insertion. Inside the slice the port register
stands in the spine-edge band next to its pin, so it needs little more than a
buffer and its setup. We give 400 ps, 58% of the period, to the outside and
keep 290 ps inside, for inputs and outputs alike. The 30 ps minimum on inputs
stands for the clock-to-output of the top's register, which is always on the
top's side of the path. The top's own hold timing of these paths checks it.

Clock trees
-----------

The slices build their own trees. The top balances its port registers to the
slice's insertion delay, which the slice's timing views give. The ``axi_clk``
tree is built to the mean insertion delay of ``clk`` at the top's crossing
registers, within 30 ps.


Floorplan
=========

::

                north: s_axi_*, axi_clk, axi_rst_n (north channel)
       +------------------+----+------------------+
       |   u_slice_0 NW   | ch |   u_slice_1 NE   |   R0, ports on south edge
       +------------------+----+------------------+
   W   |   spine: input split, retiming, tables   |
       |   and queues, descriptors, registers     |
       +------------------+----+------------------+
       |   u_slice_2 SW   | ch |   u_slice_3 SE   |   MX, ports on north edge
       +------------------+----+------------------+
                south: scan_* (south channel)

The four slices sit two by two, mirrored about the east-west spine. The north
slices are placed R0 and the south slices MX, so every slice has its ports on
its spine edge. The channels between the west and east slices are 10 um wide,
at most 12 um.

- The memory-side streams leave the west edge within the spine band, on the
  horizontal layers M2, M4 and M6. ``clk`` and ``rst_n`` enter on the west edge
  at the spine's centre.
- AXI4-Lite, ``axi_clk`` and ``axi_rst_n`` enter on the north edge and reach
  the spine through the north channel (108 pins).
- Scan enters and leaves on the south edge through the south channel (321
  pins). The channel holds about 640 vertical tracks on M3, M5 and M7, and
  M7 over the south slices is free to the top if it does not suffice.
- The top's four macros sit in the spine. The table and queue of
  ``u_descriptor_0`` stand against the north slices and those of
  ``u_descriptor_1`` against the south slices, next to the slices they
  serve.

Slice outline
-------------

The slice core is sized for 56% utilization, counting standard cells and
macros, at a width to height ratio of 1:1.2. The first estimate gives:

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - at RTL freeze
   * - standard-cell area
     - 11,500 um2
     - 14,157 um2
   * - macro area (32 x 8.36 x 33.6 um)
     - 8,989 um2
     - 8,989 um2
   * - core area at 56%
     - 36,590 um2
     - 41,478 um2 (55.8% on whole rows and sites)
   * - core, width x height at 1:1.2
     - 174.6 x 209.5 um, planned as 175 x 210 um
     - 185.76 x 223.29 um
   * - die, with the 1.08 um margin
     - \-
     - 187.920 x 225.536 um

The right-hand column holds the synthesized netlist of the frozen RTL
(run slice-route-8). The flow derives the outline from the synthesized area
at every run, so an RTL change after freeze shows up as a new outline.

A ``fakeregfile_128x64`` is 8.36 x 33.6 um with all its pins on one long
edge, so 32 of them need 1,075 um of pin edge, and the slice's edges could hold
only about 16 facing the logic. The macros therefore stand in interior
columns of four. The columns are placed back to back in pairs, so each pair
is 16.7 um wide with both pin edges facing a logic channel, and the four
pairs take 67 um of the slice's width. Each bank's two macros share a
column.

A macro blocks M1 to M4, so over a pair of columns the only east-west layer
is M6, of which the slice keeps two tracks in three. Abutted, the columns
(134.4 um tall) left the channels' logic too few east-west tracks across the
pairs, and the global route overflowed there (runs slice-route-8 and
slice-place-4). The macros of a column therefore stand 4.32 um (16 rows)
apart. The gaps hold no rows, so each pair has three passages for M2 and M4
wires, and a column is 147.36 um tall. The band along the spine edge is
75.9 um high, and the ports and the input pipeline take it. The crossbar
and the write registers sit in the channels between the macro columns, and
the drain runs from the channels back to the output pins on the spine edge.

The slice has 2,339 ports, all on its spine edge on the vertical layers M3
and M5. Over 175 um that is 13.4 pins per um, against 48 tracks per um on the
two layers.

The slice routes M1 to M6, but the accelerator's inter-stack fabric crosses
the unit on M6, so the slice leaves one M6 track in three free, as routing
blockage, and the top owns those tracks. The top crosses the slices only on
them and on M7.

Spine and die
-------------

The spine's height is set by routing, not by cells. 8,487 memory-side
signals cross its west end:

.. list-table::
   :header-rows: 1

   * - stream
     - signals
   * - read: data 4,096, mask 64, valid, ready, last
     - 4,163
   * - write, per slice: data 1,024, address 38, mask 16, valid, last
     - 4 x 1,080 = 4,320
   * - write ready, one per slice
     - 4
   * - total
     - 8,487

The horizontal layers M2, M4 and M6, at pitches of 36, 48 and 64 nm, give 64
tracks per um. After the M2 rails, the cells' pin access on M2 and the M6
straps we count about 42 per um for these signals. At 85% fill that needs
8,487 / (42 x 0.85) = 238 um, so the spine starts at 240 um, and the first
global route of the top sets its final height. The M6 straps stay narrow in
the spine's west band.

The die is then 2 x 175 + 10 = 360 um wide and 2 x 210 + 240 = 660 um high,
about 360 x 660 um, by the first estimate. The first global routes of the
placed top overflowed beside the west corners of the slices with a 240 um
spine, and the floorplan settled at a spine of 370 um. With the frozen slice
outline the top's die is 385.884 x 821.340 um: two slices and the 10 um
channel (about 10 um) across, and two slices and the spine, rounded to whole row pairs,
from south to north.


Power grid
==========

- Each slice has M1/M2 rails, M5 vertical and M6 horizontal straps clear of
  the top's M6 tracks, and M5 straps over its macros' M4 supply pins. Its
  supply pins are on M6 across its whole area.
- Where a slice's row stops at a macro's halo, its rails are fed from one
  side only. Each such rail end whose nearest M5 strap of a rail's net lies
  more than 1 um away gets an M5 strap of that net just inside it, with the
  same via stack to the rails. These straps are drawn after the clock tree,
  so that they do not change placement.
- The top has M1/M2 rails and M5/M6 straps in the spine, M7 straps down to
  the slices' M6 pins and to the spine grid, and wide M8 horizontal and M9
  vertical straps over the whole die. The M7 straps run from die edge to die
  edge.
- The slice's layout view gives each M6 supply pin as abutting rectangles,
  one around each V5 cut on the strap, from the midpoint to the previous cut
  to the midpoint to the next. Their union is the strap; each rectangle's
  centre is a point where the slice's M5 grid draws current from it. A drop
  analysis at the top that draws a block's current from the centre of each
  pin rectangle then draws it where the slice does, and not from the middle
  of each 186 um strap, 5 um of one-track M6 away from the nearest M7 strap.
- The spine's first 42 um, where the memory-side port registers stand, has
  every pair of M5 straps like the rest of the spine: those registers draw
  about as much current per area as a slice.
- Via arrays between M6 and M7 and between M8 and M9 are given a cut pitch,
  because the generator's default arrays break ASAP7's via spacing there.

Bumps
-----

The bumps stand on one 50 um grid over the die, and the rail alternates by
column:

.. list-table::
   :header-rows: 1

   * - rail
     - columns
     - rows
     - on the 385.9 x 821.3 um die
   * - VDD
     - x = 17.95 + 100n um
     - y = 25 + 50m um
     - 4 columns x 16 rows = 64 bumps
   * - VSS
     - x = 67.95 + 100n um
     - y = 25 + 50m um
     - 4 columns x 16 rows = 64 bumps

The columns are centred on the die in x. Each bump is a 20 um square, so each
column holds one rail. Five M9 vertical straps of that rail, 1.6 um wide at a
4 um pitch, run unbroken under each column, and the M8 horizontal straps
alternate VDD and VSS every 2.5 um, spreading each column's current over the
100 um to the next column of the same rail. Sign-off feeds each rail at its
five M9 straps under each of its bumps, at points every 4 um along each strap
from 8 um below the bump's centre to 8 um above it, as the 20 um pad feeds
them (the generated bump list of the top's sign-off configuration).

IR drop and macro power
=======================

The limit is a static drop of 3% per rail at 1.25 times the power of the
all-survive workload spread evenly over the buckets. Sign-off computes at 1.0
times, and the drops of the two levels add, so their shares must add to
3% / 1.25 = 2.4%:

- 0.5% for a slice, which is fed over M6 pins across its whole area and so
  has short paths of its own,
- 1.9% for the top, fed from the bumps.

Each rail has half the bumps of the 50 um grid, and a point of the die lies
up to 50 um from the nearest column of each rail (68 um at the west and east
edges), so the top's 1.9% is shown by sign-off with the real bumps as sources,
per rail.

Macro power for that workload:

- Every bank writes one of its macros and reads the other in nearly every
  cycle, so no slice macro is deselected and each counts at 1.8 mW, which is
  32 x 1.8 = 57.6 mW per slice.
- Each top macro counts at 0.8 mW, 3.2 mW for the four.

The kit's macro Liberty also states internal power on the clock pins, about
3.9 mW per running clock pin at 1.45 GHz, which sign-off would add on top of
these figures. The flow therefore gives sign-off a run-time copy of each
macro's Liberty without internal power or leakage, and the figures above are
the whole macro power. They are estimates, since the SRAM models have no power
of their own.

Power results use the typical corner and three testbench runs: full load
from the workload run (all four slices, all survive, buckets evenly spread),
partial from the partial run (one slice busy, three disabled) and idle from
the idle run (clocks running, no beats). Idle must stay
at or below 15% and partial at or below 38% of full-load standard-cell power.
The ratios count standard-cell power only, so the fixed macro figures do not
enter them.
