top-signoff-4: whole sign-off of the top of top-route-6
=======================================================

``signoff run signoff/scu_top.toml -j 6 --record`` on commit b296cbd's
configuration (the slices' logic netlists as their model), with the final
database, GDS and netlists of top-route-6 and the slice of slice-route-14,
whose sign-off report is slice-signoff-3's. The run started at 07:00 and was
stopped for the landing after 3 hours 20 minutes, while its two
single-threaded timing audits (which feed clocks, sdc, constrained and
exceptions) were still running and power, ir, routing, lvs, macros and
levels waited behind them. No verdict line and no ``report.json`` were
written, so ``runs/signoff.csv`` has no rows of the top from it.

.. image:: top-route-6.png

Judged before the stop:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, structure, design, bench, coverage, crossings,
       equiv, rtl, grid, mutants, placement, parasitics, electrical,
       corners, gatesim, drc
     - pass
   * - bench, coverage
     - 16 of 16 items; 4 lines and branches left uncovered
   * - mutants
     - 26 of 30 caught, control 19 of 20; the survivors are the write-guard
       compare, two clock gates' wakes held on and a macro write enable held
       on, as listed in the README
   * - gatesim
     - 24 of 24 runs pass on the synthesized and the final netlist, with the
       slices simulated from their final netlists (2,737 s into the run)
   * - electrical
     - every port meets a buffer, no slew or load violation (the rows of
       top-signoff-2's failure are gone)
   * - drc
     - the deck's rules on 648 of the die's 3,237 windows find nothing that
       is judged (8,826 s into the run)
   * - slack
     - open: 41 of 42 items pass; min_period at SS on each slice's clock pin
       misses by 7.9 ps, as the slice's slow view states 697.6 ps
   * - clocks, sdc, constrained, exceptions, power, ir, routing, lvs,
       macros, levels, record
     - not judged: the run was stopped first
