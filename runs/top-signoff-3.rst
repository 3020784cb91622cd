top-signoff-3: the checks that top-signoff-2 left, cut short at landing
=======================================================================

``signoff run signoff/scu_top.toml --only power,ir,routing,drc,lvs,clocks,sdc,constrained,exceptions,macros,levels,mutants,record -j 4 --record``
on the same layout as top-signoff-2 (top-route-4), with the slice's report of
slice-signoff-2 copied to ``build/signoff/scu_slice``, where the top's
configuration finds it. The run was stopped after 50 minutes so that this
landing fell within its time; it wrote no report and no rows of
``runs/signoff.csv``.

.. image:: top-route-4.png

Judged before the stop:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - mutants
     - pass: 26 of 30 caught over all modules (bar 26), 19 of 20 in control
       logic. Survivors: the write-guard compare at the crossbar, a slice's
       enable copy held on, the configuration copies loaded one edge late,
       a clock gate's wake and a macro write enable held on; none shows at a
       port
   * - power
     - pass, each slice counted with the 124.3 mW of its own run; activity
       from a run without cell delays, and the spine macros' power only as
       Liberty and the locked macro power state it

Not judged, and open: ir, routing, drc, lvs, clocks, sdc, constrained,
exceptions, macros, levels and record of the top. The top's flow reports 0
router violations and 0 wiring faults (top-route-4), and its clock report
puts the port registers within 17.9 ps of the mean, but neither is
sign-off's figure.
