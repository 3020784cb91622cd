slice-pdn-1: a denser M5 grid for the slice's IR drop
=====================================================

One run of the slice flow in a build folder of its own (``make final-slice
BUILD=build/exp3 SLICE_PDN_SCRIPT=<trial grid> THREADS=4``) on the commit of
slice-route-14, with a scratch copy of ``flow/slice/pdn.tcl`` whose M5 straps
step by 2.16 um instead of 4.32 um. Nothing else changed. The trial grid is
not taken into the flow.

Cause
-----

slice-signoff-3 finds the slice's static drop at 0.68% on VDD and 0.72% on
VSS against its 0.5% share. The supplies enter on the M6 straps, which leave
every third M6 track to the top, and reach the cells through M5 straps every
4.32 um and the 18 nm M1 and M2 rails between them.

Drop estimate
-------------

The figures below are the layout tool's own static analysis of each final
database (``analyze_power_grid`` from the M6 supply pins, the slow corner's
Liberty, a uniform activity of 0.2 and 1.8 mW for each macro), run the same
way on both. They are not sign-off figures; only their ratio is used.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - setup WNS at SS after the ECO
   * - M5 straps every 4.32 um (slice-route-14)
     - 0.96%
     - 0.91%
     - +12.7 ps
   * - M5 straps every 2.16 um (this run)
     - 0.47%
     - 0.65%
     - -11.8 ps (TNS -881 ps)
   * - M5 straps 0.216 um wide every 4.32 um (a second run, ``BUILD=build/exp5``)
     - 0.86%
     - 1.12%
     - -147.5 ps; the route stage left 584 violations

Scaled by these ratios, sign-off's 0.68% and 0.72% would become about 0.33%
and 0.51%: VDD would meet its share and VSS would stay at it. The straps take
twice the M5 tracks, and the ECO's rounds then stopped at -11.8 ps. Wider
straps at the old pitch did worse on every count: the drop hardly depends
on the straps' own width, and the halved drop of the denser grid fits the
number of via stacks down to the rails, which doubles with it. The worst
points of the estimate lie at the die's edges: VDD at (81.6, 221.7) um by
the north edge and VSS at (13.6, 108.0) um in the west edge channel. The
route stage itself ended with no violation. A grid that closes both needs
more than a denser M5 alone, for VSS in particular; the hot spot of VSS in
slice-signoff-3 lies beside a hold cell at the foot of bank 12's macros.
