slice-signoff-3: whole sign-off of the slice of slice-route-14
==============================================================

``signoff run signoff/scu_slice.toml -j 6 --record`` on commit e2f7a6e, with
the final database, GDS and netlists of slice-route-14 (RTL of f1fe668,
floorplan with gaps between the macros). The run took 65 minutes, 62 of
them in the single-threaded timing audits of the clocks check, beside the
top's flow and the project's target checks. Its figures are the slice's
rows of ``runs/signoff.csv``.

.. image:: slice-route-14.png

Verdict: ``SIGNOFF FAIL scu_slice (not signed off): 25 passed; failed:
clocks; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record``.

The clocks check passed all ten of its own items and failed only on its row
in ``signoff/pending``, which this run showed to be stale ("nothing fails
under the pending row scu_slice:clocks: remove the row"); the row is
removed. The one open check is the static IR drop.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, structure, grid, crossings, lvs,
       equiv, parasitics, electrical, corners, slack, macros, power, bench,
       coverage, rtl, routing, gatesim, drc, mutants, sdc, constrained,
       exceptions
     - pass
   * - slack
     - setup +17.8 ps at SS (``u_crossbar/pending[7]`` into a crossbar clock
       gate's enable), +79.8 ps at TT; hold +2.4 ps at FF (a bank's read
       address register into its macro), +6.3 ps at TT, +10.8 ps at SS
   * - electrical
     - no pin over its slew or load limit at any corner (worst slew 310.4 ps
       at SS against 320 ps, on a hold cell in front of bank 14); every port
       meets a buffer
   * - clocks
     - port skew 10.9 ps at SS, 11.9 ps at TT, 13.5 ps at FF against 34.5
       ps, 0 of 2,278 port registers over; clock slew 35.5 ps at TT against
       60 ps; failed only on the stale pending row
   * - routing, lvs, drc
     - 0 opens, shorts or rule violations of 107,199 signal nets, nothing
       above M6; the GDS equals the database; the deck's 258 rules in the 88
       windows drawn find nothing that is judged
   * - coverage, mutants
     - lines 99.6% (716 of 719), branches 99.5% (213 of 214); mutants 28 of
       30 and control 19 of 20
   * - ir
     - 0.68% on VDD (4.76 mV at a clock buffer at 82.3, 188.7 um) and 0.72%
       on VSS (5.03 mV beside a hold cell at the foot of bank 12's macros)
       against the slice's 0.5%; open, listed in ``signoff/pending``

Figures from ``report.json``: 80,043 logic cells at synthesis, cell area
18,282 um2, die 187.92 x 225.54 um, wire length 1.32 m, power 121.1 mW,
115,526 timed endpoints, 2 exceptions with no endpoint excepted.

Against slice-signoff-2 (the slice with abutted macro columns), setup went
from -330.0 ps to +17.8 ps, hold from -11.9 ps to +2.4 ps, the router's 1,789
markers and 379 shorts to none, 1,172 slew violations to none, port skew from
39.2 ps to 10.9 ps, and IR drop from 0.73% and 0.97% to 0.68% and 0.72%.
