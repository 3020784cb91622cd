slice-route-7: crossbar select after the stage 7 edge, route knot at the macro edges
=====================================================================================

Run with ``make final-slice THREADS=4`` in a separate build folder on the
RTL of commit be5b464 (the slice's wide selects taken out of their critical
cycles) and the flow of commit 4357750's parent, stopped after the route
stage. The crossbar registered the grant one-hots and the head's lanes at
stage 7 and formed each bank's write data by an AND-OR of those registers in
front of the row buffer's stage 8 registers.

.. image:: slice-route-7.png

The routed slice with M2 to M5 hidden. The darker band below and between the
two central macro columns is the AND-OR of the bank select.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-6 (HEAD before be5b464)
     - slice-route-7
   * - setup WNS after the tree, slow (ps)
     - -193.6
     - +13.6
   * - setup WNS / TNS on global routes, no repair (ps)
     - -562.8 / -564,892
     - -830.5 / -443,120
   * - router violations after the route stage
     - 0
     - 1,419 (DRT-9910: the count fell from 1,229 to 1,227 in 16 passes)
   * - routed setup WNS / TNS, extracted (ps)
     - -402.6 / -367,168
     - -524.7 / -250,127
   * - routed hold WNS / TNS, extracted (ps)
     - -33.8 / -445.8
     - -77.3 / -157,490

The router's report puts the markers in a few places around x = 78 to 101 um,
y = 89 to 94 um, next to the central macro columns, and names the cells
under them: OA332x1 and OA211x2 of the bank select, placed with the row
buffer's stage 8 registers (359 of the cells in that window belong to the row
buffer and 106 to the drain). With the select after the stage 7 edge, its
gates are drawn to the stage 8 registers at the macro edges, and all 1,024
lane wires of the head then run to each bank's select there, where before
they met at the queue and only the 1,024 registered outputs crossed.

Decision: the select goes back into the grant cycle, with the stage 7
registers holding each bank's data as before. The rest of be5b464 stays (the
one-hot bank of each lane decoded at head load, the drain's local selects,
the crossbar queue's data a cycle after the send, and the ungated port
registers).

Not checked: the ECO, fill, GDS and sign-off of this layout. The hold figure
is before the ECO, which repairs hold on extracted wires.
