flat-timing-6: slice-route-16 and top-route-12 timed flat
=========================================================

Run with ``make flat-timing THREADS=2`` at commit 778311e on the final
stages of slice-route-16 (rebuilt) and top-route-12, with nothing of the
flow changed since those runs.

Worst slack in ps by where the path starts and ends (``summary.rpt`` of each
session):

.. list-table::
   :header-rows: 1

   * - session
     - setup top
     - into a slice
     - out of a slice
     - inside a slice
     - hold top
     - into
     - out of
     - inside
   * - slow func
     - 4.0
     - -464.3
     - 9.6
     - -18.6
     - 19.3
     - 83.1
     - 51.4
     - 11.9
   * - fast func
     - 166.2
     - -21.8
     - 256.7
     - 133.1
     - 8.2
     - 25.5
     - 31.0
     - 5.0

The shift sessions meet setup by more than 5 ns and hold by the same
figures as func.

Against the levels' own runs:

- The top's own paths: +4.0 ps flat at SS against +7.5 ps in the top's flow
  and +7.2 ps in sign-off (top-route-12); hold +8.2 ps at FF flat and in the
  flow.
- Into the slices: every miss starts at a top ``scan_in`` port and ends on
  a slice flop's scan input with scan enable at 0, as in flat-timing-5; the
  top's constraints take the slices' ``scan_in`` pins off setup, which a
  flat session cannot name.
- Inside the slices: the same paths as flat-timing-5, -18.6 ps at SS in
  u_slice_0 and u_slice_2 (``u_drain/queue_read[3]`` into
  ``u_drain/next_set[3]``) and -9.5 ps in u_slice_1.

Why flat timing reads the slices' inner paths slower
----------------------------------------------------

The worst inner path was timed three ways, through the same cells, at SS
with the slice's final netlist and parasitics, each in a session of its
own (scripts outside the repository, not kept):

.. list-table::
   :header-rows: 1

   * - session
     - launch clock
     - capture clock and pessimism removal
     - data path
     - slack
   * - the slice alone, the router's timer
     - 457.8
     - 400.3 + 42.4
     - 598.9
     - +29.7
   * - the slice alone, OpenSTA
     - 457.8
     - 400.2 + 42.4
     - 590.9
     - +37.7
   * - the slice in the top, flat, the router's timer
     - 770.1
     - 673.3 + 81.6
     - 647.2
     - -18.6

The clock skew left after pessimism removal is 15.2 ps in both. The whole
difference is in the data path, 48 ps on the same cells with the same loads
and input slews: the router's timer adds a delay where inputs of one gate
switch inside one another's arrival windows (multi-input switching), and
the flat session gives more of them. On ``_26891_`` (OA332x1) the flat
session adds 18.2 ps to the table's 48.9 ps on C1 rising; the slice alone
adds none there. The cells with added delay are ``_15975_`` (+6.6 ps),
``_18252_`` (+6.3 ps), ``_18253_`` (+3.0 ps), ``_18254_`` (+3.6 ps),
``_26891_`` (+19.1 ps) and ``_26892_`` (+9.5 ps). In the flat session every
arrival window inside a slice carries the early and late derates of the
top's tree in front of the slice's own (770 ps against 458 ps at the
launch), so the windows are wider and overlap more. Pessimism removal
takes the common tree out of the launch and capture times but not out of
the windows that decide which inputs switch together.

OpenSTA on its own, with the same netlist, parasitics, libraries and
constraints, adds no such delay: it reads 44.0 ps on ``_15974_`` where the
router's timer reads 48.3 ps, and +37.7 ps on the path. The slice's
sign-off slack is +16.9 ps at SS (slice-signoff-5); which delays sign-off's
timer adds was not examined.

The same added delay explains the slower arcs that the slice's timing view
session finds with scan_en held (slice-pdn-2): in a session on the slice
alone, the router's timer adds 16.6 ps to the OA222 ``u_drain/_26805_`` on
C1 rising (42.7 ps from the table, 62.3 ps with the derate) with scan_en
held at 0, and adds nothing there once the case on scan_en is removed.

Peak memory 7.3 GB and about 2 minutes per session on two threads.
