slice-route-1: first clock tree and route of the slice
======================================================

Run with ``make route-slice SLICE_ALLOW_CONGESTION=1`` on the placed database
of commit 25d7e15 (chains not yet stitched), 8 threads. Three clock tree runs
came first, each judged on the hold repair that followed it.

Clock tree
----------

The first tree put every macro clock pin where the registers are, and hold
repair at the fast corner then added 9,813 buffers (3.2% of cell area), most
of them in front of the macros, whose inputs need 50 ps of hold. Before repair
2,036 macro input pins missed hold by up to 46.8 ps. The paths into the macros
have about 500 ps of setup slack, so the macro clock pins are now asked for
60 ps less latency than the registers (``set_clock_latency`` on the pins and
``clock_tree_synthesis -latency_as_skew``). That left 90 macro pins short, by
269 ps in all, and hold repair added 6,923 buffers.

A copy of the port register clock gate for every 32 registers was tried
against the gate's enable, which comes from ``in_valid`` and misses its gating
check by about 150 ps. The tree builder clocked the copies as high in the tree
as the single gate (221 ps against 400 ps at their registers), so they gained
nothing and were dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - macros on the register tree
     - macros 60 ps early
   * - tree buffers
     - 3,677
     - 4,633
   * - hold buffers after the tree
     - 9,813
     - 6,923
   * - macro pins failing hold before repair
     - 2,036
     - 90
   * - mean clock arrival, slow / fast (ps)
     - 406.8 / 248.2
     - 430.3 / 271.5
   * - setup WNS after repair (ps)
     - -148.3
     - -191.2

Both runs end with the port gate's enable as their worst setup path.

Route
-----

.. image:: slice-route-1.png

The picture shows where the router's violations lie (red, denser is
brighter) against the 32 macros (blue outlines); the spine edge is at the
bottom.

Global routing left 20 gcell edges short by one track, 18 on M4 and 2 on M6,
at the pin edges of the two central macro columns. The detailed router
stopped itself after five rounds at 10,311 violations::

    [WARNING DRT-9910] 10311 violations are left after 5 rounds; this call does not close the route.
    Violations left: 1957 Short on M6, 1039 Lef58EolKeepOut on M3, 854 Lef58EolKeepOut on M5, ...

Most M6 shorts lie over and between the central macro columns, where M6 is
the only horizontal layer. The global router counted M6 at 676,404 tracks
over the die, while a third of its tracks are obstructed for the top and the
supply straps take more, so its M6 routes did not fit. The route stage now
cuts the global router's M6 capacity by 35% (``SLICE_LAYER_ADJUSTMENTS``).

Timing on the global routes was far from the placement's estimate: setup WNS
-413.9 ps (TNS -240,553 ps) before the repair at global route and -481.4 ps
after it. Extraction refused the routed database with 3,116 layout faults, so
no routed timing exists for this run.

Not checked: routed timing, the ECO and final stages, sign-off.
