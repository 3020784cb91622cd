top-signoff-8: the top's bench checks after the bench's two new sweeps, and the timing audit tried again
========================================================================================================

``signoff run signoff/scu_top.toml --only ...`` on the final database, GDS
and netlists of top-route-12 (no stage reran), in three runs, each with its
own ``--out``:

- audit (``--out build/signoff/top_audit14``, ``-j 4``): clocks, sdc,
  constrained, exceptions, with ``patience = 5`` (commit 0454117); started
  at 09:48 UTC and stopped in the second of its two passes, see below;
- function (``--out build/signoff/top_function14``, ``-j 3``, commit
  2a73899): lock, design, bench, coverage, mutants;
- gatesim (``--out build/signoff/top_gatesim14``, ``-j 3``, commit
  2a73899).

The slice's runs of the same checks (slice-signoff-8) and, for their first
27 minutes, scratch timing sessions on the top ran beside them.

The bench changed after top-signoff-7 in two runs:

- resets: a START in IDLE and a FLUSH in a running pass are met by
  ``rst_n``, ``axi_rst_n`` and both, in each cycle of their transfer, with
  the response, STATUS, ``mem_rd_ready`` and the configuration registers
  checked after each (commit 14e5a54). A scratch change to the register
  block that waits out a core reset in its CORE_WAIT state, instead of
  answering SLVERR, fails the new resets run with 6 errors; the old
  resets, table_race, flush_next and idle runs passed it.
- table_race: its 16 NEXT writes are placed in all 8 phases of the row
  events' 8-cycle period (commit 2a73899). Two scratch changes to the
  descriptor engine's ``event_busy`` that let a table access split an
  event fail the new run at each of 8 seeds; the old run passed one of
  them at seed 9 and the other at seeds 9 and 10.

Neither scratch change was committed; both were run with the simulator on
the RTL alone.

.. image:: top-route-12.png

Judged:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass (2 and 14 items)
   * - bench
     - pass, 16 of 16 items: all twelve runs; the workload, single bucket,
       one per bucket and partial runs at 1000 read beats per 1000 cycles;
       ``rst_n`` low for 0.153 to 7.01% of a run
   * - coverage
     - pass: 99.483% of lines, 99.214% of branches, as in top-signoff-7
   * - mutants
     - pass: 26 of 30 caught, 19 of 20 of the control mutants (1,631 s),
       the survivors of top-signoff-7. The proofs that would try the
       survivors for differences that no output uses did not run: their
       synthesis was killed (exit -9) with the other runs beside it, where
       in top-signoff-7 the tool had skipped them as too large.
   * - gatesim
     - pass, 24 of 24 items: every run on the synthesized and the final
       netlist from three random starts and from all ones (6,470 s)

Not judged:

- clocks, sdc, constrained, exceptions. The six STA sessions of both modes
  at three corners ended within 42 minutes, and the timing audit of modes
  func and shift at SS began at 10:30. Its port lines began some minutes
  later; the first pass wrote 8,881 port lines in each mode and ended about
  13:00, some 2 hours 20 minutes, at about 1.5 to 1.9 s for each input port
  (4,396 of them) and a few milliseconds for each output. A scratch session
  on sign-off's own database and SS parasitics timed a path search from
  one input port at 0.9 to 1.6 s and from an output port under 2 ms. The
  second pass, which every port gets after the audit's change to the
  constraints (as on the slice), then wrote 881 and 973 port lines in its
  first 30 minutes, about 1.9 s a line, all of them inputs, and needed
  about 1.9 hours more for the rest. The run was stopped at 13:30 with the
  second pass under way; its two passes take about 5 hours a mode, within
  the 5 hours that patience 5 gives the tool only with little to spare. No
  line of the audit was read as a result: the checks' verdicts come from
  the tool's own judgement at the end.

The verdict of each run is SIGNOFF PARTIAL, as for any run with ``--only``.
No whole run of the top was started: its timing audit alone takes about
5 hours after some 40 minutes of STA sessions, and with drc, routing and
power beside it (about 2.5 hours each in top-signoff-7) it would outlast a
session.
