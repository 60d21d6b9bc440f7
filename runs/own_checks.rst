scan-r01, flat-r01, clock-r01, power-r01, chains-r01: the project's own checks
===============================================================================

These scripts cover what the sign-off command does not measure. Each has a negative run that must fail.

scan-r01 shifted a pattern through every chain of both levels on the netlists written from the placed databases
(placed databases at ROB_DEPTH 32), and ran the four-state reset check on the RTL and the synthesized netlists. All
passed, and each negative run failed as intended (a cut chain, and an unknown ``ctl_ack``).

flat-r01 timed the top of be-r16 and the partition of be-r15 flat, in both modes. The partition's parasitics are
extracted with the platform's nominal rules at every corner (estimate).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup core/eq/reg
     - hold
   * - func, slow
     - +1.150 / +2.170 / +7.568
     - +0.358 or better
   * - func, fast
     - -
     - +0.123
   * - shift, slow
     - +15.6
     - +0.386
   * - shift, fast
     - -
     - +0.087

clock-r01 measured the clocks on the same flat timing, over 12,867 core_clk sinks with the 18 SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - figure
     - clock-r01
     - limit
   * - core_clk insertion, latest sink
     - 4.101 ns
     - 5.1 ns
   * - core_clk skew
     - 0.280 ns (3.626 to 3.906 ns)
     - 0.6 ns
   * - arrival spread at the five gates
     - 0.038 ns (2.206 to 2.244 ns)
     - 0.3 ns
   * - SRAM clock pin against its registers
     - 0.047 ns
     - 0.1 ns
   * - eq_clk insertion
     - 2.278 ns
     - 2.7 ns
   * - eq_clk skew
     - 0.161 ns
     - 0.5 ns

power-r01 took the activity of the testbench's workload run on the RTL, annotated by register name (13,847 of
13,847 registers and all 99 inputs), with every other net propagated. The load window is 75.7 to 284.6 us and the
idle window 286.6 to 306.6 us. The gates were open 43% of the load window.

.. list-table::
   :header-rows: 1

   * - corner
     - full load
     - idle
     - idle over full load
     - limit
   * - slow
     - 21.56 mW
     - 3.14 mW (1.93 mW clock)
     - 14.55%
     - 15%
   * - typical
     - 26.81 mW
     - 3.80 mW
     - 14.17%
     - reported only

The power figures are estimates until the workload runs on the netlists, and they leave only 0.45 points of margin.

chains-r01 traced the chains of the be-r17 placed databases (ROB_DEPTH 18) with the scan check's tracer. No shift
simulation was run on them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan-r01 (ROB_DEPTH 32)
     - chains-r01 (ROB_DEPTH 18)
   * - 0 to 7, two in each partition
     - core_clk
     - 1,325 each
     - 1,234 each
   * - 8 and 9, top
     - core_clk
     - 1,125 and 1,124
     - 1,121 and 1,120
   * - 10, top
     - eq_clk
     - 952
     - 952
   * - 11, top
     - reg_clk
     - 46
     - 46

Not run on be-r17: flat timing, the clock report, power and the scan shift simulation. The first three were run
again on the final layouts in own-final.

The synthesis stores each gate-enable flop, which resets to 1, as its complement with an inverter before the gate.
The plan has no logic after the enable flop, so this stays open. The path met in flat-r01.
