top-signoff-1: first whole sign-off runs of the top
====================================================

Two runs of ``signoff run`` on the top's configuration, ``-j 4``, on copies
of the layout of top-route-2 and its synthesized netlist, with the slice's
views and GDS of slice-route-6 and the slice's report of slice-signoff-1.

- The first, on the filled final DEF (3.96 million filler cells), passed
  lock, size, design, equiv, rtl, bench and coverage and was then killed by
  the kernel for memory (25 GB in the sign-off process itself) while the
  flow and a CI rehearsal ran beside it. Its structure check found 28
  constant address bits and 4 unread address bits, since listed with their
  reasons.
- The second read the ECO stage's DEF, the same layout before fill, with a
  GDS merged from it. It was still running when this record was written and
  ended with the session, so the checks below are the ones it had judged.

.. image:: top-route-2.png

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, grid, equiv, rtl, bench, parasitics,
       corners, coverage, power
     - pass (equiv and rtl with scan_en = 0; power from the workload run
       without cell delays, the slices counted by their views only)
   * - structure
     - pass with the 32 listed ports
   * - crossings
     - fail: rst_n and axi_rst_n into their synchronizers and scan_in into
       the slices unlisted; since listed (reset in func mode, scan_in static)
   * - electrical
     - fail: 28 ports meet logic with no buffer between (rst_n, axi_rst_n,
       some mem_rd_mask and s_axi address bits)
   * - slack
     - fail: setup -140.8 ps at SS, mem_wr_ready[2] into the drain retime's
       read slot, 774 of 89,629 endpoints; scan_out[156] output -41 ps;
       min_period on each slice's clock pin -416 ps at SS, -213 ps at TT,
       -110 ps at FF, which the slice's view carries from the slice's own
       setup miss; hold passes
   * - mutants, gatesim, clocks, routing, drc, lvs, ir, exceptions, levels
     - not judged before the session ended

The second run's bench and coverage used the bench before commit cdb71af;
the committed bench passes with 26 of 30 and 20 of 20 mutants caught in the
CI rehearsal. Not run: a whole top run on top-route-3's layout, which has
the committed grid and the better setup figure.
