top-place-1: first placed top and the spine height
===================================================

`make place-top` with 4 threads, the slices as hard macros from the slice's
abstract (LEF and slow-corner Liberty written from the placed slice of
slice-place-2), RTL of the top with the descriptor and spine timing changes
of the next commit.

.. image:: top-place-1.png

The picture shows the four slices (the placement density map over them is
empty, since they are macros) and the top's cells, which gather in the west
half of the spine next to the memory-side pins.

Spine height against global-route overflow (sum over gcell edges), with the
memory-side pins spread evenly along the west edge of the spine:

.. list-table::
   :header-rows: 1

   * - spine (um)
     - overflow
   * - 240
     - 16,553, within 20 um of the west edge
   * - 270
     - 1,753
   * - 300
     - 161, then 96 on the final run
   * - 320
     - 84, with worse timing

Before the pins were spread, 240 um overflowed by 34,351, because the pin
placer packed stretches of the edge onto every track. We set the spine to
300 um, which gives a die of 375.5 x 738.7 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells at synthesis
     - 79,863 (40,288 registers)
   * - placed standard cells
     - 102,395 (taps and end caps excluded)
   * - own cell area
     - 18,735 um2
   * - setup WNS / TNS, ideal clocks
     - +19.0 ps / 0
   * - global-route overflow
     - 96 (M2 27, M4 42, M6 27)

Earlier runs on the first top RTL missed by 92.5 ps in the descriptor engine
(address-table read data through the limit compare into the table's write
enable in one cycle), 53 ps from the read-stream ports into the split's
credit logic, and 52.7 ps from slice status outputs across the spine into the
core control. Each was fixed in the RTL.

Open: the remaining 96 overflow edges sit next to the spine's west corners
and the spine macros; the top's own IR estimate (flow/top/ir.tcl, before the
clock tree) reads 1.9% on VDD and 3.1% on VSS against the 1.9% share, and
the workload-driven figure is sign-off's, not yet run. Not run: clock tree,
routing.
