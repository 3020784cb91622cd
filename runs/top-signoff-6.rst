top-signoff-6: the top's checks on top-route-11, in groups
==========================================================

``signoff run signoff/scu_top.toml --only ...`` in several runs, each with
its own ``--out``, on the configuration of commit 07bc4e6 with the bump list
of commit 3336f3e (both unchanged since), and the final database, GDS and
netlists of top-route-11 with the slice rebuilt as slice-route-16:

- function (``--out build/signoff/top_function12``, ``-j 3``): lock,
  design, bench, coverage;
- audit (``--out build/signoff/top_audit12``, ``-j 2``): clocks, sdc,
  constrained, exceptions; stopped, see below;
- drc (``--out build/signoff/top_drc12``, ``-j 9``);
- layout (``--out build/signoff/top_layout12b``, ``-j 2``): lock, rebuilt,
  slack, electrical, corners, parasitics, lvs, routing, macros; a first
  layout group with drc and the rest (``top_layout12``, ``-j 5``) passed
  lock, rebuilt, size, structure, equiv, placement, crossings, rtl and grid
  before it was stopped to give drc more threads;
- power (``--out build/signoff/top_power12``, ``-j 2``): power, ir.

.. image:: top-route-11.png

Judged:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, structure, equiv, placement, crossings, rtl,
       grid
     - pass (``top_layout12``)
   * - design, bench, coverage
     - pass: 14, 16 and 3 items; the workload at 1000 read beats per 1000
       cycles
   * - drc
     - pass, 3 of 3 items: 0 markers in the judged rules on 648 of the die's
       3,237 windows; 668,502 markers in 16 rules that the kit's stock blocks
       break too are not judged (9,990 s)
   * - lvs, routing, macros, electrical, corners, parasitics
     - pass
   * - slack
     - fail, 41 of 42 items: setup at SS -0.8 ps on ``mem_rd_data[40]``
       into ``u_input_split/g_quarter[0].data_q[40]`` (2 of 98,927
       endpoints, 1.0 ps in all); hold at FF +7.9 ps (inside
       ``u_drain_retime_1``); min_period on each slice's clock pin met by
       12.5 ps; the ECO's setup margin closed it on top-route-12
   * - power, ir
     - pass, but the run counted 120.2 mW, the top's own cells and macros,
       without the slices' 121.2 mW each that top-signoff-5 counted: the
       slice report that it read (``build/signoff/scu_slice``) came from a
       run of the slice's power check alone, not from a whole run. Its drop,
       1.125% (7.87 mV) on VDD at a descriptor queue and 1.363% (9.54 mV) on
       VSS at a clock buffer of the input split 8.8 um from the west edge,
       leaves the slices' current out and does not judge the top with its
       slices.

Worst setup path at SS (``timing/func/SS/setup.rpt``, abridged): the
capture register's clock arrives at 0.676 ns, the reference register of the
port budget at 0.778 ns; the input then passes nine hold buffers::

    0.2800  1.0580 v input external delay
    0.0021  1.0602 v mem_rd_data[40] (in)
    0.0216  1.0817 v input3442/Y (BUFx2_ASAP7_75t_L)
    ...                (nine hold buffers, 248 ps)
    0.0003  1.3295 v u_input_split/g_quarter[0].data_q[40]$_DFF_P_/D
            1.3287   data required time
           -0.0008   slack (VIOLATED)

Not judged on top-route-11:

- clocks, sdc, constrained, exceptions: the timing audit that they read
  wrote its port lines at about 2 s a port in a single thread (1,519 of
  the top's 8,918 signal ports in its first 50 minutes in mode func at SS),
  with the drc, layout and power groups running beside it, which puts one
  mode at about 5 hours on a loaded machine; it was stopped. The slice's
  own audit, in its whole run under the same load, wrote about one port line
  in 2.5 s. Its file at that
  point listed ``rst_n`` and ``axi_rst_n`` without an input delay; both have
  their ``set_max_delay -ignore_clock_latency`` bound. ``signoff run
  --early`` on the placed top passed lock, placement, sdc, constrained and
  exceptions in every mode and corner with ideal clocks.
- ir with the slices' power, levels and gatesim: they need a passing
  whole run of the slice in ``build/signoff/scu_slice``; the slice's whole
  run on the rebuilt slice-route-16, started after the power group, ended
  in SIGNOFF FAIL on its timing audit's time-out (slice-signoff-6).
- mutants: not run on this RTL in this build; top-signoff-4 passed them on
  the same RTL.
