part-r01, part-r02: first synthesis and placement of the partition
===================================================================

The first partition RTL (commit c5d3446) was synthesized to the slow library with the layout's wire estimate
(part-r01) and then placed at the planned 52% utilization with an ideal clock (part-r02).

part-r01 gave 16,078 cells and 3,256 flops. The bank arbiter held 1,282 flops, 1,024 of them in its bank queues,
the delay-line address 1,068 and the reorder buffer 458. The 72 pointers were kept as (word, cell slot) pairs of 9
and 3 bits, 864 flops. The worst path was an SRAM output into its register, with 9.05 ns of arrival and 1.81 ns of
slack (estimate). The worst logic path arrived at 6.71 ns.

part-r02 placed 19,166 instances on a core of 3,217.92 by 1,372.14 um at 51.9% utilization, with WNS +1.273 ns and
TNS 0. The worst path was again the bank read into the output register (9.47 ns clock to output with derate). The
output registers stood 42.9 um from their bank pins on average and 52.6 um at most.

Two findings decided the next step:

* The address pipeline had four stages and a queue stage, so a ping-pong read reached the bank write in 11 cycles
  against the planned seven.
* The two chains held 1,630 flops each, over the 1,500 that the scan plan allows.

Both pointed at the flops of the address and queue stages, which led to the pipeline rework (part-r03).

.. list-table::
   :header-rows: 1

   * - figure
     - part-r01
     - part-r02
     - plan
   * - cells (synthesis)
     - 16,078
     - 16,579
     - 15,000
   * - flops
     - 3,256
     - 3,260
     - under 3,000 (two chains of 1,500)
   * - read to bank write
     - 11 cycles
     - 11 cycles
     - 7 cycles
   * - WNS
     - +1.81 (estimate)
     - +1.273 (ideal clock)
     - 0 or better

Not checked: the bank's ``A_DOUT`` Liberty maximum capacitance (6.4e-14 pF) cannot be met by any load, so the pins
were kept out of repair. Whether the sign-off electrical check accepts this stayed open until be-r05.
