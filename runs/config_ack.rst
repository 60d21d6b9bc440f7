Configuration write at the entry to RUN
=======================================

Since commit f02708f core spaces its configuration sends by nine core_clk cycles, and a request that comes during
the spacing is sent at its end. The entry to RUN makes a send, so a host write performed on that edge or up to
seven edges after it was sent only eight or nine cycles later. Its acknowledge still rose on the access edge, and
the register port's fixed timing then let ``ctl_ack`` rise up to about 60 ns before eq loaded the record. A symbol
whose first carrier came right after ``ctl_ack`` started with the old set, which breaks the interface
specification's rule for a write and the next symbol (Meeting requests). Release 1.3 sent at once and never showed
it.

Cause and fix
-------------

The link core now tells the register file, in the access cycle, whether a configuration write's send will be
deferred (``config_deferred``: a send is loaded at the access edge, or the spacing has more than one cycle left),
and when a send is loaded (``config_sending``). The register file performs such a write on its access edge as
before, keeps its acknowledge low in ``acknowledge_wait`` and raises it on the edge that loads the send carrying
the write, the ninth after the previous send. Every other access keeps its timing. A dropped request clears the
wait, so a reg reset during it leaves no acknowledge behind. The interface specification's register port timing
gives the exact edge, and the specification's Symbol hand-over the margin: eq holds the record at most 85 ns after
core's acknowledge, and ``ctl_ack`` rises at least 100 ns after it. At the nominal clocks two accesses through the
port are at least 30 core_clk edges apart, so only the send on entering RUN can defer a write.

The waiver of the reset inputs in the top's sign-off configuration now names the second synchronizer of
``core_rst_n``, on reg_clk (``u_reset_sync_core_reg``), beside each domain's own.

Tests
-----

``tests/link_reset_tb.sv`` has five new runs (testbench notes). Four aim a write of OVERRIDE_A or CONTROL at each
core_clk edge from 16 before to 13 after the entry to RUN, after an eq or a core reset, at four eq_clk phases, and
check the reg_clk edge of ``ctl_ack`` and the set that the next two symbols carry. Two of them use an equalizer
that answers ``ctl_ack`` at its next eq_clk edge, as in the case first seen, and two a prompt one that presents the
first carrier 1 ns after the rise. The fifth writes twice in a row as closely as the port allows.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - run (failed trials of 120)
     - 99f36bb (xbench-r08)
     - mutant 4 (xbench-r09)
     - b180754 (xbench-r10)
   * - config_entry_ack
     - 32, 6 with the old set
     - 8, on the ``ctl_ack`` edge
     - 0
   * - config_core_entry_ack
     - 32, 9 with the old set
     - 8, on the ``ctl_ack`` edge
     - 0
   * - config_entry_ack_prompt
     - 32, 13 with the old set
     - 8, on the ``ctl_ack`` edge
     - 0
   * - config_core_entry_ack_prompt
     - 32, 13 with the old set
     - 8, on the ``ctl_ack`` edge
     - 0

Mutant 4 is the one that the sign-off command drew on the mended RTL and the first version of the runs (xbench-r06,
xbench-r07) did not catch: the value given to ``acknowledge_wait`` in the access branch inverted, which performs a
deferred write again each cycle and acknowledges it one core_clk edge before its send. Only the check of the
``ctl_ack`` edge shows it, where a reg_clk edge falls between the eighth and ninth core_clk edge after the entry
(writes two and seven edges after it).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it showed
   * - xbench-r06
     - The first three runs on the RTL of 99f36bb, straight through the simulator: config_entry_ack 6 and
       config_core_entry_ack 9 of 120 trials with the old set, config_spaced_ack passes, the four earlier runs pass.
   * - xbench-r07
     - The same on the mended RTL: all seven runs pass.
   * - so15-mut-a
     - The top's mutant check on the mended RTL with the first version of the runs: 23 of 30, mutant 4 (above) a new
       survivor.
   * - xbench-r08 to r10
     - The runs with the ``ctl_ack`` edge check and the prompt equalizer, on 99f36bb, mutant 4 and the mended RTL
       (table above).
   * - so15-bench
     - The locked bench on the mended RTL (``signoff run --only design,bench``): 18 of 18, latencies of 805, 1,187
       and 801 cycles, and its handshake model of the register port agrees at every access.
   * - so15-mut-b
     - The top's mutant check on b180754 with every run: 24 of 30, mutant 4 caught. The survivors are those of
       so14-top (0, 1, 3, 10, 28, 29), and in control logic 97, 101 and 102.
   * - xbench-r11
     - A scratch monitor bound into ``deint_carrier_in`` (not in the tree) in the locked bench's workload run on
       b180754: all 10 back-to-back mode 3 symbols start 1,297 eq_clk cycles apart (1,296 carriers and the low
       cycle after the last), and the bench passes 18 of 18.
   * - so15-rec
     - ``signoff run --record`` with the figure checks alone on the layout of b180754, after the partition's whole
       sign-off had run in the same build (SIGNOFF PASS, its record 17 of 17): the top's figures in
       runs/signoff.csv renewed (commit f922e03). A first try before the partition's sign-off took the partitions
       at no power (9.63 mW) and was discarded.
   * - so15
     - ``make signoff`` of f922e03 from a clean clone, with an empty build folder under /var/cache, 16:07:44 to
       17:13:51 (1 h 6 min, eight threads; the strict antenna deck and the extra rules of the top ran beside it
       from 16:35). It ended with ``make signoff: not met: signoff-deint_top``, the top being open on its mutant
       row.
   * - so15-part
     - SIGNOFF PASS, 30 passed. The partition's RTL and flow are unchanged, and its DEF and filled GDS equal
       so14's (81ff975c4b52, 82f5154b0638).
   * - so15-top
     - SIGNOFF OPEN on the mutant row alone: 30 passed, drc with density (2952 s), LVS, crossings with the new
       waiver reason and record 22 of 22 among them; mutants 24 of 30 as in so15-mut-b.
   * - steps15, pw15
     - Every project step of so15 passed: scan shift through 2 and 12 chains, the four-state reset on the RTL and
       both netlists (115,497 samples), flat timing, the clock report, the sign-off power runs, the power estimate
       (5.70%) and the hand-off check, 21 of 21.
   * - drc-r11
     - ``make extra-rules-deint_top`` (four threads) on so15's filled top GDS (4f3e25ea15e2): the kit's extra rules
       with the main deck and density, 3 of 3, no marker, 2267 s.
   * - antenna-r06
     - ``make antenna-strict-deint_top`` (two threads, 16:35 to 16:52) on the same GDS: 0 markers in 31
       categories.
   * - fill-timing-r08
     - ``make fill-timing`` (four threads) on so15's layouts with the fill tied to ground: every slack positive
       (RESULT PASS). Its first start stopped on the GDS being older than the final DEF: ``make doc-pictures``,
       run from the working tree against so15's build, had rebuilt the stages up to the final DEF there, since the
       working tree's files were newer. The rebuilt DEF files equal the ones sign-off read (sha256 6228ac96a28a for
       the top, as in so15-top's report), so the GDS files were touched and the run repeated.

The worst setup path of the top is now a register read through the request crossing, from
``u_register_port.request_address[3]`` to ``u_registers.read_data[10]``, +1.199 ns against its bound of one core_clk
period (so15-top). It is not new logic: the request fields cross into the register file as before, and four
hold buffers of the layout's repair stand on the path. In flat timing every eq_clk path, the carrier path that bound
so14-top among them, keeps +1.579 ns or more (steps15).

Before and after, both from ``make signoff`` runs of the same command:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - so14 (f02708f)
     - so15 (f922e03)
   * - top verdict
     - OPEN on mutants, 30 passed
     - OPEN on mutants, 30 passed
   * - top setup, hold (sign-off)
     - +1.399, +0.124 ns
     - +1.199, +0.107 ns
   * - flat setup by clock (core, eq, reg), hold at fast
     - +1.146, +1.399, +4.481; +0.124 ns
     - +1.146, +1.579, +7.725; +0.107 ns
   * - synthesized cells, cell area (top)
     - 15,507; 395,015 um2
     - 15,548; 393,237 um2
   * - wire length (top)
     - 2,080,956 um
     - 2,076,580 um
   * - top power in sign-off's check (partitions at their own figure)
     - 113.06 mW
     - 113.13 mW
   * - block standard cells, full load and idle, slow
     - 26.70, 1.399 mW (5.24%)
     - 26.77, 1.423 mW (5.32%)
   * - core_clk latest sink, skew
     - 4.731 ns, 0.391 ns over 12,141 sinks
     - 4.735 ns, 0.300 ns over 12,142 sinks
   * - gates, SRAM offset
     - 2.480 to 2.546 ns, 0.042 ns
     - 2.540 to 2.611 ns, 0.046 ns
   * - eq_clk latest sink, skew
     - 2.292 ns, 0.289 ns over 878 sinks
     - 2.321 ns, 0.228 ns over 878 sinks
   * - worst clock gate enable
     - +3.376 ns (``u_eq_path.u_gate_eq``)
     - +4.210 ns (``u_eq_path.u_gate_eq``)
   * - IR drop, top
     - 0.028%
     - 0.062%
   * - symbol latency (split, one layer, after a gap)
     - 805, 1,187, 801
     - 805, 1,187, 801
   * - eq_clk cycles per back-to-back mode 3 symbol
     - 1,297 (xbench-r04)
     - 1,297 (xbench-r11)
   * - mutants, top
     - 24 of 30
     - 24 of 30

The top's IR drop doubled but stays far under its limit of 1.5%: the worst VDD point is a hold buffer at the
die's west edge (``hold7123``, 0.666 mV). Not run here: the extra rules of the partition, whose GDS is unchanged
(drc-r09 stands), and the gate-level simulation of the benches beside the locked one, which sign-off runs with the
locked bench alone. The mutant bar stays open (tb/pending).

Weaknesses
----------

* The margin between eq holding the record and ``ctl_ack`` (about 15 ns at the worst alignment) is derived for the
  nominal clocks. The benches run only those, so another ratio of core_clk, eq_clk and reg_clk is not simulated.
* The ``ctl_ack`` edge check sees an acknowledge one core_clk edge early only for writes two and seven edges after
  the entry, and one edge late only for writes three edges after it. At other offsets a one-edge error stays
  inside the same reg_clk cycle.
* The expected edge assumes that the send on entering RUN is the only send near the aimed write, which holds for
  these trials. Two writes through the port cannot land within the spacing at the nominal clocks, so
  config_spaced_ack checks only the set of the second of two close writes, not a deferred acknowledge.
* With the prompt equalizer the first carrier is taken on the first eq_clk edge after the rise of ``ctl_ack`` in
  79 and 78 of 120 trials; in the others an eq_clk edge falls within the 1 ns delay or the link is not yet
  configured.
