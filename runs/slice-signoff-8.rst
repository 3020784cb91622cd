slice-signoff-8: the slice's bench checks again, after the bench's two new sweeps
=================================================================================

``signoff run signoff/scu_slice.toml --only ...`` at commit 2a73899, on the
final database, GDS and netlists of slice-route-16 (no stage reran), in two
runs beside the top's audit group (top-signoff-8):

- function (``--out build/signoff/slice_function14``, ``-j 3``): lock,
  design, bench, coverage, mutants, beside the top's function group and
  scratch timing sessions;
- gatesim (``--out build/signoff/slice_gatesim14``, ``-j 3``), beside the
  top's gatesim.

The bench changed after slice-signoff-7 (commit 778311e) in two runs that
the slice's bench also takes, as it is tested where it stands in the top:

- resets: a START in IDLE and a FLUSH in a running pass are met by
  ``rst_n``, ``axi_rst_n`` and both, in each cycle of their transfer
  (commit 14e5a54);
- table_race: its 16 NEXT writes are placed in all 8 phases of the row
  events' period (commit 2a73899).

No RTL, netlist, layout or configuration of the slice changed, so the other
checks of slice-signoff-7 stand; those that read the bench ran again here.

.. image:: slice-route-16.png

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass (2 and 14 items)
   * - bench
     - pass, 15 of 15 items: all twelve runs; ``rst_n`` low for 0.175 to
       7.87% of a run (5.6% at most in slice-signoff-7; the resets run now
       applies about 90 more reset pulses)
   * - coverage
     - pass: 99.583% of lines, 99.533% of branches, as in slice-signoff-7
   * - mutants
     - pass: 28 of 30 caught (one other proved equivalent), 19 of 20 of the
       control mutants (1,299 s); the survivors of slice-signoff-7:
       ``u_control.valid_wake`` stuck at 1, a macro clock gate's test enable
       inverted, ``u_drain.busy`` stuck at 1
   * - gatesim
     - pass, 24 of 24 items: every run on the synthesized and the final
       netlist from three random starts and from all ones (1,694 s)

The verdict of each run is SIGNOFF PARTIAL, as for any run with ``--only``.
The slice's whole run (slice-signoff-7, SIGNOFF PASS) was not repeated.
