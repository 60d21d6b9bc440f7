signoff-top-2: second whole run of the top
==========================================

We ran the sign-off command with ``--record`` on the top rebuilt with the three fixes of signoff-top-1 (commit
4a5c18b, RTL 6666881) and the partition of signoff-part-2. The verdict was::

   SIGNOFF OPEN deint_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt,
   faults, record

Every check that failed in signoff-top-1 now passes. Two stay open, and both come from the mutant count::

   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  levels       0 of 1 items passed
           fail deint_part: build/signoff/deint_part/report.json says OPEN [open: listed at the block's level]

The levels check needs the partition's own run to say PASS, and that run is open on its mutants (24 of 30). The
top clears levels when the partition clears. Control mutants passed at 16 of 20.

LVS and DRC of the merged GDS passed, with the partitions and the ping-pong SRAMs as black boxes. The partitions
were checked inside in signoff-part-2::

   top/deint_top: compared 228927 instances, 21915 nets and 216 ports
   deck: ran 590 KLayout rules
   drop/VDD: 0.020583 % (at most 1.5), 0.247 mV at _13283_ (3535.68, 1435.98)
   drop/VSS: 0.030833 % (at most 1.5), 0.37 mV at clkbuf_0_clock_ungated_0_out (3032.88, 1485.15)

The IR drop is static, with ideal supplies over the 42 TopMetal2 pin shapes of each rail. RTL equivalence proved
10,664 of 10,665 compare points, and one TMCC frame bit (``u_eq_path.u_tmcc_decoder.frame_bits[182]``) rests on
20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
   * - checks passed
     - stopped after 22 checks, 5 failed
     - 28, open mutants and levels
   * - setup slack, func (slow, typical, fast)
     - slack 45 of 45
     - +2.109, +3.589, +4.215 ns
   * - hold slack, func (slow, typical, fast)
     - slack 45 of 45
     - +0.425, +0.242, +0.139 ns
   * - setup and hold, shift (slow and fast)
     - slack 45 of 45
     - +18.675, +0.143 ns
   * - core_clk mean arrival and skew, top registers only (slow)
     - -
     - 3.806 ns, 0.210 ns
   * - power_mw (workload, typical)
     - not run
     - 44.80 (each partition 7.80, clock 4.47)
   * - ir_drop_pct
     - not run
     - 0.021 VDD, 0.031 VSS
   * - DRC, LVS
     - LVS 1 of 3
     - 3 of 3 (0 violations), 11 of 11
   * - line and branch coverage
     - -
     - 97.5%, 97.8%
   * - die
     - -
     - 6,576.96 x 3,288.48 um
   * - goal bench_symbol_latency_cycles
     - -
     - 805 (at most 1,500)

The top's slack is timed with the partition's Liberty views, so paths inside a partition are left out. own-final
timed both levels flat on the same netlist and parasitics.

Power here is the workload run on the final netlist over the whole run, with each partition counted at the 7.80 mW
of its own run. It is 1.7 times the 26.03 mW that own-final estimates from RTL register activity over the load
window at the same corner. We have not traced the gap. The idle-power ratio rests on the own-final method, so it
stays an estimate until both are run from the same activity.

Not run or not judged: the kit's extra DRC rules and the density check, the inside of the SRAMs, flat timing (in
own-final), and glitch power (the gate-level run has no cell delays). The full verdict lines are in
``excerpts/signoff_top.txt``.
