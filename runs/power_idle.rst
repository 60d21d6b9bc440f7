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

Not run or not checked
----------------------

* Glitch power: the sign-off activity comes from a run without cell delays.
* The partition's idle figure is its cell and SRAM leakage, on the reasoning that its clock is stopped. The top's
  idle run shows no activity on the partition clock nets behind the gates; the partition's own runs were not made
  with a stopped clock.
