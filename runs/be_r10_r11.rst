be-r10, be-r11: top global route
================================

With the partition's layer adjustments (0.65, 0.5 and 0.15) the band under the ping-pong SRAMs overflowed 169 edges
against the derated capacity (be-r10). Every one still had free real tracks. The tightest gcell read::

   GRT-9011 110% at (2707, 1497)

The top uses about 10% of its tracks overall, so it takes Metal2 0.4 and Metal3 0.2, and a placement density of
0.45 spreads the strip logic (be-r11). Overflow fell to 45 edges. be-r12 came down to 5 edges, the tightest 104% at
the east end of ``u_pingpong0``'s pin edge, and detailed routing closed with no violations.

.. list-table::
   :header-rows: 1

   * - figure
     - be-r10
     - be-r11
     - be-r12
   * - adjustments Metal2/Metal3/above
     - 0.65/0.5/0.15
     - 0.4/0.2/0.15
     - 0.4/0.2/0.15
   * - placement density
     - default
     - 0.45
     - 0.45
   * - overflow (free tracks)
     - 169
     - 45
     - 5
   * - WNS
     - +2.300
     - +1.654
     - +2.254

be-r11 also showed an eq_clk skew of 0.81 ns at the clock tree, against 0.5 ns, which was taken up in be-r12.
