top-route-14: the credit registers at the centre of the slices' credit pins
===========================================================================

``make final-top bumps-top`` on top-route-13's synthesis (the RTL before
commit f16610e), with the place stage of commit 96a0e5d: the input split's
credit, ready and inject registers (22) are packed at the mean position of
the four slices' ``in_credit`` pins, (107.2, 410.7) um, before global
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-13
     - top-route-14
   * - setup WNS at placement (ideal clocks, ps)
     - -152.5
     - -75.9 (u_slice_1 into u_input_split, 6 ends)
   * - setup WNS / TNS after the ECO, SS (ps)
     - -175.4 / -1,679.3
     - -129.6 / not kept
   * - clk mean arrival at SS, skew (ps)
     - 655.0, 33.7
     - 674.8, 45.8
   * - router violations
     - 0
     - 0

The wire to the far slices fell to four buffers (157 ps), but the twelve
levels of logic behind ``in_credit`` (394 ps at placement) stayed:

::

  u_slice_1/in_credit (scu_slice)          610.0   169.9 ^   (placement, ideal clocks)
  rebuffer9491/Y ... rebuffer38399/Y       4 buffers, 157.2 ps
  u_input_split/_00295_/Y (AND2x4) ... _00413_/Y (AO21x2)   721.3
  slack (VIOLATED)                                     -75.9

Next: the input split settles each slice's credit check from flops for
both values of ``in_credit``, which only selects one (top-route-15). No
sign-off check was run on this layout.
