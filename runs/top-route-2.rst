top-route-2: top balanced to the routed slice
===============================================

`make final-top` at 4 threads from a new synthesis, with the slice's views
written from its final database, spine 370 um, and the stitched top as the
clock tree's input. The flow is that of commit c573fb9, except the west
band's grid, which keeps every fourth M5 strap pair only since this run.

.. image:: top-route-2.png

The slice's model now states its own clock tree: 359 to 499 ps at the slow
corner and 216 to 307 ps at the fast one, as the shortest and longest clock
tree paths of its clock pin. The top's registers must therefore be clocked
about 430 ps after the slice pins, and no slice pin can be reached sooner than
about 280 ps from the clock port at the spine's west end, 300 to 460 um away.

Clock tree
----------

A first attempt took the slice pins off the net, like the SRAM pins, and fed
each over a buffered wire of its own from the clock port, then delayed the
register tree to the latest slice. The buffered wires came out at 510 to
765 ps, against 380 ps measured before the register tree was delayed, and
the attempt was dropped for lack of time. The flow now leaves the slices on
the clock net and lets the tree builder balance their pins against their
models. It balances to the longest clock tree path, so the top's registers
wait about 70 ps more than the middle of the slice's tree would ask for.

The chain in front of axi_clk grew to 25 buffers at the tree, lost 2 at the
global route and one more in the ECO stage, where the routed clk tree came
out faster than its global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - routed
     - after ECO
   * - clk mean arrival at registers, slow / fast (ps)
     - 862 / 536
     - 750 / 452
     - \-
   * - slices against the top's mean, slow (ps)
     - -70 to -89
     - -23 to -38
     - \-
   * - axi_clk against clk at the crossings, slow (ps)
     - +9
     - +35
     - +11
   * - port registers, worst off the mean, slow (ps)
     - 9.1
     - 23.1
     - \-
   * - setup WNS / TNS, slow (ps)
     - -272 / -20,254
     - -150 / -38,944
     - -145 / -39,369
   * - setup WNS, fast (ps)
     - +22
     - +98
     - +98
   * - hold WNS, slow / fast (ps)
     - -64 / -42
     - +10.9 / +2.4
     - +10.9 / +2.4
   * - global-route overflow
     - \-
     - 1,289, then 1,862 after repair
     - \-
   * - router violations
     - \-
     - 0
     - 0

The tree stage added 5,805 clock buffers and 25,084 delay cells for hold,
to 136,072 cells; the final stage placed 3,955,980 fillers. Detailed routing
took about 40 s and the whole route stage 2.4 minutes.

858 endpoints miss setup at the slow corner after the ECO stage:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
   * - mem_wr_ready
     - drain retime storage and gates
     - 674
   * - slice scan_out pins
     - scan_out ports
     - 70
   * - u_control
     - u_slice_2
     - 44
   * - u_descriptor_1
     - its address table
     - 15
   * - reset synchronizer
     - u_control and clock gate enables
     - 16

mem_wr_ready drives the storage of a whole drain retime straight from the
port, through a buffer tree of about 1,000 loads, within the 280 ps budget
less a tenth of the 750 ps tree, which the port path loses to the derates.
That needs a register at the port in the RTL. The scan_out paths are scan
data in the functional mode, and are now false for setup there, like the
scan inputs.

Sign-off and drop estimate
--------------------------

The partial sign-off run (slack, electrical, clocks, routing, antenna,
placement, macros, grid) passed grid (7 of 7 items) and had nothing to judge
for antenna, since the kit has no antenna rules. After 18 minutes its own
process was killed for memory (21 GB resident, beside other sign-off runs),
so slack, clocks, routing, placement and macros were not judged. The final
DEF holds 3,955,980 fillers, because the top fills 17% of its rows.

The flow's own drop estimate (`make ir-top`, now on the stitched database,
whose SI pins are connected) read 105% on VDD and 102% on VSS on this
database: the rails of the first 42 um of the spine, where the M5 straps
were left out, were fed only from the first strap east of them and sagged to
nothing. The band now keeps every fourth pair of M5 straps (21.6 um apart).
That grid was carried to placement and the estimate only, in a separate
build: the band's rails then stay above 0.592 V, and the estimate reads 18%
on VDD and 21.5% on VSS at nine clock gates of the drain storage, each of
which drives a thousand flops at the estimate's uniform activity of 0.2.
The placement's global route overflowed by 682 with that grid, against 70
without the band's straps.

Open: the routed database above has the grid without the band's straps; the
global route overflows by 1,289
(1,862 after repair) while detailed routing closes without a violation; the
top's tree is longer than a core period at the slow corner, which costs
every input port about 75 ps of hold padding; the ECO's repair rounds gained
1 ps.
