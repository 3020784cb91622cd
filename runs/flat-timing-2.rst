flat-timing-2: the frozen design timed flat
===========================================

Run with ``make flat-timing flat-timing-bad`` at 4 threads on the final
stages of slice-route-8 and top-route-4 (commit ae67b64's flow; the first
attempt stopped because the layout macro's leading variable assignment could
not follow the resource timer, which ae67b64 fixed). The sessions are built
as in flat-timing-1: one per corner and mode, the top's and the slice's
netlists, the top's SPEF and the slice's SPEF once per copy. ``make
flat-compare``, which sets these figures against the top's sign-off report,
was not run, because top-signoff-2 stopped before it wrote its report.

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
     - 2.0
     - -537.9
     - 4.8
     - -370.5
     - 23.6
     - 66.8
     - 53.5
     - 9.3
   * - fast func
     - 179.1
     - -33.1
     - 272.5
     - -178.5
     - 5.7
     - 17.6
     - 40.7
     - -0.2

Against the levels' own runs:

- The top's own paths: +2.0 ps flat at SS against +3.2 ps in the flow
  (top-route-4) and +1.5 ps in sign-off (top-signoff-2); hold +5.7 ps at FF
  flat, in the flow and +6.0 ps in sign-off.
- Inside the slices: -370.5 ps flat at SS against -349.5 ps in the slice's
  flow and -330.0 ps in sign-off; -178.5 ps at FF against -161.5 ps in
  sign-off. Flat is 20 to 40 ps worse, as the slice's flops see the top's
  tree in front of their own.
- Into the slices: the misses (-452.3 to -537.9 ps at SS on 32 endpoints of
  each of three slices) are the scan flops' SI checks behind the slices'
  ``scan_in`` pins with scan enable at 0, the same non-functional paths that
  flat-timing-1 explains. The functional inputs of the slices have positive
  setup slack flat (worst 8.1 ps, ``u_slice_0`` ``row_valid`` out of the
  slice; 108.4 ps on ``in_data`` into it).
- Hold flat is met everywhere at SS; at FF one path inside a slice misses by
  0.2 ps, the same end that the slice's flow reports at -0.2 ps.

Shift mode: setup has 5.6 ns or more to spare everywhere; hold matches func.

The bad cases (a slice instance renamed, one left out, a slice SPEF cut
short) each fail, as they must.
