top-route-10: the slice's supply pins in pieces, M7 to the die edges, a nearer west band pair
=============================================================================================

``make final-top bumps-top`` in the shared build folder on commit 2211d50,
with the views of slice-route-16 rewritten by the layout view writer of commit
f35f015. Only the slice's LEF changed (each M6 supply pin as 8,951 abutting
rectangles in all, one around each V5 cut, with the same union); its slow
timing view is byte for byte the same. Every stage of the top ran from the
floorplan, with two grid changes:

- the M7 straps run from die edge to die edge (a first run, with the straps
  ending on the slices' outermost supply pin as before, ended with six M7
  "rect only" markers of the router's checker where two pin pieces met under
  a strap);
- the west band's M5 pairs start at the pair 5.7 um from the west edge
  (``TOP_WEST_BAND_FIRST = 1``), in place of the pair at 11.1 um.

Why: top-signoff-5 read 68.7 mV of drop at u_slice_0, of which about 58 mV
lay on the slice's own one-track M6 pins between the point where the
analysis drew each pin's whole current (its rectangle's centre, the middle of
the slice) and the nearest M7 strap 5 um away (``ir/VDD.current.csv``: about
1 mA on each such 4.9 um M6 segment). The spine's cells west of the first
band pair read up to 22.0 mV, fed from one side over 11 um of rail.

.. image:: top-route-10.png

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-9
     - top-route-10
   * - setup WNS on global routes, SS (ps)
     - -85.1
     - -76.4
   * - global route overflow
     - 1,493 tracks on 1,471 gcell edges, 28 short of tracks
     - 2,130 tracks on 2,108 gcell edges, 48 short of tracks
   * - setup WNS after the ECO, SS / FF (ps)
     - +0.3 / +169.9
     - +0.7 / +168.0
   * - hold WNS after the ECO, SS / FF (ps)
     - +20.4 / +3.2
     - +9.7 / +4.1
   * - router violations
     - 0
     - 0
   * - clk mean arrival at SS, skew (ps)
     - 658.8, 61.4
     - 659.7, 52.1
   * - axi_clk gap to clk's mean after the ECO (ps)
     - -5.4
     - -2.6
   * - delay cells after the tree
     - 25,817
     - 30,064

The bump sources written from this grid equal ``signoff/scu_top.bumps.toml``.
The extra west band pair and the M7 straps' ends cost global routing 637
more overflowed tracks; detailed routing closed them with no violation.
