bench-r01, bench-r02: testbench on the RTL
==========================================

Both runs are the sign-off bench check on the RTL (``signoff run signoff/deint_top.toml --only bench``).

bench-r01 (commit fd3ee40, ROB_DEPTH 32) passed eleven runs and failed two items::

   fail run/test=wrap: BENCH FAIL, after: 0.0 ns ERROR unknown run wrap
   fail clock/scan_clk: period_ns is 40.0; no run toggled it (null says so)

The design description named a run ``wrap`` that the bench calls ``long``, and no run toggled ``scan_clk``. The
description now names ``+test=long``, and the bench toggles ``scan_clk`` at its period. The same runs gave equal
latencies at ROB_DEPTH 16 and 18 (rob-r01).

bench-r02 (commit c0367d4) passed all twelve runs in 38 s. The bench also stopped checking that ``scan_out`` is 0,
because a stitched netlist drives the chain outputs in functional mode (signoff-part-1).

.. list-table::
   :header-rows: 1

   * - figure
     - bench-r01
     - bench-r02
     - target
   * - runs passed
     - 11 of 12
     - 12 of 12
     -
   * - symbol_latency_cycles (workload)
     - 805
     - 805
     - 1,500 at most
   * - one_layer_latency_cycles
     - 1,187
     - 1,187
     - 1,500 at most
   * - idle_gap_latency_cycles
     - 800
     - 801
     - 1,500 at most
   * - load window
     - 75.69 to 284.56 us
     - 75.74 to 284.63 us
     -

The TMCC run covers 1,472 symbols and 224,256 checked transfers: acquisition after two frames, correctable errors,
a failed decode (held), lock lost after two bad sync words and regained, a countdown to 0, and an announced change
of layer B's interleave code. What the bench does not check is listed in its own notes.
