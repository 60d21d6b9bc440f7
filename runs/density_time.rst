density-r01 to density-r07 and be-r22: where the kit's density deck spends its time
===================================================================================

In drc-r05 and so-top-r3 the kit's density deck took 41 minutes for one Metal1 window rule (M1Fil.h) on the filled
top, and sign-off stops a deck run on a die of this size after 180 minutes. These runs find what drives the deck's
time, change the layout at that cause (be-r22), and time the deck again.

How the deck was run
--------------------

``flow/common/density_deck.sh GDS TOP OUTDIR`` runs the kit's ``density.drc`` by itself with the switches that
sign-off gives it (``run_mode=deep``, ``threads=1``, the kit's two rule files; the command line is the one in
sign-off's ``drc/density.log.cmd``), keeps the deck's own time-stamped log, and ``/usr/bin/time -v``'s figures.
``flow/common/density_times.py LOG ...`` turns each log into the time of each step: a step lasts from its log line
("Executing rule X", "Computing ...") to the next one. The deck and the command are not edited.

The machine was shared with other runs of this job throughout (between 3 and 14 busy threads of 15); the
figures below are wall times and carry that noise. density-r01 and so-part-r3 ran the same partition GDS in 1604 s
and 1487 s.

density-r01 and density-r02: the deck on the GDS that sign-off wrote
--------------------------------------------------------------------

The inputs are ``drc/density.gds`` of so-part-r3 and so-top-r3 (be-r21 with fill-r02, commit 5e0239d), copied before
any later run emptied those folders. Seconds, one thread:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18

   * - step
     - partition (density-r01)
     - top (density-r02)
   * - reading, derivations, Activ area
     - 28
     - 71
   * - AFil.g2 / AFil.g3 (Activ windows)
     - 106 / 91
     - 464 / 554
   * - Metal1 to Metal5 areas
     - 59
     - 159
   * - M1Fil.h / M1Fil.k (Metal1 windows)
     - 448 / 516
     - 2502 / 2453
   * - M2Fil.h to M5Fil.k
     - 180
     - 753
   * - Slt.i_M1 to Slt.i_TM2
     - 172
     - 407
   * - whole deck
     - 1604 (27 min), 1.2 GB
     - 7375 (123 min), 1.7 GB
   * - markers
     - none
     - M3Fil.h in two windows, 22.59% and 24.56%

The Metal1 window rules are 60% to 67% of the deck, and the top costs about four to five times the partition in
every step, as it holds four partitions. density-r02 also found that the filled top of be-r21 broke the kit's
Metal3 window minimum (25%) in the windows (1200, 800)-(2000, 1600) and (4400, 800)-(5200, 1600), over the logic of
the two lower partitions, whose own windows (at their own origin) all passed; so-top-r3 had not reached that
verdict.

density-r03: what the GDS holds
-------------------------------

``flow/common/gds_census.py GDS`` counts the flat shapes of each layer that the deck reads, by the kind of cell
that draws them (the kit's SRAMs with every cell below them, logic, decap, filler, the router's via cells, the
level's own wiring and fill), and the flat placements of each kind. Its totals are within 3% of the deck's own
polygon counts. Before (be-r21 with fill-r02) and after the change (be-r22 with fill-r03):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - partition be-r21
     - partition be-r22
     - top be-r21
     - top be-r22
     - SRAM share be-r21 (part / top)
     -
   * - Metal1 shapes, all
     - 13,836,217
     - 13,566,717
     - 58,282,350
     - 56,850,016
     - 96.3% / 95.3%
     -
   * - Metal1 shapes in decap cells
     - 297,866
     - 28,680
     - 1,637,176
     - 207,156
     -
     -
   * - Metal1 fill shapes
     - 2,884
     - 77,522
     - 19,980
     - 422,025
     -
     -
   * - Activ shapes, all
     - 8,652,122
     - 8,113,279
     - 37,398,353
     - 34,535,758
     - 91.8% / 89.6%
     -
   * - Activ fill shapes
     - 3,676
     - 44,083
     - 28,304
     - 237,778
     -
     -
   * - decap cells placed
     - 148,933
     - 14,340
     - 818,588
     - 103,578
     -
     -
   * - filler cells placed
     - 7,397
     - 7,240
     - 40,944
     - 39,685
     -
     -
   * - logic cells placed
     - 15,536
     - 15,536
     - 83,950
     - 83,999
     -
     -

By count the kit's SRAMs draw almost every shape, and the fill almost none. The next two runs show that the
count does not set the time.

density-r04: one 800 um window of the top, by kind of shape
-----------------------------------------------------------

``flow/common/density_crop.py GDS OUTDIR --box X1 Y1 X2 Y2 --variants ...`` cuts one box out of the top's sign-off GDS
(with the box as prBoundary, so the deck sees one window) and writes variants without the fill (``nofill``),
without decap and filler cells (``nodecap``), with each decap cell swapped for filler cells of its width
(``decap2fill``), and without the SRAMs (``nosram``). The whole deck ran on each, one thread (four for one
variant); seconds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - crop and variant
     - Metal1 shapes
     - AFil.g2+g3
     - M1Fil.h+k
     - Slt.i_M1
     - whole deck
     -
   * - S (1 SRAM and a channel) full
     - 3,353,433
     - 1
     - 8
     - 10
     - 45
     -
   * - S without decap and fillers
     -
     - 1
     - 5
     - 5
     - 36
     -
   * - S with decaps as fillers
     -
     - 1
     - 7
     - 5
     - 40
     -
   * - R (rows and logic only) full
     - 171,526
     - 6
     - 18
     - 36
     - 96
     -
   * - R without decap and fillers
     -
     - 1
     - 5
     - 4
     - 36
     -
   * - R with decaps as fillers
     -
     - 7
     - 10
     - 8
     - 61
     -
   * - R without fill
     -
     - 5
     - 19
     - 36
     - 91
     -
   * - A (half SRAM, half rows) full
     - 1,496,179
     - 4
     - 14
     - 23
     - 92
     -
   * - A without fill
     -
     - 4
     - 17
     - 23
     - 95
     -
   * - A without decap and fillers
     -
     - 2
     - 9
     - 9
     - 63
     -
   * - A without SRAMs
     -
     - 3
     - 15
     - 22
     - 77
     -
   * - A full, four threads
     -
     - 4
     - 14
     - 22
     - 95
     -

Boxes in the top's frame: S (48, 0)-(848, 800), R (1700, 640)-(2500, 1440), A (1200, 400)-(2000, 1200). A window of
rows costs twice a window of SRAM with a twentieth of its shapes; taking the decap cells out of it takes 60% off,
swapping them for fillers 36%, and taking the fill out nothing. The deck's with_density runs one window on one
thread at a time here, so four threads gained nothing on one window.

density-r05: the Metal1 window rule on the whole partition
----------------------------------------------------------

``flow/common/density_probe.drc`` derives Metal1 as the deck does (drawn, joined with fill, less slits; deep mode,
one thread) and runs with_density on the deck's base grid of 14 windows of the partition, without the deck's edge
strips. It writes no detail for a window out of range, which in the deck costs a boolean over the whole layer for
each such window, so variants that break a limit time like ones that meet it. Seconds, on the variants of the
partition's sign-off GDS:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14

   * - variant
     - derive and area
     - merge
     - with_density
     - Metal1 density
   * - full (as signed off)
     - 42
     - 37
     - 238
     - 41.10%
   * - without fill
     - 41
     - 38
     - 242
     - 39.61%
   * - decaps as fillers
     - 22
     - 19
     - 146
     - 26.39%
   * - without decap and fillers
     - 7
     - 7
     - 144
     - 26.39%
   * - without SRAMs
     - 38
     - 34
     - 108
     - 23.94%

The full probe (318 s for 14 windows) matches the deck's M1Fil.h (448 s for 14 windows and 11 edge windows). The
decap cells take 40% of the rule's time, the SRAMs 55%, the fill nothing. Filler cells cost no more than empty
rows, since their Metal1 is the rail that the grid draws anyway: a decap cell's Metal1 plates join the rails into
combs that run the length of a row (36 vertices a cell against 8 for a filler), and the deck merges and clips those
in every window. The same merge drives Slt.i_M1 (36 s of 96 in crop R, 4 s without the cells).

What this leaves to the layout
------------------------------

The SRAMs are the kit's, and the architecture sets their number; their shapes, though 95% of the count, sit in
arrays that the deep mode handles cheaply. The fill costs nothing measurable. The decap cells took every free site
of every row since be-r21, to bring Activ and Metal1 to the kit's global minimums, and they are what the deck pays
for. Plain fillers in their place would cost the deck no more than empty rows, but leave the partition at 29.88%
Activ and 26.39% Metal1 (flat merges of the variants), under the kit's 35% for both. Empty row stretches can take
Activ, GatPoly and Metal1 fill instead, which the deck reads at no cost.

be-r22 and fill-r03: rows near logic only
-----------------------------------------

``flow/common/trim_fill.tcl`` keeps decap and filler cells within 10 um of a logic cell along each row, and leaves
longer stretches empty (a run of 40 um or more loses all but its 10 um ends next to logic), after the decap
placement in the route stage and after the filler placement in the final stage. The fill stage then fills those
stretches like the space outside the rows: Activ squares with 1.6 um space (56% at most, under the kit's 65%
window maximum), GatPoly bars in the lanes between them (new, for the kit's 15% GatPoly minimum, which the decaps
had carried), and Metal1 bars between the rails on the row pitch (new, for the kit's 35% Metal1 minimum). Nothing
else in the flow changed; the layouts rebuilt in 1.5 minutes (partition, RTL to fill) and 3.5 minutes (top).

Densities of the partition after fill (``fill.py --measure``, flat merge, windows on the kit's grid):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 20

   * - layer
     - be-r21, fill-r02
     - be-r22, fill-r03
     - windows be-r22
     - kit's limits
   * - Activ
     - 37.97%
     - 42.30%
     - 34.41% to 52.53%
     - 35-55%, windows 25-65%
   * - GatPoly
     - 27.88%
     - 20.90%
     - -
     - 15% at least
   * - Metal1
     - 41.10%
     - 46.50%
     - 38.51% to 53.39%
     - 35-60%, windows 25-75%
   * - Metal2
     - 49.30%
     - 49.40%
     - 31.80% to 64.50%
     - 35-60%
   * - Metal3
     - 43.26%
     - 43.32%
     - 26.36% to 50.66%
     - 35-60%
   * - Metal4
     - 46.81%
     - 48.46%
     - 29.62% to 52.04%
     - 35-60%
   * - Metal5
     - 45.38%
     - 47.22%
     - 34.70% to 50.78%
     - 35-60%

Slack in the flow's own final report: partition +1.155 ns setup and +0.13 ns hold (be-r21: +1.140 and +0.13), top
+1.924 ns on core_clk and +0.15 ns hold.

so-part-r4 (the partition's whole sign-off on be-r22) passed every check but drc, where the kit's main deck found
one marker, NW.b at (955.20, 691.74): an upright row kept its decaps up to x = 954.72 and the mirrored row above it,
which shares its n-well, kept its own from x = 955.68, so the two wells stood 0.48 um apart against the kit's
0.62 um. drc-r06, the kit's extra rules with the main deck and density on the same GDS, found that marker alone;
every extra part (the fill rules among them) and the density deck ended with no marker. be-r23 lets a row lose
only the stretches that the row sharing its n-well loses too, so that both wells end together (trim_fill.tcl).
A flat NWell space check (0.62 um) of the merged n-well found the marker in be-r22 and none in be-r23, at either
level; it is a quick look, not a sign-off check. be-r23 removed 132,147 decap and filler cells in the partition and
166,558 at the top; the slack in the flow's report stayed at +1.155 / +0.13 ns (partition) and became +2.196 /
+0.14 ns (top).

density-r06 and density-r07: the deck after the change
------------------------------------------------------

The deck alone, one thread, on the filled GDS of be-r22 (fill-r03) and be-r23 (fill-r04), seconds:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - step
     - partition be-r21 (density-r01)
     - partition be-r22 (density-r06)
     - top be-r21 (density-r02)
     - top be-r22 (density-r07)
     - top be-r23 (density-r08)
   * - AFil.g2 / AFil.g3
     - 106 / 91
     - 87 / 83
     - 464 / 554
     - 425 / 429
     - 405 / 396
   * - M1Fil.h / M1Fil.k
     - 448 / 516
     - 228 / 230
     - 2502 / 2453
     - 1155 / 1240
     - 1201 / 1268
   * - M2Fil.h to M5Fil.k
     - 180
     - 176
     - 753
     - 745
     - 837
   * - Slt.i_M1
     - 150
     - 33
     - 361
     - 84
     - 109
   * - whole deck
     - 1604
     - 906
     - 7375
     - 4251
     - 4391
   * - markers
     - none
     - none
     - M3Fil.h, 2 windows
     - M3Fil.h, 2 windows (23.38%, 24.57%)
     - M3Fil.h, 2 windows (23.24%, 24.84%)

The Metal1 window rules fell by half and Slt.i_M1 by two thirds to three quarters at both levels, and the whole
deck by 44% (partition) and 40% to 42% (top), to 71 and 73 minutes on the top, inside the aim of 90. density-r06 to density-r08 ran beside
the sign-off runs of this job on a busier machine (load 6 to 13) than density-r01 and density-r02 (load 3 to 10).

The Metal3 windows that density-r02 found were still there in density-r07 and density-r08. fill-r04 lets Metal3 fill come to
0.6 um of the wiring, as Metal2 fill does; the two windows then read 26.69% and 28.59% (flat merge of the top's
filled GDS) and the partition's own windows 29.30% to 53.38% (``fill.py --measure``).

Sign-off and timing on the trimmed layouts
------------------------------------------

* so-part-r5 (be-r23, fill-r03) and so-part-r6 (be-r23, fill-r04): ``deint_part`` SIGNOFF PASS, 30 passed, with
  the density rules on; setup +1.145 ns, hold +0.127 ns, power 25.16 mW, IR drop 0.063%, die 4,320,094 um2. The
  density deck took 940 s inside so-part-r6, the whole drc check 1808 s.
* fill-timing-r04 (be-r23, fill-r04, the fill on the ground net, sign-off's extraction rules): partition setup
  +1.140 to +1.125 ns and hold +0.126 ns or better; top setup +1.839 to +1.695 ns, hold +0.119 to +0.128 ns in
  the functional mode and +0.072 to +0.043 ns in shift mode (scan_clk, ``u_merge_a.skid_valid``), the least
  margin of the run; the core_clk trunk and H gain 0.16 to 0.20 ns of insertion at slow, with skew at the five
  gates 0.019 ns. fill-timing-r02 on be-r22 read top shift hold +0.142 to +0.139 ns; the be-r23 route moved that path.
* own-r23 (be-r23): scan shift through the 2 chains of the partition and the 12 of the top, and the four-state
  reset on the RTL, the synthesized and the routed netlists, all pass.
* so-top-r4 (be-r23, fill-r03) was stopped at 12:20, when density-r07's Metal3 windows showed that its drc check
  would fail; 21 checks had passed, slack, corners and electrical among them.
* so-top-r5 (be-r23, fill-r04): the top's whole sign-off, started at 13:05 with 8 threads, was cut off when the machine
  was shut down at the end of the session. 24 checks had passed by 13:30, gatesim and power among them; drc, lvs,
  routing, mutants, levels and record had not ended. Its build folder did not survive, so no report remains.

density-r09 and release-3: the deck on the final top
----------------------------------------------------

release-3 (``make signoff`` from a clean checkout of commit 5e75983, runs/release.rst) laid out be-r23 with fill-r04
again and ran both sign-offs with density on. density-r09 ran the deck alone, one thread, with
``density_deck.sh``, on a copy of the ``drc/density.gds`` that release-3's top sign-off wrote (131,213,134 bytes),
beside that sign-off's own density deck; nothing else ran on the machine but those two decks (load about 2). Seconds:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - step
     - partition, inside release-3's sign-off
     - top, inside release-3's sign-off
     - top, alone (density-r09)
   * - AFil.g2, AFil.g3
     - not split here
     - 433, 434
     - 404, 461
   * - M1Fil.h, M1Fil.k
     - not split here
     - 1335, 1301
     - 1326, 1276
   * - M2Fil.h to M5Fil.k
     - not split here
     - 624
     - 604
   * - Slt.i_M1 to Slt.i_TM2
     - 39
     - 131
     - 137
   * - whole deck
     - 683
     - 4405
     - 4361
   * - markers
     - none
     - none
     - none

density-r09's peak memory was 1.28 GB (``/usr/bin/time``), its wall time 1:12:46. The partition's deck took 683 s
inside its sign-off (11.4 minutes; 940 s in so-part-r6 on a busier machine), the top's 73.4 minutes inside its
sign-off and 72.7 minutes alone: both inside the aim of 90 minutes on one thread, and under half of sign-off's
limit of 180. The Metal1 window rules are still 60% of the top's time. The deck's global densities on the final top
(density-r09, the same in release-3's log): Activ 42.92%, GatPoly 21.18%, Metal1 45.39%, Metal2 50.21%, Metal3
44.00%, Metal4 45.74%, Metal5 43.22%, TopMetal1 44.61%, TopMetal2 62.09%, each inside the kit's range, and no
window marker on any layer.

The kit's extra rules ran on the final GDS of both levels after release-3, with no marker (drc-r07, drc-r08,
runs/drc_fill.rst). Not run in this job: the stricter antenna deck on the final top.
