Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 21 ps setup uncertainty, with ideal clocks
at placement. Hold at placement is with ideal clocks and is shown only as a
first look. Overflow is from global route, and DRC from the router's checker.
A dash means the stage was not reached in that run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `slice-synth-1 <slice-synth-1.rst>`_
     - scu_slice
     - 332892f
     - synthesis at BANKS 16, 8 and 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,770 (BANKS 16)
   * - `slice-place-1 <slice-place-1.rst>`_
     - scu_slice
     - 8a9aaf3
     - placement
     - -62.2
     - -511.3
     - 26.6
     - \-
     - \-
     - 16,113
   * - `slice-place-2 <slice-place-2.rst>`_
     - scu_slice
     - 543dc02
     - placement
     - 14.7
     - 0.0
     - 23.4
     - \-
     - \-
     - 16,218
   * - `top-place-1 <top-place-1.rst>`_
     - scu_top
     - see record
     - placement and global route
     - 19.0
     - 0.0
     - \-
     - 96
     - \-
     - 18,735
   * - `slice-place-3 <slice-place-3.rst>`_
     - scu_slice
     - e973c8a
     - placement
     - 10.5
     - 0.0
     - 23.0
     - \-
     - \-
     - 16,164
   * - `top-place-2 <top-place-2.rst>`_
     - scu_top
     - d8b47a8
     - placement and global route
     - 20.2
     - 0.0
     - \-
     - see record
     - \-
     - see record
