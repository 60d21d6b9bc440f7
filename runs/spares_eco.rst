Spare cells and the first ECO
=============================

spare-r01: how many groups a reach of 100 um takes
--------------------------------------------------

We measured on release-3's placed databases how many groups a hexagonal lattice needs when each logic cell is taken
by its nearest site and only sites that take a cell get a group. Logic cells are the synthesized cells, without the
buffers, ties and diodes that the layout adds (11,184 in the partition, 14,483 at the top).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pitch
     - partition groups
     - farthest cell
     - top groups
     - farthest cell
   * - 170 um
     - 58
     - 98.1 um
     - 90
     - 97.3 um
   * - 185 um
     - 37
     - 106.4 um
     - 66
     - 106.6 um
   * - 200 um
     - 33
     - 114.9 um
     - 72
     - 115.3 um
   * - 230 um
     - 33
     - 132.1 um
     - 59
     - 132.4 um

The partition's 240 bank output registers stand in one row along 3.2 mm of bank edge, so even a wide pitch keeps
about 33 groups there, and the top's logic runs along the 6.5 mm strip. A count of 1 to 2% of the standard cells
(12 to 24 groups in the partition) would leave cells about 200 um from a group. We took a pitch of 185 um and a
reach of 110 um.

be-r24: both levels with spare groups
-------------------------------------

The groups are inserted in the placement stage after the scan chains are stitched and after repair, and detailed
placement legalizes them. Three faults were found and fixed on the way:

* Detailed placement spread a group of 13 cells set side by side over 55 um, which put its centre up to 27 um from
  its site, and the farthest logic cell ended 113.6 um from a group. A group now stands in three rows of about
  20 um about its site.
* The flops' clock pins were left open, because the insertion tied only pins of the signal type. Sign-off's
  structure check reported 76 undriven clock pins and its constrained check 76 register clock pins with no clock.
  With the clock pins on the group's tie, both checks pass: sign-off takes a tied clock pin as constant. The timer's
  own check_setup still lists the tied pins as unclocked, so the CI flow check accepts exactly those pins whose net
  a tie cell of the same group drives.
* A net named like its tie cell (``spare_000_tie0``) made the netlist unreadable for sign-off's synthesis tool; the
  tie nets are now ``spare_NNN_lowK``.

Both levels were then built from the floorplan on with four threads, in this checkout's build folder, and
sign-off's logic checks ran on the partition (``--only structure,constrained,crossings,electrical,equiv``, all
PASS).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (flow, 6_final)
     - partition, release-3
     - partition, be-r24
     - top, release-3
     - top, be-r24
   * - spare groups, cells
     - -
     - 38, 494
     - -
     - 78, 1,014
   * - share of standard cells
     - -
     - 3.26%
     - -
     - 5.10%
   * - farthest logic cell
     - -
     - 107.6 um
     - -
     - 106.5 um
   * - design area um²
     - 2,236,827
     - 2,247,946
     - 18,198,313
     - 18,204,239
   * - setup WNS core_clk
     - +1.155
     - +1.169
     - +2.196
     - +2.612
   * - setup WNS eq_clk, reg_clk
     - -
     - -
     - +2.564, +5.061
     - +2.380, +7.650
   * - hold
     - -
     - -
     - +0.14
     - +0.13
   * - router DRC, antenna
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The top's synthesis reads the partition's timing model, so a new partition gives the top new cell names, and the
change list names the base as built here.

fill-timing-r05: be-r24 with its fill
-------------------------------------

``make fill-timing`` (three threads, 48 s) on be-r24 with its fill, tied to ground as in fill-timing-r04:

.. code-block:: text

   level       mode   corner           check   before   after  change
   deint_part  func   slow_1p08V_125C  setup    1.145   1.126  -0.019
   deint_part  func   fast_1p32V_m40C  hold     0.137   0.135  -0.002
   deint_top   func   slow_1p08V_125C  setup    2.317   2.109  -0.208  carrier_ready (eq_clk, output_setup)
   deint_top   func   fast_1p32V_m40C  hold     0.130   0.131  +0.001
   deint_top   shift  fast_1p32V_m40C  hold     0.106   0.105  -0.001

Every figure stays positive. The fill adds 8.55% of net capacitance in the partition and 9.10% at the top.

eco-r01: ERRORS bit 8 on the spares of be-r24's top
---------------------------------------------------

The ECO stage (``flow/common/eco.tcl``) ran on be-r24's routed top with the change list of
``flow/deint_top/eco.tcl``. It failed three times before the change passed equivalence:

* Both new flops were to join the clock leaf of ``errors_clear``, which drives 7 pins, and the stage stopped on the
  fan-out limit. Each flop now takes the leaf with the fewest loads among those driven from the same parent, with
  the loads that the change has added counted (leaves 11 and 12 of the ungated core_clk branch).
* The first search for a reset net took every cell on the parent net, and gave the new flops the output of a
  register (``override_a[0]``) as their reset. Equivalence reported both registers' resets as different. The
  search now follows only buffers of the leaf driver's kind, up to the reset tree's root and down again, and takes
  the nearest net with room.
* With the spare flops' own names, equivalence found no partner for them and reported ``read_data[8]``'s next
  state as different. Their output nets now carry the RTL's names, ``u_registers.locked_previous`` and
  ``u_registers.lock_lost``, and the next states were proved equal.

Group ``spare_010``, 10.1 um from ``errors_clear``, took the change: both flops, ``inv``, ``and2``, ``nor2``,
``or2`` and ``mux2``. The stage routed 17 nets again (sign-off counts 18 with the tie net that lost its last load),
with no router violation and no antenna violation, and no cell was added, moved or resized. The flow's slack did
not move (core_clk +2.612 ns, hold +0.13 ns), and the new paths keep 0.16 ns of hold or more at the flow's corners.

Sign-off on the changed top, partial runs with three or four threads:

.. code-block:: text

   PASS  equiv        6 of 6 items passed          (against the patched RTL's own synthesis)
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  frozen       4 of 4 items passed          (placement, base_layers, pins, outline)
   PASS  electrical   19 of 19 items passed
   PASS  constrained  19 of 19 items passed
         note: nets_rerouted = 18, with no bound

The goals check of that partial run could not judge the two locked goals, whose figures come from checks that it
left out.

so-base-part, so-base-top, so-base-top-drc: sign-off of release 1.2's base
--------------------------------------------------------------------------

The sign-off runs of the base started when release-4 had ended, in this checkout's build (be-r24, commit
829da94 for the layouts; the configurations of ccbaf29), one whole run at a time:

* so-base-part: ``signoff run signoff/deint_part.toml --record -j 8``, whole, 21:07 to 21:33::

     PASS  ir           2 of 2 items passed
     PASS  lvs          10 of 10 items passed
     PASS  drc          3 of 3 items passed          (density deck 637 s, one thread)
     SIGNOFF PASS deint_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  The record check writes the figures in a run with ``--record`` and compares none, so it counts as not
  applicable.
* so-base-top: ``signoff run signoff/deint_top.toml --only`` every check but mutants and drc ``--record -j 4``,
  beside the changed top's whole run, 21:34 to 22:28: 28 passed, nothing failed. The mutant draw of the base top's
  RTL is release-4's, since neither the RTL nor the bench changed.
* so-base-top-drc: the base top's drc check alone, two threads, in a folder of its own, from 22:28.
* Flat timing, the clock report and the power estimate on the base, with sign-off's netlists and parasitics of
  both levels (base-flat), and the sign-off power runs of the other windows (base-power-signoff).

Before and after, against release-4 (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-4 (bddef68)
     - release 1.2's base (be-r24)
   * - standard cells, partition (spares)
     - 15,537
     - 16,244 (494)
   * - standard cells, top (spares)
     - 21,775
     - 22,150 (1,014)
   * - cell area, partition and top (um², sign-off)
     - 270,293 and 389,600
     - 281,412 and 395,530
   * - design area and utilization as the flow reports them, partition, top
     - 2,236,827 um² 53%, 18,198,313 um² 85%
     - 2,247,946 um² 53%, 18,204,239 um² 85%
   * - partition verdict; setup, hold (ns)
     - PASS; +1.145, +0.127
     - PASS; +1.146, +0.131
   * - top setup, hold (ns); functional hold at fast
     - +1.918, +0.071; +0.118
     - +2.394, +0.119; +0.127
   * - flat func slow setup core, eq, reg (ns)
     - +1.143, +2.451, +5.032
     - +1.146, +2.282, +7.632
   * - flat func fast hold core, eq, reg (ns)
     - +0.110, +0.137, +0.179
     - +0.127, +0.131, +0.171
   * - flat shift slow setup, hold; fast hold (ns)
     - +11.852, +0.400; +0.086
     - +15.620, +0.410; +0.124
   * - core_clk latest sink, skew; gate spread (ns)
     - 4.288, 0.169; 0.030
     - 4.290, 0.246; 0.047
   * - eq_clk insertion, skew (ns)
     - 2.143, 0.114
     - 2.348, 0.124
   * - wire length, partition and top (um)
     - 845,751 and 2,077,391
     - 849,688 and 2,076,376
   * - sign-off power, partition and top (mW)
     - 25.159 and 112.08
     - 25.873 and 114.87
   * - sign-off power of the standard cells, whole block, slow: full load, idle
     - 27.34, 2.90 mW
     - 28.51, 2.91 mW
   * - idle over full load: sign-off slow, typical; estimate slow
     - 10.61%, 10.52%; 10.91%
     - 10.19%, 10.09%; 10.41%
   * - IR drop, partition and top
     - 0.063%, 0.033%
     - 0.060%, 0.073%
   * - LVS, partition and top
     - PASS, PASS
     - PASS, PASS
   * - density deck, partition, one thread
     - 754 s
     - 637 s
   * - least density window margin, top (Metal3)
     - 1.69 points (fill-r05)
     - 1.09 points (fill-r06)

Every target still holds. The top's setup slack rose by 0.48 ns and its hold by 0.05 ns: the top was placed
and repaired again with the spares among its cells, and its worst paths came out shorter. The spare cells' own
power is their leakage, since every input is tied. The rise of 0.7 mW in the partition and 2.8 mW at the top was
not traced further: both levels' clock and repair trees were built again around the spares.

so-eco-top: the whole sign-off of the changed top, and what it found
--------------------------------------------------------------------

``signoff run signoff/deint_top_eco.toml --record -j 8``, whole, on eco-r01 (the change on be-r24's top), from
21:29:49 to 23:20:42, after so-base-part and beside so-base-top::

   PASS  equiv        6 of 6 items passed          (against the patched RTL's own synthesis)
   PASS  frozen       4 of 4 items passed
   PASS  bench        18 of 18 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (1240.80, 1489.32)
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
           note: nets_rerouted = 18, with no bound
   SIGNOFF FAIL deint_top_eco (not signed off): 29 passed; failed: drc; open: mutants

The goals held cells added, moved and resized at 0 (the command also reports cells_removed = 1, which we did not
trace: the stage removed no instance and checks that the count of instances is the base's). Setup +2.394 ns,
hold +0.119 ns, wire length 2,076,906 um and power 114.88 mW lie within a few thousandths of the base's, and the
IR drop is the base's 0.073%. The kit's density deck took 3185 s (53 minutes) of the drc check on one thread,
under the aim of 90 minutes, and found no density marker.

Two findings followed.

* NW.b at (1240.80, 1489.32): no logic stands within 6 um, only decap cells. Of two rows that share an n-well,
  the lower (R0) had lost one ``decap_8`` at 1237.92 to 1241.28 um and the upper (MX) one at 1240.32 to 1243.68 um.
  The trimming of row fill removes whole cells within the stretch common to both rows, so a short common stretch
  left each row one cell gap of its own, and the two gaps overlapped by 0.96 um, which cut the shared well with a
  notch. Since the layout is the base's, the base top has it too; so-base-top-drc was stopped when it was found.
  A common stretch shorter than the kept length (10 um) is now left alone (``flow/common/trim_fill.tcl``), which
  keeps an overlap of at least 3.3 um wherever both rows lose cells. The partition's sign-off had passed drc, but
  its trimming changed with the rule too.
* Mutant 13 of the draw, a stuck bit in the TMCC majority vote's adder, survived the patched bench although the
  base bench catches it. The base bench caught it by chance in a random frame, and the patch's extra accesses
  moved the shared random sequence. The patched bench now places errors that put one code position's vote one
  above its threshold; the exact mutant survives the earlier patch and fails the new one (``eco/tb_checks.rst``).
  The changed top's whole mutant check has not been run again.

be-r25 and eco-r02: the layouts with the trimming rule, and the change again
----------------------------------------------------------------------------

Both levels were laid out again with the new rule (be-r25, eight threads, 1 min 54 s to the final databases). The
partition's final DEF and timing model changed, so the top was synthesized again with other cell names. The ECO
stage stopped on its master check (``_18482_ (errors_select) is a sg13g2_a22oi_1, not a sg13g2_nor3_1``), as it
is meant to on a rebuilt base. With the names of be-r25 it stopped again on its fan-out check, since
``errors_clear`` now drives eight pins; one of its loads (``_18502_``, an inverter) moves behind the group's spare
buffer, which also drives the new NOR. eco-r02 then took group ``spare_021``, 37.4 um from ``errors_clear``: both
flops, the buffer and six gates, 18 nets routed again, no router or antenna violation, no cell added, moved or
resized, and the flow's core_clk slack went from +2.142 to +2.135 ns with hold at +0.14 ns.

be-r26 and eco-r03: the rule at the top alone
---------------------------------------------

The rule took a minimum common stretch as a setting of each level instead: 10 um at the top, where the notch was
found, and none in the partition, whose rows the kit's deck had passed in so-base-part. With it (be-r26) the
partition's final DEF, its timing models and the top's synthesis equal be-r24's byte for byte, and only the top's
trimmed decap rows differ. be-r25 was dropped: besides new names it had four slew misses at the top
(``rebuffer873/A`` 2.547 ns against 2.507 in so-base-r25-el). eco-r03, with eco-r01's change list, took
``spare_010`` again: 17 nets routed again, no router or antenna violation, no cell added, moved or resized.

* so-base-r26: ``signoff run signoff/deint_top.toml --only electrical,slack,routing,placement,size,power,exceptions
  --record -j 4`` on be-r26, 23:33 to 23:46: all seven PASS, and the figures equal be-r24's (setup +2.394 ns, hold
  +0.119 ns, wire length 2,076,376 um, power 114.87 mW).
* wells-r02: the kit's DRC deck with its n-well and buried n-layer tables alone (``tables=nwell nbulay``, deep
  mode, six threads), run by hand on eco-r03's filled top GDS with the four partitions inside, 23:32:52 to
  23:53:38: 0 markers in 9 categories, NW.b among them. It is a probe of the one rule that failed, not sign-off's
  drc check, which has not run on be-r26.
* so-eco-r03: ``signoff run signoff/deint_top_eco.toml --only`` electrical, slack, routing, placement, size, power,
  exceptions, equiv, frozen and goals ``--record -j 4`` on eco-r03, 23:46 to 23:59: the first nine PASS, equivalence
  and frozen among them, with setup +2.394 ns, hold +0.119 ns and wire length 2,076,906 um as in so-eco-top. The
  goals check passed the ECO's own goals (cells added, moved and resized 0; nets_rerouted 18) and could not judge
  the locked latency goal, whose figure comes from the bench, which the run left out.

What is left for release 1.2's run from a clean checkout: the changed top's drc and mutant checks on be-r26 with
the new bench, the base top's drc and the whole runs of all three configurations, and the project's checks on the
changed top with sign-off's views (they ran on the flow's views: scan shift through all 12 chains, the four-state
reset on the patched RTL and the routed netlists, flat timing and the clock report, all PASS; idle over full load
10.48% at slow by the estimate, on eco-r01, whose logic and cells eco-r03 repeats).

Two more runs of this part decided nothing that stands: so-eco-r02 (equiv, frozen and structure PASS, electrical
FAIL on the same four slew misses as the base) on eco-r02, and wells-r01, the well rules on eco-r02's GDS, stopped
when be-r25 was dropped.

The verdict lines of so-base-part, so-base-top, so-eco-top, so-base-r26 and so-eco-r03 are in
``runs/excerpts/release12_*.txt``, filtered from each run's log as ``make excerpts`` filters a release's logs
(``grep -E '^(signoff |PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|figures| +fail )'``, without the check times).

release-5: the whole runs from a clean checkout
-----------------------------------------------

release-5 (``make signoff`` on commit f0eb2b2, runs/release.rst) did what was left above, on layouts byte for byte
equal to be-r26 and eco-r03: the base top's drc passed with density and be-r26's trimming, the changed top's drc
found no marker in any rule group (so the trimming rule is judged by sign-off), the patched bench's mutant draw
caught 24 of 30 with mutant 13 caught, and every project check passed on the changed top with sign-off's views
(scan shift 12 chains, four-state reset on the RTL, netlist and routed netlist, flat timing +1.146 ns setup and
+0.124 ns hold, clock report 4.290 ns insertion and 0.246 ns skew over 12,134 sinks, idle over full load 10.22%
at slow by sign-off and 10.43% by the estimate). The changed top's verdict was FAIL all the same, on its pending
row for the NW.b notch, which sign-off fails once nothing fails under it. The row is removed in the commit that
records the run.

Slack before and after the change, from release-5's sign-off runs of the base and the changed top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base top (be-r26)
     - changed top (eco-r03)
   * - setup slack, hold slack (ns)
     - +2.394, +0.119
     - +2.394, +0.119
   * - wire length (um)
     - 2,076,376
     - 2,076,906 (+530)
   * - timed endpoints
     - 15,057
     - 15,063
   * - power (mW), IR drop
     - 114.87, 0.073%
     - 114.88, 0.073%
   * - flat func slow setup core, eq, reg; fast hold core (ns)
     - +1.146, +2.282, +7.632; +0.127
     - the same
   * - core_clk sinks, latest, skew (ns)
     - 12,132, 4.290, 0.246
     - 12,134, 4.290, 0.246
   * - density deck, one thread
     - 3475 s
     - 4152 s

release-6: the run that cut release 1.2
---------------------------------------

release-6 (``make signoff`` on commit 913b1f8, runs/release.rst), the same command on a commit whose design, flow
and constraint files equal f0eb2b2's, passed the partition and left both tops open on their mutant rows alone:
the changed top passed 31 checks, frozen, equivalence, drc with density and its goals (nets_rerouted 18) among
them. Its figures equal release-5's in the table above (setup +2.394 ns and hold +0.119 ns at both tops, wire
length 2,076,376 and 2,076,906 um, IR drop 0.073%, 15,057 and 15,063 timed endpoints, the same
flat timing and clock report), and its pictures of the spare groups and the change equal release-5's pixel for
pixel. The density deck took 1599 s on the base top and 1557 s on the changed top on that session's faster
machine. Release 1.2 is commit 913b1f8.
