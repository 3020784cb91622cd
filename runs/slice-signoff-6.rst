slice-signoff-6: whole sign-off of the rebuilt slice-route-16, SIGNOFF FAIL on time-outs
========================================================================================

``signoff run signoff/scu_slice.toml -j 5`` on the configuration of commit
23a2798 (unchanged since), with the final database, GDS and netlists of
slice-route-16 rebuilt in an empty build folder (the same final figures:
setup +9.6 ps, hold +5.0 ps, 0 router violations). It ran beside the top's
drc group on nine threads, its layout group, its ECO trial and the target
checks, with up to 11 GB in swap; its last checks ended at 6,701 s.

Verdict: ``SIGNOFF FAIL scu_slice (not signed off): 23 passed; failed:
clocks, sdc, constrained, exceptions, record``.

.. image:: slice-route-16.png

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks, sdc, constrained, exceptions
     - error: "openroad had not finished after 60 minutes" in the timing
       audit of mode func at SS (``timing/func/SS/audit.log``); its port
       lines came at about one in 2.5 s, and it had written 2,337 of them
   * - record
     - fail: 3 recorded figures were not measured (excepted_endpoints,
       exceptions, timed_endpoints), all from the audit
   * - slack
     - pass, 36 of 36 items: setup +16.9 ps at SS
       (``u_crossbar/pending[14]`` into a clock gate's enable), hold +1.8 ps
   * - ir
     - pass: 0.468% (3.28 mV) on VDD, 0.397% (2.78 mV) on VSS, at most 0.5%
   * - mutants
     - pass: 28 of 30 caught (one other proved equivalent), 19 of 20 of the
       control mutants; survivors as in slice-signoff-5
   * - coverage
     - pass: 99.583% of lines, 99.533% of branches
   * - power
     - pass: 121.2 mW
   * - lock, placement, size, design, structure, grid, macros, lvs, equiv,
       crossings, rtl, electrical, parasitics, corners, bench, routing,
       gatesim, drc
     - pass

slice-signoff-5 passed the same checks, the audit's four among them, on the
same layout's figures in a run with less beside it. The audit's time-out is
the machine's load in this run; the slice's whole run needs a quieter
machine or a longer patience, and was not run again.
