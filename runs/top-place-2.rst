top-place-2: descriptor bypass
===============================

Commit d8b47a8, `make place-top` at 4 threads in a separate build folder, with
the slice abstract of slice-place-3.

When a slice's descriptor ring is empty, the descriptor now loads the drain
retime's head register in the write-back cycle instead of passing through
the queue macro, three cycles sooner.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, ideal clocks (ps)
     - 19.0
     - 20.2
   * - bench single_bucket, read beats per 1000 cycles
     - 995
     - 1000
   * - single_bucket rows over the bench's latency bound
     - 277 errors
     - 81 rows, one cycle each
   * - one_per_bucket
     - fails the bound (19 cycles)
     - passes (17 cycles)

Worst endpoints after the change: u_input_split/mem_rd_ready (+20.2 ps),
u_input_split quarter enables (+21.4, +22.6 ps), u_drain_retime_3 read slot
(+22.8 ps). The overflow of global route was not read in this run.

The 81 late rows come from row events of both slices of a pair in one
cycle: the engine serves them in turn, and the east slice, which has no
spare out_ credit, waits a cycle for its descriptor. Serving the east slice
first on a tie was tried in simulation only, on a scratch copy of the RTL,
and made things worse (workload 959, one_per_bucket 871 read beats per 1000
cycles, single_bucket still 77 errors), because the west slices then wait in
turn; it was not kept. Starting an event straight from the row event is the
remaining candidate and was not tried.
