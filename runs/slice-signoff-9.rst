slice-signoff-9: whole sign-off of slice-route-16 in this build, SIGNOFF PASS
============================================================================

``signoff run signoff/scu_slice.toml -j 4`` at commit cf7ae11, on the final
database, GDS and netlists of slice-route-16 as this build holds them
(rebuilt unchanged at commit 29813e1 from the committed flow; the slice's
RTL, constraints and configuration have not changed since slice-signoff-7).
It ran from 04:23 to 06:17 UTC (6,862 s), beside the top's routing check
(top-signoff-10) for its first 79 minutes and the top's gatesim from its
102nd minute.

Verdict: ``SIGNOFF PASS scu_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``. This is the run that the top's
levels check reads.

.. image:: slice-route-16.png

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 36 of 36 items: setup +16.9 ps at SS
       (``u_crossbar/pending[14]`` into a clock gate's enable), hold +1.8 ps
       at FF (a row buffer write register into its SRAM's ``wdata_in[63]``);
       min_period met by 532.7 ps at the SRAMs' read clock
   * - clocks
     - pass, 10 of 10 items: 25,629 clock pins on a built tree; port
       registers within 13.5 ps of the mean at FF (at most 34.5 ps); clock
       slew 37.1 ps at typical (at most 60 ps)
   * - sdc, constrained, exceptions
     - pass (20, 19 and 3 items), from the timing audit of modes func and
       shift at SS, which ran side by side from 05:03 and ended at 06:13 and
       06:17; 2 exceptions, 0 excepted endpoints, 115,526 timed endpoints
   * - ir
     - pass: 0.468% (3.28 mV) on VDD, 0.397% (2.78 mV) on VSS, at most 0.5%
   * - power
     - pass: 121.2 mW on the workload at typical, 100% of 459,661 pins
       annotated
   * - mutants
     - pass: 28 of 30 caught (one other proved equivalent), 19 of 20 of the
       control mutants (6,634 s into the run)
   * - coverage
     - pass: 99.583% of lines, 99.533% of branches
   * - drc
     - pass: 0 markers in the judged rules on 88 of the die's 437 windows;
       59,485 markers in 11 rules that the kit's stock blocks break too are
       not judged
   * - routing, lvs
     - pass: 0 opens of 107,224 signal nets, 0 shorts, 0 rule violations, no
       net above M6; lvs traced 107,226 nets with no open or short
   * - gatesim
     - pass, 24 of 24 items (5,539 s into the run)
   * - lock, size, placement, structure, design, grid, crossings, macros,
       rtl, equiv, parasitics, electrical, corners, bench, record
     - pass

The figures equal those of slice-signoff-7 on the same layout, and the
record check found every main figure within 2% of ``runs/signoff.csv``.
