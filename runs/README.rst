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
   * - `scan-stitch-1 <scan-stitch-1.rst>`_
     - both
     - c6dece4
     - scan stitch, placement parasitics
     - 16.7 / 42.5
     - 0.0 / 0.0
     - 19.8 / -7.7 (ideal clocks)
     - \-
     - \-
     - see record
   * - `slice-route-1 <slice-route-1.rst>`_
     - scu_slice
     - 25d7e15
     - clock tree, routing stopped
     - see record
     - see record
     - see record
     - see record
     - 10,311
     - see record
   * - `slice-route-2 <slice-route-2.rst>`_
     - scu_slice
     - 81a123d
     - routed
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
   * - `slice-route-3 <slice-route-3.rst>`_
     - scu_slice
     - 81a123d
     - routed
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
   * - `slice-route-4 <slice-route-4.rst>`_
     - scu_slice
     - 81a123d
     - routed
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
   * - `slice-route-5 <slice-route-5.rst>`_
     - scu_slice
     - 81a123d
     - final, GDS, views
     - -552.6
     - -314,553
     - 5.4
     - see record
     - 3,365
     - 18,021
   * - `slice-route-6 <slice-route-6.rst>`_
     - scu_slice
     - 81a123d
     - final, GDS, views
     - -416.2
     - -369,290
     - 6.7
     - see record
     - 0 routed, 2,536 final
     - see record
   * - `slice-signoff-1 <slice-signoff-1.rst>`_
     - scu_slice
     - e47edef
     - whole sign-off on slice-route-5
     - -536.4 (SS)
     - see record
     - 3.7 (FF)
     - \-
     - 3,875
     - 17,825
   * - `top-route-1 <top-route-1.rst>`_
     - scu_top
     - c573fb9
     - final, GDS
     - see record
     - see record
     - see record
     - see record
     - 0
     - see record
   * - `top-route-2 <top-route-2.rst>`_
     - scu_top
     - c573fb9
     - final, GDS
     - -144.9
     - -39,369
     - 10.9 / 2.4 (FF)
     - 1,289
     - 0
     - see record
   * - `flat-timing-1 <flat-timing-1.rst>`_
     - both
     - ede1f77
     - flat timing of the final stages
     - -144.3 top, -552.6 in slices
     - \-
     - 2.4 (FF)
     - \-
     - \-
     - \-
   * - `top-route-3 <top-route-3.rst>`_
     - both
     - b658a9b
     - final, GDS, from an empty folder
     - -81.0 (top), -416.2 (slice)
     - see record
     - 8.2 (FF)
     - 5,505
     - 0 (top), 2,536 (slice)
     - see record
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - scu_top
     - b658a9b
     - whole sign-off on top-route-2, partly judged
     - -140.8 (SS)
     - see record
     - met
     - \-
     - not judged
     - \-
   * - `slice-route-7 <slice-route-7.rst>`_
     - scu_slice
     - be5b464
     - route, then stopped
     - -524.7
     - -250,127
     - -77.3 (before ECO)
     - \-
     - 1,419
     - see record
   * - `slice-route-8 <slice-route-8.rst>`_
     - scu_slice
     - f1fe668
     - final, GDS, views
     - -349.5
     - -220,986
     - -0.2 (FF)
     - \-
     - 1,520
     - 18,756
   * - `top-route-4 <top-route-4.rst>`_
     - scu_top
     - 48c347c
     - final, GDS
     - +3.2
     - 0
     - 5.7 (FF)
     - 2,803 (all with free tracks)
     - 0
     - 25,594 (placed)
   * - `slice-signoff-2 <slice-signoff-2.rst>`_
     - scu_slice
     - 1feac01
     - whole sign-off of slice-route-8
     - -330.0 (SS)
     - -188,300
     - -11.9 (FF)
     - \-
     - 1,789 markers, 115 DRC
     - 18,535
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - scu_top
     - 1860dd1
     - whole sign-off of top-route-4, stopped at 49 min
     - +1.5 (SS); min_period -364.5 on slice pins
     - see record
     - 6.0 (FF)
     - \-
     - not judged
     - \-
   * - `flat-timing-2 <flat-timing-2.rst>`_
     - both
     - ae67b64
     - flat timing of slice-route-8 and top-route-4
     - +2.0 top, -370.5 in slices
     - \-
     - -0.2 (FF, in a slice)
     - \-
     - \-
     - \-
   * - `top-signoff-3 <top-signoff-3.rst>`_
     - scu_top
     - 32a9401
     - the rest of top-signoff-2's checks, stopped at 50 min
     - \-
     - \-
     - \-
     - \-
     - not judged
     - \-
   * - `slice-place-4 <slice-place-4.rst>`_
     - scu_slice
     - e0b1370 (scratch copies of the floorplan and placement scripts)
     - placement and a global route, three variants
     - -69.0 placed, -254.9 on global routes (gaps); -499.1 without
     - -4,994 placed (gaps)
     - 22.4 (ideal clocks, gaps)
     - none short of free tracks (gaps); 32% of the die over capacity without
     - \-
     - 17,370 (gaps)
   * - `slice-route-9 <slice-route-14.rst>`_
     - scu_slice
     - 575df96
     - final database and views, gaps between the macros
     - -28.7
     - \-
     - 0.1 (FF)
     - 14.4% of the die over capacity at global route, none short of free tracks
     - 0
     - 18,502
   * - `slice-route-10 <slice-route-14.rst>`_
     - scu_slice
     - uncommitted settings after 575df96 (tree setup margin 30, ECO with every move), see record
     - final database
     - -114.4
     - -2,879
     - 4.4 (FF)
     - as slice-route-9
     - 0
     - \-
   * - `slice-route-11 <slice-route-14.rst>`_
     - scu_slice
     - as slice-route-10, with 3 repair rounds
     - final database
     - -79.0
     - -2,778
     - 5.1 (FF)
     - as slice-route-9
     - 0
     - \-
   * - `slice-route-13 <slice-route-14.rst>`_
     - scu_slice
     - as slice-route-11, rounds for any gain
     - final database
     - -51.5
     - -1,581
     - 5.1 (FF)
     - as slice-route-9
     - 0
     - \-
   * - `slice-route-14 <slice-route-14.rst>`_
     - scu_slice
     - the commit of this record
     - final database and views
     - +12.7
     - 0
     - 5.1 (FF)
     - as slice-route-9
     - 0
     - 18,512
   * - `slice-pdn-1 <slice-pdn-1.rst>`_
     - scu_slice
     - e2f7a6e with a trial grid (M5 straps every 2.16 um)
     - final database, own drop estimate
     - -11.8
     - -881
     - 5.1 (FF)
     - as slice-route-9
     - 0
     - \-
   * - `slice-signoff-3 <slice-signoff-3.rst>`_
     - scu_slice
     - e2f7a6e
     - whole sign-off of slice-route-14
     - +17.8 (SS)
     - 0
     - 2.4 (FF)
     - \-
     - 0 router markers, 0 judged deck markers
     - 18,282
   * - `top-route-5 <top-route-6.rst>`_
     - scu_top
     - 91abf9b
     - final database and GDS, every port buffer held
     - -21.4 (SS)
     - -1,106
     - 4.3 (FF)
     - 2,341 edges over adjusted capacity, all with free tracks
     - 0
     - \-
   * - `top-route-6 <top-route-6.rst>`_
     - scu_top
     - 942e4d7
     - final database and GDS
     - 0.0 (SS)
     - 0
     - 4.3 (FF)
     - 2,341 edges over adjusted capacity, all with free tracks
     - 0
     - \-
   * - `flat-timing-3 <flat-timing-3.rst>`_
     - both
     - 942e4d7
     - flat timing of slice-route-14 and top-route-6
     - -0.4 top, -19.9 in slices
     - \-
     - 4.3 (FF)
     - \-
     - \-
     - \-
   * - `top-signoff-4 <top-signoff-4.rst>`_
     - scu_top
     - b296cbd
     - whole sign-off of top-route-6, stopped for the landing
     - min_period -7.9 on slice pins; the top's own paths met
     - \-
     - met
     - \-
     - 0 judged deck markers
     - \-
   * - `slice-pdn-2 <slice-pdn-2.rst>`_
     - scu_slice
     - e908b0f with trial grids and trial repairs
     - final databases, own drop estimate
     - -43.4 to +5.4 (four runs)
     - \-
     - 5.1 to 5.2 (FF)
     - as slice-route-9
     - 0
     - \-
   * - `slice-route-15 <slice-route-15.rst>`_
     - scu_slice
     - 23a2798
     - final database and views
     - +5.4
     - 0
     - 5.2 (FF)
     - 6,740 tracks on 5,996 gcell edges, none short of tracks
     - 0
     - 18,548
   * - `top-route-8 <top-route-8.rst>`_
     - scu_top
     - b10e025 (top-route-7: 23a2798)
     - final database and GDS
     - +0.2 (SS)
     - 0
     - 8.1 (FF)
     - 922 tracks on 917 gcell edges, 34 short of tracks
     - 0
     - \-
   * - `flat-timing-4 <flat-timing-4.rst>`_
     - both
     - b10e025
     - flat timing of slice-route-15 and top-route-8
     - -0.7 top, -10.7 in slices
     - \-
     - 8.1 (FF)
     - \-
     - \-
     - \-
   * - `slice-signoff-4 <slice-signoff-4.rst>`_
     - scu_slice
     - 23a2798 (configuration)
     - whole sign-off of slice-route-15
     - +9.6 (sign-off)
     - 0
     - 2.1 (FF, sign-off)
     - \-
     - 0 (deck)
     - 18,319
   * - `slice-route-16 <slice-route-16.rst>`_
     - scu_slice
     - 6f0a672
     - final database and views
     - +9.6
     - 0
     - 5.0 (FF)
     - 6,827 tracks on 6,044 gcell edges, none short of tracks
     - 0
     - \-
   * - `top-route-9 <top-route-9.rst>`_
     - scu_top
     - 338a206
     - final database and GDS
     - +0.3 (SS)
     - 0
     - 3.2 (FF)
     - 1,493 tracks on 1,471 gcell edges, 28 short of tracks
     - 0
     - \-
   * - `flat-timing-5 <flat-timing-5.rst>`_
     - both
     - 7e34ccf
     - flat timing of slice-route-16 and top-route-9
     - -0.6 top, -18.6 in slices
     - \-
     - 3.0 (FF)
     - \-
     - \-
     - \-
   * - `slice-signoff-5 <slice-signoff-5.rst>`_
     - scu_slice
     - 23a2798 (configuration), 6f0a672 (flow)
     - whole sign-off of slice-route-16: SIGNOFF PASS
     - +16.9 (sign-off)
     - 0
     - 1.8 (FF, sign-off)
     - \-
     - 0 (deck)
     - 18,284
   * - `top-signoff-5 <top-signoff-5.rst>`_
     - scu_top
     - 8f97f81 (configuration)
     - checks of top-route-9 in groups with --only; ir open at 9.82%;
       drc, clocks, sdc, constrained and exceptions not judged
     - +6.5 (sign-off)
     - 0
     - 0.2 (FF, sign-off)
     - \-
     - \-
     - \-
   * - `top-route-10 <top-route-10.rst>`_
     - scu_top
     - 2211d50
     - final database and GDS
     - +0.7 (SS)
     - 0
     - 4.1 (FF)
     - 2,130 tracks on 2,108 gcell edges, 48 short of tracks
     - 0
     - \-
   * - `top-route-11 <top-route-11.rst>`_
     - scu_top
     - ea660b6
     - final database and GDS
     - +1.5 (SS)
     - 0
     - 8.2 (FF)
     - 1,290 tracks on 1,287 gcell edges, 44 short of tracks
     - 0
     - \-
   * - `top-signoff-6 <top-signoff-6.rst>`_
     - scu_top
     - 07bc4e6 (configuration), 3336f3e (bumps)
     - checks of top-route-11 in groups with --only; slack fails by 0.8 ps;
       ir judged without the slices' power; the audit checks not judged
     - -0.8 (sign-off)
     - -1.0
     - 7.9 (FF, sign-off)
     - \-
     - 0 judged deck markers
     - \-
   * - `top-route-12 <top-route-12.rst>`_
     - scu_top
     - 65b08c5
     - ECO again from top-route-11's route stage; slack and electrical in
       sign-off
     - +7.5 (SS), +7.2 (sign-off)
     - 0
     - 8.2 (FF), 7.8 (FF, sign-off)
     - as top-route-11
     - 0
     - \-
   * - `slice-signoff-6 <slice-signoff-6.rst>`_
     - scu_slice
     - 23a2798 (configuration), ea660b6 (flow)
     - whole sign-off of the rebuilt slice-route-16: SIGNOFF FAIL, the
       timing audit timed out under load
     - +16.9 (sign-off)
     - 0
     - 1.8 (FF, sign-off)
     - \-
     - 0 (deck)
     - 18,284
   * - `flat-timing-6 <flat-timing-6.rst>`_
     - both
     - 778311e
     - flat timing of slice-route-16 and top-route-12; the inner misses
       traced to the timer's multi-input-switching delay
     - +4.0 top, -18.6 in slices
     - \-
     - 8.2 (FF)
     - \-
     - \-
     - \-
   * - `slice-signoff-7 <slice-signoff-7.rst>`_
     - scu_slice
     - 778311e (configuration), ea660b6 (flow)
     - whole sign-off of the rebuilt slice-route-16: SIGNOFF PASS
     - +16.9 (sign-off)
     - 0
     - 1.8 (FF, sign-off)
     - \-
     - 0 (deck)
     - 18,284
   * - `top-signoff-7 <top-signoff-7.rst>`_
     - scu_top
     - 778311e (configuration), 65b08c5 (flow)
     - checks of top-route-12 in groups with --only: all that ran pass, ir
       with the slices' power, mutants 26 and 19; the audit checks not
       judged
     - +7.2 (sign-off)
     - 0
     - 7.8 (FF, sign-off)
     - \-
     - 0 judged deck markers
     - \-
   * - `slice-signoff-8 <slice-signoff-8.rst>`_
     - scu_slice
     - 2a73899 (bench), ea660b6 (flow)
     - the bench's checks again after its two new sweeps: design, bench,
       coverage, mutants 28 and 19, gatesim pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `top-signoff-8 <top-signoff-8.rst>`_
     - scu_top
     - 2a73899 (bench), 0454117 (configuration), 65b08c5 (flow)
     - the bench's checks again (design, bench, coverage, mutants 26 and
       19, gatesim pass); the timing audit with patience 5 stopped in its
       second pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `top-route-13 <top-route-13.rst>`_
     - scu_top
     - 251ea34
     - final, on the SLICE_BUSY RTL and the one bump grid; setup missed on
       the slices' in_credit into the input split
     - -175.4 (SS)
     - -1,679.3
     - 8.2 (FF)
     - not kept
     - 0
     - \-
   * - `top-route-14 <top-route-14.rst>`_
     - scu_top
     - 96a0e5d
     - final, with the credit registers at the centre of the in_credit pins
     - -129.6 (SS)
     - not kept
     - 8.3 (FF)
     - not kept
     - 0
     - \-
   * - `top-route-15 <top-route-15.rst>`_
     - scu_top
     - 29813e1
     - final, with the credit check settled from flops; slack and
       electrical in sign-off
     - +4.1 (SS), +7.7 (sign-off)
     - 0
     - 5.6 (FF), 5.1 (FF, sign-off)
     - 632 tracks on 628 gcell edges
     - 0
     - \-
   * - `flat-timing-7 <flat-timing-7.rst>`_
     - both
     - 29813e1
     - flat timing of slice-route-16 and top-route-15, judged by the flat
       gate: passes with the listed miss inside the slices
     - +4.5 top, -18.6 in slices
     - \-
     - 5.0 (FF)
     - \-
     - \-
     - \-
   * - `top-signoff-9 <top-signoff-9.rst>`_
     - scu_top
     - 29813e1
     - the top's checks in groups on top-route-15: slack, electrical, drc,
       power, ir (VSS 1.890% against 1.9%), mutants and the rest pass;
       levels fails without the slice's whole run; routing, macros, lvs,
       gatesim and the audit not judged
     - +7.7 (sign-off)
     - 0
     - 5.1 (FF, sign-off)
     - \-
     - 0 judged deck markers
     - \-
   * - `slice-signoff-9 <slice-signoff-9.rst>`_
     - scu_slice
     - cf7ae11
     - whole sign-off of slice-route-16 in this build: SIGNOFF PASS, 28
       checks, as in slice-signoff-7
     - +16.9 (sign-off)
     - 0
     - 1.8 (FF, sign-off)
     - \-
     - 0 judged deck markers
     - \-
   * - `top-signoff-10 <top-signoff-10.rst>`_
     - scu_top
     - cf7ae11
     - the top's remaining checks on top-route-15: routing, macros, lvs,
       gatesim and levels pass; the timing audit tried again and not ended
     - \-
     - \-
     - \-
     - \-
     - 0 router rule violations (sign-off)
     - \-
