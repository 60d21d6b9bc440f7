be-r16, be-r17: shift-mode port skew and the final layouts
==========================================================

Sign-off on be-r16 failed one clock item::

   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2169 ns (at most 1.2),
   u_eq_path.u_carrier_in.head[18]$_DFFE_PP_/CLK at 2.32, mean 3.536

In shift mode scan_clk reaches the eq_clk and reg_clk muxes straight from its pin, while the core_clk registers wait
behind the trunk. A first attempt balanced this in the clock tree stage, but the estimate of the long unbuffered
scan clock net read that branch 2.4 ns late, the wrong way. The balance now runs in the route stage on the
extracted wires, with sg13g2_dlygate4sd3_1 stages ahead of each mux's scan input::

   clock_delay_scan_eq: 3 stages, 4.047 against 4.041
   clock_delay_scan_reg: 4 stages, 3.994 against 4.041

be-r17 also took the RTL with ROB_DEPTH 18. The partition has 2,468 registers and an outline of 3,228.48 by
1,338.12 um. The top die is 6,576.96 by 3,288.48 um with a strip of 532.24 um.

.. list-table::
   :header-rows: 1

   * - figure
     - be-r16
     - be-r17
   * - partition outline
     - 3,228.48 x 1,353.24 um
     - 3,228.48 x 1,338.12 um
   * - top die and strip
     - 6,576.96 x 3,288.48 um, 502 um
     - 6,576.96 x 3,288.48 um, 532.24 um
   * - WNS top (core/eq/reg)
     - +2.485 / +2.243 / +7.627
     - +1.714 / +1.922 / +5.087
   * - WNS partition
     - +1.135
     - +1.151
   * - hold, all scenes
     - +0.14
     - top +0.15, partition +0.14
   * - shift port skew on scan_clk
     - 1.2169 ns (limit 1.2)
     - clocks 16 of 16 pass
   * - overflow (free tracks)
     - 14
     - top 1, partition 0
   * - router DRC, antenna
     - 0, 0
     - 0, 0

The routed top of be-r16 gave these clock figures in the flow's report on extracted wires, with the partition's
tree taken from its timing model:

.. list-table::
   :header-rows: 1

   * - figure
     - be-r16
     - target
   * - five gate arrivals
     - 2.178 to 2.200 ns
     - within 0.3 ns
   * - core_clk top registers
     - 3.626 to 3.832 ns
     - insertion 5.1 ns at most
   * - partition clock pins
     - 2.782 to 2.798 ns, about 3.69 ns at the registers
     - skew 0.6 ns over all
   * - ping-pong B_CLK from the core_clk mean
     - +0.055, -0.027 ns
     - 0.1 ns
   * - eq_clk registers
     - 2.010 to 2.162 ns
     - insertion 2.7 ns, skew 0.5 ns
   * - ping-pong A_CLK from the eq_clk mean
     - +0.026, +0.061 ns
     - 0.1 ns

Partial sign-off of be-r17:

* top (slack, electrical, clocks, antenna, routing): all PASS, slack 45 of 45 over both modes and the slow, typical
  and fast corners, ``setup_slack_ns=1.4414``, ``hold_slack_ns=0.14019``. Placement, grid and macros had passed on
  be-r16 (``die_area_um2=2.1628e+07``). The top is timed with the partition's Liberty views.
* partition (slack, electrical, clocks, placement, macros, grid, antenna, routing, LVS): all nine PASS,
  ``setup_slack_ns=1.1407``, ``hold_slack_ns=0.12503``, LVS 10 of 10. The bank clock pins lie -0.030 to +0.061 ns
  from the register mean.

What is not checked on be-r17:

* Flat timing, the clock report and power ran on be-r16 with the be-r15 partition (ROB_DEPTH 32), not on these
  layouts.
* The flow's own report of be-r17 puts ``u_pingpong1`` ``A_CLK`` 0.142 ns after the eq_clk register mean. The
  0.1 ns rule is taken against the SRAM's own registers, which only the clock report measures, and it has not been
  run on be-r17.
* KLayout DRC and LVS of the top GDS were not run.
