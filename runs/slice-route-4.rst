slice-route-4: delay cells for hold, M6 counted in placement
============================================================

Run with ``make route-slice SLICE_ALLOW_CONGESTION=1``, 8 threads, with the
three changes that slice-route-3 led to: HB delay cells for hold repair, a
5 ps hold margin, and placement that counts M6 as the route stage does. Make
placed and stitched the slice again for the last of these. The ECO stage was
then run on the routed database.

.. image:: slice-route-4.png

The router's violations (red) against the macros (blue). Besides the crowded
central channel, lines of violations now run along five of the eight macro
pin edges.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-3
     - slice-route-4
   * - setup WNS after placement (ps)
     - 10.5
     - 4.9
   * - hold buffers after the tree
     - 15,222
     - 6,321
   * - cells after the tree and its repair
     - 111,783
     - 101,776
   * - gcell edges short, first global route
     - 3
     - 0
   * - gcell edges short after the repair at global route
     - 46
     - 12
   * - setup WNS / TNS on global routes (ps)
     - -787.5 / -579,078
     - -709.8 / -646,671
   * - router violations left
     - 20,993
     - 19,537
   * - routed setup WNS / TNS, extracted (ps)
     - -383.5 / -334,583
     - -290.6 / -183,025
   * - routed hold WNS / TNS, extracted (ps)
     - -33.8 / -91.8
     - -29.0 / -1,291

The delay cells and the lower margin cut the hold buffers after the tree by
58%, and the first global route had no gcell edge short of tracks. The
router still stopped after four rounds.

About 4,600 of the violations lie along the macros' pin edges, between the
wires into the macro pins (``rdata_out`` and the like) and the macros' own M4
supply bars, for example::

    violation type: Metal Spacing
        srcs: net:_16848_ net:VDD
        bbox = (15.4920, 85.7040) - (15.5280, 85.7280) on Layer M4

The placement of slice-route-1 and slice-route-2 had none of these. Its
floorplan came from an earlier netlist, and every macro pair there stood
0.270 um past a step of 0.432 um (the step after which the site, M3 and M5
track grids repeat). In this floorplan the pairs stood at four other offsets,
and five of the eight pin edges show the fault. The floorplan now places each
pair at the offset that routed clean.

The ECO round on this database repaired setup to -134.5 ps (only the port
register clock gate left below -30 ps) and hold to +7.5 ps, with 1,923
buffers and 2,331 hold cells added and 5,094 cells resized. The router then
started again from 84,090 violations, since that many changes touch most of
the routed nets in the crowded areas, and was at 30,317 after eight rounds
when it was stopped.

Not checked: final stage and sign-off on this database.
