Brocken-DEINT integration notes
===============================

Brocken-DEINT is delivered as a hard block of 6,576.96 um by 3,288.48 um in IHP SG13G2. It contains four placements of
the hardened partition ``deint_part`` and two ping-pong SRAMs. The chip team places it, brings its four clocks and
three resets, and connects the equalizer on the west edge, the Viterbi decoder on the east edge and the host bridge
on the north edge. The ports and registers are given in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 42

   * - clock
     - frequency
     - enters
     - inside the block
   * - core_clk
     - 87.5 MHz
     - south-west corner
     - trunk to five regional gates, insertion 4.102 ns at the latest sink, 5.1 ns at most
   * - eq_clk
     - 65.016 MHz
     - west edge
     - local tree near the ping-pong write ports, insertion 2.265 ns, 2.7 ns at most
   * - reg_clk
     - 20 MHz
     - north edge
     - register port front end only
   * - scan_clk
     - 25 MHz
     - south-west corner
     - every register in shift mode, through a mux at each functional clock root

The functional clocks are asynchronous to each other, and the block synchronizes every crossing itself. The chip
must not balance them against each other. Port budgets count from the mean clock arrival at the block's registers,
so the chip should drive each interface's registers with a clock that arrives near the block's mean insertion of
that clock. The block's measured insertion, skew and gate arrivals come with the routed arrival report. On the
final layouts (own-final, slow corner) core_clk reaches its registers and SRAM pins between 3.634 and 3.907 ns,
with the five regional gates between 2.204 and 2.233 ns, and eq_clk reaches its sinks between 1.951 and 2.157 ns.
The run records give each figure with its run.

Resets
------

``core_rst_n``, ``eq_rst_n`` and ``reg_rst_n`` are asynchronous and active low, one for each clock domain. Each
is synchronized inside the block, so it may be asserted and released at any time, but its clock must run for the
release to take effect. They may be used together or one at a time. After ``core_rst_n`` the block clears its
banks for 2,048 core_clk cycles (about 23 us) before it accepts carriers. A core reset also returns the registers
to their reset values, so the host must rewrite its configuration afterwards.

Behaviour at the ports
----------------------

* After any reset, ``carrier_ready`` rises only when both halves of the block are up and eq has received core's
  configuration. The equalizer must honour ``carrier_ready`` at all times. It is also low for 65 or 66 eq_clk
  cycles once per TMCC frame (204 symbols) while the decoder runs, and for one cycle after the last carrier of
  every symbol.
* If ``eq_rst_n`` is asserted while core waits for eq after its clear, core gives up after 4,096 core_clk cycles
  (about 47 us), clears its banks again and then brings the link up.
* Carriers must come in the order of the specification. After an order error the block discards carriers until
  the first carrier of a new symbol.
* Without the override, symbols are passed on only after the decoder has applied a set, which takes two agreeing
  clean TMCC frames (up to about 600 symbols after the first carrier) or a countdown to 0. With the override on, they are passed on at once.
* On the east edge each symbol is announced by one ``tmcc_valid`` pulse, followed by one transfer per carrier of
  each layer, the first with ``layer_x_start`` high. The decoder may hold either ready for any time. The other
  layer finishes its current symbol, and the input stalls once both ping-pong buffers are waiting.
* A symbol's output ends 805 core_clk cycles after its last carrier (1,187 with all three segments in one layer),
  within the limit of 1,500 (bench-r02).

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - behaviour
   * - ``func``
     - 0
     - 0
     - normal operation on core_clk, eq_clk and reg_clk
   * - ``shift``
     - 1
     - 1
     - every register on ``scan_clk`` (25 MHz), all clock gates open, resets held inactive

The block has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, two in each partition and four at the top.
Each chain stays inside one clock domain and holds fewer than 1,500 flops: 1,234 in each partition chain, 1,121
and 1,120 in the top's core_clk chains, 952 in the eq_clk chain and 46 in the reg_clk chain (chains-r01). In
functional mode a stitched netlist drives ``scan_out`` from the last flop of each chain, so the outputs toggle and
must not be read. Memory access is disabled while
``scan_en`` is high. Capture is not a separate timed mode. The chain order and lengths come with the netlists.

Power
-----

The block's own grid is on TopMetal2, and the chip connects to it there. Its static IR drop is budgeted at 3% per
rail inside the block (1.5% in the partitions, 1.5% at the top), so the chip's own drop comes on top of that.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - limit
     - value
   * - full-load power (back-to-back mode 3 symbols, outputs always ready), slow corner
     -
     - 20.89 mW (estimate, own-final)
   * - idle power, standard cells, gates closed, no carriers, slow corner
     - 15% of full load
     - 3.11 mW, 14.89% (estimate, own-final)
   * - the same at the typical corner
     - reported only
     - 26.03 mW and 3.77 mW, 14.48% (estimate, own-final)
   * - whole block on its final netlists, workload, typical corner
     - reported only
     - 44.80 mW, of which each partition 7.80 mW (signoff-top-2, signoff-part-2)
   * - static IR drop, partition and top, ideal supplies at the pins
     - 1.5% each
     - 0.014% (signoff-part-2), 0.031% (signoff-top-2)

The regional gates stop the partitions and the top datapath between symbols, and the block is busy for a few
percent of each symbol at broadcast rates. Idle power is reported at the slow corner and also at typical.

The estimates use RTL register activity over the load window. The sign-off figure runs the whole workload on the
final netlists and is 1.7 times the typical-corner estimate. The gap is not yet explained, so the chip's power
budget should use the sign-off figure until the two agree.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - content
   * - partition GDS and LEF
     - ``deint_part``, placed four times in the top
   * - top GDS
     - ``deint_top`` with the partitions merged
   * - Liberty
     - partition timing views at the slow and fast corners
   * - netlists
     - partition and top, with scan chains stitched
   * - SPEF
     - partition and top, extracted from the routed layouts
   * - SDC
     - ``func`` and ``shift`` modes for the top and the partition
   * - trunk plan and routed arrival report
     - core_clk trunk route, gate positions, insertion, skew and arrival at the five gates

``make handoff`` gathers these views from the final layouts. The flat clock and timing figures come from those
layouts (own-final). KLayout DRC and LVS of both GDS files pass (signoff-part-2, signoff-top-2). The block is not
signed off, because the mutant check is open at both levels.
