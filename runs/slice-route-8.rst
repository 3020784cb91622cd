slice-route-8: the RTL of f1fe668 through the whole slice flow
==============================================================

Run with ``make final-slice views-slice-corners THREADS=8`` in the shared
build folder on commit f1fe668 (the crossbar's bank select back in the grant
cycle, with the rest of be5b464: local drain selects, the crossbar queue's
data a cycle after the send, ungated port registers) and the flow of
91f9e9b (layout hooks, the ECO that keeps its route or drops its round).

.. image:: slice-route-8.png

The final slice with fill, M2 to M5 hidden: four macro column pairs against
the north edge and the port band along the south (spine) edge.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-6
     - slice-route-8
   * - synthesized cells, registers, area
     - 73,952, 24,974, 22,035 um2
     - 80,075, 25,597, 22,963 um2
   * - die
     - 184.0 x 220.9 um
     - 187.9 x 225.5 um
   * - setup WNS at placement / after the tree (ps)
     - +10.5 / -193.6
     - +26.9 / -23.4
   * - setup WNS on global routes (ps)
     - -562.8
     - -613.2
   * - router violations after the route stage
     - 0
     - 3,610 (the call stopped with the count falling slowly)
   * - ECO: cells added, nets touched
     - 2,469, 4,573
     - 18, 36
   * - router violations after the ECO / in the final database
     - 2,614 / 2,536
     - 1,548 / 1,520
   * - setup WNS / TNS, extracted, slow (ps)
     - -416.2 / -369,290
     - -349.5 / -220,986
   * - hold WNS, extracted, fast (ps)
     - +6.7
     - -0.2
   * - slew and load violations after the ECO
     - 199
     - 1,348 (not repaired by the ECO)
   * - clock insertion slow / typical / fast (ps)
     - 428.7 / 323.1 / 263.5
     - 454.9 / 347.3 / 286.2

The ECO repaired hold at the 15 ends that missed (18 cells) and then called
the router three more times, which took the count from 3,610 to 1,548 in 23
minutes; the round was kept because it ended below the route stage's count.
The markers are end-of-line and spacing faults and shorts on M2 to M6,
clustered beside the central macro columns as in slice-route-7 but fewer.

The worst setup paths now run from the macros' read data into the drain's
out registers: 240 ps of the macro's clock-to-output, then an AO22 that
drives 72 fF of detoured wire (288 ps slew) into a buffer that takes 446 ps.
The crossbar's grant paths and the drain's select fan-out, which led
slice-route-6, are no longer among the worst. The remaining miss is a wire
problem: the slew repair that would buffer those nets is what reopened the
route in slice-route-6, so the ECO leaves it out, and the 1,348 slew and load
violations stay open with the setup miss.

Open after this run: the route does not close (1,520 violations), setup
-349.5 ps, hold -0.2 ps at one end, slew and load violations. Each is listed
in ``signoff/pending``. The whole sign-off run on this layout is
slice-signoff-2.
