top-signoff-2: whole sign-off of top-route-4, stopped at 49 minutes
===================================================================

``signoff run signoff/scu_top.toml -j 4 --record`` on commit 1860dd1, with
the final DEF, GDS and netlists of top-route-4 and the slice views of
slice-route-8. The filled DEF (507,411 fill cells) read without trouble; the
run held 20 to 29 GB.

.. image:: top-route-4.png

The run stopped at 49 minutes, without a verdict, when the build disk filled
up: a copy of the slice's sign-off folder into ``build/signoff/scu_slice``
(where the top's configuration finds the slice's report) met the earlier
runs' scratch folders. The scratch folders were deleted. The checks below
are the ones this run had judged; the rest were run with ``--only`` in
top-signoff-3.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, design, structure, placement, crossings, equiv,
       coverage, grid, rtl, bench, parasitics, corners
     - pass (equiv and rtl with ``scan_en`` at 0; coverage 99.6% and 99.5%)
   * - slack
     - the top's own paths meet: setup +1.5 ps at SS, hold +6.0 ps at FF in
       func, the same in shift. Open: min_period -364.5 ps at SS, -240.1 ps
       at TT, -176.6 ps at FF on each slice's clock pin, from the slice's
       view, which carries the slice's own setup miss
   * - electrical
     - fail: s_axi_awvalid and s_axi_wvalid meet logic with no buffer
   * - gatesim
     - fail: every run, from every start, at time 0 on the slice's
       assertion that its sixteen drain buffer-select copies agree
   * - power, ir
     - error: ``build/signoff/scu_slice/report.json`` was missing (the
       slice's run had been written elsewhere); rerun in top-signoff-3

Electrical. buffer_ports gave every switching port a buffer at placement
(8,819 of them), but timing repair after the tree removed the two on
s_axi_awvalid and s_axi_wvalid, whose AND gates now sit on the ports. The
buffers need dont_touch once they are placed.

Gate-level simulation. The top's per-slice reset register is a plain flop,
so from a random start the slice's reset register, and with it the slice's
reset, is random for the first edges, and the slice's assertions are judged
before reset has acted. The slice's new assertion on its buffer-select
copies is the first to fire. The top's own assertions arm themselves on the
synchronizer, which the port reset clears at once. The cure is to clear the
per-slice reset registers and the slice's own reset register with the port
reset, as the synchronizers are; it is an RTL change after freeze, with this
run as its reason, and is not made in this landing.
