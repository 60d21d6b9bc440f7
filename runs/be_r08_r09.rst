be-r08, be-r09: top clock trunk
===============================

The trunk and the H are built by the top's clock script from its clock plan. The scan clock mux stands at the
south-west pin. The trunk runs east in the south channel and north in the channel between ``u_part0`` and
``u_part1`` to a tap at the foot of the strip. The H arms are of equal length and end at junctions at mid-strip
height, across from the partition clock pins. The third arm is folded beside the tap for ``u_gate_top`` and the
ungated root.

be-r08 used sg13g2_buf_8 every 350 um. Each hop took 0.14 ns (0.42 ns/mm), which put the gates at 3.41 ns and the
top's leaves at up to 4.96 ns, too close to the 5.1 ns limit. be-r09 used sg13g2_buf_16 every 550 um.

.. list-table::
   :header-rows: 1

   * - figure
     - be-r08
     - be-r09
     - target
   * - trunk buffer
     - buf_8 every 350 um
     - buf_16 every 550 um
     -
   * - gate arrival
     - 3.41 ns
     - 2.61 ns
     - plan about 1.5 ns
   * - top leaves
     - up to 4.96 ns
     - 3.80 to 4.31 ns
     - 5.1 ns at most
   * - WNS
     - +1.103
     - +1.748
     - 0 or better

The trunk is slower than the planned 1.5 ns, so the gate-enable path loses less of its cycle than planned.
The trees were not balanced in these runs (0.51 ns of top leaf spread), which led to be-r12.
