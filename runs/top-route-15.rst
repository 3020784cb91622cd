top-route-15: the credit check settled from flops
=================================================

``make final-top bumps-top`` at commit 29813e1, from synthesis, with the
slice of slice-route-16 (rebuilt unchanged). Changes from top-route-14: the
input split computes each slice's credit check from flops for both values
of ``in_credit``, which only selects one (commit f16610e), beside the credit
registers' place at the centre of the ``in_credit`` pins (commit 96a0e5d).
The same flow in a folder of its own gave the same figures before the
commits.

.. image:: top-route-15.png

The picture is the final layout as the flow's picture script draws it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-route-15
   * - setup WNS at placement (ideal clocks, ps)
     - 0 ends failing
     - 0 ends failing
   * - setup WNS after the tree, SS (ps)
     - -58.9
     - -54.4
   * - global route overflow
     - 1,290 tracks on 1,287 gcell edges, 44 short of tracks
     - 632 tracks on 628 gcell edges, 7 short of tracks
   * - ECO rounds kept
     - 2 (+0.9 ps, then +7.5 ps)
     - 2 (-1.4 ps, then +4.1 ps)
   * - setup WNS after the ECO, SS / FF (ps)
     - +7.5 / +168.2
     - +4.1 / +166.3
   * - hold WNS after the ECO, SS / FF (ps)
     - +22.7 / +8.2
     - +18.6 / +5.6
   * - router violations
     - 0
     - 0
   * - clk mean arrival at SS, skew (ps)
     - 713.9, 52.8
     - 612.2, 63.6
   * - axi_clk gap to clk's mean at the crossing, SS / FF (ps)
     - +1.0 / not read
     - -7.0 / -29.1
   * - delay cells after the tree
     - 24,993
     - 26,335
   * - port registers, worst offset from their clock's mean at SS (ps)
     - 17.9 (mem_*), 7.9 (s_axi_*)
     - 26.7 (mem_*), 4.8 (s_axi_*)
   * - sign-off slack: setup at SS, hold at FF (ps)
     - +7.2, +7.8
     - +7.7, +5.1

The worst path from a slice's ``in_credit`` into the input split now meets
at placement. ``make flow-gate-top`` passes (every port register within
30 ps of its clock's mean, every clock pin's slew within 60 ps, 52.1 ps
worst at SS). The tree came out 102 ps shorter than top-route-12's, with
more skew among the registers (63.6 ps at SS against 52.8 ps), and the
port registers 26.7 ps from the mean at worst.

Sign-off's slack and electrical checks on this layout (``--only
slack,electrical -j 2``, top-signoff-9) pass: setup +7.65 ps at SS on
``mem_rd_data[61]`` into ``u_input_split/g_quarter[0].data_q[61]``, hold
+5.1 ps at FF inside ``u_drain_retime_2``, min_period on each slice's clock
pin met by 12.5 ps. The other checks on it are in top-signoff-9.
