be-r12, be-r13: latency balance and SRAM clock leaves
=====================================================

Without balancing, the top's core_clk registers ranged from 3.80 to 4.31 ns, with the ungated tree about 0.4 ns
early, and eq_clk from 1.87 to 2.68 ns, with its gated and ungated trees apart. The clock script now adds sg13g2_buf_4
stages at the roots of the ungated trees, and between each partition gate and its pin (the same count for all
four), until each group's mean arrival reaches that of the gated datapath tree. Partition registers count at the
pin plus 0.90 ns. The be-r12 log read::

   clock_delay_ungated: 4 stages, 4.365 against 4.390
   clock_delay_partition: 5 stages, 4.399 against 4.390
   clock_delay_eq: 3 stages, 2.278 against 2.265

After routing, eq_clk still spread from 2.00 to 2.57 ns (0.57 ns against 0.5 ns). Both ping-pong ``A_CLK`` leaves
hung on one parent net 0.5 and 1.3 mm away, which made that net's other leaves late. In be-r13 an SRAM clock pin
takes a copy of the leaf buffer of the nearest register of its own clock, on that register's parent net. The clock
is found from the scan clock mux above the register.

.. list-table::
   :header-rows: 1

   * - figure
     - be-r11
     - be-r12
     - be-r16 (routed, after both fixes)
     - target
   * - core_clk top registers
     - 3.80 to 4.31 ns
     - balanced to 4.39 ns mean
     - 3.626 to 3.832 ns
     - skew 0.6 ns
   * - eq_clk registers
     - 1.87 to 2.68 ns
     - 2.00 to 2.57 ns
     - 2.010 to 2.162 ns
     - skew 0.5 ns
   * - ping-pong A_CLK from the eq_clk mean
     - -
     - far parent net
     - +0.026, +0.061 ns
     - 0.1 ns

be-r13 routed with WNS +2.037 ns and 0 router violations, and went to sign-off (be-r13 to be-r16).
