slice-route-6: no repair on global routes, first clean route
============================================================

Run with ``make -o build/scu_slice/stitch/scu_slice.odb final-slice
SLICE_ALLOW_CONGESTION=1 SLICE_REQUIRE_CLEAN=0``, 4 threads, on the stitched
database of slice-route-5, with the repair on global routes taken out and the
ECO's hold margin set to 0. A first try with ``SLICE_ALLOW_CONGESTION=0``
stopped at the global route with 30 gcell edges short; the second global
route of the same database, with the flag set, reported none short.

.. image:: slice-route-6.png

The final layout with fill, routing layers hidden: four macro column pairs
against the north edge and the port band along the south (spine) edge.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-5
     - slice-route-6
   * - cells added on global routes
     - about 4,000 buffers, 12,000 resized
     - none
   * - router violations after the route stage
     - 2,358
     - 0
   * - routed setup WNS / TNS, extracted (ps)
     - -465.7 / -289,056
     - -402.6 / -367,168
   * - routed hold WNS / TNS, extracted (ps)
     - -2.1 / -3.0
     - -33.8 / -445.8
   * - slew and load violations after the route
     - 356
     - 1,247
   * - ECO: nets touched
     - 5,543
     - 4,573
   * - router violations after the ECO / after fill
     - 3,401 / 3,365
     - 2,614 / 2,536
   * - setup WNS after the ECO (ps)
     - -552.6
     - -416.2
   * - hold WNS after the ECO (ps)
     - 5.4
     - 6.7

The router closed in 28 minutes at 4 threads (0 violations), the first clean
route of the slice. Its database and SPEF were kept apart from the build
before the ECO ran. The ECO round then fixed hold and 1,048 slew and load
violations, but even without a margin the hold repair added 2,079 cells
(it pads ends that meet hold narrowly), and its router stopped at 2,614
violations. The final database of this run therefore is not clean.

Clock insertion delay in the views written from this final database: 428.7
ps slow, 323.1 ps typical, 263.5 ps fast. Final figures: 106,288 cells,
25,051 buffers and inverters, SLVT 14.1%, 66.9% utilization without fill.

Open after this run:

* The ECO has to keep the routed database clean: either a round whose route
  ends with more violations than it started from is dropped, or hold is
  repaired with a margin just under 0 so that no met end is padded.
* Setup misses by about 400 ps on extracted wires, all on the crossbar grant
  paths (``u_crossbar/head_select`` and ``head_entry`` to ``grant_data``),
  which met at placement.

Not checked: sign-off on this database (slice-route-5's partial sign-off is
the latest).
