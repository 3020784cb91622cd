flat-timing-7: slice-route-16 and top-route-15 timed flat, with the gate
========================================================================

Run with ``make flat-timing THREADS=4`` at commit 29813e1 (the flat gate of
commit b72b162) on the final stages of slice-route-16 (rebuilt unchanged)
and top-route-15. ``make flat-timing`` passed: every negative slack is one
that ``signoff/pending`` lists at that figure or worse.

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
     - 4.5
     - 87.2
     - 17.0
     - -18.6
     - 18.6
     - 66.8
     - 44.0
     - 11.9
   * - fast func
     - 167.3
     - 332.5
     - 265.5
     - 133.1
     - 5.6
     - 18.3
     - 25.8
     - 5.0

The shift sessions meet setup by 160.2 ps or more and hold by the same
figures as func.

- The top's own paths: +4.5 ps flat at SS against +4.1 ps in the top's flow
  (top-route-15).
- Into the slices: the misses of flat-timing-6 (-464.3 ps at SS, all from
  ``scan_in`` ports with scan enable at 0) are gone. The flat session now
  passes the top's functional exception on ``scan_in`` through the slices'
  ``scan_in`` pins, where the top's constraints end it on them.
- Inside the slices: the same paths and figures as flat-timing-6, -18.6 ps
  at SS in u_slice_0 and u_slice_2 (``u_drain/queue_read[3]`` into
  ``u_drain/next_set[3]``) and -9.5 ps in u_slice_1, listed as
  ``flat_setup_inside_slices``. The gate prints them as OPEN:

::

  OPEN slow_func setup inside u_slice_0 -18.6 ps on 2 endpoints (listed as flat_setup_inside_slices at -18.6 ps)
  OPEN slow_func setup inside u_slice_1 -9.5 ps on 2 endpoints (listed as flat_setup_inside_slices at -18.6 ps)
  OPEN slow_func setup inside u_slice_2 -18.6 ps on 2 endpoints (listed as flat_setup_inside_slices at -18.6 ps)
  PASS slow_func hold 11.9 ps worst on 325207 endpoints

Each session took 47 to 53 s and 6.9 to 7.3 GB. The per-pin query through
the slices' ``out_bucket`` pins selects nothing in the flat sessions (a
warning of the timer), so those pins have no line of their own there; the
paths through them are counted in the kinds above.
