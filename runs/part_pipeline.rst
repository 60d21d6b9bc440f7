part-r03: partition pipeline rework
===================================

After part-r02 the delay-line address was reduced to one stage, and a cell that finds its bank queue empty bypasses
the queue (commit 403f031). A cell captured by ``cell_in`` at edge E now reads its bank at E+2 and writes it at
E+3. Counted from the ping-pong read on the top, that is the planned seven cycles. The bank queues went from eight
entries to four.

The queue depth was chosen from the fraction of cycles in which ``cell_ready`` was low with one cell offered every
cycle (mode 3, I = 1):

.. list-table::
   :header-rows: 1

   * - queue depth
     - partition 0
     - partition 1
     - partition 2
     - partition 3
   * - 8 (before)
     - 0.88%
     - 0.89%
     - 0.25%
     - 2.9%
   * - 8 (reworked address)
     - about 0
     - about 0
     - about 0
     - about 0
   * - 4 (chosen)
     - 0.81%
     - 0.69%
     - 0.13%
     - 2.56%
   * - 2
     - 6 to 8%
     - 6 to 8%
     - 6 to 8%
     - 6 to 8%

Depth 4 stalls no more often than the old design did, at half the queue flops.

.. list-table::
   :header-rows: 1

   * - figure
     - part-r02
     - part-r03
   * - flops
     - 3,260
     - 2,650
   * - cells (synthesis)
     - 16,542
     - 14,068
   * - read to bank write
     - 11 cycles
     - 7 cycles
   * - worst new logic path (slack)
     - -
     - +2.08 ns (estimate)
   * - SRAM output path (slack)
     - +1.27 ns
     - +1.36 ns (estimate)

The flop count now fits two chains under 1,500. Both slacks rest on the synthesis wire estimate, and the stall
figures come from a directed simulation of the partition, not from the top's testbench.
