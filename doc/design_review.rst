Brocken-DEINT design review
===========================

The plan was reviewed twice before design work by reviewers who had no part in it. Each finding below came with a
failing case worked through the plan. The fixes are in the specification and the interface specification. Runs
named +test=... are testbench runs. "Planned" marks a run that does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A mode 3 symbol followed by the normal idle gap. A local gate enabled by carrier activity strands the last
       cells and the symbol-done toggle for about 66,000 eq_clk cycles, and stops a decode or a configuration
       change in mid-flight.
     - serious
     - The eq_clk gate enable is any valid stage, a pending symbol-done or a decode in progress. Synchronizers,
       link state, ``carrier_ready`` and decoder control run on the ungated clock. Each symbol-done record carries
       the configuration eq used.
     - +test=idle_gap
   * - R2
     - One cell every second cycle per partition and two bank cycles per cell. No cell ever waits, so the reorder
       buffer had no function and its depth only added cells.
     - serious
     - The distributor reads layers A and B alternately. Each partition has one output per layer, and the reorder
       buffer releases each layer in position order. ROB_DEPTH stays within 16 to 64.
     - +test=workload, +test=one_layer, +test=hold_a
   * - R3
     - With a merge in position order layer A's 384 positions precede layer B's 768, so a symbol needs about 1,190
       cycles, not 800.
     - minor
     - The estimates are now about 810 cycles (split, alternate reading) and about 1,190 (one layer), both within
       1,500.
     - +test=workload (symbol_latency_cycles), +test=one_layer
   * - R4
     - (A) ``layer_b_ready`` held across a symbol boundary lets eq overwrite a buffer core is reading. (B) An eq
       reset alone restarts eq on a buffer core still reads. (C) A core reset alone leaves ``carrier_ready`` high
       through the reset and the clear.
     - serious
     - A release toggle for each buffer returns ownership to eq, and the link levels ``eq_up`` and ``core_up``
       with the link restart handshake (second review, case 2) replace the core-ready level. eq fills only a free
       buffer and holds ``carrier_ready`` low otherwise.
     - (A) +test=hold_a, (B) +test=reset_eq, (C) +test=reset_core
   * - R5
     - (A) One corrupted TMCC frame changes I and clears every bank twice. (B) After a core reset alone core has
       no parameters until the next frame. (C) A real change of layer B's I also wipes layer A.
     - serious
     - A new set applies only at the end of its countdown or after two agreeing clean frames. A failed frame or
       sync loss keeps the set and raises the held flag. eq resends its TMCC report whenever the link enters RUN.
       Each slot has a fixed bank region and only the changed layer's slots are cleared.
     - (A, C) +test=tmcc, (B) +test=reset_core
   * - R6
     - The locked cell ceilings (30,000 for the partition, 32,000 for the top) are about twice the estimates.
     - reported serious, not changed
     - The size check is one-sided and synthesis settings alone move the count by half. The planned size of about
       76,000 placed cells is held by our own cell report at each synthesis and by ROB_DEPTH within its range.
     - cell count at each synthesis in the run table (planned)
   * - R7
     - About 0.28 ns of the 0.6 ns skew goes to OCV between partitions, so an early bank clock would exceed it.
       SRAM inputs need 0.85 to 1.06 ns of hold against about 0.3 ns of flop clock-to-output.
     - moderate
     - SRAM clock pins are balanced with their registers to 0.1 ns, and skew is the arrival spread with OCV
       charged to slack. Up to about 1,000 delay cells per partition on the shared SRAM input nets, and hold
       repair at both corners.
     - signoff timing, hold at the slow and fast corners (planned), clock report (planned)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - case
     - failing case
     - severity
     - what the specification now does
     - covered by
   * - 1
     - After a modulation change the cells already in the delay lines are demapped with the new constellation
       for up to 380 symbols.
     - serious
     - A modulation or code rate change with an unchanged interleave length waits in a two-entry queue and takes
       effect 95·I processed symbols later, when the last cell mapped the old way has left every delay line.
     - +test=params
   * - 2
     - A core reset while both ping-pong buffers are full can leave ``carrier_ready`` low forever, because eq
       waits for releases that the reset core never sends.
     - serious
     - A core reset takes the link down. eq abandons its symbol and, once core is up again, restarts with both
       buffers free and every toggle at 0, on both sides at once.
     - +test=reset_core
   * - 3
     - An eq reset alone can make core take a stale toggle as a false symbol, and eq loses the configuration.
     - serious
     - The eq reset is reported to core by the link levels. Core drops pending symbols, clears all banks and
       resends its configuration when the link is up again.
     - +test=reset_eq
   * - 4
     - Holding one layer's output fills the reorder buffer and stops the other layer, which can deadlock with the
       Viterbi neighbor.
     - serious
     - The distributor keeps a credit counter for each partition and layer, and the reorder buffer is split by
       layer (ROB_DEPTH/2 each). A held layer never blocks the other, and the layers are never more than one
       symbol apart.
     - +test=hold_a
   * - 5
     - A received interleave length beyond a slot's capacity overruns into the other layer's region.
     - serious
     - Such a layer is unsupported and blocked. Its cells make no bank access, its soft bits are zero and its
       flag is set in ``tmcc_param`` and TMCC_STATUS.
     - +test=params
