slice-route-3: clock tree and route on the stitched slice
========================================================

Run with ``make route-slice SLICE_ALLOW_CONGESTION=1``, 6 threads, from the
stitch stage's database (32 chains of 780 or 781 flops), with the settings of
slice-route-2.

.. image:: slice-route-3.png

The router's violations (red) against the macros (blue). The crowded area of
slice-route-2 has spread over all four column pairs and the channels between
them.

With the chains in place, the tree and the repair after it are timed with
scan enable free, so every hop from QN to the next flop's SI is a hold check
at the fast corner. 9,649 ends missed hold before the repair, by 3.5 ps on
average and 64.6 ps at worst, and the repair added 15,222 buffers (4.8% of
cell area) to reach the 10 ps margin. Those buffers sit along the chains
across the whole die, and the router, with 14% more cells to wire than in
slice-route-2, stopped at more than twice the violations.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-2
     - slice-route-3
   * - cells after the tree and its repair
     - 103,988
     - 111,783
   * - cells added by the repair after the tree
     - 5,737
     - 15,304
   * - setup WNS / TNS on global routes (ps)
     - -537.2 / -482,826
     - -787.5 / -579,078
   * - router violations left
     - 8,735
     - 20,993
   * - routed setup WNS / TNS, extracted (ps)
     - -381.2 / -357,369
     - -383.5 / -334,583
   * - routed hold WNS / TNS, extracted (ps)
     - -2.3 / -2.3
     - -33.8 / -91.8

Three changes follow, each aimed at the cells that the router has to wire:

* Hold repair may take the library's HB delay cells, which the cell choice
  bars with the other weak drives; one of them replaces two or three buffers
  on a scan hop.
* The hold margin goes from 10 to 5 ps. The routed hold of slice-route-2 was
  within 2.3 ps of its margin, and the ECO stage repairs what the route
  leaves.
* Placement counts M6 at the same free share as the route stage, so that its
  routability model spreads the cells where M6 runs out. On the unstitched
  placement this cut the tracks that global routing loads over 115% from
  30,435 to 20,703.

Not checked: ECO, final stage and sign-off on this database.
