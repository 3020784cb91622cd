slice-route-2: M6 counted at its free share
==========================================

Run with ``make route-slice SLICE_ALLOW_CONGESTION=1`` on the same placed
database as slice-route-1, 6 threads, with the global router's M6 capacity
cut by 35%. The final stage, the GDS merge and the timing views were then run
on this routed database in a scratch folder (the ECO stage was started and
stopped, see below).

.. image:: slice-route-2.png

The router's violations (red) against the macros (blue). They gather in the
central channel between the second and third macro column pairs, from the
foot of the columns up to about y = 140 um, and over the two central pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-1
     - slice-route-2
   * - global route M6 capacity (tracks)
     - 676,404
     - 369,170
   * - gcell edges short after the first global route
     - 20
     - 8
   * - setup WNS / TNS on global routes (ps)
     - -413.9 / -240,553
     - -537.2 / -482,826
   * - router violations left
     - 10,311
     - 8,735
   * - routed setup WNS / TNS, extracted (ps)
     - not extracted
     - -381.2 / -357,369
   * - routed hold WNS, extracted (ps)
     - not extracted
     - -2.3

The router again stopped itself (``the count falls too slowly to reach 0
(10763 to 9927 in 16 passes)``), naming more room at the crowded places as
the cure. The global router's own estimate agrees: a third of the die asks
for more wire than detailed routing can lay, up to 149% next to the central
columns, and the same placement with the core at 50% utilization instead of
56% still reads 27% of the die and 145% at the same place. The crowding comes
from where the wires meet, not from how full the rows are (the central
channel holds cells at 41% of its area, the south band at 67%).

The timing on global routes follows from the detours around that crowding.
On the worst path of the placement, nets of 54.7, 45.0 and 25.2 um in
half-perimeter were routed at 244, 144 and 135 um. The worst routed path runs
from a crossbar head select register through ten buffer stages of its fanout
tree and a grant mux into ``u_crossbar/grant_data``, and ends on a wire of
40 fF at a slew of 521 ps.

The final stage on this database (fill, checks, outputs) gave 8,712 router
violations by the checker, 110,372 cells of which 38,266 buffers and
inverters, SLVT at 19.0% of cells, and 68.4% utilization with fill left out.
The merged GDS and the LEF and Liberty views were written from it without
error. Slice clock insertion delay in the views: 425.6 ps slow, 327.3 ps
typical, 271.4 ps fast.

An ECO round on the routed database (repair on extracted parasitics, then
the router) brought setup WNS from -387.5 to -196.4 ps with 2,727 buffers and
4,802 resized cells, but the router started from 76,156 violations, because
legalization had moved cells under routed nets. It was stopped, and the ECO
stage now locks every cell that the repair left unchanged before legalizing.

Not checked: sign-off, since no database of this run was clean.
