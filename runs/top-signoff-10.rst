top-signoff-10: the top's remaining checks on top-route-15
==========================================================

``signoff run signoff/scu_top.toml --only ...`` at commit cf7ae11 (the
configuration of top-signoff-9), on the final database, GDS and netlists of
top-route-15 as this build holds them (rebuilt unchanged from the committed
flow; no stage reran), in four runs, each with its own ``--out``:

- routing (``--out build/signoff/top_routing``, ``-j 2``), 04:23 to 05:42
  UTC, beside the slice's whole run (slice-signoff-9);
- gatesim (``--out build/signoff/top_gatesim``, ``-j 3``), 06:04 to 07:33
  UTC;
- levels, macros, lvs (``--out build/signoff/top_layout``, ``-j 1``), 06:28
  to 07:06 UTC, once slice-signoff-9 had ended in SIGNOFF PASS;
- the timing audit: clocks, sdc, constrained, exceptions (``--out
  build/signoff/top_audit``, ``-j 4``) from 07:14 UTC, see below;
- the record, in two runs with ``--record``: size, slack, power, bench,
  routing (``--out build/signoff/top_record``, ``-j 3``, 07:41 to 09:10
  UTC) and placement (``--out build/signoff/top_record2``, 09:13 UTC).

With these and the groups of top-signoff-9, every check of the top but the
four that read the timing audit has passed on top-route-15.

.. image:: top-route-15.png

Judged:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - pass, 6 of 6 items (4,746 s): 0 opens of 182,154 signal nets, 0
       shorts, 0 rule violations, no net above M7 and no supply above M9;
       3,393,526 um of signal wire and 1,970,742 vias
   * - macros
     - pass, 15 of 15 items (1,293 s): every macro inside the die, on grid and
       without overlap; the LEF, Liberty and model of the slice, of
       ``fakeregfile_32x46`` and of ``fakeram7_64x28`` agree with the LEF
       that the layout was made with
   * - lvs
     - pass, 7 of 7 items (2,255 s): no wire, via, pin or cell of the
       database missing from the GDS; 0 opens of 182,156 nets, 0 shorts; all
       8,920 ports labelled; the slices traced to their pins and not inside
       (the slice's own lvs passed in slice-signoff-9)
   * - levels
     - pass: ``build/signoff/scu_slice/report.json`` says PASS
       (slice-signoff-9, on the same GDS and RTL)
   * - gatesim
     - pass, 24 of 24 items (5,417 s): every run on the synthesized and the
       final netlist from three random starts and from all ones
   * - size, slack, power, bench, routing, placement (record runs)
     - pass, with the figures of top-signoff-9: 94,383 cells with buffers
       and ties aside (at most 105,000), 95,290 at synthesis; setup +7.65 ps
       at SS on ``mem_rd_data[61]``, hold +5.1 ps at FF inside
       ``u_drain_retime_2``; 604.3 mW on the workload at typical with each
       slice at 121.2 mW; all twelve bench runs; routing as above (5,406 s
       beside the audit); die 316,940 um2, cell area 28,699 um2 at the top's
       own level

In top-signoff-9 the run of macros and lvs had been killed at 32.5 GB beside
the routing check; here, with only the gatesim run beside it, its own
process reached 28.2 GB and the machine's used memory 29.3 GB.

``runs/signoff.csv`` now holds the top's figures of those record runs
(bench, size, slack, power, routing, placement), as they stood at this
layout; it holds none of the timing audit's (timed endpoints and
exceptions), since the audit did not end.

Not judged: clocks, sdc, constrained, exceptions. The timing audit's six
timing sessions (both modes at three corners) ended by 07:43 UTC, and the
audit of func and shift at SS then ran side by side, each in one thread.
Its port lines began at 07:49 and came at about 1.2 s for each of the 4,396
input ports and in milliseconds for each output; each mode's first pass
wrote its 8,881 port lines by about 09:18 (89 minutes). The second pass,
which every port gets after the audit's change to the constraints, ran at
about the same rate and was stopped at 09:49 UTC with 1,477 (func) and 1,608
(shift) port lines written; at that rate it would have ended at about 10:50,
about 3.5 hours after the run began. The 'tool:' rows
of ``signoff/pending`` stand.
