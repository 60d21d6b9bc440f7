signoff-top-1, top-fix-1, top-fix-2: first whole run of the top and its fixes
==============================================================================

signoff-top-1 ran the sign-off command on the be-r17 top. It was stopped after LVS, once five checks had failed, so
routing, RTL equivalence, power, IR drop, DRC and mutants did not report. Timing passed (slack 45 of 45, clocks 16
of 16). The failures had three causes.

Unread inputs and crossings
---------------------------

::

   fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": carrier_csi[0],
   carrier_csi[1], carrier_i[0], carrier_i[1], carrier_i[2] and 8 more
   fail unlisted/func: 654 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
   u_reset_sync_core.second_stage (core_clk), ...

The 13 inputs are bits 3:0 of I and Q, which the quantizer rounds away, the two low bits of ``carrier_csi`` and
``ctl_wdata[15:13]``, which no register uses. Every crossing goes through a two-flop synchronizer, a record held
around its toggle, or a reset synchronizer. We listed the unread inputs with the
quantizer as the reason and added ``[[crossing]]`` entries of the schemes synchroniser, qualified and reset to the
top's sign-off configuration. top-fix-1 then passed structure 7 of 7 and crossings 9 of 9.

North partitions in the GDS
---------------------------

::

   fail gds/cells: 4 cells differ between the GDS and the database: u_part2 (deint_part) is not at
   (1654.24, 2579.42) in the GDS, u_part3 (deint_part) is not at (4922.72, 2579.42) in the GDS, only the GDS
   has a deint_part at (1654.24, 1241.30), only the GDS has a deint_part at (4922.72, 1241.30)

The GDS merge log showed ``Macro not found in LEF file: deint_part - creating dummy macro``. KLayout resolves a
relative LEF path from the DEF's folder, so the partition LEF was never read, and the two mirrored (FS) partitions
were placed with a zero-height dummy, 1,338 um below their DEF position. The merge now passes every LEF path as an
absolute path. The unmirrored south pair was not affected.

SRAM clock leaves
-----------------

::

   fail macros: 3 of 840 macro inputs differ from the synthesised netlist: u_pingpong1.u_macro/B_CLK,
   u_pingpong0.u_macro/A_CLK, u_pingpong0.u_macro/B_CLK
   fail final/test=modes: ... ERROR layer A symbol 4 (tag 5) position 90: expected soft 307b83 start 0,
   got soft 777788 start 0

The top's clock script hangs each ping-pong clock pin on the leaf of the nearest register below the scan clock
mux. That register could sit behind another clock gate, which moved the macro clock pins between the gated and
ungated branches. The first fix stopped the search at the clock gate. top-fix-1 still found
``u_pingpong0.u_macro/A_CLK`` moved, because the write port is on the ungated eq_clk branch in the RTL while the
nearest register was a gated one. The final rule takes only registers of the same gating level. The gate-level
misses in modes, idle_gap and registers had the same cause: with A_CLK on the gated branch the SRAM lost the
symbol's last write when the local gate closed. top-fix-2 ran equivalence and gate-level simulation on the rebuilt
top and both passed.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-1
     - top-fix-1
     - top-fix-2
   * - structure
     - 5 of 6
     - 7 of 7
     - not run
   * - crossings
     - 1 of 2 (654 unlisted)
     - 9 of 9
     - not run
   * - equiv
     - 5 of 6 (three SRAM clock pins)
     - 5 of 6 (u_pingpong0 A_CLK)
     - 6 of 6
   * - gatesim
     - 21 of 24
     - 21 of 24
     - 24 of 24
   * - lvs
     - 1 of 3 (north partitions low)
     - 8 of 12 (see below)
     - not run
   * - setup, hold
     - slack 45 of 45
     - +1.607, +0.124 ns
     - not run

The LVS of top-fix-1 reported 3,539 opens, 1,300 shorts and 96 devices outside the netlist's cells, and an error
for the partition's inside (``nothing shows that this macro is clean``). The top and partition layouts were rebuilt
for the clock-leaf fix while that check was running, so it compared files of two builds and is not read as a
finding. LVS of the final layout is in signoff-top-2.

Fixes: the ``[[allow]]`` and ``[[crossing]]`` entries in commit bb5302e, the GDS merge and the first clock-leaf rule
in f97b280, the same-gating-level rule in 4a5c18b.
