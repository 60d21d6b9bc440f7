be-r03 to be-r05: partition back end
====================================

The partition was routed with global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. It routed with no overflow (99% at the tightest gcell) and no router violations.

be-r03 reported a hold slack of -0.57 ns at the banks' ``A_BM`` pins, with a clock latency of 0.63 ns. The layout
tool gives the timer no wires after parasitic extraction until the SPEF is read back, so the report had seen cells
only. Every extraction is now followed by writing the SPEF and reading it in. The post-route step then repairs setup
and hold on the extracted wires and routes the touched nets again (be-r04): hold went from 0.06 to 0.13 ns with 137
hold buffers, and routing stayed clean.

Sign-off's electrical check then failed on the port buffers, 32 ports reaching logic directly. Placement now buffers
the ports (49 input and 55 output buffers), which gave be-r05. The partial sign-off of be-r05 read::

   PASS electrical 19 of 19
   PASS slack 42 of 42
   setup_slack_ns=1.1267 hold_slack_ns=0.12533

.. list-table::
   :header-rows: 1

   * - stage of be-r05
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
   * - 3_place
     - +1.273
     - 0
     - -
     - -
     - -
   * - 4_cts
     - +1.147
     - 0
     - +0.10
     - -
     - -
   * - 5_1_grt
     - +1.159
     - 0
     - +0.10
     - 0
     - -
   * - 5_2_route
     - +1.135
     - 0
     - +0.14
     - -
     - 0
   * - 6_final
     - +1.135
     - 0
     - +0.14
     - -
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - be-r03
     - be-r04
     - be-r05
   * - WNS
     - +1.188
     - +1.152
     - +1.135
   * - hold
     - -0.57 (no wires read)
     - +0.13
     - +0.14
   * - sign-off electrical
     - -
     - failed, 32 ports unbuffered
     - 19 of 19

At 6_final the bank clock pins lay -0.055 to +0.053 ns from the mean of their registers (limit 0.1 ns). Leaf
latency was 0.94 to 1.05 ns in the two-corner session. The die was 3,228.48 by 1,353.24 um and the cell area
2.95e5 um² (sign-off).

An earlier sign-off of the same layout passed placement, grid, macros, antenna, clocks, routing and LVS (10 of 10).
Its DRC run was stopped with no marker in the main decks and one extra deck still running. DRC of this layout was
not finished.
