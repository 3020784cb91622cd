slice-place-1: first placed slice
=================================

First full-size placement of the slice (`make place-slice`, 8 threads,
commit 8a9aaf3): synthesis, floorplan at 56.0% utilization in a
182.7 x 219.3 um die (aspect 1.1999), power grid, scan flop swap and
timing-driven placement. All 24,823 flops are SDFH scan flops after the swap,
99.4% of them behind a clock gate, and SLVT cells are 19.0% of the total.

Worst paths by unit (placement report)::

  u_drain -> u_crossbar                 worst -62.2 ps   16 ends
  u_input -> u_predicate                worst  -8 ps
  u_crossbar -> u_crossbar / u_fill_pointer   -2 to -4 ps

Cause. The write guard ran from the drain's credit register near the south
edge through the drain's next-state logic into the crossbar's blocked flags
in the macro channels, about 207 um away. The 32-bit key range compares
fanned out to 16 lanes as chains, and the crossbar queue selected its head by
a binary pointer.

Fix (slice-place-2). The guard is computed from drain registers only, the
range compares are trees, and the crossbar queue uses one-hot selects.

Not checked in this run: clock tree, routing, hold with real clocks.
