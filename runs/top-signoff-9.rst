top-signoff-9: the top's checks on top-route-15, in groups
==========================================================

``signoff run signoff/scu_top.toml --only ...`` in several runs, each with
its own ``--out``, at commit 29813e1 (``patience = 7``, the bump list of
the one 50 um grid), on the final database, GDS and netlists of
top-route-15 with the slice of slice-route-16 rebuilt unchanged. The slice's
power check alone ran first (``signoff run signoff/scu_slice.toml --only
power``, 121.2 mW), so that the top counts each slice at its own figure.

.. image:: top-route-15.png

Judged:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +7.65 ps at SS on ``mem_rd_data[61]`` into
       ``u_input_split/g_quarter[0].data_q[61]``; hold +5.1 ps at FF inside
       ``u_drain_retime_2`` (``storage[4][508]`` into ``storage[3][508]``
       SI); min_period on each slice's clock pin met by 12.5 ps
   * - electrical
     - pass: no pin over its slew or load limit in either mode at any
       corner; every port meets a buffer
   * - lock, rebuilt, size, structure, equiv, placement
     - pass (placement in a first layout run that the machine's memory then
       stopped, the others in the second)
   * - design, bench, coverage
     - pass: 14, 16 and 3 items; lines 99.49%, branches 99.22%; the
       workload at 1000 read beats per 1000 cycles
   * - power
     - pass: 100% of 618,618 pins annotated; 119.5 mW of the top's own on
       the workload at typical, each slice at 121.2 mW
   * - ir
     - pass: 1.313% (9.19 mV) on VDD at a descriptor queue
       (``u_descriptor_0/u_desc_queue``), 1.890% (13.2 mV) on VSS at a
       clock buffer of the input split 3.8 um from the west edge, against
       1.9%, fed at the 1,600 points of each rail
   * - levels
     - fail: no run of the slice's own has judged its GDS in this build
       (the slice's whole run was not completed here, see below)
   * - grid, crossings, rtl, parasitics, corners
     - pass
   * - drc
     - pass, 3 of 3 items: 0 markers in the judged rules on 648 of the die's
       3,237 windows; 671,211 markers in 16 rules that the kit's stock
       blocks break too are not judged (6,618 s at ``-j 8``)
   * - mutants
     - pass: 26 of 30 caught, 19 of 20 of the control mutants, with
       ``-j 1`` (2,461 s); the survivors are those of top-signoff-7 (the
       write-guard compare in a slice's crossbar, a slice clock gate's
       wake, a row buffer macro's write enable, a slice's enable copy, the
       configuration copies' load inverted)

The drop against the earlier grids (top-signoff-7, offset grids of 240
bumps, same slice power): VDD 1.140% to 1.313%, VSS 1.364% to 1.890%. The
worst VSS point stays at the spine's west end, where the memory-side port
registers stand, now 64 to 68 um from the nearest VSS column (x = 67.95 um)
in place of 41 to 50 um. The flow's own estimate (``make ir-top``) read the
median of the spine's first 42 um at 10.8 mV on VSS against 7.0 mV on the
offset grids; with the columns 6 um further west (x = 12 + 50n), in a trial
layout of the flow of commit bae02d1 with that grid, it read 9.4 mV (setup
+2.0 ps at SS after its ECO). A sign-off run of that
trial was stopped before its drop was judged, once this layout passed.

Not judged on top-route-15:

- clocks, sdc, constrained, exceptions: the timing audit audited one mode
  at a time under ``-j 2`` and wrote 318 port lines of func in its first
  19 minutes beside the other checks; it was stopped, since the other
  checks needed the machine's memory ('tool:' rows).
- macros and lvs: their run (``-j 1``, beside the routing check) reached
  32.5 GB in its own process and was killed by the machine's memory.
- routing: stopped unfinished after 14 tiles in 80 minutes, at landing
  time (2.6 hours on top-route-12).
- gatesim: not run on this netlist, for the machine's memory and time; the
  RTL bench, ``make prove-top`` and sign-off's equiv cover its function.
- levels: fails, as above.

Memory: two runs were killed when the machine ran out of memory, both at
about 47 GB with five sign-off runs side by side (the slice's whole run,
the top's layout group, drc, the audit and the function group, beside a
trial layout). The layout group's own process reached 16 GB, the drc's
12 GB and the slice's run 10 GB. The checks then ran two or three at a
time.
