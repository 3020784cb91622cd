===========
Plan review
===========

The plan was reviewed by readers who had no part in it, working concrete
cases through it and reporting only faults they could show. The plan in
Tamarisk-SCU specification carries the fixes below. Rows S1 and S2 come from
a second review of the changed plan. The covering runs are testbench runs
(by their test name) and flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - The beat queue stood at stage 0, while stages 1 to 3 never stall. When
       stage 4 holds beat A for a flip into a buffer that is still draining,
       beats B, C and D in stages 1 to 3 move on, and B overwrites A.
     - serious
     - ``scu_beat_queue`` sits between the ranker and the fill pointer, its
       head register feeds stage 4, each pop returns a credit, and its depth
       covers the whole credit round trip (``BEAT_QUEUE_DEPTH`` = 10).
     - backpressure: ``mem_wr_ready`` held low long enough to force holds at
       stage 4, every element checked against the model
   * - R2
     - One busy bucket could not alternate its buffers at one beat per
       cycle. A buffer was free only when its drain had ended, so the flip
       back waited about 4 cycles in every 8 beats (667 beats per 1000
       cycles), and beats took more than 10 cycles to their SRAM write.
     - serious
     - A row is reported when it closes at stage 4. A buffer is free again
       when its drain starts, and a write into a draining buffer waits at
       stage 7 until the drain has read that word.
     - single_bucket: at least 990 beats per 1000 cycles, and the latency
       bound checked for every row
   * - R3
     - After a flush, the first beats of the next pass wrote into a row that
       had not drained, since without a flip nothing held them. Elements
       were lost and repeated.
     - serious
     - Each buffer is free, filling or full. A flush closes every partial
       buffer, and a bucket's next element needs a free buffer.
     - flush_next: FLUSH in mid-pass and START at once, with the write
       streams held not-ready across the flush
   * - R4
     - A synchronous reset never reached a slice whose root clock gate was
       closed. ``rst_n`` alone, with a slice idle, left that slice's
       pointers and counters from the aborted pass.
     - serious
     - Every explicit gate is forced open while its domain's synchronized
       reset is asserted, by its enable register or, at the top, by a
       registered copy of the reset next to the gate. The minimum reset
       length covers the synchronizer, the two reset registers on the way
       into a slice and one gated edge.
     - resets: ``rst_n`` alone while a slice is disabled and gated in
       mid-pass, then the first register access and a new pass checked
   * - R5
     - A register-domain reset alone changed the slices' key range, digit
       offset and enables in mid-pass. During a core reset alone the register
       bus still took table writes.
     - serious
     - The configuration is copied into core registers at START, and read
       beats are taken only while a pass runs. Each domain sees the other's
       reset, and the register bus answers core-side accesses with SLVERR
       during a core reset.
     - resets: each reset alone in mid-traffic, an access in the first
       cycle after each reset ends, and table reads and writes and START
       and FLUSH writes met by each reset in every cycle of their transfer
   * - R6
     - With ``BANKS`` at 8 or 4 a slice writes 8 or 4 survivors per cycle, so
       an all-survive stream runs at a half or a quarter of the rate and 990
       beats per 1000 cycles cannot be met.
     - serious
     - ``BANKS`` stays 16 unless the trial synthesis shows a lower value
       nearer 70,000 cells. The goal then becomes 990 x ``BANKS`` / 16 and the
       change is reviewed again.
     - trial-synthesis cell counts for ``BANKS`` = 16, 8 and 4, in runs/
   * - R7
     - 32 macros of 8.36 x 33.6 um with their pins on one long edge need
       1,075 um of pin edge, and the slice's edges hold about 16 of them
       facing the logic.
     - serious
     - Macros in interior columns of four, back to back in pairs, each pin
       edge facing a logic channel. Ports and input pipeline in the band
       along the spine edge. The outline is recomputed from the trial
       synthesis.
     - first placed slice with the floorplan check and the layout picture,
       in runs/
   * - R8
     - Macro power was set at 0.95 mW from a split of read, write and
       deselected cycles that the bank map does not produce, and the kit
       Liberty's clock-pin internal power (about 3.9 mW per pin) would have
       been counted on top of it.
     - serious
     - 1.8 mW per slice macro and 0.8 mW per top macro. Sign-off reads
       run-time copies of the macro Liberty without internal power.
     - first top grid run with the bumps and the first power run of the
       slice: macro power of 57.6 mW per slice and 3.2 mW at the top
   * - R9
     - With bank = p[3:0], a beat with one survivor in each bucket and the
       pointers equal put all 16 survivors on one bank, 16 cycles a beat.
     - minor
     - Bank = (p[3:0] + bucket) mod 16, and the drain rotates each word back
       by the bucket.
     - one_per_bucket: at least 990 beats per 1000 cycles
   * - R10
     - A spine of 200 um gives about 8,400 east-west tracks for the 8,487
       memory-side signals, once the rails and straps are counted.
     - minor
     - The spine starts at 240 um and the first global route of the top sets
       it. M6 straps stay narrow in the spine's west band.
     - first top global route with its congestion map, in runs/
   * - R11
     - The cells limits (140,000 for a slice, 70,000 for the top) put
       sign-off's size bar at 1.5 times those, far above the about 110,000
       cells that the machine signs off in one level.
     - minor
     - Not changed. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The machine's
       capacity is held by the trial-synthesis rule on ``BANKS``.
     - trial-synthesis cell counts in runs/
   * - R12
     - On a 50 um checkerboard of bumps every column holds both rails, so a
       continuous M9 strap under a VDD bump runs under the VSS bump 50 um
       away and shorts. Each rail also gets only half the bumps, which
       strains the top's IR share.
     - serious
     - Each M9 strap runs under bumps of its own rail only, with the
       arrangement of S1. The IR shares are 0.5% for a slice and 1.9% for
       the top, 2.4% together at 1.0 times the power, since a slice is fed
       over M6 pins across its whole area.
     - first top grid run with the bumps as sources: IR per rail, and
       routing and LVS free of shorts on M8 and M9
   * - S1
     - The fix of R12 gave each rail its own 50 um grid, the two offset by
       25 um. Bumps then stand 35.4 um apart, against the required 50 um
       pitch, and their count doubles.
     - serious
     - One 50 um grid for both rails, the rail alternating by column, with
       each rail's M9 straps unbroken under its own columns and M8 straps
       alternating rails (Tamarisk-SCU specification, section Bumps). Each
       rail has about half the bumps, so the top's 1.9% must be shown with
       the real bumps.
     - first top grid run with the bumps as sources: IR per rail, and
       routing and LVS free of shorts on M8 and M9
   * - S2
     - Nothing marked padding lanes, so the padding of a short read beat was
       written out as survivors. A register FLUSH also had no way to reach
       the slices.
     - serious
     - ``mem_rd_mask[63:0]`` at the top and ``in_mask[15:0]`` at the slice,
       which the predicate ANDs in. A flush is a beat with last = 1 and an
       empty mask.
     - skewed (random masks) and flush_next
