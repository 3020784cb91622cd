slice-signoff-2: whole sign-off of the slice of slice-route-8
=============================================================

``signoff run signoff/scu_slice.toml -j 4 --record`` on commit 1feac01, with
the final database, GDS and netlists of slice-route-8 (RTL of f1fe668). The
run took 80 minutes beside the top's flow and the function checks, in at most
17 GB. Its figures are the slice's rows of ``runs/signoff.csv``.

.. image:: slice-route-8.png

Verdict: ``SIGNOFF FAIL scu_slice (not signed off): 13 passed; failed:
gatesim, equiv, rtl, structure, crossings, power, parasitics, record; open:
routing, ir, drc, lvs, slack, clocks, electrical``.

Every check in the failed list passed all its own items and failed only on
its row in ``signoff/pending``, which slice-signoff-1 had left there
("nothing fails under the pending row ...: remove the row"). Those rows are
removed. The tie-cell fault that broke them in slice-signoff-1 is gone: the
final netlist reads, is proved equal to the RTL with ``scan_en`` at 0 (3 of
82,686 compare points on 20,000 random cycles in the rtl check), and runs the
bench at gate level.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, grid, macros, corners, coverage, bench,
       mutants, exceptions, constrained, sdc
     - pass (coverage 99.6% of lines, 99.5% of branches; mutants 28 of 30,
       control 19 of 20)
   * - gatesim, equiv, rtl, structure, crossings, power, parasitics
     - pass on their own items; failed on stale pending rows
   * - slack
     - setup -330.0 ps SS, -223.7 ps TT, -161.5 ps FF in func (1,875 of
       56,573 endpoints at SS), all from the macros' read data into
       ``u_drain/out_data``; hold -11.9 ps at FF on 71 ends
       (``u_crossbar/grant_valid`` into the row buffer's write clock
       enables) and -2.0 ps at TT on two scan inputs
   * - electrical
     - 1,172 pins over the 320 ps slew limit at SS (worst 1,054 ps at
       ``u_row_buffer/g_bank[5].write_data[26]``), 25 over their load limit
   * - clocks
     - port skew 39.2 ps at SS against 34.5 ps, on 64 of 2,277 port
       registers (the ungated input registers late against the mean)
   * - routing, lvs
     - 1,789 router markers and 379 shorts; lvs 252 shorts, all the
       router's
   * - drc
     - 115 spacing faults on M3 to M6, V4 and V5 in the 88 windows drawn
   * - ir
     - 0.73% on VDD, 0.97% on VSS (6.8 mV) against the slice's 0.5%
   * - record
     - written by this run

Figures from ``report.json``: 79,927 logic cells, 25,597 registers, cell area
18,535 um2, die 187.92 x 225.54 um, power 124.3 mW of which 58.3 mW is the
macros' and 21.8 mW the clock's, clock latency 481 ps at SS with 55.8 ps of
skew, clock slew 36.5 ps.

The hold miss at FF reads 11.7 ps worse than the flow's own extraction, which
gave -0.2 ps after the ECO: the flow's fast-corner hold is not a sign-off
figure here. Every open item stands in ``signoff/pending`` with these figures.
