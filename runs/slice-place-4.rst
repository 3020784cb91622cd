slice-place-4: where the slice's global route overflows, judged at placement
============================================================================

Three placements of the frozen RTL (f1fe668), each followed by a global
route of its own (M2 to M6, M6 capacity cut to 65%, 30 congestion
iterations, congestion allowed, ideal clocks), on 4 threads. The scripts were
scratch copies of ``flow/slice/floorplan.tcl`` and ``flow/slice/place.tcl``;
the one kept is now in ``flow/slice/floorplan.tcl``.

.. image:: slice-place-4.png

The placed slice with gaps of 4.32 um between the macros of each column
(variant C below): the four column pairs against the north edge, with three
east-west passages across each pair.

Cause
-----

The global route of slice-route-8 reported its overflow as horizontal
congestion over the macro pairs, worst over the two central ones. A macro
blocks M1 to M4, so east-west wires can cross a pair of columns only on M6,
and the slice keeps two of every three M6 tracks. The route guides of
slice-route-8 have 1,128 nets on M6 over the second pair and 1,163 over the
third, against about 1,400 M6 tracks over the 134 um of a column, of which
the supply straps take their share. The nets over the pairs are driven by the
write data registers next to the macros (the inverters after their QN
outputs), the crossbar's grant logic, the macros' read data and the drain's
select gates. 58% of the crossbar's cell area and 29% of the drain's stood in
the channels between the pairs at placement.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - setup WNS at placement
     - global route
     - setup WNS on global routes
   * - A: floorplan and placement of slice-route-8
     - +26.9 ps
     - 32% of the die over what detailed routing can fill, up to 152% near
       (70.7, 93.5) um
     - -499.1 ps
   * - B: as A, with the crossbar and the drain fenced into the south band
     - -366.2 ps
     - 72% of the die over, up to 615%, 114,696 gcell edges short of free
       tracks
     - -857.9 ps
   * - C: gaps of 4.32 um (16 rows) between the macros of each column, kept
       free of rows by the macros' halos; south band 75.9 um instead of 88.9
     - -69.0 ps (fill pointer to beat queue control, before the tree's
       repair)
     - no gcell edge short of free tracks (6,305 edges over the adjusted M6
       capacity, all with free tracks)
     - -254.9 ps

B shows that the band cannot take the all-to-all logic: the crossbar and the
drain need the channels' area. C keeps the outline (187.920 x 225.536 um)
and gives each pair three passages of 4.32 um on M2 and M4, about 120 M2 and
90 M4 tracks each. C is taken into the slice flow (run slice-route-9).
