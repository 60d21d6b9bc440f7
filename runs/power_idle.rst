power-r01 to power-r04: idle power on the final netlists
=========================================================

The idle ratio of the first full pass (14.89% at the slow corner) came from our own estimate, which takes register
activity from the RTL run and propagates the rest. The sign-off power check ran the whole workload at the typical
corner and gave 44.80 mW for the block. We pointed the sign-off power check at the workload run's own windows and the
slow corner (``[power]`` in one small file for each window and corner, chosen with ``-D power_window``), so that
full load and idle come from the same netlist, annotation and corner.

power-r01: the cause
--------------------

Top, before the change (so-top-power, so-top-idle), slow corner::

   note: activity is counted from 75739 to 284631 ns of the run's 309032     power_mw=43.41
   note: activity is counted from 286631 to 306631 ns of the run's 309032    power_mw=35.323

Both figures count each partition at 7.8 mW, its own whole run. Without the macros, the top's standard cells drew
10.89 mW at full load and 4.12 mW at idle. The partition where it stands in the top's run (so-part-ctx, the
partition configuration with the top's bench) drew 4.30 mW in standard cells at full load and 0.014 mW of cell
leakage, which is all it draws while its regional gate is closed. That gives 4.17 / 28.09 mW = 14.86%, too close
to call. By instance, the idle power of the top went to:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - group (so-top-idle)
     - idle mW
     - instances
   * - scheduler flops, ungated
     - 1.249
     - 415
   * - link flops, ungated
     - 0.537
     - 179
   * - register file flops, ungated
     - 0.156
     - 52
   * - eq_clk flops (locally gated)
     - 0.280
     - 950
   * - core_clk tree, trunk and H
     - 1.523
     - 626
   * - eq_clk tree
     - 0.272
     - 43

Every ungated flop costs about 3 uW in its clock pin alone. About 360 of the scheduler's 415 flops (the symbol
record, the history, the modulation queues, the symbol counter, the partition configuration and the TMCC sideband)
change only in steps other than idle, so we gave them a local gate whose enable is any step but idle, or reset.
The change is exact: every one of those registers loads only in a named step, and the gate opens for the edge that
ends that step. The register file and the link keep their clocks.

power-r02: the gate and its tree
--------------------------------

With the gate hung on a leaf of the ungated tree, its registers were clocked 0.7 ns late (flat skew 1.486 ns, be-r19).
The top's clock script now roots a local gate beside the ungated tree, on a buffer chain from the top arm's junction,
and balances its tree to the top's gated tree (be-r20: flat skew 0.199 ns). Sign-off, slow corner, the same windows
(so-top-power2, so-top-idle2)::

   power_mw=11.244    (full load, partitions not counted: their sign-off report was of an older layout)
   power_mw=2.7029    (idle)

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - standard cells, slow corner
     - full load mW
     - idle mW
     - run
   * - top, before
     - 10.89
     - 4.117
     - so-top-power, so-top-idle
   * - top, with the scheduler's gate
     - 9.924
     - 2.695
     - so-top-power2, so-top-idle2
   * - each partition, in the top's run
     - 4.301
     - 0.014
     - so-part-ctx2
   * - whole block, before
     - 28.09
     - 4.17 (14.86%)
     -
   * - whole block, with the gate
     - 27.13
     - 2.75 (10.15%)
     -

The partition's own bench sends a cell every cycle and never stops its clock, so its whole run (so-part-own,
25.16 mW with the SRAMs) bounds a partition from above and is not the block's full load. The block's figures take
the partition where it stands, in the top's workload run (``-D part_design=deint_part_in_top``).

power-r03: the gap to our own estimate
--------------------------------------

Our estimate now takes its activity from the project's simulator (``make power``, flow final views, slow corner):
20.65 mW at full load and 2.17 mW at idle, 10.49%, with all 13,112 registers annotated. Against sign-off on the
same windows and corner, by group:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - group, full load, slow
     - estimate mW
     - sign-off mW
     - ratio
   * - sequential
     - 10.40
     - 17.60
     - 1.69
   * - combinational
     - 1.94
     - 1.47
     - 0.76
   * - clock network
     - 8.31
     - 8.06
     - 0.97
   * - standard cells
     - 20.65
     - 27.13
     - 1.31

The clock network agrees, and the earlier gap of 1.3 times lies in the flops. On one partition flop
(``u_bank_arbiter.bank_write_cell[0]``) the two sessions have the same activity on CLK (7.59e7 transitions per
second, duty 0.217, the regional gate's share) and Q (1.82e6). The estimate propagates 7.97e6 on D through the
enable's multiplexer where the netlist run gives 1.82e6, yet it gives the flop 0.86 uW of internal power against
sign-off's 1.11 uW. The rest of the gap therefore lies in how each session evaluates the flops' internal power from
the same clock activity. Sign-off reads its own extraction, and the estimate the flow's, so the clock slews at the
flops differ. We did not trace it further. The block's figures are sign-off's.

power-r04: the release figures
------------------------------

release-2 gives the figures with ``make power-signoff`` (``runs/excerpts/power_signoff.txt``)::

   standard cells, whole block               27.146      2.784      (slow: full load, idle, mW)
   idle / full load, standard cells: 10.26 %  limit 15 %  PASS
   standard cells, whole block               33.694      3.367      (typical)
   idle / full load, standard cells: 9.99 %  limit 15 %  REPORTED

The own estimate in the same run gives 20.82 and 2.20 mW at slow (10.55%), now on sign-off's parasitics.

power-r05 to power-r09: release 1.3's idle power
------------------------------------------------

Release 1.2 left the block's standard cells at 28.51 mW at full load and 2.906 mW at idle (release-6), and the top
drew 2.834 mW of that idle figure. ``scripts/power_breakdown.py`` follows each clock from its scan clock mux through
buffers, delay cells and gates in the routed netlist, and sums each instance's internal and switching power from a
sign-off power run into the group of the clock branch that it sits on, with leakage apart. Each run below is the
top's layout from the flow (``make top-final``, eight or four threads on the same inputs but the one named),
sign-off's power check alone over the idle window and the full-load window at the slow corner
(``signoff run signoff/deint_top.toml --only power``, with ``-D power_window=signoff/power/deint_top_idle.toml``
for idle), and the flat clock report on the flow's views. The power figures include the ping-pong SRAMs (1.31 mW at
full load, 0.008 mW at idle).

* power-r05: the folded base, release 1.2's layout scripts on the RTL with ERRORS bit 8 (commit 1287cf1's content).
* power-r06: power-r05 with the trunk, H and chains on sg13g2_buf_8 every 550 um.
* power-r07: power-r05 with the trees built from buffers up to sg13g2_buf_8.
* power-r08: both, with the three local gates in the RTL.
* power-r09: power-r08 with delay cells ahead of the always-running roots and the eq_clk local gate beside the
  eq_clk gate (commit ecf49cb's content).
* power-r10 and power-r11: below the tables.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - top, slow corner, idle mW
     - r05
     - r06
     - r07
     - r08
     - r09
   * - core_clk trunk and H
     - 0.382
     - 0.256
     - 0.384
     - 0.262
     - 0.257
   * - ungated core_clk tree
     - 0.795
     - 0.628
     - 0.588
     - 0.375
     - 0.377
   * - ungated core_clk flops
     - 0.854
     - 0.846
     - 0.847
     - 0.227
     - 0.227
   * - ungated roots, local chains and their delay stages
     - 0.065
     - 0.039
     - 0.073
     - 0.083
     - 0.060
   * - ungated eq_clk tree and flops
     - 0.509
     - 0.524
     - 0.505
     - 0.262
     - 0.260
   * - whole top, SRAMs included
     - 2.800
     - 2.486
     - 2.590
     - 1.404
     - 1.379
   * - whole top at full load, SRAMs included
     - 11.379
     - 11.052
     - 11.031
     - 9.937
     - 9.916

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - flat clock report, flow views, slow
     - r05
     - r06
     - r07
     - r08
     - r09
   * - core_clk insertion, ns
     - 3.984
     - 4.155
     - 4.175
     - 4.382
     - 4.440
   * - core_clk skew, ns
     - 0.221
     - 0.236
     - 0.267
     - 0.170
     - 0.257
   * - arrival at the five gates, ns
     - 2.081 to 2.101
     - 2.347 to 2.398
     - 2.092 to 2.122
     - 2.372 to 2.437
     - 2.343 to 2.419
   * - eq_clk insertion and skew, ns
     - 2.021, 0.164
     - 2.194, 0.148
     - 2.223, 0.146
     - 2.687, 0.874
     - 2.538, 0.210

What each run decided:

* The trunk on sg13g2_buf_8 (power-r06) saves 0.13 mW in the trunk and H and costs 0.27 ns at the gates, against the
  0.8 ns that the insertion limit had to spare on sign-off's views (4.29 of 5.1 ns in release-6). Kept.
* Trees without sg13g2_buf_16 (power-r07) cut the ungated trees, whose sinks lie far apart, from 20 large buffers
  to none. The ungated core_clk tree moves by 0.1 to 0.2 mW between runs that change only the placement of the
  clock cells (r05 against r06), so a single run can't rank it closely. Kept, since it also cuts full load.
* The local gates (power-r08) take 0.62 mW off the core_clk flops, 0.14 mW off the eq_clk flops, and shrink the
  ungated trees to 75 and 62 sinks. But the eq_clk local gate hung below the ungated eq_clk root, after that root's
  delay, and its registers came 0.87 ns late against a skew limit of 0.5 ns.
* power-r09 hangs that gate at the end of the eq_clk chain beside the eq_clk gate and balances it to that gate's
  tree (eq_clk skew 0.210 ns), and puts one sg13g2_dlygate4sd1_1 where two to four sg13g2_buf_4 stood ahead of the
  always-running roots: those stages fall from 0.054 to 0.031 mW.
* The delay stages ahead of the ungated roots were 0.017 (core_clk) and 0.005 mW (eq_clk) in power-r05, much less
  than expected, because the partitions' stages stand behind their gates. The eq_clk chain ahead of its gate is
  0.03 to 0.04 mW and stays, since the eq_clk gate's enable must see every carrier.

The top's whole sign-off on power-r09's layout (so13-top-a, commit ecf49cb) then timed eq_clk's latest sink, the
write clock of ``u_pingpong1``, at 2.683 ns against the 2.7 ns limit, 0.145 ns later than the flow's views had
shown. Two more layouts took eq_clk's chain back to sg13g2_buf_16, each with the idle window only:

* power-r10 (commit 0c70b7a): the chain from the eq_clk mux to its gate and the ungated root beside it on
  sg13g2_buf_16. eq_clk insertion 2.305 ns on flow views, but the top's idle power rose to 1.443 mW, 0.035 mW of
  it in a larger ungated eq_clk tree below the faster root.
* power-r11 (commit 68fe967): the chain alone on sg13g2_buf_16, the root on sg13g2_buf_8. eq_clk insertion
  2.417 ns and skew 0.215 ns on flow views, core_clk 4.450 ns, and the top draws 1.402 mW at idle. These are the
  release's layout scripts, signed off as so13-top.

Left as it is: the ungated core_clk tree (0.38 mW) still reaches flops that stand beside each partition's pins and
the east port edge (the gate enables, the partition clears and status flops, ``tmcc_valid``, ``symbol_start``),
which the floorplan places there for timing. The tag-gap counter stays ungated (specification, Power).

Release 1.3 against release 1.2
-------------------------------

"Before" is release 1.2. Its block figures are release-6's (commit 913b1f8); its groups are those of the same top
with ERRORS bit 8 in its RTL (power-r05, whose typical-corner windows ran on a rebuild of commit 1287cf1 that gave
the same slow figures to the last digit), because release-6's top had the bit on its spare cells. "After" is
release 1.3 as signed off: so13-part and so13-top (commit 68fe967), ``make power-signoff`` (pw13) and ``make
power-breakdown`` on their runs, and the project's steps on their views (steps13).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - top, mW, before / after
     - idle, slow
     - full load, slow
     - idle, typical
     - full load, typical
   * - core_clk trunk and H
     - 0.382 / 0.263
     - 0.382 / 0.263
     - 0.465 / 0.313
     - 0.465 / 0.313
   * - ungated roots, local chains, their delay stages, gates
     - 0.120 / 0.140
     - 0.127 / 0.145
     - 0.148 / 0.173
     - 0.158 / 0.180
   * - ungated core_clk tree
     - 0.795 / 0.375
     - 0.794 / 0.375
     - 0.982 / 0.454
     - 0.982 / 0.454
   * - ungated core_clk flops
     - 0.854 / 0.227
     - 0.836 / 0.214
     - 1.069 / 0.284
     - 1.046 / 0.268
   * - ungated eq_clk tree and flops
     - 0.509 / 0.260
     - 0.505 / 0.253
     - 0.632 / 0.322
     - 0.626 / 0.313
   * - reg_clk tree and flops
     - 0.074 / 0.072
     - 0.074 / 0.072
     - 0.091 / 0.089
     - 0.091 / 0.089
   * - gated trees and flops, other logic
     - 0.026 / 0.025
     - 7.307 / 7.290
     - 0.031 / 0.029
     - 9.026 / 9.005
   * - ping-pong SRAMs
     - 0.000 / 0.000
     - 1.312 / 1.312
     - 0.000 / 0.000
     - 1.683 / 1.683
   * - leakage
     - 0.042 / 0.042
     - 0.042 / 0.041
     - 0.048 / 0.049
     - 0.048 / 0.049
   * - whole top, SRAMs included
     - 2.800 / 1.402
     - 11.379 / 9.966
     - 3.465 / 1.713
     - 14.124 / 12.354

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (release-6)
     - release 1.3 (so13, steps13, pw13)
   * - block standard cells, idle and full load, slow
     - 2.906, 28.512 mW (10.19%)
     - 1.467, 27.099 mW (5.41%)
   * - block standard cells, idle and full load, typical
     - 3.580, 35.467 mW (10.09%)
     - 1.772, 33.690 mW (5.26%)
   * - top's cells after synthesis, placed cell area
     - 15,737; 395,530 um²
     - 15,736; 405,380 um²
   * - top's design area and utilization (flow)
     - 18,216,338 um², 85% (power-r05)
     - 18,214,093 um², 85%
   * - top's wire length
     - 2,076,376 um
     - 2,079,900 um
   * - setup and hold, partition
     - +1.146, +0.131 ns
     - +1.146, +0.131 ns (same layout)
   * - setup and hold, top
     - +2.394, +0.119 ns
     - +2.364, +0.130 ns
   * - setup and hold, flat
     - +1.146, +0.124 ns
     - +1.146, +0.130 ns
   * - core_clk insertion and skew
     - 4.290 ns, 0.246 ns over 12,134 sinks
     - 4.654 ns, 0.239 ns over 12,136 sinks
   * - arrival at the five gates
     - 2.200 to 2.247 ns (0.047 ns)
     - 2.518 to 2.591 ns (0.073 ns)
   * - SRAM clock pin against its registers
     - 0.060 ns
     - 0.020 ns
   * - eq_clk insertion and skew
     - 2.348 ns, 0.124 ns
     - 2.569 ns, 0.283 ns
   * - worst clock gate enable slack
     - 5.419 ns (eq_clk gate)
     - 3.438 ns (``u_link_core.u_gate_data``)
   * - static IR drop, top
     - 0.073%
     - 0.026%

The partition's layout is the same as release 1.2's, so its figures are too. The top's full-load power falls with
its idle power, since the savings lie in clocks that never stop. The core_clk insertion rises by 0.36 ns with the
sg13g2_buf_8 trunk and trees, and keeps 0.45 ns to its limit. eq_clk keeps 0.13 ns to its 2.7 ns limit with its
chain on sg13g2_buf_16 (so13-top-a had 0.017 ns with it on sg13g2_buf_8). The top's IR drop falls with its clock
power. The release-6 column of the clock report is release-6's changed top, whose figures its base top shared.

fill-timing-r06: release 1.3's layouts with their fill
------------------------------------------------------

``make fill-timing`` (eight threads, 22 s) on so13-top's and so13-part's layouts (commit 68fe967, top DEF
c29e236a276a, filled GDS e20677a85f66), with the fill tied to ground as in fill-timing-r04::

   deint_top   func   slow_1p08V_125C  setup    2.267   2.153  -0.114  u_registers.read_data[1] (path_delay)
   deint_top   func   fast_1p32V_m40C  hold     0.138   0.137  -0.001  u_eq_path.u_link_eq.symbol_set[23] (eq_clk)
   deint_top   shift  fast_1p32V_m40C  hold     0.140   0.123  -0.017  u_merge_b.skid_valid (scan_clk)
   deint_part  func   slow_1p08V_125C  setup    1.145   1.126  -0.019
   gates insertion, slow            2.738 to 3.007 ns, skew 0.077 to 0.054 ns
   RESULT PASS

Every slack stays positive. The grounded fill, a bound on the floating fill's coupling, delays the trunk to the
gates by 0.27 ns at slow in the router's extraction, 0.02 ns more than on release 1.2's base (fill-timing-r05), since
the trunk's sg13g2_buf_8 drives the added capacitance more slowly. Added to so13-top's 4.654 ns that bounds core_clk
insertion near 4.92 ns, inside 5.1 ns. eq_clk and the clock report were not rerun with fill.

Not run or not checked
----------------------

* Glitch power: the sign-off activity comes from a run without cell delays.
* The kit's extra DRC rules were not run on release 1.3's top.
* The partition's idle figure is its cell and SRAM leakage, on the reasoning that its clock is stopped. The top's
  idle run shows no activity on the partition clock nets behind the gates; the partition's own runs were not made
  with a stopped clock.
