signoff-part-1: first whole sign-off run of the partition
=========================================================

``signoff run signoff/deint_part.toml`` on the be-r17 layout, with the bench as it stood before commit c0367d4. 24
checks passed, and the verdict was::

   SIGNOFF FAIL deint_part (not signed off): 24 passed; failed: mutants, gatesim, power, ir, record

The failures:

* mutants: ``76.667 % (at least 85), 23 of 30 caught``. The survivors are listed in the mutants record.
* gatesim: every run failed on the final netlist, from every start, with
  ``ERROR scan_out is 02b in functional mode``. The bench then checked that ``scan_out`` stays 0, which holds for the
  RTL, whose scan outputs are tied low, but not for a stitched netlist, whose chain outputs follow the last flop of
  each chain. The synthesized netlist passed.
* power and ir: both run the workload on the final netlist, which failed on the same check
  (``ERROR scan_out is 005 in functional mode``), so neither was measured.
* record: ``runs/signoff.csv has no row for deint_part``. A whole run with ``--record`` must write it.

The bench has since left ``scan_out`` to the scan shift check (commit c0367d4), so gatesim, power and ir are
expected to run on the next whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - be-r17 (flow)
     - signoff-part-1
   * - setup slack, func slow
     - +1.151
     - +1.141
   * - hold slack, worst corner
     - +0.14
     - +0.125 (func fast)
   * - setup slack, shift slow
     - -
     - +12.23
   * - die
     - 3,228.48 x 1,338.12 um
     - 4.3201e6 um²
   * - cell area
     - -
     - 2.7017e5 um²
   * - synthesized cells
     - -
     - 12,412 (11,271 logic, 2,468 registers)
   * - clock latency, skew
     - 0.949 to 1.074 ns at the banks
     - 0.993 ns, 0.122 ns
   * - line and branch coverage
     - -
     - 99.3%, 99.3%
   * - DRC, LVS
     - router 0
     - pass, 10 of 10

Notes from the run that bear on the figures:

* Equivalence and the RTL check compared with ``scan_en`` at 0 and left the scan outputs out.
* The kit's extra DRC rules were not run (``extra_rules`` is off for a design of this size), and density was not
  checked. The banks are black boxes to DRC and LVS.
* The extraction rules are nominal only. Sign-off scales the capacitance by 1.12 and 0.88 for the maximum and
  minimum corners.
* IR drop was not measured (see above).
