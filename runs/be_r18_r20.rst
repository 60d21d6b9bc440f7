be-r18 to be-r20: chains that end on reset flops, and the scheduler's local gate
================================================================================

be-r18: scan chains end on a flop with a reset
----------------------------------------------

The four-state reset check on the final netlists (own-final) found ``scan_out`` unknown in every sample after reset,
because the serpentine order ended each chain on whatever flop came last, often a datapath flop without a reset.
The stitch now takes the last flop of the serpentine that has a reset and moves it to the end of its chain, as it
already did to keep a synchronizer's first stage off the end. A flop without a reset has its reset pin on a tie
cell, and by the time the chains are stitched, repair has put buffers and pairs of inverters behind that tie, so
the test follows buffers and inverters back to the tie cell. The first two layouts of the change still ended on
``read_data[59]`` and ``bank_write_cell[22]``, which have no reset, until the test followed the inverters::

   Scan chain scan_in[0] -> scan_out[0] on core_clk: 1234 flops, last u_bank_arbiter.queue_read_pointer[0][0]$_DFFE_PN0P_.
   Scan chain scan_in[1] -> scan_out[1] on core_clk: 1234 flops, last u_bank_arbiter.bank_write_enable[2]$_DFF_PN0_.
   Scan chain scan_in[8] -> scan_out[8] on core_clk: 1121 flops, last u_scheduler.tmcc_param[16]$_DFFE_PP0P_.
   Scan chain scan_in[9] -> scan_out[9] on core_clk: 1120 flops, last u_merge_b.g_input[1].u_slice.in_ready$_DFFE_PP1P_.
   Scan chain scan_in[10] -> scan_out[10] on eq_clk: 952 flops, last u_eq_path.u_link_eq.done_info[18]$_DFFE_PP0P_.
   Scan chain scan_in[11] -> scan_out[11] on reg_clk: 46 flops, last u_register_port.request$_DFFE_PP0P_.

The chain lengths did not change. ``make reset-x-final`` (new) runs the four-state check on both routed netlists::

   RESET X PASS: 115497 samples over four resets, 2500 core cycles idle after each

The partition's flow figures stayed where they were: setup +1.155 ns and hold +0.13 ns in the flow's final
report (be-r17: +1.151 ns, +0.14 ns).

be-r19: the scheduler's local gate
----------------------------------

The sign-off power check over the idle window put the scheduler's ungated flops first among the top's idle loads
(power record, power-r01). The RTL now gives the scheduler's record registers a local gate
(``u_scheduler.u_gate_record``). The top's clock script hung the gate on a leaf of the ungated tree like any other
sink, so its tree started a whole tree late::

   core_clk insertion, latest sink                 4.779 ns  limit  5.100 ns  PASS  u_scheduler.symbol[34]$_DFFE_PP0P_/CLK
   core_clk skew over 12132 sinks                  1.486 ns  limit  0.600 ns  FAIL  3.065 to 4.551 ns, 18 SRAM pins included

be-r20: the local gate rooted beside the ungated tree
-----------------------------------------------------

A clock gate found among the ungated sinks now gets a buffer chain of its own from the top arm's junction, like the
ungated root, and its tree is balanced to the top's gated tree by delay stages ahead of the gate::

   clock_delay_ungated: 5 stages, mean arrival 4.370 ns against 4.349 ns
   clock_delay_local: 1 stages, mean arrival 4.359 ns against 4.349 ns

Clock report on flat timing (flow final views of both levels, slow corner)::

   core_clk insertion, latest sink                 4.072 ns  limit  5.100 ns  PASS
   core_clk skew over 12132 sinks                  0.199 ns  limit  0.600 ns  PASS  3.679 to 3.878 ns, 18 SRAM pins included
   trunk arrival spread at the regional gates      0.033 ns  limit  0.300 ns  PASS  2.075 to 2.108 ns
   SRAM clock offset from its registers            0.049 ns  limit  0.100 ns  PASS  u_pingpong1.u_macro/B_CLK

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - top, flow final report
     - be-r17
     - be-r19
     - be-r20
   * - setup core, eq, reg (ns)
     - +2.485, +2.243, +7.627 (route)
     - +2.232, +3.731, +7.007
     - +2.560, +2.518, +7.655
   * - hold, worst scene (ns)
     - +0.14
     - +0.13
     - +0.14
   * - flat core_clk skew (ns)
     - 0.273 (own-final)
     - 1.486
     - 0.199
   * - router DRC, antenna
     - 0, 0
     - 0, 0
     - 0, 0

Partial sign-off of be-r20 (so-top-check: structure, crossings, equiv, rtl, electrical, slack, constrained, clocks,
sdc, exceptions) passed every check; setup +2.133 ns and hold +0.108 ns with the partition's views. The release run
rebuilt the same layouts from a clean checkout, and both final DEF files were identical to these. Gate-level
simulation of the top with the gated scheduler (so-top-gs, ``--only gatesim``) passed 24 of 24 before the release.

Not run or not checked
----------------------

* The gate's enable path was timed only as part of the sign-off slack check; it is not listed apart.
