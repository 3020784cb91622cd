slice-place-3: the drain's earlier row event
=============================================

Commit e973c8a, run from a fresh clone with `make place-slice` at 6 threads.
The serializer now sends a row event in the close cycle when no older close
set waits, so the top's drain retime holds the row's descriptor one cycle
sooner. In the bench, single_bucket rose from 971 to 995 read beats per 1000
cycles with the top of that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-2
     - slice-place-3
   * - setup WNS (ps)
     - 14.7
     - 10.5
   * - setup TNS (ps)
     - 0.0
     - 0.0
   * - hold WNS, ideal clocks (ps)
     - 23.4
     - 23.0
   * - cells after placement
     - 93,618
     - 92,519
   * - SLVT share of cells
     - 12.5%
     - 11.7%

The worst path is the fill pointer's pointer to its crossbar credit flag,
which the change did not touch; the new serializer path has +20.1 ps. No
picture was kept for this run, as the layout did not change in kind from
slice-place-2.
