own-final: flat timing, clock report and power on the final layouts
===================================================================

We ran the project's flat timing, clock report and power scripts again once both levels had been rebuilt with the
GDS merge and clock-leaf fixes. The top is the sign-off netlist with the parasitics extracted in signoff-top-2, and
the partition is the flow's 6_final netlist at ROB_DEPTH 18 with the platform's nominal extraction at every corner.
All three scripts passed. The earlier runs (flat-r01, clock-r01, power-r01) used the be-r16 top and the be-r15
partition at ROB_DEPTH 32.

Flat timing
-----------

::

   Flat timing, mode func, corner slow_1p08V_125C
   check  clock         wns_ns      tns_ns  failing endpoints
   setup  core_clk       1.151       0.000        0     31763
   setup  eq_clk         2.541       0.000        0      2418
   setup  reg_clk        7.784       0.000        0       171

.. list-table::
   :header-rows: 1

   * - mode and corner
     - check
     - flat-r01
     - own-final
   * - func, slow
     - setup core / eq / reg
     - +1.150 / +2.170 / +7.568
     - +1.151 / +2.541 / +7.784
   * - func, slow
     - hold core / eq / reg
     - +0.358 or better
     - +0.369 / +0.424 / +0.506
   * - func, fast
     - hold core / eq / reg
     - +0.123
     - +0.120 / +0.150 / +0.176
   * - shift, slow
     - setup, hold
     - +15.6, +0.386
     - +18.756, +0.425
   * - shift, fast
     - hold
     - +0.087
     - +0.108

The worst core_clk setup path is still the bank read into its output register inside a partition
(``u_part1/g_bank[3].u_bank.u_macro`` to ``read_data[9]``), so the top's rebuild did not move it. The summary tables are
in ``excerpts/flat_timing.txt``.

Clock report
------------

::

   core_clk insertion, latest sink                 4.102 ns  limit  5.100 ns  PASS
   core_clk skew over 12131 sinks                  0.273 ns  limit  0.600 ns  PASS  3.634 to 3.907 ns
   trunk arrival spread at the regional gates      0.029 ns  limit  0.300 ns  PASS  2.204 to 2.233 ns
   SRAM clock offset from its registers            0.028 ns  limit  0.100 ns  PASS
   eq_clk insertion, latest sink                   2.265 ns  limit  2.700 ns  PASS
   eq_clk skew over 954 sinks                      0.206 ns  limit  0.500 ns  PASS  1.951 to 2.157 ns

.. list-table::
   :header-rows: 1

   * - figure
     - clock-r01
     - own-final
     - limit
   * - core_clk insertion
     - 4.101 ns
     - 4.102 ns
     - 5.1 ns
   * - core_clk skew, with the 18 SRAM pins
     - 0.280 ns
     - 0.273 ns (top 3.743 to 3.907, partitions 3.634 to 3.765)
     - 0.6 ns
   * - arrival spread at the five gates
     - 0.038 ns
     - 0.029 ns
     - 0.3 ns
   * - SRAM clock pin against its registers
     - 0.047 ns
     - 0.028 ns
     - 0.1 ns
   * - eq_clk insertion, skew
     - 2.278 ns, 0.161 ns
     - 2.265 ns, 0.206 ns
     - 2.7 ns, 0.5 ns

The eq_clk skew grew by 0.045 ns but stays well inside its limit. Its latest sink is now
``u_pingpong1.u_macro/A_CLK``, which hangs on the ungated branch since the clock-leaf fix. The summary is in ``excerpts/clock_report.txt``.

Power
-----

The activity still comes from the RTL workload run of the testbench, annotated by register name (13,111 of 13,111
registers, 99 of 99 inputs), over the same load and idle windows. The figures remain estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - power-r01
     - own-final
     - limit
   * - slow
     - full load
     - 21.56 mW
     - 20.89 mW (clock 8.40, SRAM macros 6.55)
     -
   * - slow
     - idle
     - 3.14 mW (clock 1.93)
     - 3.11 mW (clock 1.88)
     -
   * - slow
     - idle over full load
     - 14.55%
     - 14.89%
     - 15%
   * - typical
     - full load, idle
     - 26.81, 3.80 mW
     - 26.03, 3.77 mW
     - reported only
   * - typical
     - idle over full load
     - 14.17%
     - 14.48%
     - reported only

The design has 736 fewer registers than in power-r01 (ROB_DEPTH 18 against 32). Full-load power fell by 0.67 mW
while idle power barely moved, so the ratio rose to within 0.11 points of its limit. The sign-off power check of signoff-part-2 gives 7.80 mW for one partition on the final
netlist at the typical corner.

After these, the scan shift simulation ran on the final netlists of both levels (``make scan-shift-part
scan-shift-top SCAN_STAGE_PART=6_final SCAN_STAGE_TOP=6_final``) and passed: ``SCAN SHIFT PASS: 12 chains, 1298
bits each``, with chains 0 to 7 of 1,234 flops, 8 and 9 of 1,121 and 1,120, 10 of 952 and 11 of 46.

The four-state reset check also ran once on the two final netlists, as a one-off make rule outside the committed
targets. Every functional control output was known after each reset, but the check failed on ``scan_out``:
``scan_out unknown in 115497 of 115497 samples``. In the stitched netlist each scan output is the last flop of its
chain, which here is a datapath flop without a reset, so it is unknown until data has passed through it. The
committed check runs on the RTL and the synthesized netlists, where the scan outputs are tied low; whether a
stitched netlist's scan outputs count as control outputs in functional mode is left open, and the final-netlist
run stays a listed miss.
