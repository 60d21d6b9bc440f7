be-r01, be-r02: top placement and its check
===========================================

be-r01 stopped in placement while the scan chains were stitched::

   Error: place.tcl, 79 register u_pingpong0.u_macro is clocked by both core_clk and eq_clk

The stitcher took every register of every clock, the SRAMs included. We changed the scan register search to skip
instances whose master is a block. The scan swap destroys and recreates the flops, which dropped the
register-based exceptions of the floorplan session, so the floorplan now reads the constraints again after the swap.
The swap also keeps each flop's location and placement status.

be-r02 placed (WNS +1.811 ns, estimated partition view), and the placement check then failed only on::

   There are 3 input ports missing set_input_delay: core_rst_n eq_rst_n reg_rst_n

The check now reads the timer's setup report and accepts a port without an input delay only when the port is one of
the block's asynchronous inputs and every path from it ends under a maximum delay. Any other gap still fails. A copy
of the constraints without the ``eq_rst_n`` bound failed as it should ("asynchronous input eq_rst_n has no
set_max_delay bound").

.. list-table::
   :header-rows: 1

   * - figure
     - be-r01
     - be-r02
   * - stage
     - placement stopped
     - placement and check
   * - WNS
     - -
     - +1.811 (estimate)
   * - placement check
     - not reached
     - failed on the three resets, then passed

Both runs used the estimated partition view, so the timing is an estimate.
