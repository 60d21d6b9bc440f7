Brocken-DEINT integration notes
===============================

Brocken-DEINT is delivered as a hard block of 6,576.96 um by 3,288.48 um in IHP SG13G2, four placements of the
hardened partition ``deint_part`` and two ping-pong SRAMs around a central strip of logic. The chip team places it,
brings its four clocks and three resets, feeds its supply on TopMetal2, and connects the equalizer on the west
edge, the Viterbi decoder on the east edge, the host bridge on the north edge and the scan controller on the south
edge. The ports and registers are given in the interface specification. Figures below name the run that made them.
The block described here is commit f922e03 (the design of b180754), which mends six defects that release 1.3 had
at the carrier port, the link crossings and the status flags (run record "Carrier port, link crossings and status
flags") and holds the acknowledge of a configuration write until eq can have it (run record "Configuration write at
the entry to RUN"), laid out again from synthesis. Its figures come from the sign-off of the partition (so15-part)
and of the top (so15-top) and the project's steps on their views (steps15, pw15). The partition says SIGNOFF PASS and is the same layout as in
releases 1.1 to 1.3. The top is open on its listed mutant row alone. This block is not cut as a release. Release
1.3 is commit aa523c8 (release-7), release 1.2 is commit 913b1f8 (release-6), whose hand-off was its changed top
with the base partition, and release 1.1 is commit bddef68 (release-4). Figures marked release-3 are of release
1.1's layouts, which later layouts keep where the section says nothing else (fill, outline, pins). The run records
give the history.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - die
     - 6,576.96 x 3,288.48 um (21,628,201 um2), origin at the south-west corner
   * - partitions
     - 3,228.48 x 1,338.12 um each, south pair in R0, north pair mirrored (MX), 40 um channels
   * - routing
     - signals up to TopMetal1, supply on TopMetal2; the partitions use Metal1 to Metal5 and TopMetal1
   * - pin layers
     - Metal3 on the west and east edges, Metal4 on the north and south edges

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - edge
     - pins
     - place
   * - west
     - ``eq_clk``, ``eq_rst_n``, ``carrier_*``
     - within the strip's height
   * - east
     - ``layer_a_*``, ``layer_b_*``, ``tmcc_*``
     - within the strip's height
   * - north
     - ``ctl_*``, ``reg_clk``, ``reg_rst_n``
     - within 200 um of the die's vertical center line
   * - south
     - ``core_clk``, ``scan_clk``, ``core_rst_n``
     - 5 to 38 um from the south-west corner
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - within 200 um of the die's vertical center line

Clocks
------

The functional clocks are asynchronous to each other, and the block synchronizes every crossing itself, so the
chip must not balance them against each other. Port budgets count from the mean clock arrival at the block's
registers. The chip should therefore clock each interface's registers with an insertion close to the block's mean
arrival for that clock, given below with its spread, or take the difference from the port budget.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - clock
     - frequency
     - enters
     - inside the block (steps15: flat timing on sign-off's parasitics, slow corner)
   * - core_clk
     - 87.5 MHz
     - south-west corner
     - trunk to five regional gates at 2.540 to 2.611 ns; registers and SRAM pins at 4.210 to 4.509 ns
       (4.735 ns at the latest with the late derate), at most 5.1 ns
   * - eq_clk
     - 65.016 MHz
     - west edge
     - local tree near the ping-pong write ports; sinks at 1.983 to 2.211 ns (2.321 ns at the latest with the
       late derate), at most 2.7 ns
   * - reg_clk
     - 20 MHz
     - north edge
     - register port front end only; sinks at 1.409 to 1.430 ns (1.502 ns at the latest)
   * - scan_clk
     - 25 MHz
     - south-west corner
     - every register in shift mode, through a mux at each functional clock root

The trunk plan (``clock_plan.tcl``) and its routed arrival report (``clock_report.rpt``) come with the hand-off
views. The specification, section Regional gates and trunk, gives the plan and the figures of the report.

Resets
------

``core_rst_n``, ``eq_rst_n`` and ``reg_rst_n`` are asynchronous and active low, one for each clock domain. Each is
synchronized inside the block and may be asserted and released at any time, in any order, but its clock must run
for the release to take effect: a domain leaves reset on the second rising edge of its clock after its reset input
has risen. After ``core_rst_n`` the block clears its banks for 2,048 core_clk cycles (about 23 us) before it accepts
carriers. A core reset also returns the registers to their reset values, so the host must rewrite its
configuration afterwards. The resets may be released in any order. If ``eq_rst_n`` is still asserted about 47 us
after core has finished its clear, core gives up waiting and clears once more, which costs another 23 us and
nothing else.

Behaviour at the ports
----------------------

* After any reset, ``carrier_ready`` rises only when both halves of the block are up and eq has received core's
  configuration. The equalizer must honour ``carrier_ready`` at all times. It is also low for 65 or 66 eq_clk
  cycles once per TMCC frame (204 symbols) while the decoder runs, and for one cycle after the last carrier of
  every symbol.
* Carriers must come in the order of the specification. After an order error the block discards carriers until
  the first carrier of a new symbol.
* Without the override, symbols are passed on only after the decoder has applied a set, which takes two agreeing
  clean TMCC frames (up to about 600 symbols after the first carrier) or a countdown to 0. With the override on,
  they are passed on at once.
* On the east edge each symbol is announced by one ``tmcc_valid`` pulse, followed by one transfer per carrier of
  each layer, the first with ``layer_x_start`` high. The decoder may hold either ready for any time. The other
  layer finishes its current symbol, and the input stalls once both ping-pong buffers are waiting.
* A symbol's output ends 805 core_clk cycles after its last carrier (1,187 with all three segments in one layer),
  within the limit of 1,500 (so15-top, bench check).

Port budgets
------------

Every input is timed as driven by an sg13g2_buf_4 and every output as loaded with 20 fF. The budget is the time
that the chip's side of the path may use, counted from the mean clock arrival at the block's registers, in both
directions of each interface.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 38

   * - interface
     - clock
     - outside, -max / -min
     - ports
   * - carrier input
     - eq_clk
     - 6.9 / 0.0 ns
     - ``carrier_*`` in, ``carrier_ready`` out
   * - soft-bit streams, sideband
     - core_clk
     - 4.6 / 0.0 ns
     - ``layer_*_ready`` in, ``layer_*``, ``tmcc_*`` out
   * - register port
     - reg_clk
     - 25.0 / 0.0 ns
     - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata`` in, ``ctl_ack``, ``ctl_rdata`` out
   * - scan, functional mode
     - the chain's clock
     - half its period
     - ``scan_in``, ``scan_out``
   * - every port, shift mode
     - scan_clk
     - 30% of 40 ns
     - all

The resets have no port budget. Each is bounded by ``set_max_delay`` into its reset synchronizer.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - constraints
   * - ``func``
     - 0
     - 0
     - ``deint_top_func.sdc``: core_clk 11.428 ns, eq_clk 15.38 ns, reg_clk 50 ns, the port budgets above,
       crossings bounded by ``set_max_delay -ignore_clock_latency``, 5% early and late derates
   * - ``shift``
     - 1
     - 1
     - ``deint_top_shift.sdc``: scan_clk 40 ns on every register, all clock gates open, resets held inactive

The partition's own constraints (``deint_part_func.sdc``, ``deint_part_shift.sdc``) come with its views for a chip
team that times it alone. Capture is not a separate timed mode.

Supply
------

The block's grid ends in horizontal TopMetal2 straps across the whole die, 10 um wide, VDD and VSS in turn every
40 um, centred 24.24 um above each multiple of 40 um from the south edge. They are its supply pins, and the chip's
grid meets them from above. Inside the block the straps feed
TopMetal1 straps over the strip and the channels, the partitions' TopMetal1 supply pins, and Metal5 straps over
the ping-pong SRAMs.

The static IR drop limit of 3% per rail is shared: 1.5% for each partition and 1.5% for the top, each measured with
ideal supplies at its own pins. The chip's own drop to the block's TopMetal2 pins comes on top of the block's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - static IR drop, ideal supplies at the pins
     - limit
     - measured
     - run
   * - partition
     - 1.5%
     - 0.060%
     - so15-part
   * - top
     - 1.5%
     - 0.062%
     - so15-top

Fill
----

The block comes filled. The kit's density rules pass on both levels, every window included, inside their sign-off (release-3). Each level
fills its own area in its own top cell, on the kit's fill datatypes: Activ:filler 1/22, GatPoly:filler 5/22,
Metal1:filler 8/22, Metal2 10/22, Metal3 30/22, Metal4 50/22, Metal5 67/22, TopMetal1 126/22 and TopMetal2 134/22.
Decap and filler cells stand only within 10 um of the logic along each row, and the row stretches without cells
carry fill like the space outside the rows. LVS reads no fill. The partitions come filled
inside the top, and the ping-pong SRAMs keep their own layout on the layers that they draw. The specification's
Fill section gives the plan and the densities.

The chip must not fill inside the block's outline on any layer. The block's fill keeps 2 um from the outline
(3.5 um on TopMetal1 and TopMetal2), so the chip's fill and wiring may come up to the outline with their own rule
spacing. The block's global densities, which the chip's own density windows see over the block:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - block (the kit's deck in release-3's top sign-off)
     - kit's range
   * - Activ
     - 42.92%
     - 35% to 55%
   * - GatPoly
     - 21.18%
     - 15% at least
   * - Metal1
     - 45.39%
     - 35% to 60%
   * - Metal2
     - 50.21%
     - 35% to 60%
   * - Metal3
     - 44.00%
     - 35% to 60%
   * - Metal4
     - 45.74%
     - 35% to 60%
   * - Metal5
     - 43.22%
     - 35% to 60%
   * - TopMetal1
     - 44.61%
     - 25% to 70%
   * - TopMetal2
     - 62.09%
     - 25% to 70%

Sign-off extracts its parasitics from the routed database, which holds no fill. The coupling of the fill was
bounded apart by extracting each level with its fill tied to ground (fill-timing-r04): the worst setup slack of
the top fell from +1.839 to +1.695 ns and of the partition from +1.140 to +1.125 ns, hold stayed at +0.126 ns or
better in the functional mode and fell from +0.072 to +0.043 ns on one scan shift path of the top, and core_clk
insertion at the regional gates rose by 0.18 ns at the slow corner with their skew at 0.019 ns. The partitions'
timing models were written without fill.

Power
-----

The block is busy for a few percent of each symbol, so its average power is mostly idle power. Release 1.3 stops
more of the clock between symbols (specification, Power). The figures are the standard cells' power from the sign-off
command's power check on the final netlists with sign-off's extraction, over the windows of the testbench's
workload run (full load: back-to-back mode 3 symbols at one carrier per eq_clk cycle, outputs always ready; idle:
regional gates closed, no carriers). The partition is taken where it stands in the top's workload run, and its idle
figure is its leakage, because its regional gate stops its clock. ``make power-signoff`` writes them into
``build/reports/power_signoff_slow.rpt`` and ``_typ.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - standard cells, mW
     - release 1.3, slow
     - current, slow
     - release 1.3, typical
     - current, typical
   * - whole block, full load
     - 27.10
     - 26.77
     - 33.69
     - 33.28
   * - whole block, idle
     - 1.467
     - 1.423
     - 1.772
     - 1.718
   * - idle over full load (limit 15% at slow)
     - 5.41%
     - 5.32%
     - 5.26%
     - 5.16%
   * - top, full load and idle
     - 8.65, 1.395
     - 8.31, 1.351
     - 10.67, 1.712
     - 10.26, 1.658
   * - each partition, full load and idle
     - 4.61, 0.018
     - 4.61, 0.018
     - 5.76, 0.015
     - 5.76, 0.015
   * - average over a mode 3 symbol, 1.9% busy
     - 1.96
     - 1.91
     - 2.39
     - 2.32

Release 1.3's figures are pw13's (commit 68fe967, the same in release-7), the current ones pw15's (commit
f922e03). Release 1.2 drew 28.51 mW at full load and 2.906 mW at idle at slow (release-6). The current top draws
0.34 mW less at full load and 0.04 mW less at idle than release 1.3's, with the carrier port's input buffer gone.
The SRAM macros draw 6.60 mW at full load and 0.18 mW at idle at slow, apart from the figures above. The average
takes the workload's busy time per symbol, 1,297 eq_clk cycles (19.95 us), against a mode 3 symbol of 1,008 us
with the shortest guard interval (1/32), 1,039.5 us, which gives the highest duty, 1.92%. With the longest guard
(1/4, 1,260 us) the duty is 1.58% and the current average 1.82 mW at slow. Glitch power is not counted, since the
activity comes from a run without cell delays.

Scan
----

The block has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Each chain stays inside one clock domain and
ends on a flop with a reset, so every ``scan_out`` is known from reset on. In functional mode ``scan_out`` follows the
last flop of its chain and must not be read. Memory access is disabled while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - ports
     - clock
     - flops
     - place
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - core_clk
     - 1,234 each
     - ``u_part0``
   * - ``scan_in[3:2]`` to ``scan_in[7:6]``
     - core_clk
     - 1,234 each
     - ``u_part1`` to ``u_part3``, two each
   * - ``scan_in[9:8]``
     - core_clk
     - 1,121 and 1,120
     - top
   * - ``scan_in[10]``
     - eq_clk
     - 952
     - top
   * - ``scan_in[11]``
     - reg_clk
     - 46
     - top

The shift simulation through all 12 chains passes on the routed netlists of both levels (release-3).

Changes on the spare cells
--------------------------

From release 1.2 both levels carry spare cells, so that a late functional change can be made in the metal layers
alone. A group holds two ``sg13g2_dfrbp_1`` flops, one each of ``nand2``, ``nor2``, ``and2``, ``or2``, ``inv``,
``mux2`` and ``xor2`` at drive 1, a ``buf_2``, and three tie cells that hold every input low, the flops' clock and
reset included. The outputs are open, no spare is in a scan chain, and no spare loads a clock tree. The groups stand
on a hexagonal lattice of 185 um inside the placed logic, with no logic cell more than 110 um from a group, and the
top has two more among the register file's flops (specification, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 24 26

   * - level
     - groups
     - cells
     - names
     - run
   * - partition
     - 38
     - 494
     - ``spare_000`` to ``spare_037``
     - be-r24
   * - top
     - 78
     - 1,014
     - ``spare_000`` to ``spare_077``
     - be-r24

A change is made as follows.

* The frozen design's RTL and scripts stay as they are, so that make rebuilds the base's database. The RTL and
  testbench change go into ``eco/`` as patches, which make applies to a copy in ``build/deint_top_eco/source``
  (``flow/common/eco.mk``).
* The patched RTL is synthesized on its own as the reference for equivalence.
* The level's ECO file (``flow/deint_top/eco.tcl``, ``flow/deint_part/eco.tcl``) names the base cells that the
  change reads, each with its master, the spare pins and the nets they join, and the base pins that move to a spare's
  output. New registers' output nets take the RTL's register names. Both files hold an empty change list now.
* The ECO stage (``flow/common/eco.tcl``) takes the unused group nearest a named cell, moves each listed pin off its
  tie, joins new flops to clock leaves beside the named register's own and to the reset tree, takes the wires off the
  touched nets, and routes those nets again. It writes the database, netlist, SPEF and DEF, and make writes the GDS
  and the fill.
* The changed level gets its own sign-off configuration with the level's locked limits, the patched RTL and
  testbench, and a [frozen] table that keeps the base's placement, its cells and their places (a metal-only
  change), the pins and the outline. Its goals hold cells added, moved and resized at 0 and record the nets routed
  again.
* The project's checks run on the changed top too: flat timing, the clock report, scan shift, the four-state reset
  and the power figures (``make eco-check-TARGET``).

.. figure:: images/deint_top_eco_spares.png
   :width: 600

   Release 1.2's changed top (eco-r03, as release-5 and release-6 built it) with every spare group highlighted.
   The partitions' own groups lie inside them.

.. figure:: images/deint_top_eco_change.png
   :width: 600

   Release 1.2's change (eco-r03, release-6): group ``spare_010`` beside the register file, and the 17 nets routed
   again.

Release 1.2 made one change this way: ERRORS bit 8, TMCC lock lost (interface specification, Registers). It took
one group beside the register file, ``spare_010``: both flops and five gates, 17 nets routed again, and no cell
added, moved or resized (eco-r01). The frozen check passed on the changed top, and the changed netlist was proved
equal to the patched RTL's own synthesis (eco-r01; again in release-5 and release-6 on eco-r03, with 18 nets
routed again as sign-off counts them). Its patches, change list and sign-off configuration (``eco/``,
``flow/deint_top/eco.tcl``, ``signoff/deint_top_eco.toml``) stand in release 1.2's commit, 913b1f8. Release 1.3
takes the change into the RTL, as a full-layer revision does with a metal fix, and the testbench that checks it
is the locked one (``tb/lock_loss_checks.rst``).

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff`` with a ``MANIFEST`` of their sums, once the layouts,
both sign-off runs, the clock report and the power figures are done. ``make signoff`` runs it last. It builds
nothing, and it fails when a file that it gathers is not the one that sign-off read (the netlist: not the one
written with the DEF that sign-off read) or was written again after that run (handoff-r01). No view is
committed. Release 1.2's hand-off was its changed top (``build/deint_top_eco``) with the base partition, under the
same names. From release 1.3 the top's own build is the hand-off again, since the change is in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - file
     - made by
     - corner, mode
     - used or checked by
   * - ``deint_part/deint_part.gds``
     - GDS merge of the partition's final DEF with the kit's cells and SRAMs, and the partition's fill
       (``6_filled.gds``)
     - -
     - the partition's sign-off DRC with density, and LVS; merged into the top's GDS
   * - ``deint_part/deint_part.lef``
     - abstract of the routed partition
     - -
     - the top's floorplan and routing, and the top's sign-off
   * - ``deint_part/deint_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the routed partition, one session a corner, from the functional SDC without its driving
       cell
     - slow, typical, fast; func
     - the top's flow and the top's sign-off timing, which times the partition through them
   * - ``deint_part/deint_part.v``
     - netlist of the routed partition, scan chains stitched
     - -
     - scan shift, four-state reset and flat timing
   * - ``deint_part/deint_part_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of the final partition
     - slow, typical, fast
     - the partition's sign-off timing, and flat timing at slow and fast
   * - ``deint_part/deint_part_func.sdc``, ``_shift.sdc``
     - committed constraints
     - func, shift
     - the partition's flow and sign-off
   * - ``deint_top/deint_top.gds``
     - GDS merge of the top's final DEF with the kit's cells, the SRAMs and the filled partition's GDS, and the
       top's own fill (``6_filled.gds``)
     - -
     - the top's sign-off DRC with density over the whole die, and LVS, with the partition as a black box
       checked in its own run
   * - ``deint_top/deint_top.v``
     - netlist of the routed top, scan chains stitched
     - -
     - scan shift, four-state reset and flat timing
   * - ``deint_top/deint_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of the final top
     - slow, typical, fast
     - the top's sign-off timing, flat timing, clock report
   * - ``deint_top/deint_top_func.sdc``, ``_shift.sdc``
     - committed constraints
     - func, shift
     - the top's flow, sign-off and flat timing
   * - ``deint_top/clock_plan.tcl``
     - committed trunk plan
     - -
     - the top's floorplan and clock stages
   * - ``deint_top/clock_report.rpt``
     - routed arrival report, flat timing of both levels
     - slow; func
     - -
   * - ``deint_top/power_signoff_slow.rpt``, ``_typ.rpt``
     - power figures from the sign-off power runs
     - slow, typical; func
     - -

The kit has one extraction rule set. Sign-off derives the slow and fast SPEF from the same extraction by their
capacitance unit (1.12 pF and 0.88 pF in place of 1 pF) and keeps the resistances. The netlists and SPEF files are written from the same final
database, so their net names agree.

Open items
----------

* The block is not signed off: the top's mutant bar stands at 24 of 30 against 26 with the three benches beside
  the locked one (tb/pending; so15-top), and at 25 of 30 in release-7, where the command proved one survivor
  equivalent within its time limit. The partition says SIGNOFF PASS, and the top is open on that row alone.
* The current block is not cut as a release. Release 1.3 (aa523c8, release-7) has the six defects that the
  current block mends, and acknowledges a configuration write before eq may hold it.
* The kit's extra DRC rules are outside the daily sign-off. With the main deck and density they ran to their end
  with no marker on the current GDS of both levels (drc-r09, drc-r11), and the stricter antenna deck found no
  marker on the current top (antenna-r06, ``make antenna-strict-deint_top``).
* The fill's coupling is not in sign-off's parasitics. It was bounded apart (see Fill; on the current layouts
  fill-timing-r08: top setup +1.018 to +0.801 ns on the register read path, hold +0.116 ns or better, the trunk
  0.26 ns later at the gates), and the partitions' timing models were written without it.
* The corners' SPEF files differ only in their capacitance scale (see Hand-off views), since the kit has one
  extraction rule set.
* Glitch power is not counted, and the idle figure of a partition is its leakage (see Power).
* The ISDB-T tables listed under Open items in the specification are stand-ins and must be replaced before the
  block is used on air.
