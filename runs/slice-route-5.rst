slice-route-5: macro pairs on the routed track offset, first final database
==========================================================================

Run with ``make final-slice SLICE_ALLOW_CONGESTION=1 SLICE_REQUIRE_CLEAN=0``,
8 threads, from the floorplan on, after the macro pairs were moved to the
track offset of slice-route-2 (at most 0.216 um each). Make then drew the
power grid, swapped the flops, placed and stitched the slice again. This run
gave the first final database, GDS and hand-off views of the slice, and the
first partial sign-off.

.. image:: slice-route-5.png

The router's violations (red) against the macros (blue). The lines along the
macro pin edges are gone. What is left gathers in the central channel, at the
height where the lower two macros of each central column meet the upper two
(y = 119 um), and along the central pin edges.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-4
     - slice-route-5
   * - setup WNS / TNS after placement (ps)
     - 4.9 / 0
     - -17.5 / -31.8
   * - cells after the tree and its repair
     - 101,776
     - 103,819
   * - mean clock arrival slow / fast (ps)
     - 419.0 / 264.0
     - 460.5 / 281.1
   * - gcell edges short, first global route
     - 0
     - 0
   * - gcell edges short after the repair at global route
     - 12
     - 8
   * - router violations left
     - 19,537
     - 2,358
   * - routed setup WNS / TNS, extracted (ps)
     - -290.6 / -183,025
     - -465.7 / -289,056
   * - routed hold WNS, extracted (ps)
     - -29.0
     - -2.1

ECO
---

A first ECO round repaired setup with every move, reached -158.4 ps on its
own estimate, but touched 18,239 routed nets, and the router stopped at
14,379 violations. Extraction then refused the layout, so the round left no
database. The ECO stage now repairs setup by threshold swaps alone, which
keep every routed wire, and extracts a route with violations instead of
stopping. The second round swapped 13 cells, fixed 356 slew and load
violations down to 132, added hold cells (2,772 of them, for 15 ends that
missed the 5 ps margin), and touched 5,543 nets:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO round
   * - router violations
     - 2,358
     - 3,401
   * - setup WNS / TNS (ps)
     - -465.7 / -289,056
     - -552.6 / -314,553
   * - hold WNS (ps)
     - -2.1
     - 5.4
   * - slew and load violations
     - 356
     - 132

The ECO made setup and routing worse. The hold cells were the bulk of it, so
the ECO stage now repairs hold without a margin.

Final database
--------------

After fill the router's checker finds 3,365 violations. The slice has 111,293
cells (26,437 buffers and inverters, 14.9% SLVT) at 67.9% utilization without
fill. The merged GDS holds the cells' layouts from the kit's LVT and SLVT
libraries; the 32 row buffer macros stay empty cells, since the kit ships no
layout for them. Slice clock insertion delay in the timing views, each written
with its corner alone and the final SPEF: 431.4 ps slow, 324.6 ps typical,
264.5 ps fast.

Sign-off, partial
-----------------

``signoff run signoff/scu_slice.toml --only
slack,electrical,clocks,routing,antenna,placement,macros,grid -j 4``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros
     - pass
   * - antenna
     - N/A, the kit has no antenna rules
   * - slack
     - fail: setup -536.5 ps at SS (2,237 ends), -311.1 ps at TT, -173.9 ps
       at FF, all from ``u_crossbar/head_select`` to ``grant_data``; one
       output (``scan_out[14]``) 2.5 ps short; hold passes in both modes
   * - electrical
     - fail: 74 pins over the 320 ps slew limit at SS, worst 1,007 ps
   * - routing
     - fail: 29 of 33 items, the router's violations above
   * - clocks
     - fail: clock slew and the built tree pass; port skew fails at every
       corner, 51 of 2,282 port registers at SS up to 59.6 ps from the mean
       arrival (limit 34.5 ps), the worst ``u_input/beat_data[876]``, behind
       the port register clock gate

The flow's own figure for setup at SS (-552.6 ps) is within 17 ps of
sign-off's.

Not checked: drc and lvs, the scan shift simulation on the routed netlist,
and any top-level timing against these views.
