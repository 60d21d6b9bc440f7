signoff-part-2: second whole run of the partition
=================================================

We ran the sign-off command on the final partition layout again, with ``--record`` and the testbench of commit
9f562be, after a partial run had shown gatesim, power and IR drop passing with the bench's new scan-output rule. The
verdict was::

   SIGNOFF OPEN deint_part (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels,
   goals, faults, record

Every check that failed in signoff-part-1 now passes except mutants, which stands on the pending list::

   OPEN  mutants      1 of 2 items passed, 1238 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Control mutants passed with 15 of 20. The six survivors of the "all" draw are in the bank-queue counters, the
clearing sweep, a shift that only blocked interleave codes reach, and the busy term. The testbench notes give the
reason for each, and the mutants record gives the rounds.

Gate-level simulation passed all twelve testbench runs on both the synthesized and the final netlist (24 of 24). Power comes from the workload run on the final netlist at
the typical corner, and the static IR drop was computed with ideal supplies over the partition's TopMetal1 pins::

   PASS  ir           2 of 2 items passed, 1063 s
   drop/VDD: 0.014 % (at most 1.5), 0.168 mV at _14530_ (1366.67, 1061.85)
   drop/VSS: 0.012917 % (at most 1.5), 0.155 mV at clkbuf_leaf_190_core_clk (1448.52, 974.863)

The drop is small because the partition's pins are taken as ideal. The drop of the top grid down to those pins is
in the top's run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-part-1
     - signoff-part-2
   * - checks passed
     - 24
     - 27
   * - mutants, all and control
     - 23 of 30, 14 of 20
     - 24 of 30, 15 of 20
   * - gatesim
     - fail (scan_out check)
     - 24 of 24
   * - power_mw (workload, typical)
     - not measured
     - 7.80 (SRAM macros 2.55, clock 1.42)
   * - ir_drop_pct
     - not measured
     - 0.014
   * - setup, hold
     - +1.141, +0.125 ns
     - +1.141, +0.125 ns
   * - DRC, LVS
     - 3 of 3, 10 of 10
     - 3 of 3, 10 of 10
   * - record
     - fail, no row
     - 19 figures written to runs/signoff.csv

The kit's extra DRC rules and the density check were not run, and the banks are black boxes to DRC and LVS, as in
signoff-part-1. The full verdict lines are in ``excerpts/signoff_part.txt``.
