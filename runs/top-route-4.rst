top-route-4: the frozen RTL through the top's flow, setup and hold met
======================================================================

Run with ``make final-top`` (the top's stages on 4 threads) in the shared
build folder on commit 48c347c, with the slice views of slice-route-8. The
RTL is that of f1fe668 (the write streams driven from two output entries,
per-slice configuration and reset copies, the descriptor's shorter table
paths), and the flow of 91f9e9b (port buffers before placement, decap fill).

.. image:: top-route-4.png

The final top: the four slices two by two about the spine, with the
placement density of the spine's cells. The port registers fill the west
band and the descriptor macros stand against the slices.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - top-route-4
   * - die
     - 378.1 x 812.2 um
     - 385.9 x 821.3 um
   * - placed cells (taps excluded), registers
     - about 105,000, 40,290
     - 128,368, 44,942
   * - cells after the tree, of them delay cells
     - 138,300, 23,918
     - 157,510, 24,712
   * - setup WNS on global routes, SS (ps)
     - see record
     - -81.6, then -0.1 after repair
   * - gcell edges over capacity at the route (all with free tracks)
     - 5,505
     - 2,803
   * - routed setup WNS before the ECO, SS (ps)
     - -81.0 after the ECO
     - -13.5
   * - setup WNS after the ECO, SS / FF (ps)
     - -81.0 / met
     - +3.2 / +179.9
   * - hold WNS after the ECO, SS / FF (ps)
     - met / +8.2
     - +23.6 / +5.7
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - fill cells
     - 3,935,001 (fillers only)
     - 507,411 (decaps and fillers)

Clock figures after the ECO (``build/scu_top/eco/clocks.rpt``): clk mean
arrival 700.0 ps at SS with 34.8 ps of skew over 44,728 registers; the 12,791
memory-side port registers lie within 17.9 ps of the mean and the 95 bus port
registers within 4.5 ps. axi_clk's crossing registers sit +0.2 ps from clk's
at SS (-13.0 ps at FF) after the ECO took one buffer out of axi_clk's chain.
The slices' clock pins total 691.6 to 705.3 ps with their own insertion,
against the top's mean of 700.0 ps.

The setup miss of top-route-3 on ``mem_wr_ready`` is gone: its worst path
after the tree was -69.6 ps into the new output entries' head copies, and
the route and ECO closed it. The decap fill gave no router marker, so no
decap gave way to fillers.

Not checked in this run: sign-off (top-signoff-2 on this layout).
