top-route-3: both levels rebuilt from an empty build folder
============================================================

``make final-top BUILD=<empty folder>`` on commit c573fb9's flow with the
slice's defaults of commit 81a123d (the route is handed on with its
overflow, and the final stage writes its outputs whatever the router left).
Make ran every stage of both levels in order, the slice on 4 threads (it
inherits the top's thread count in this call) and the top on 4. It took
about 50 minutes, most of them in the slice's detailed route.

.. image:: top-route-3.png

The slice came out exactly as in slice-route-6 (2,536 router violations,
setup -416.2 ps, hold +6.7 ps, 106,288 cells), so the slice's stages repeat
from committed files. The top ran with the west band's thinned grid for the
first time through routing.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - global-route overflow (edges)
     - 1,289
     - 5,505 (one or two tracks each, on M2, M4 and M6)
   * - router violations
     - 0
     - 0
   * - setup WNS, SS, after the ECO (ps)
     - -144.9
     - -81.0 (1,576 endpoints)
   * - setup WNS, FF (ps)
     - 97.6
     - 134.3
   * - hold WNS, SS / FF (ps)
     - 10.9 / 2.4
     - 23.9 / 8.2
   * - axi_clk against clk at the crossing registers (ps)
     - +11.3
     - +2.9
   * - cells after the tree and repair
     - 136,072
     - 138,300 (23,918 hold delay cells)

The final database holds 3,935,001 filler cells. A whole sign-off run on the
filled DEF was killed for memory (25 GB in one process, top-signoff-1), so
the top's sign-off runs read the layout before fill. No sign-off run has yet
read this database.
