top-route-12: the top's ECO repairs setup to a 4 ps margin
==========================================================

``make final-top`` in a copy of top-route-11's build folder, from its route
stage, with the ECO of commit 65b08c5: the ECO also runs when the slow
corner's worst setup slack lies under ``TOP_ECO_SETUP_MARGIN`` (4 ps), and
repairs setup to that margin. Every stage before the ECO is top-route-11's.

Why: sign-off's extraction read setup 2.3 ps worse than the ECO's own on
top-route-11, -0.8 ps at SS on ``mem_rd_data[40]`` into
``u_input_split/g_quarter[0].data_q[40]`` (2 of 98,927 endpoints, 1.0 ps in
all), where the ECO, repairing to no margin, had stopped at +1.5 ps
(top-signoff-6). That input carries nine hold buffers (248 ps), so its setup
and hold windows lie a few ps apart.

.. image:: top-route-12.png

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-11
     - top-route-12
   * - ECO rounds kept
     - 2 (setup -0.9 ps, then +1.5 ps)
     - 2 (setup +0.9 ps, then +7.5 ps)
   * - hold buffers that the ECO inserted
     - 1,802
     - 1,828
   * - setup WNS after the ECO, SS / FF (ps)
     - +1.5 / +164.1
     - +7.5 / +168.2
   * - hold WNS after the ECO, SS / FF (ps)
     - +22.7 / +8.2
     - +22.7 / +8.2
   * - router violations
     - 0
     - 0
   * - sign-off slack: setup at SS, hold at FF (ps)
     - -0.8 (fail), +7.9
     - +7.2, +7.8 (pass, 42 of 42 items)

Sign-off's slack and electrical checks were run on this layout
(``signoff run signoff/scu_top.toml --only slack,electrical -j 4``):
``SIGNOFF PARTIAL scu_top (not signed off): 2 passed``. The worst setup
path at SS is again a memory input into the input split
(``mem_rd_data[3796]``, +7.2 ps); the worst hold at FF is inside
``u_drain_retime_1`` (+7.8 ps); the minimum period on each slice's clock pin
is met by 12.5 ps. No other check was run on this layout.
