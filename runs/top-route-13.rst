top-route-13: SLICE_BUSY RTL and the one bump grid, in the unchanged flow
==========================================================================

``make final-top bumps-top`` in an empty build folder at commit 251ea34
(RTL of commit d82a68e, the grid of commit 251ea34), with the slice rebuilt
from the same commit (slice-route-16's figures: setup +9.6 ps, hold +5.0 ps,
no router violation). Two changes from top-route-12: SLICE_BUSY also counts
the rows that the top holds (three registered flags in the drain retimes and
descriptor units), and the bumps stand on one 50 um grid with the rail
alternating by column.

The same flow at commit f1105f2 was run again beside it in a folder of its
own and wrote top-route-12's figures exactly (+7.5 ps, +8.2 ps, clk mean
713.9 ps at SS), so the change of result comes from the new netlist.

Result: setup at SS missed by 175.4 ps after the ECO, on 59 ends.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-route-13
   * - setup WNS at placement (ideal clocks, ps)
     - 0 ends failing
     - -152.5 (u_slice_2 into u_input_split, 6 ends)
   * - setup WNS after the tree, SS (ps)
     - -58.9
     - -195.7
   * - setup WNS / TNS after the ECO, SS (ps)
     - +7.5 / 0
     - -175.4 / -1,679.3
   * - hold WNS after the ECO, FF (ps)
     - +8.2
     - +8.2
   * - clk mean arrival at SS, skew (ps)
     - 713.9, 52.8
     - 655.0, 33.7
   * - router violations
     - 0
     - 0

The worst paths run from each slice's ``in_credit`` pin to the input
split's ``quarter_open``, ``mem_rd_ready`` and ``inject`` registers:

::

  u_slice_2/in_credit (scu_slice)          620.9   899.6 v
  rebuffer9530/Y (BUFx12f) ... rebuffer48048/Y   7 buffers, 230.6 ps
  u_input_split/_00299_/Y (AND2x4) ... _00413_/Y (AO21x2)   12 levels
  u_input_split/quarter_open[3]/D                        1437.4
  slack (VIOLATED)                                      -175.4

The credit registers stood at (151, 514) um, 430 um of wire from the south
slices' ``in_credit`` pins at (8.3, 225.5) and (206.1, 225.5); in
top-route-12 they stood at (157, 478). Synthesis put the credit sum and
compare in front of ``in_credit`` (twelve levels behind it, 394 ps at
placement), and placement's repair, which judged the target out of reach
after its first steps, did not rebuild that cone; in top-route-12 it had
(``remap`` cells, eight levels). Slower paths from ``row_valid`` into the
descriptor units' event counts missed by up to 51.2 ps.

Next: the credit registers are packed at the centre of the four
``in_credit`` pins (top-route-14). No sign-off check was run on this layout.
