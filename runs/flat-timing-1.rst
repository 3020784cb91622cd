flat-timing-1: the top timed flat with its four slices
======================================================

Run with ``make flat-timing flat-compare flat-timing-bad`` at 4 threads on
the final stages: the slice of slice-route-5 (3,365 router violations left,
setup WNS -552.6 ps) and the top of top-route-2, whose tree was built on the
views written from that slice. The top's final stage adds fillers alone, so
its parasitics are those of its ECO stage. An earlier run with
``FLAT_STAGE=route``, on a top built with the views of the placed slice,
gives the before column at the end. The scripts are those of commit
ede1f77.

How the session is built
------------------------

Each corner and mode gets a session of its own. The session reads the ASAP7
Liberty of the corner (SS or FF, LVT, SLVT and the RVT buffers) with the
typical macro views, the slice's netlist and then the top's, and links
``scu_top`` with its hierarchy kept, so that every ``u_slice_N`` is the
slice's gates. The top's SPEF is read, then the slice's SPEF once per copy
with ``read_spef -path u_slice_N``. The mode's SDC is read with
``::clock_tree_built`` set and clocks propagated.

Two things differ from reading the top's SDC as it stands:

* The port budgets count from the mean clock arrival at the registers. Flat,
  that mean would take in the 100,024 slice flops and, without LEF, the
  macros' clock pins as well. In a first try the output budget counted from
  a row buffer's ``rclk`` at 595 ps, and the ``mem_wr`` outputs missed hold
  by up to 333 ps. The session keeps the mean to the top's own registers, as
  the top's own sessions see them.
* The top's SDC derates only the spine macros by 10%, since the slices are
  hard macros there. The slice's row buffers get the slice SDC's 10% in the
  flat session.

A slice copy that was not annotated leaves some 100,000 drivers without
parasitics, and the session stops above 1,000 in any level. With both SPEFs
read, 42 top drivers and 19 per slice copy were left. On the route stage's
netlists every such driver drove nothing. No net was partly annotated, so
the top's wires and the slice's join at every pin.

The same session with the slice's views in place of its netlist gives the
top's timing on the views (``build/scu_slice/abstract``, as the top's flow
reads them) under the same conditions. The top flow's own figures come from
its ECO stage, which times the functional SDC with scan enable free and both
corners in one session.

Results at the final stage
--------------------------

Worst slack in ps by where each endpoint's worst path starts and ends, flat
and on the views. "Into" leaves out ``scan_in``, which has a section of its
own below.

.. list-table::
   :header-rows: 1

   * - path
     - slow func, flat
     - slow func, views
     - fast func, flat
     - fast func, views
   * - setup, top alone
     - -144.3
     - -144.3
     - 98.5
     - 98.5
   * - setup, into a slice
     - -118.5
     - -118.4
     - 224.8
     - 224.9
   * - setup, out of a slice
     - -143.9
     - -144.4
     - 129.5
     - 129.0
   * - setup, inside a slice
     - -552.6
     - \-
     - -181.7
     - \-
   * - hold, top alone
     - 10.9
     - 10.9
     - 2.4
     - 2.4
   * - hold, into a slice
     - 99.1
     - 99.0
     - 49.2
     - 49.1
   * - hold, out of a slice
     - 46.8
     - 47.1
     - 10.9
     - 24.2
   * - hold, inside a slice
     - 16.0
     - \-
     - 5.4
     - \-

The top flow reads setup -144.9 ps and hold 10.9 ps at the slow corner,
setup 97.6 ps and hold 2.4 ps at the fast one. In shift mode the clk paths
have 5,695.6 ps (slow) and 6,290.9 ps (fast) of setup slack flat, within
0.4 ps of the views, and the same hold as in func. Every axi_clk path met in
both modes at both corners, and so did the 230 ps bounds from the reset ports
to their synchronizers. No path runs from one slice to another. Sign-off had
not run on the top, so there is no sign-off column.

The slice flops are clocked 7 to 30 ps before the top's mean at the slow
corner and 11 to 17 ps before it at the fast one:

.. list-table::
   :header-rows: 1

   * - corner
     - top flops, mean
     - slice clk pins, flat
     - slice clk pins, views
     - pin to slice flops
     - slice flops less top flops
   * - slow
     - 749.5
     - 277.8 to 297.4
     - 281.8 to 302.7
     - 442.2 to 444.9
     - -29.5 to -7.2
   * - fast
     - 451.7
     - 161.9 to 167.2
     - 166.6 to 172.1
     - 271.5 to 273.1
     - -17.0 to -11.4

Inside the slices the flat figures equal the slice flow's own: setup
-552.6 ps at the slow corner and hold 5.4 ps at the fast one, with TNS within
0.3%. The clock brought to the slice pin by the top's tree did not make hold
inside the slice worse. The slice's own flow times setup at the slow corner
alone, and flat shows the same slice missing setup by 181.7 ps at the fast
corner too.

Scan inputs in functional mode
------------------------------

Flat, the worst path into a slice runs from the port ``scan_in[52]`` through
17 buffers of the top to the SI pin of a scan flop in ``u_slice_1``, and
misses setup by 714.7 ps at the slow corner (119.5 ps at the fast one)
against the 100 ps that the functional SDC leaves outside the port. On the
views no setup path through ``scan_in`` exists in func mode, while in shift
mode flat and views agree within 0.4 ps. Flat times the scan flops' SI
setup check with scan enable at 0, where scan data is ignored, so these
misses are no functional paths. The func SDC still states that the views
time ``scan_in``, which the final views no longer do for setup.

After this run the func SDC declared both scan crossings false for setup,
``-to`` the slices' ``scan_in`` pins and ``-through`` their ``scan_out``
pins. We ran the func sessions again with it, on a later final database of
the slice (2,536 router violations, setup WNS -416.2 ps) and the same top.
The ``scan_out`` exception holds flat, and no setup path through
``scan_out`` is left. The ``scan_in`` one selects nothing flat, because a
hierarchical pin is no endpoint there, and the scan flops' SI checks still
missed by 671.1 ps at the slow corner and 118.6 ps at the fast one. On the
views no setup path through either bus is left.

Differences at the slice pins
-----------------------------

Flat minus views, for the port bus with the largest difference:

.. list-table::
   :header-rows: 1

   * - slice pins
     - slow func
     - fast func
   * - inputs, setup
     - +3.5 (``u_slice_1 in_data``)
     - +2.5 (``u_slice_1 in_data``)
   * - inputs, hold
     - -4.3 (``u_slice_0 in_data``)
     - -0.4 (``u_slice_2 out_credit``)
   * - outputs, setup
     - -38.3 (``u_slice_3 row_bucket``)
     - -19.9 (``u_slice_1 row_valid``)
   * - outputs, hold
     - -60.1 (``u_slice_2 row_bucket``)
     - -32.9 (``u_slice_2 row_bucket``)

The differences have three sources:

* The large ones are on ``row_bucket`` and ``row_valid``, whose paths run
  through gates of the descriptors. The layout tool's timer adds delay where
  inputs of one gate that carry one signal switch together, and it counts
  that on the flat netlist and not on the view. On the route stage, five of
  the six gates after ``u_slice_2/row_bucket[3]`` were 7 to 15 ps slower
  flat. In scratch sessions with that count turned off, ``u_slice_2
  row_bucket`` hold at the fast corner read 41.8 ps flat against 41.9 on the
  view, and ``u_slice_1 row_valid`` setup 274.1 against 273.2. Whether
  sign-off's timer counts it was not checked.
* The view's arcs are tables over the slew and load at the pin, while the
  flat run times each path with its own slew through the slice's port logic:
  up to 4.3 ps.
* The view states the clock pin as one load of 4.6 fF, and the top's tree
  reaches the views' pins 4 to 5.3 ps later than the flat slice's. The common
  part of the clock path cancels, and the top's own paths read the same.

Before the views were written from the routed slice
---------------------------------------------------

With ``FLAT_STAGE=route``, both levels at their route stage, the top's tree
had been built on views of the placed slice, which state no insertion delay.
The top's tree then brought the clock to each slice pin near the top's own
mean, and the slice's own tree (434 ps at the slow corner) clocked its flops
far later than the top's. The views of the placed slice hid it all.

.. list-table::
   :header-rows: 1

   * - figure, slow func unless noted
     - route stage, placed-slice views
     - final stage
   * - slice flops less top flops (ps)
     - +377.3 to +412.0
     - -29.5 to -7.2
   * - hold into a slice, flat (ps)
     - -323.9
     - 99.1
   * - hold into a slice, fast, flat (ps)
     - -213.8
     - 49.2
   * - setup out of a slice, flat (ps)
     - -1056.0
     - -143.9
   * - hold WNS on the views (ps)
     - 16.5
     - 10.9
   * - largest flat minus views, input hold (ps)
     - -408.9
     - -4.3

In that run 1,118 to 1,143 of the 1,152 endpoints behind each copy's inputs
missed hold. Views written in a scratch folder from the same routed slice
agreed with the flat run within 2.7 ps at every port bus but the
``row_bucket`` one, so the arcs were right and only the views' age was
wrong.

Failure cases
-------------

``make flat-timing-bad`` runs the slow functional session on three bad
inputs, and each stopped:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - top netlist with ``u_slice_3`` renamed, so that its SPEF path names nothing
     - the top netlist has no instance u_slice_3
   * - top netlist without ``u_slice_3``
     - the top netlist has no instance u_slice_3
   * - slice SPEF with every second net left out
     - 52891 drivers in u_slice_0 have no parasitics (limit 1000)

Before the final stages existed, ``make flat-timing`` stopped at the input
stamp on the first missing file.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - session
     - wall time (s)
     - peak memory (GB)
   * - flat, one corner and mode
     - 48 to 55
     - 6.9 to 7.1
   * - top on views, one corner and mode
     - 10 to 14
     - 2.1 to 2.2

Of a flat session, linking takes 2 s, the five SPEFs 10.5 s, the SDC 17 s
(its mean arrivals visit every register), the clock arrivals 7 s and the
worst path of each of the 310,723 endpoints 15 s. The four flat sessions run
one after another.

Not checked
-----------

Sign-off's netlists and parasitics (``FLAT_FROM=signoff``) and a sign-off
report of the top did not exist, so neither was run. The typical corner was
not timed. The slice's final database still has router violations, so its
SPEF is not that of a clean layout. In the second func run the slice's views
were rewritten while the sessions ran, so only its flat figures are quoted.
