flat-timing-3: slice-route-14 and top-route-6 timed flat
========================================================

Run with ``make flat-timing THREADS=4`` on the final stages of
slice-route-14 and top-route-6 (commit 942e4d7), the sessions built as in
flat-timing-1: one per corner and mode, both netlists, the top's SPEF and the
slice's SPEF once per copy, both from the flows' own extraction. ``make
flat-compare`` and ``make flat-timing-bad`` were not run in this session.

Worst slack in ps by where the path starts and ends (``build/flat/final``):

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
     - -0.4
     - -518.9
     - 29.1
     - -19.9
     - 13.9
     - 72.1
     - 42.2
     - 10.7
   * - fast func
     - 177.1
     - -30.9
     - 275.2
     - 125.7
     - 4.3
     - 16.5
     - 20.4
     - 5.1

Against the levels' own runs:

- The top's own paths: -0.4 ps flat at SS on one endpoint against 0.0 ps in
  the top's flow; hold +4.3 ps at FF flat and in the flow.
- Inside the slices: -19.9 ps flat at SS (9 endpoints in each of two slices,
  ``u_drain/queue_read`` into ``u_drain/next_set``) and -7.9 ps in the
  other two, against +12.7 ps in the slice's flow and +17.8 ps in its
  sign-off (slice-signoff-3). Flat reads 30 to 38 ps worse inside the
  slices, where the slices' flops see the top's tree in front of their own;
  hold inside the slices is +5.1 ps at FF flat, as in the slice's flow.
- Into the slices: the misses (-268.5 to -518.9 ps at SS on 32 endpoints of
  three slices, and -1.2 ps on one of the fourth) are the scan flops' SI
  checks behind the slices' ``scan_in`` pins with scan enable at 0, the
  non-functional paths that flat-timing-1 explains.
- Shift mode: setup has 5.6 ns or more to spare everywhere; hold matches
  func.

The miss inside the slices flat is listed in ``signoff/pending`` as
flat_inside_slices.
