Carrier port, link crossings and status flags
=============================================

The block of commit aa523c8 broke six rules of the specification and the interface specification. Two benches
of their own, written from the documents beside the locked bench, showed each of them on that RTL, and one RTL
change mended all six. The layout was then run again from synthesis and signed off at both levels (so14).

Causes and fixes
----------------

* Carrier port. A two-entry skid buffer sat ahead of the order check, so ``carrier_ready`` reflected only its
  space while the gap after a symbol's last carrier and the wait for a free buffer acted on its head. A symbol
  started when its first carrier left the buffer, and took the configuration in force then. A core reset did not
  abandon a symbol whose first carriers were still in the buffer. The buffer is gone. The order check works on
  the carrier at the port, and ``carrier_ready`` is set a cycle ahead from the next state of the link, the
  decoder and the buffers, so every accepted carrier is taken at once.
* Configuration send. A write performed in the core_clk cycle next to the entry to RUN gave two sends in
  consecutive cycles, a toggle pulse of 11.4 ns that eq_clk (15.4 ns) could miss, and eq then never saw a
  configuration. Sends are now spaced by nine cycles, and a request during the spacing is sent at its end with
  the registers as they are then.
* Resets of one side. A reset cleared the holding registers, toggles and the acknowledge while the other side
  could still be sampling them: the read data and acknowledge under a core reset (ctl_ack rose in reset with
  0000), ``done_info`` under an eq reset (core queued the cleared record and counted a tag gap), the request
  fields under a reg reset. The holding registers have no reset now, the done toggle keeps its level through an
  eq reset and returns to 0 as eq enters RUN, the release toggles keep theirs through a core reset and return to
  0 in DOWN, and the front end takes core's acknowledge only while its own reg_clk synchronizer of
  ``core_rst_n`` is released.
* Held flag. An order error reaches the decoder through the stage register, and held was set a cycle later, so
  a first carrier in the next cycle took the old flag. A symbol now takes the flag as the carriers before it
  leave it (``held_next``).
* Absent layer. The scheduler flagged an interleave code above 3 whether or not the layer had slots. A layer
  without slots is never flagged now.
* TMCC_STATUS[8:7] came from the scheduler's flags, loaded before any clear, and now come from
  ``tmcc_param[31:30]``.

Removing the skid buffer made the crossings leave one eq_clk cycle earlier, counted from the accepted carrier.
The done toggle and carrier-driven TMCC reports now leave two cycles after their stage. That keeps the symbol
latency at the specification's figures, and it keeps the locked bench's aimed meeting trials on their core_clk
edges. Without it the register run failed (xbench-r04's first try, reported below).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it showed
   * - xbench-r02
     - ``tests/link_reset_tb.sv`` on the RTL of aa523c8, coverage check of the sign-off command: all four runs fail.
       The aimed write lost the configuration in 2 of 36 trials of each configuration run.
   * - xbench-r03
     - ``tests/symbol_start_tb.sv`` on the RTL of aa523c8: all six runs fail.
   * - xbench-r04
     - Both benches and ``tests/reset_registers_tb.sv`` on the mended RTL (f02708f): 23 runs of 23 pass, and the
       locked bench passes 18 of 18 with latencies of 805, 1,187 and 801 cycles. Its first try, without the two
       cycles on the done toggle and the reports, gave 803, 1,186 and 800 and failed the register run.
   * - xbench-r05
     - A second bench of the same cases, written separately from the documents and kept out of the tree (seven
       runs: the low cycle, the configuration of a waiting symbol, a core reset in lock, the held flag after a
       stray carrier and after a wrong last carrier, an absent layer B, TMCC_STATUS[8:7] against
       ``tmcc_param``), run by the coverage check of a scratch configuration: 7 of 7 BENCH FAIL on aa523c8, 7 of 7
       BENCH PASS on f02708f.
   * - model-r01
     - The link model with the done toggle, its record and the release toggles without a reset. It found a stale
       record taken after an eq reset until the model was given the RTL's third timing fact (core enters RUN only
       when the done synchronizer shows its input). Then no error in 29,544 states, and all three negative runs
       fail as they must.
   * - be-r27
     - Both levels from synthesis on the working tree of f02708f, four threads: top WNS +2.348 (core_clk),
       +1.523 (eq_clk), hold +0.14, no router DRC. The eq_clk path is the new one from ``carrier_symbol`` through
       the tag compare to the symbol record.
   * - so14-mut
     - Mutants of the top with the three benches beside the locked one, on f02708f: 24 of 30 (the property check
       of mutant 0 stopped by the command's CPU limit), the same survivors as release 1.3 at new line numbers.
   * - so14
     - ``make signoff`` of f02708f from a clean clone, with an empty build folder under /var/cache, started 07:06:43.
       The layout took 2 min (both DEF files equal be-r27's) and the partition's sign-off 12 min. The top's
       sign-off was stopped by hand at 07:40, since its record check would fail on figures that the mend moves
       (runs/signoff.csv still held release 1.3's). so14-rec renewed them, and the same command resumed from the
       top's sign-off at 07:41:01 on commit 7b544d8 (f02708f with the renewed file and release-7's record), with
       the layout and the partition's sign-off of the first part kept. It ended at 08:31:12 with ``make signoff:
       not met: signoff-deint_top``, the top being open on its mutant row.
   * - so14-rec
     - ``signoff run --record`` with the checks that give the recorded figures (bench, size, placement, routing,
       power, slack, sdc, constrained, exceptions) on so14's layout, 07:29 to 07:35, four threads.
   * - so14-part
     - SIGNOFF PASS, 30 passed, with release-7's figures and files (the partition's RTL and flow are unchanged).
   * - so14-top
     - SIGNOFF OPEN on the mutant row alone: 30 passed, drc with density (2797 s) and record 22 of 22 among them.
   * - steps14, pw14
     - Every project step of so14 passed: scan shift through 2 and 12 chains, the four-state reset on the RTL and
       both netlists (115,497 samples), flat timing, the clock report, the sign-off power runs, the power estimate
       (5.61%) and the hand-off check, 21 of 21.
   * - fill-timing-r07
     - ``make fill-timing`` (four threads, 25 s) on so14's layouts with the fill tied to ground: every slack
       positive (RESULT PASS).

Lines printed on the RTL of aa523c8::

   FAIL ready gap: carrier_ready is 1 at the eq_clk edge after the last carrier of symbol tag 0 (carrier_valid 1), expected 0
   FAIL symbol parameters: tmcc_param 00001929, expected 00000805 for the next symbol due (tag 2)
   FAIL reset with buffers owned: 2 symbols left after the core reset, expected 1, because symbol tag 19 had carriers 0 to 1 accepted before it
   FAIL held flag: tmcc_param 8fff8805, held [29] = 0, expected 1 for the next symbol due (tag 205)
   FAIL symbol parameters: tmcc_param 8fff8805, expected 0fff8805 for the next symbol due (tag 0)
   FAIL status flags: TMCC_STATUS[8:7] reads 01 at core_clk edge 2622, where tmcc_param is 00000905, expected 00
   configured in RUN: carrier_ready still low 1000 ns after STATUS showed the link up (eq reset, write of 0411 to 02 performed on core_clk edge 2098, 7 edges before the calibrated rise, eq_clk phase 0)
   no ctl_ack in core reset: ctl_ack rose at 25943.0 ns with ctl_rdata 0000 (read of ID, core reset 5 ns after the first reg_clk edge after the access)
   no tag gap: ERRORS reads 0001 once the link is up again (eq_rst_n 4 eq_clk cycles and 5 ns after the edge that takes the last carrier of tag 49)

A scratch monitor bound into ``deint_carrier_in`` (not in the tree) counted the eq_clk cycles between symbol
starts in the locked bench's workload run on f02708f: 1,297 for every back-to-back symbol.

The worst setup path of the top is the new one at the port: ``carrier_symbol[3]``, through the tag compare, the
symbol start and the held flag's next value, into the symbol record's ``symbol_held``, +1.399 ns at the slow
corner with the carrier budget of 6.9 ns outside the block (so14-top). Before it the worst was core_clk's own
+2.364 ns (release-7).

Before and after, both from ``make signoff`` runs of the same command:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3 (release-7, aa523c8)
     - mended (so14, f02708f)
   * - top verdict
     - OPEN on mutants, 30 passed
     - OPEN on mutants, 30 passed
   * - top setup, hold (sign-off)
     - +2.364, +0.130 ns
     - +1.399, +0.124 ns
   * - flat setup by clock (core, eq, reg), hold at fast
     - +1.146, +2.453, +4.990; +0.130 ns
     - +1.146, +1.399, +4.481; +0.124 ns
   * - synthesized cells, cell area (top)
     - 15,736; 405,384 um2
     - 15,507; 395,015 um2
   * - wire length (top)
     - 2,079,860 um
     - 2,080,956 um
   * - top power in sign-off's check (partitions at their own figure)
     - 113.46 mW
     - 113.06 mW
   * - block standard cells, full load and idle, slow
     - 27.10, 1.467 mW (5.41%)
     - 26.70, 1.399 mW (5.24%)
   * - core_clk latest sink, skew
     - 4.654 ns, 0.239 ns over 12,136 sinks
     - 4.731 ns, 0.391 ns over 12,141 sinks
   * - gates, SRAM offset
     - 2.518 to 2.591 ns, 0.020 ns
     - 2.480 to 2.546 ns, 0.042 ns
   * - eq_clk latest sink, skew
     - 2.569 ns, 0.283 ns over 955 sinks
     - 2.292 ns, 0.289 ns over 878 sinks
   * - worst clock gate enable
     - +3.438 ns (``u_link_core.u_gate_data``)
     - +3.376 ns (``u_eq_path.u_gate_eq``, from ``carrier_valid``)
   * - IR drop, top
     - 0.026%
     - 0.028%
   * - symbol latency (split, one layer, after a gap)
     - 805, 1,187, 801
     - 805, 1,187, 801
   * - mutants, top
     - 25 of 30
     - 24 of 30

Outside sign-off, ``make extra-rules-deint_part`` and ``make extra-rules-deint_top`` ran the kit's extra rules with
the main deck and density on so14's GDS of both levels: 3 of 3 with no marker, 594 s (drc-r09, four threads) and
2145 s (drc-r10, eight threads). ``make antenna-strict-deint_top`` found no marker in 31 categories on so14's top
(antenna-r04, two threads, 15 minutes). Its first start (antenna-r03) ran the deck to its end but could not write
the marker database: with build/ a link, KLayout took the relative report path from the GDS's own folder. The
target now passes absolute paths, and antenna-r05 repeats the run with the link. The mutant bar stays open
(tb/pending). The gate-level simulation of sign-off runs the locked bench only, not the benches beside it. The
three benches beside the locked one each carry their own clocks, instance of the block and register handshake,
much as the locked bench does (``duplicates`` lists these pairs). They were left as separate files, since each is
its own top level of the sign-off command.
