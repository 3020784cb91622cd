slice-synth-1: trial synthesis and the bank count
=================================================

We synthesized the slice RTL of commit 332892f at 16, 8 and 4 banks with
`make count-slice` (LVT at the slow corner, fakeregfile_128x64 as a black
box with its Liberty, inferred clock gates, registers kept by name). The
figures count every mapped cell, macros included in the area.

.. list-table::
   :header-rows: 1

   * - BANKS
     - cells
     - flops
     - area with macros (um2)
   * - 16
     - 71,017
     - 24,823
     - 21,759
   * - 8
     - 62,123
     - 23,599
     - 20,517
   * - 4
     - 57,022
     - 22,992
     - 19,915

Sixteen banks come nearest the 70,000-cell estimate, and fewer banks save
little, because the beat queue, the stage registers and the drain do not
shrink with the bank count. BANKS stays at 16, so the throughput goal stays at
990 read beats per 1000 cycles. The count fits the sign-off tool's size on
this machine (about 110,000 cells a level).

An earlier version of the same RTL gave 97,000 cells (80,600 with inferred
gates). Element data then passed through the stage 1, 2, 4 and 5 registers.
It is now written straight into the beat-queue entry that it will occupy,
which the credits keep free, and the pipeline's cycle numbers did not change.
