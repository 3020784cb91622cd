slice-place-2: slice placement after the RTL timing fixes
==========================================================

Commit 543dc02, `make place-slice` with 8 threads.

.. image:: slice-place-2.png

The picture shows the four macro column pairs against the north edge, with
their pin edges facing the logic channels, and the port band along the south
(spine) edge.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-1
     - slice-place-2
   * - setup WNS (ps)
     - -62.2
     - 14.7
   * - setup TNS (ps)
     - -511.3
     - 0.0
   * - hold WNS, ideal clocks (ps)
     - 26.6
     - 23.4
   * - cells after placement
     - 93,436
     - 93,618
   * - flops
     - 24,823
     - 24,973
   * - cell area (um2)
     - 16,113
     - 16,218
   * - SLVT share of cells
     - 19.0%
     - 12.5%

The RTL changes were the write guard from drain registers, tree range
compares, one-hot crossbar queue selects, the root enable taken from port
flops, and the bucket's starting bank registered at stage 4. A simulation of
the old and new slice side by side over 12 random seeds of 60,000 cycles gave
identical outputs in every cycle. No equivalence proof was run.

The worst paths left (compactor position, fill-pointer marker, crossbar
credit) have 15 to 20 ps, with ideal clocks, so the clock tree and routing
may take some of that back. The root clock gate's enable is now an OR of
flops in front of the gate, not one flop, which is listed as open.

Early sign-off (`make early-slice`) on this placed DEF: lock and placement
(taps) passed; the constraint checks are recorded in the README.
