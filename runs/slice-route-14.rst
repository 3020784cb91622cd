slice-route-9 to slice-route-14: the slice with gaps between its macros
=======================================================================

Six runs of the slice flow (``make final-slice views-slice-corners
THREADS=8``) on the frozen RTL (f1fe668) in the shared build folder, all
with the floorplan of slice-place-4 (gaps of 4.32 um between the macros of
each column, commit 575df96), and with the tree and ECO settings of each row
below. The last, slice-route-14, is the flow as committed with this record;
its layout is the one of slice-signoff-3.

.. image:: slice-route-14.png

The final slice of slice-route-14 with fill, M2 to M5 hidden: the four
column pairs against the north edge, each column of four macros with three
gaps, and the port band along the south (spine) edge.

Route
-----

With the gaps the global route has 14.4% of the die above what detailed
routing can fill, at most 121% near (142.5, 114.0) um, where slice-route-8
had 31% and 151%. The detailed route ends with 0 violations after 76 to 82 s
in every run, where slice-route-8's stopped at 3,610 after 1,010 s. The whole
flow from the floorplan to the views takes about 8 minutes on 8 threads.

Runs
----

Setup at SS and hold at FF on the flow's extracted parasitics, in ps.

.. list-table::
   :header-rows: 1

   * - run
     - tree and ECO settings
     - after the tree
     - route stage
     - final
   * - slice-route-9
     - tree setup margin 5; ECO: threshold swaps and hold at missed ends
       (margin 0), no slew repair
     - +1.6 / +5.0
     - -65.2 / -3.3
     - -28.7 / +0.1; 26 slew violations on hold cells in front of bank 14
   * - slice-route-10
     - tree setup margin 30; ECO: every setup move and the slew repair in
       its first round
     - +20.2 / +5.2
     - -73.2 / -10.9
     - -114.4 (TNS -2,879) / +4.4; 14 slew violations
   * - slice-route-11
     - as 10, with up to 3 repair rounds on extracted parasitics after the
       first round
     - as 10
     - as 10
     - -79.0 / +5.1; the rounds stopped, setup being too far from its
       target for new wires to pay
   * - slice-route-13
     - as 11, with up to 6 rounds routed for any gain
     - as 10
     - as 10
     - -51.5 (TNS -1,581) / +5.1 after 5 rounds
   * - slice-route-14
     - tree setup margin 5; ECO: threshold swaps and hold (margin 5) in the
       first round, then up to 8 rounds for any gain
     - +1.6 / +5.0
     - -65.2 / -3.3
     - +12.7 / +5.1, no slew, load or router violation

A seventh run in a build folder of its own (slice-route-15, ``BUILD=build/exp4
SLICE_SETUP_MARGIN=30 SLICE_CTS_SETUP_MARGIN=5``) gave the ECO's rounds a
setup margin of 30 ps: they stopped at +12.4 ps after four rounds, as the
last two gained too little, so the margin stays at 5 ps.

slice-route-12 was stopped: the tree builder ignores ``-useful_skew`` on
this slice, since the latencies set on the macro clock pins hide the tree
from its timer (CTS-0922), and the run repeated slice-route-11.

In slice-route-14 the first round swapped thresholds and added 29 cells (58
nets touched), which left setup at -28.5 ps and 29 pins at or over their
limits. The rounds then took setup to -67.0 ps with a TNS of -410 ps (round
1), +0.7 ps (round 2) and +12.7 ps (round 3), hold stayed at +5.1 ps, and no
pin is left over its limits.

Figures of slice-route-14
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-8
     - slice-route-14
   * - synthesized cells, registers
     - 80,075, 25,597
     - 80,075, 25,597
   * - final cell area, utilization
     - 18,535 um2 (slice-signoff-2's figure), 66.4%
     - 18,512 um2 (111,551 cells), 66.3%
   * - SLVT share of cells
     - 12.5%
     - 11.4%
   * - router violations in the final database
     - 1,520
     - 0
   * - setup WNS / TNS at SS (ps)
     - -349.5 / -220,986
     - +12.7 / 0
   * - hold WNS at FF (ps)
     - -0.2
     - +5.1
   * - slew and load violations
     - 1,348
     - 0
   * - mean clock arrival slow / fast (ps)
     - \-
     - 425.9 / 258.7

The grant paths of the crossbar bind: from the registers on the root clock
(``pending``, ``read_issued``, ``read_blocked``) through the bank grants into
the stage registers behind the crossbar's clock gate. After routing those
registers arrive about 15 ps after the stage registers, and with the 5%
derates on the branches below the gate the paths lose about 50 ps to the
clock (slice-route-10 to -13).
