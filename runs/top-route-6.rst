top-route-5 and top-route-6: the top on the slice of slice-route-14
===================================================================

Both with ``make final-top THREADS=8`` in the shared build folder, on the
slice views of slice-route-14 (LEF and the three corner views, each written
in a session of its own) and the RTL of f1fe668. top-route-5 held every
signal port's buffer with dont_touch (commit 91abf9b); top-route-6 holds
only the input ports' buffers (commit 942e4d7). The top's stages then run
from the floorplan, since the slice's LEF changed.

.. image:: top-route-6.png

The final top of top-route-6: the four slices two by two about the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
     - top-route-6
   * - port buffers held
     - none
     - 8,879 (every signal port)
     - 4,357 (input ports)
   * - placed cells (taps excluded), registers
     - 128,368, 44,942
     - \-
     - 128,144, 44,942
   * - cells after the tree, of them delay cells
     - 157,510, 24,712
     - \-
     - 157,269, 23,577
   * - setup WNS on global routes, SS (ps)
     - -81.6, -0.1 after repair
     - -86.8, -35.2 after repair
     - -60.2, -6.1 after repair
   * - setup WNS after the ECO, SS / FF (ps)
     - +3.2 / +179.9
     - -21.4 / +167.3 (239 ends)
     - 0.0 / +177.1
   * - hold WNS after the ECO, SS / FF (ps)
     - +23.6 / +5.7
     - +22.2 / +5.9
     - +13.9 / +4.3
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - fill cells
     - 507,411
     - \-
     - 503,923

In top-route-5 the failing ends were mem_wr_data ports: the held BUFx2 at
each output drives the port's 17 fF in 76 ps, where the repair would have
sized it. top-route-6 frees the output buffers again.

Clock figures after the ECO of top-route-6 (``build/scu_top/eco/clocks.rpt``):
clk mean arrival 732.4 ps at SS with 46.1 ps of skew over 44,728 registers;
the 12,791 memory-side port registers lie within 19.4 ps of the mean and the
95 bus port registers within 6.8 ps. axi_clk's crossing registers sit +6.8
ps from clk's at SS and -5.7 ps at FF. The slices' clock pins total 686.0 to
721.7 ps with the slices' own insertion of 390.9 ps, against the top's mean
of 732.4 ps.

The trial run of sign-off's slack and electrical checks on this layout
(``--only slack,electrical``) passed electrical and 41 of 42 slack items; the
one that fails is min_period at SS on each slice's clock pin (-7.9 ps), since
the slice's slow view gives a minimum period of 697.6 ps. The whole run is
top-signoff-4.
