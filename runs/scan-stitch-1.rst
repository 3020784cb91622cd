scan-stitch-1: chains by location at both levels
================================================

Run with ``make stitch-slice stitch-top THREADS=2`` on the placed databases
of both levels, then ``make scan-sim-slice scan-sim-bad-slice scan-sim-top``.

The stitch stage cuts each clock domain into stripes of equal flop count and
runs each chain up the west half of its stripe and back down the east half, so
that both ends lie at the south edge. The slice has 24,974 scan flops on 32
chains of 780 or 781, all on ``clk``. The top had no scan stage ahead of
placement, so its 40,286 flops were swapped to SDFH in the stitch stage and
legalized there. Its 216 register-block flops on ``axi_clk`` take one chain
(bit 156) and the 40,070 ``clk`` flops take the other 31, at 1,292 or 1,293.
The top's four reset synchronizer flops stay off the chains.

The first stitch of the slice lost 24.5 ps of setup. The worst path started at
``u_crossbar/head_select[3]`` (a register at the head of the crossbar's select
tree), whose QN went from 1.4 to 9.4 fF because the chain hop to its next flop
is 43 um. 32 of the slice's hops are over 20 um, where a chain crosses a macro
column. The stage now runs setup repair after ``repair_design``, with the
level's own cells and without buffer removal. A first try that let the repair
take SLVT cells, as placement's repair does, removed 2,644 buffers and added
1,917, and raised the slice's SLVT count from 10,827 to 13,282. The run kept
here ends with 10,583 SLVT cells.

.. list-table::
   :header-rows: 1

   * - figure
     - slice placed
     - slice stitched
     - slice repaired
     - top placed
     - top stitched
     - top repaired
   * - setup WNS (ps)
     - 10.5
     - -14.0
     - 16.7
     - 30.6
     - -3.8
     - 42.5
   * - setup TNS (ps)
     - 0.0
     - -70.8
     - 0.0
     - 0.0
     - -3.8
     - 0.0
   * - hold WNS, ideal clocks (ps)
     - 23.0
     - \-
     - 19.8
     - -12.3
     - \-
     - -7.7
   * - cells
     - 92,551
     - \-
     - 92,412
     - 120,701
     - \-
     - 118,008

Both levels were timed with the functional SDC at placement parasitics. From
``stitch.rpt``::

    domain clk: 24974 flops, 32 chains, lengths 780 to 781
    clock gates and scan flops on scan_en 27840, through 1377 buffers and inverters, widest net 65 pins
    tie cells removed 881, port buffers added 0

    domain axi_clk: 216 flops, 1 chains, lengths 216 to 216
    domain clk: 40070 flops, 31 chains, lengths 1292 to 1293
    clock gates and scan flops on scan_en 44703, through 1107 buffers and inverters, widest net 70 pins
    tie cells removed 4405, port buffers added 0

The top's tie cells were mostly the clock gates' own SE ties, since the top's
gates had not been moved onto ``scan_en`` before. The chain wires add up to
36.8 mm in the slice (median hop 1.3 um) and 66.8 mm in the top. The port
wires are long: 4.1 mm in the slice (up to 152 um) and 22.5 mm in the top (up
to 529 um). The slice's scan pins were placed before they had loads and stand
in three clusters along the south edge, and the top's stand in the south
channel.

Each stage took under 30 s at two threads. The shift simulation passed at
both levels: 32 chains in 845 cycles in the slice (17 s), and 160 chains in
1,357 cycles at the top with the four slices' stitched netlists (13 s, 1.7 GB).
With chain 5 of the slice one flop short, the simulation failed on that chain
alone (33 of 66 compared edges). A chain check with a 700-flop limit stopped
the stage with 32 errors, as it must.

Not checked: shift timing at 10 ns (the shift SDC) and hold with propagated
clocks, which belong to the clock tree stage. The picture shows the slice
(left) and the top (right), macros in grey, one colour a chain.

.. image:: scan-stitch-1.png
