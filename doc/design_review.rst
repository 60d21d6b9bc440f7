Brocken-DEINT design review
===========================

The plan was reviewed twice before design work by reviewers who had no part in it. Each finding below came with a
failing case worked through the plan. The fixes are in the specification and the interface specification. Runs
named +test=... are runs of the top's testbench, all of which pass in the bench check of release-2. Other run names
refer to the run records.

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
     - +test=workload (symbol_latency_cycles 805), +test=one_layer (1,187), release-2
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
     - part-r01, part-r03 and rob-r01 in the run table (partition 16,078, then 14,068, then 12,412 cells at
       ROB_DEPTH 18), and the size checks of release-2 (11,271 logic cells in the partition, 14,525 at the top)
   * - R7
     - About 0.28 ns of the 0.6 ns skew goes to OCV between partitions, so an early bank clock would exceed it.
       SRAM inputs need 0.85 to 1.06 ns of hold against about 0.3 ns of flop clock-to-output.
     - moderate
     - SRAM clock pins are balanced with their registers to 0.1 ns, and skew is the arrival spread with OCV
       charged to slack. Up to about 1,000 delay cells per partition on the shared SRAM input nets, and hold
       repair at both corners.
     - sign-off timing of release-2, hold +0.127 ns in the partition and +0.108 ns at the top over all corners,
       and +0.108 ns flat; clock report of release-2 (SRAM pins within 0.051 ns of their registers, skew 0.203 ns
       over 12,132 sinks)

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

Link protocol model
-------------------

The ping-pong hand-over was model-checked before its RTL was written (the link protocol model and its notes).
Each counterexample met while the model was brought up is a checked case below. Where the RTL keeps a point by
timing rather than by a field or state of its own, the specification, section Symbol hand-over, gives the argument.

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 20

   * - failing case
     - severity
     - what the specification now does
     - covered by
   * - An eq reset while core waits in UP_WAIT leaves eq waiting for ``core_up`` low and core waiting for ``eq_up``
       high. The same happens at power-on when ``eq_rst_n`` is released after core has reached UP_WAIT.
     - serious
     - Core returns to DOWN when ``eq_up`` has not risen within 4,096 core_clk cycles, and clears again.
     - +test=reset_eq (40 us eq reset), link model
   * - Core, reset while the done toggle is high, takes the stale level as a new symbol after the link start
       (first review, R4 case C).
     - serious
     - eq sets its done toggle to 0 as it raises ``eq_up``. Core enters RUN only after two samples of ``eq_up`` and
       adopts the done level there. The model's valid flag on the record is not built.
     - +test=reset_core
   * - An eq reset with a done toggle in flight makes core queue a buffer twice (second review, case 3).
     - serious
     - As the row above. A done edge is taken only in RUN, after the link start.
     - +test=reset_eq
   * - A core reset right after a release toggle returns the toggle to 0, which eq takes as a second release.
     - serious
     - Release toggles return to 0 only in DOWN, after ``core_up`` has fallen, and eq frees both buffers at the next
       link start.
     - +test=reset_core
   * - Release toggles cleared at UP_WAIT let eq start the link with a stale release still in flight.
     - serious
     - Release toggles return to 0 in DOWN, before the clear ends, not at UP_WAIT.
     - +test=reset_eq, link model
   * - A clear that ends while a link level is still in flight lets core take a stale ``eq_up`` low.
     - moderate
     - Core stays in DOWN for the 2,048-cycle clear, far longer than a synchronizer takes.
     - +test=reset_eq
   * - ``done_info`` rewritten before core captured it.
     - moderate
     - eq writes the next record at least one symbol (108 eq_clk cycles) later, and core captures within a few
       cycles of the edge.
     - testbench assertion in every run
   * - Synchronizers of the link levels resetting to 0, eq leaving DOWN without seeing ``core_up`` low, or eq
       writing an abandoned symbol's rest after a link start.
     - serious
     - Kept as specified: reset value 1, eq waits for ``core_up`` low, and a symbol starts only at its first
       carrier. Each negative run of the model fails.
     - link model negative runs

The model was run against the protocol with its valid flag and its rule that eq frees only buffers handed to core.
The RTL keeps those two points by timing instead, and the model has not been run in that form.

Release 1.3 power change
------------------------

The local gates, trunk and tree changes of release 1.3 (specification, Regional gates and trunk, and Power) were
reviewed before their RTL by a reviewer who had only the specification, the interface specification and the
change. The reviewer worked a symbol hand-over as a local gate closes, a register write and read in the first
cycle after each reset, scan shift through every gate, each reset alone in mid-traffic, a TMCC report or
configuration arriving at a closed gate, the UP_WAIT counter, the link leaving RUN, the crossing captures into
gated registers, each local gate's enable timing and the trunk change against the clock limits, and found no fault
in how the plan works. The findings concern figures and text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The release 1.2 table's full-load column holds the ping-pong SRAMs (1.31 mW) among the top's cells, so the
       planned block full load of 28.37 mW counted them into standard cells. The sum gives about 27.05 mW.
     - minor
     - The SRAMs have a row of their own, and the planned figures are 1.44 mW idle and 27.05 mW full load in
       standard cells.
     - pw13 (``make power-signoff``): 1.467 mW idle, 27.10 mW full load
   * - P2
     - In shift mode scan_clk reaches the core_clk registers through the trunk, which comes about 0.3 ns later
       with sg13g2_buf_8. The delay stages that bring eq_clk and reg_clk to the core_clk arrival in shift mode were
       not revised, against a least shift hold slack of 0.071 ns.
     - minor
     - The flow counts those stages on each layout's extracted wires after detailed routing, so they follow the
       trunk. The specification says so.
     - steps13: flat timing in shift mode (hold +0.137 ns at fast), scan shift through all 12 chains
   * - P3
     - The tag-gap counter was kept ungated because a gate with its chain would cost about as much, but the
       table shows a gate with its chain at half the counter's 0.024 mW.
     - note
     - Kept ungated. The reason is now the small saving against a change to the scheduler's gate enable.
     - -
   * - P4
     - The text still gave gate arrivals of about 2.2 ns and the same stage count at the ungated roots as at the
       partition pins.
     - note
     - The text gives about 2.5 ns from release 1.3 and says that the roots match in delay, not in stage count.
       The clock report's table gives the release's arrivals.
     - steps13 (``make clock-report``): gates at 2.518 to 2.591 ns
