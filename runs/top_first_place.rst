top-r01: first placement of the top
===================================

The top was synthesized and placed (commit 7145728) with an estimated partition view, written from the planned
partition size and pin list, because the partition layout did not exist yet.

Synthesis gave 15,758 cells and 3,234 registers. Placement gave 18,438 standard cells and four chains of 1,119 and
1,118 (core_clk), 951 (eq_clk) and 46 (reg_clk) flops. With ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS
   * - core_clk
     - +2.09
   * - eq_clk
     - +3.99
   * - reg_clk
     - +10.33
   * - scan_clk (shift)
     - +21.43

The run showed that the floorplan, the pin sides and the scan stitching worked at the top, and that the strip logic
met timing with room to spare. Every figure rests on the estimated partition view (estimate). The real view first
entered at be-r06.
