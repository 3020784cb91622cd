top-route-1: west end of the spine, clock tree and first routed top
=====================================================================

`make route-top`, then the ECO and final stages, at 4 threads, with the slice
abstract of the placed slice (no insertion delay in its model). The flow
was an earlier state of the one committed in c573fb9.

.. image:: top-route-1.png

The picture shows the placement density of the routed top: the port
registers and the drain storage of the west slices fill the west end of the
spine, and the middle of the spine holds the mid-spine stages.

Overflow at the west end
------------------------

The 96 overflowed gcell edges of top-place-2 came back as 176 with the
current RTL, all horizontal. We followed them to four causes.

- The spine macros stand under the south slices' stream pins. About 340 of
  those wires pass between the east macro and the slice edge on their way
  west, and the 4 um passage held 126 tracks. The gap is now 10 um.
- 101 of the remaining 135 edges lay in one gcell column at x = 16 um, the
  east edge of the port registers. The M5 strap there drops a via stack from
  M2 to M5 on every rail, which closes M3 and M4 tracks across the spine, and
  the column had 18 tracks where its neighbours had 22 to 26. The first 42 um
  of the spine now get no M5 straps, and their rails are fed from the first
  strap east of them.
- The scan flops were swapped in after placement. An SDFH covers most M2
  tracks over its width, and the west end overflowed by 9,000 once they were
  in place. The flops now take their scan twins before placement, and the
  port registers fill a fifth of their rows instead of 35%.
- Every memory-side input needs about 75 ps of hold padding at the slow
  corner, because its budget counts from the early clock at a reference
  register against the late clock at the port register, with no common path
  to credit (5% of a 450 ps tree on each side). That is two delay cells an
  input, next to the port registers. Hold repair may now take the kit's
  delay cells (HB1 to HB4), which halved the cell count against BUFx2.

With all four in place the spine had to grow from 300 to 370 um.

.. list-table::
   :header-rows: 1

   * - step
     - overflow (tracks)
   * - current RTL, spine 300 um, macro gap 4 um
     - 176 at placement
   * - macro gap 10 um
     - 135
   * - no M5 straps in the first 26 um
     - 23
   * - scan flops placed as such, edge fill 0.2
     - 8,924
   * - spine 330 um
     - 0 at placement, 3,971 after stitching
   * - spine 350 um
     - 285 at placement, 770 after the tree and hold repair
   * - spine 370 um
     - 70 at placement (see top-route-2)

Two ideas did not hold. Packing each write-stream bit's storage and read mux
beside its port register raised the overflow to 90,000 and more, because the
storage of one slice then filled the west 90 um at half density. A west edge
weighted towards the west slices moved the overflow into the middle of the
spine (1,771 at placement).

Clock tree
----------

The tree builder put the spine macros and the slices on a tree of their own,
which clocked the descriptor registers next to the tables 140 ps late and the
slices up to 85 ps late. Their clock pins now come off before the tree and
each gets a buffer of its own, tapped from the branch that serves the
registers next to it. axi_clk, with 218 registers, came 200 to 250 ps before
clk at the crossing registers, and a chain of buffers after its port now
delays it to the mean arrival of clk there.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - routed
   * - setup WNS / TNS, slow (ps)
     - +2.9 / 0
     - +28.5 / 0
   * - hold WNS, slow / fast (ps)
     - +10.0 / +5.6
     - +16.5 / +3.6
   * - clk skew at registers, slow (ps)
     - 44
     - 40
   * - port registers, worst off the mean (ps)
     - 19.5
     - 19.7
   * - axi_clk against clk at the crossings, slow (ps)
     - +3
     - +43
   * - router violations
     - \-
     - 0
   * - global-route overflow
     - \-
     - 850

The stage added 5,635 clock buffers and 15,474 delay cells for hold, to
124,659 cells. Detailed routing took 44 s.

Open after this run: the global route still overflowed by 850 next to the
west slices' corners of the spine, while detailed routing closed without a
violation; axi_clk came out 43 ps late once routed, because the routed clk
tree was 48 ps faster than its estimate; the routed slice's timing views were
not in yet. The final stage placed 3.7 million fillers, since the top uses
17% of its rows.
