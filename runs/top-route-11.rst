top-route-11: every M5 pair in the spine's west end, and the bumps fed across their whole pad
==============================================================================================

``make final-slice views-slice-corners`` and then ``make final-top bumps-top``
in an empty build folder on commit ea660b6 (the flow of commits 0659421 and
3336f3e). The slice's final figures equal slice-route-16's (setup +9.6 ps,
hold +5.0 ps, 0 router violations). Every stage of the top ran from
synthesis; the final DEF is byte for byte the one that the same flow wrote in
an earlier build folder (sha256 ``0f741d00941e8925...``). Two changes from
top-route-10:

- the spine's west end has every M5 strap pair of the rest of the spine
  (the west band's thinning is gone, with its two settings);
- the bump list of the top's sign-off configuration feeds each of the five
  M9 straps under a bump at five points, every 4 um from 8 um below the
  bump's centre to 8 um above it, in place of one point at the centre.

Why: a trial of sign-off's drop analysis on top-route-10's grid read 2.07%
(14.5 mV) on VDD and 2.49% (17.4 mV) on VSS against the top's 1.9% share,
with 6,882 cells over 13.3 mV on VSS, all in the spine's first 24 um from
the west edge, where the memory-side port registers and their hold padding
stand, and the slices at 2 to 3.4 mV.

.. image:: top-route-11.png

The picture is the final layout as the flow's picture script draws it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - setup WNS on global routes, SS (ps)
     - -76.4
     - -89.9
   * - global route overflow
     - 2,130 tracks on 2,108 gcell edges, 48 short of tracks
     - 1,290 tracks on 1,287 gcell edges, 44 short of tracks
   * - setup WNS after the ECO, SS / FF (ps)
     - +0.7 / +168.0
     - +1.5 / +164.1
   * - hold WNS after the ECO, SS / FF (ps)
     - +9.7 / +4.1
     - +22.7 / +8.2
   * - router violations
     - 0
     - 0
   * - clk mean arrival at SS, skew (ps)
     - 659.7, 52.1
     - 713.9, 52.8
   * - axi_clk gap to clk's mean after the ECO (ps)
     - -2.6
     - +1.0
   * - delay cells after the tree
     - 30,064
     - 24,993
   * - port registers, worst offset from their clock's mean at SS (ps)
     - not read
     - 17.9 (mem_*, 12,791 registers), 7.9 (s_axi_*, 95)

The clk tree came out 54 ps longer than top-route-10's, which is longer than
a core period at SS; the hold padding fell by 5,071 delay cells. The bump
sources written from this grid equal ``signoff/scu_top.bumps.toml``. The
top's sign-off checks on this layout are in top-signoff-6.
