slice-signoff-1: first whole sign-off run of the slice
======================================================

Run with ``signoff run`` on the slice's configuration, ``-j 4``, on a copy of
the final database, GDS and synthesized netlist of slice-route-5 (commit
313d5e0 for the RTL and bench, the flow as described in slice-route-5). The
run took 83 minutes beside other jobs and ended ``SIGNOFF FAIL``: 13 checks
passed, 15 failed, 6 had nothing to judge.

.. image:: slice-route-5.png

What it showed:

- The function side passes. The bench passes all 12 runs through the top
  (all four slices tested), coverage is 99.6% of lines and 99.5% of
  branches, and 27 of 30 and 17 of 20 mutants are caught.
- Eight checks could not read the final netlist: the tie cells that
  placement spreads over each tie net took their net's name, and a Verilog
  netlist keeps instances and nets in one name space. The tie cells are now
  named apart (``flow/slice/place.tcl``); equiv, rtl, structure, crossings,
  power, ir and the final-netlist half of gatesim were not rerun.
- Gate-level runs of the synthesized netlist failed from seed 2 and from all
  ones, on a drain-retime assertion in the top's RTL judged at the first
  rising edge, before the reset synchronizer was cleared. The top's
  assertions are now judged at the falling edge (commit 8f23102), not rerun.
- The layout is not closed: setup, slew, routing, DRC and LVS all come from
  the crowded centre of the slice, and port skew from the input port's clock
  gate.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -536 ps SS, -311 ps TT, -174 ps FF (func), crossbar
       ``head_select`` to ``grant_data``, 2,237 endpoints; hold +3.7 ps (FF),
       shift mode met
   * - electrical
     - 74 pins over 320 ps slew at SS, worst 1,007 ps
   * - clocks
     - tree, slew (37.9 ps) and skew (74.4 ps) pass; port skew 59.6 ps
       against 34.5 ps, 51 of 2,282 port registers late
   * - routing, lvs
     - 3,875 router markers, 1,035 shorts; LVS finds the router's 344 shorts
   * - drc
     - 228 spacing faults on M4 to M6, V4 and V5
   * - placement, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - design, bench, coverage, mutants, size
     - pass (size: 73,952 cells synthesized against 1.5 x 70,000)

Figures from the run's report: die 184.0 x 220.9 um, 104,572 placed cells,
utilization 67.9% of the core with macros, 1.33 m of signal wire, clock
insertion 455 ps (SS), 341 ps (TT), 277 ps (FF).

Not run or not judged here: the record check (``runs/signoff.csv`` has no
row yet), the whole run on the later database of slice-route-6, and every
check named above as not rerun.
