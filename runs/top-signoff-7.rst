top-signoff-7: the top's checks on top-route-12, in groups
==========================================================

``signoff run signoff/scu_top.toml --only ...`` in several runs, each with
its own ``--out``, at commit 778311e (the top's configuration and bump list
unchanged since commit 3336f3e), on the final database, GDS and netlists of
top-route-12 with the slice rebuilt as slice-route-16, whose whole run had
passed (slice-signoff-7, ``build/signoff/scu_slice``) before the power
group started:

- function (``--out build/signoff/top_function13``, ``-j 2``): design,
  bench, coverage;
- layout (``--out build/signoff/top_layout13``, ``-j 2``, at nice 19): lock,
  rebuilt, slack, electrical, corners, parasitics, lvs, routing, macros,
  placement, grid, structure, size, equiv, rtl, crossings;
- power (``--out build/signoff/top_power13``, ``-j 3``): power, ir, levels,
  gatesim;
- drc (``--out build/signoff/top_drc13``, ``-j 10``);
- audit (``--out build/signoff/top_audit13``, ``-j 2``): clocks, sdc,
  constrained, exceptions; stopped after 59 minutes, see below;
- mutants (``--out build/signoff/top_mutants13``, ``-j 2``), alone after
  the others, since its two synthesis jobs take 18.6 GB each.

.. image:: top-route-12.png

Judged:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench, coverage
     - pass: 14, 16 and 3 items; the workload at 1000 read beats per 1000
       cycles
   * - lock, rebuilt, size, structure, grid, equiv, rtl, crossings,
       placement, macros, parasitics, electrical, corners, lvs, routing
     - pass
   * - slack
     - pass: setup +7.2 ps at SS on ``mem_rd_data[3796]`` into
       ``u_input_split/g_quarter[3].data_q[724]``; hold +7.8 ps at FF inside
       ``u_drain_retime_1``; min_period on each slice's clock pin met by
       12.5 ps (the slice view's 677.14 ps)
   * - power
     - pass: 605.0 mW on the workload at typical, each slice counted with
       the 121.2 mW of its own whole run (488.0 mW of macros and slices in
       all); 100% of 625,778 pins annotated
   * - ir
     - pass: 1.140% (7.98 mV) on VDD at a descriptor queue
       (``u_descriptor_0/u_desc_queue``), 1.364% (9.55 mV) on VSS at a
       clock buffer of the input split 8.8 um from the west edge, against
       1.9%; the first judgement of the top's drop with the slices' power on
       this grid (top-signoff-6 counted the slices at nothing and read
       1.125% and 1.363%)
   * - levels
     - pass: the slice's report (slice-signoff-7) says PASS
   * - gatesim
     - pass, 24 of 24 items: every run on the synthesized and the final
       netlist from three random starts and from all ones
   * - mutants
     - pass: 26 of 30 caught, 19 of 20 of the control mutants (2,065 s);
       the survivors are the write-guard compare in a slice's crossbar, a
       slice clock gate's wake held on, a row buffer macro's write enable
       held on, a slice's enable copy held on and the configuration copies'
       load inverted, as listed in the README
   * - drc
     - pass, 3 of 3 items: 0 markers in the judged rules on 648 of the die's
       3,237 windows; 668,505 markers in 16 rules that the kit's stock
       blocks break too are not judged (8,435 s)

Not judged on top-route-12:

- clocks, sdc, constrained, exceptions: the six STA sessions of the group
  (both modes at three corners) ended within 37 minutes; the timing audit
  of mode func at SS then began its port lines after 7 minutes and wrote
  415 of the top's 8,918 in the next 15.4 minutes (about 2.2 s a port, all
  of them ``mem_rd_data`` bits) with the slice's whole run beside it. On the slice (slice-signoff-7) the audit writes every port twice,
  before and after a change to the constraints; at this rate one mode of
  the top takes several hours against the 3 hours that patience 3 gives a
  tool, so the group was stopped after 59 minutes.

No whole run of the top was started: the slice's whole run had to pass
first (2.5 hours here), and a whole run of the top would then have outlasted
the session on its audit.
