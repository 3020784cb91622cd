slice-signoff-7: whole sign-off of the rebuilt slice-route-16, SIGNOFF PASS
===========================================================================

``signoff run signoff/scu_slice.toml -j 4`` at commit 778311e, whose
configuration adds ``patience = 2`` to that of slice-signoff-6 (every tool's
time-out doubled, after the timing audit's time-out there), with the final
database, GDS and netlists of slice-route-16 as rebuilt for slice-signoff-6
(unchanged: no stage reran). It ran for 9,088 s beside the top's audit
group (stopped after 59 minutes), the top's function group, flat timing,
the top's layout group from the 79th minute and the first minutes of two
drc runs of the top, each stopped.

Verdict: ``SIGNOFF PASS scu_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``.

.. image:: slice-route-16.png

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 36 of 36 items: setup +16.9 ps at SS
       (``u_crossbar/pending[14]`` into a clock gate's enable), hold +1.8 ps
       at FF; min_period met by 532.7 ps at the SRAMs' read clock
   * - clocks
     - pass, 10 of 10 items: 25,629 clock pins on a built tree; port
       registers within 13.5 ps of the mean at FF (at most 34.5 ps); clock
       slew 37.1 ps at typical (at most 60 ps)
   * - sdc, constrained, exceptions
     - pass (20, 19 and 3 items), from the timing audit of modes func and
       shift at SS, which ended after about 100 minutes each; 2 exceptions,
       0 excepted endpoints, 115,526 timed endpoints
   * - ir
     - pass: 0.468% (3.28 mV) on VDD, 0.397% (2.78 mV) on VSS, at most 0.5%
   * - power
     - pass: 121.2 mW on the workload at typical, 58.2 mW of it in the
       macros
   * - mutants
     - pass: 28 of 30 caught (one other proved equivalent), 19 of 20 of the
       control mutants; survivors: ``u_control.valid_wake`` stuck at 1, a
       macro clock gate's test enable inverted, ``u_drain.busy`` stuck at 1
   * - coverage
     - pass: 99.583% of lines, 99.533% of branches
   * - drc
     - pass: 0 markers in the judged rules (59,485 in rules that the kit's
       stock blocks break too, not judged)
   * - lock, size, placement, structure, design, grid, crossings, lvs,
       macros, rtl, equiv, parasitics, electrical, corners, bench, routing,
       gatesim, record
     - pass

The timing audit writes a line for each of the slice's 2,341 ports twice,
before and after a change it makes to the constraints. Its port lines came
at about 2 s each on the 1,024 ``in_data`` ports and at several a second on
the rest, so that each pass took about 50 minutes here. In slice-signoff-6
the first pass had ended (2,337 lines) when the 60-minute time-out stopped
the second.
