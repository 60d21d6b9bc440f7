Runs
====

Every run that decided something is listed here, failed ones too. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV, in ns on core_clk unless the row says otherwise. Hold is the worst of the slow and fast corners. Area
is the design area as the layout tool reports it, macros included. Overflow counts global-route edges over the
derated capacity. "Free tracks" means that the real tracks still cover every one of them. DRC is the router's count
after detailed routing. A dash means that the stage did not produce the figure.

Runs be-r01 to be-r17 are the back-end runs of both levels. They ran on the working tree that became the back-end
commit, and be-r17 also took the RTL with ROB_DEPTH 18. Figures that rest on an estimated partition view or on RTL
activity are marked as estimates in their records. The verdict lines of the final sign-off runs and the summaries
of the flat timing and clock report are kept in ``excerpts/``. They are written by ``make excerpts``, and come from
so15-part, so15-top and the project's steps after them (steps15, pw15, commit f922e03), with the top's power
breakdown of pw15 (``make power-breakdown``) beside them. Release-7's excerpts, equal to so13's, stand in the
tree of commit aa523c8, release-6's in that of 3c5f1d6, release-5's in that of 913b1f8, and release-4's in that of
f0eb2b2.

.. list-table::
   :header-rows: 1
   :widths: 12 6 14 10 6 9 10 5 12 12 10

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um²
     - commit or state
     - record
   * - part-r01
     - part
     - synthesis
     - +1.81 (estimate)
     - 0
     - -
     - -
     - -
     - 2.24e6
     - RTL c5d3446
     - ``part_first.rst``
   * - part-r02
     - part
     - 3_place (ideal clock)
     - +1.273
     - 0
     - -
     - -
     - -
     - 51.9% utilization
     - RTL c5d3446
     - ``part_first.rst``
   * - part-r03
     - part
     - synthesis (pipeline rework)
     - +1.36 (estimate)
     - 0
     - -
     - -
     - -
     - -
     - 403f031
     - ``part_pipeline.rst``
   * - rob-r01
     - part
     - synthesis at ROB_DEPTH 16, 32, 64
     - -
     - -
     - -
     - -
     - -
     - -
     - 6666881
     - ``rob_depth.rst``
   * - top-r01
     - top
     - 3_place (estimated partition view)
     - +2.09
     - 0
     - -
     - -
     - -
     - -
     - 7145728
     - ``top_first_place.rst``
   * - be-r01
     - top
     - 3_place, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - before efb47f5
     - ``be_r01_r02.rst``
   * - be-r02
     - top
     - 3_place and check
     - +1.811
     - 0
     - -
     - -
     - -
     - 18.33e6 (estimate)
     - before efb47f5
     - ``be_r01_r02.rst``
   * - be-r03
     - part
     - 6_final
     - +1.188
     - 0
     - -0.57 (no wires read)
     - 0
     - 0
     - 2.26e6
     - before efb47f5
     - ``be_r03_r05.rst``
   * - be-r04
     - part
     - 6_final and views
     - +1.152
     - 0
     - +0.13
     - 0
     - 0
     - 2.26e6
     - before efb47f5
     - ``be_r03_r05.rst``
   * - be-r05
     - part
     - 6_final (port buffers)
     - +1.135
     - 0
     - +0.14
     - 0
     - 0
     - 2.26e6
     - before efb47f5
     - ``be_r03_r05.rst``
   * - be-r06
     - top
     - 2_floorplan, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - before efb47f5
     - ``be_r06.rst``
   * - be-r07
     - top
     - 3_place
     - -1.157
     - -1.555
     - -
     - -
     - -
     - 18.35e6
     - before efb47f5
     - ``be_r07.rst``
   * - be-r08
     - top
     - 4_cts (buf_8 every 350 um)
     - +1.103
     - 0
     - -
     - -
     - -
     - 18.36e6
     - before efb47f5
     - ``be_r08_r09.rst``
   * - be-r09
     - top
     - 4_cts (buf_16 every 550 um)
     - +1.748
     - 0
     - +0.21
     - -
     - -
     - 18.37e6
     - before efb47f5
     - ``be_r08_r09.rst``
   * - be-r10
     - top
     - 5_1_grt
     - +2.300
     - 0
     - +0.10
     - 169 (free tracks)
     - -
     - 18.37e6
     - before efb47f5
     - ``be_r10_r11.rst``
   * - be-r11
     - top
     - 5_1_grt
     - +1.654
     - 0
     - +0.10
     - 45 (free tracks)
     - -
     - 18.37e6
     - before efb47f5
     - ``be_r10_r11.rst``
   * - be-r12
     - top
     - 6_final
     - +2.254
     - 0
     - +0.14
     - 5 (free tracks)
     - 0
     - 18.37e6
     - before efb47f5
     - ``be_r12_r13.rst``
   * - be-r13
     - top
     - 6_final
     - +2.037
     - 0
     - +0.13
     - 5 (free tracks)
     - 0
     - 18.37e6
     - before efb47f5
     - ``be_r12_r13.rst``, ``be_r13_r16.rst``
   * - be-r14
     - both
     - 6_final
     - top +2.417
     - 0
     - +0.14
     - 104 (free tracks)
     - 0
     - 18.37e6
     - before efb47f5
     - ``be_r13_r16.rst``
   * - be-r15
     - both
     - 6_final
     - top +2.417
     - 0
     - +0.14
     - 104 (free tracks)
     - 0
     - 18.37e6
     - before efb47f5
     - ``be_r13_r16.rst``
   * - be-r16
     - top
     - 6_final
     - +2.485
     - 0
     - +0.14
     - 14 (free tracks)
     - 0
     - 18.37e6
     - before efb47f5
     - ``be_r16_r17.rst``
   * - be-r17
     - both
     - 6_final and views
     - top +1.714, part +1.151
     - 0
     - top +0.15, part +0.14
     - top 1 (free tracks), part 0
     - 0
     - top 18.20e6, part 2.24e6
     - efb47f5 with RTL 6666881
     - ``be_r16_r17.rst``
   * - bench-r01
     - top
     - RTL bench, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - fd3ee40
     - ``bench.rst``
   * - bench-r02
     - top
     - RTL bench, 12 of 12 pass
     - -
     - -
     - -
     - -
     - -
     - -
     - c0367d4
     - ``bench.rst``
   * - mut-top-r01
     - top
     - mutants, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - fd3ee40
     - ``mutants.rst``
   * - mut-top-r02
     - top
     - mutants, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - c0367d4
     - ``mutants.rst``
   * - scan-r01
     - both
     - scan shift and four-state reset
     - -
     - -
     - -
     - -
     - -
     - -
     - 7f60513, placed at ROB_DEPTH 32
     - ``own_checks.rst``
   * - flat-r01
     - both
     - flat timing
     - +1.150
     - 0
     - +0.123
     - -
     - -
     - -
     - be-r16 top, be-r15 partition
     - ``own_checks.rst``
   * - clock-r01
     - both
     - clock report on flat timing
     - -
     - -
     - -
     - -
     - -
     - -
     - be-r16 top, be-r15 partition
     - ``own_checks.rst``
   * - power-r01
     - both
     - idle and full-load power (estimate)
     - -
     - -
     - -
     - -
     - -
     - -
     - be-r16 top, be-r15 partition
     - ``own_checks.rst``
   * - chains-r01
     - both
     - scan chain trace
     - -
     - -
     - -
     - -
     - -
     - -
     - be-r17 layouts
     - ``own_checks.rst``
   * - signoff-part-1
     - part
     - whole sign-off, failed
     - +1.141
     - 0
     - +0.125
     - 0
     - 0
     - 4.32e6 die
     - be-r17 layout, bench before c0367d4
     - ``signoff_part_1.rst``
   * - signoff-top-1
     - top
     - whole sign-off, stopped after LVS, failed
     - pass (45 of 45)
     - 0
     - pass
     - -
     - -
     - -
     - be-r17 layout
     - ``signoff_top_1.rst``
   * - top-fix-1
     - top
     - partial sign-off, failed equiv, gatesim, lvs
     - +1.607
     - 0
     - +0.124
     - -
     - -
     - -
     - f97b280
     - ``signoff_top_1.rst``
   * - top-fix-2
     - top
     - partial sign-off (equiv, gatesim), passed
     - -
     - -
     - -
     - -
     - -
     - -
     - 4a5c18b
     - ``signoff_top_1.rst``
   * - mut-part-r02
     - part
     - mutants, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - c0367d4 bench
     - ``mutants.rst``
   * - mut-r03
     - both
     - mutants, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 9f562be bench
     - ``mutants.rst``
   * - signoff-part-2
     - part
     - whole sign-off, open (mutants)
     - +1.141
     - 0
     - +0.125
     - 0
     - 0
     - 4.32e6 die
     - final partition layout, bench 9f562be
     - ``signoff_part_2.rst``
   * - signoff-top-2
     - top
     - whole sign-off, open (mutants, levels)
     - +2.109
     - 0
     - +0.139
     - -
     - 0
     - 21.63e6 die
     - 4a5c18b, RTL 6666881
     - ``signoff_top_2.rst``
   * - own-final
     - both
     - flat timing, clock report, power (estimate)
     - +1.151
     - 0
     - +0.108
     - -
     - -
     - -
     - signoff-top-2 top, final partition
     - ``own_final.rst``
   * - ci-r01
     - both
     - ``make ci`` on a clean clone, 15 of 16 passed
     - -
     - -
     - -
     - -
     - -
     - -
     - 4a5c18b
     - ``ci_r01.rst``
   * - be-r18
     - part
     - 6_final (chains end on reset flops)
     - +1.155
     - 0
     - +0.13
     - -
     - 0
     - 4.32e6 die
     - c81c3c8
     - ``be_r18_r20.rst``
   * - be-r19
     - top
     - 6_final (scheduler's local gate on a leaf)
     - +2.232
     - 0
     - +0.13
     - -
     - 0
     - 21.63e6 die
     - 5b573e6
     - ``be_r18_r20.rst``
   * - be-r20
     - top
     - 6_final (local gate rooted beside the ungated tree)
     - +2.560
     - 0
     - +0.14
     - -
     - 0
     - 21.63e6 die
     - ecc8e04
     - ``be_r18_r20.rst``
   * - power-r01 to r03
     - both
     - sign-off power runs over the load and idle windows, slow corner
     - -
     - -
     - -
     - -
     - -
     - -
     - so-top-power, so-top-idle, so-top-power2, so-top-idle2, so-part-ctx2, so-part-own
     - ``power_idle.rst``
   * - mut-r04
     - both
     - mutants with the partition's own bench and the top's fourth round
     - -
     - -
     - -
     - -
     - -
     - -
     - so-part-tb, so-top-tb
     - ``mutants.rst``
   * - ci-r02
     - both
     - ``make ci`` on a clean clone, 16 of 16 passed in 811 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 412e4da
     - -
   * - release-1
     - both
     - ``make signoff`` from a clean checkout; part FAIL, top FAIL on recorded figures
     - +1.145 (part)
     - 0
     - +0.108
     - -
     - 0
     - 21.63e6 die
     - 0ab1b7d
     - ``release.rst``
   * - release-2
     - both
     - ``make signoff`` from a clean checkout; part PASS, top OPEN (mutants)
     - +1.145 (part), +2.133 (top), +1.143 (flat)
     - 0
     - +0.108
     - -
     - 0
     - 21.63e6 die
     - c63b346
     - ``release.rst``
   * - ci-r03
     - both
     - ``make ci`` on a clean clone, 16 of 16 passed in 911 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ca87ce4
     - -
   * - drc-r01, drc-r02
     - part
     - the kit's density and full decks on release-2's GDS, outside sign-off
     - -
     - -
     - -
     - -
     - density fails; 37 of 38 tables clean
     - -
     - c63b346
     - ``drc_kit.rst``
   * - ci-r04
     - both
     - ``.ci/run`` on a clean clone with an empty environment, 16 of 16 passed in 874 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 4c31179
     - -
   * - handoff-r01
     - both
     - steps after sign-off replayed with stand-in tools, no stage ran again, and the hand-off check failed a changed model
     - -
     - -
     - -
     - -
     - -
     - -
     - working tree on ebef60c
     - ``handoff_check.rst``
   * - fill-timing-r01
     - both
     - final databases extracted without and with the metal fill of 6_filled.gds, each level timed in both modes; all
       slack positive after fill
     - +1.125 (part), +1.200 (top), after fill
     - 0
     - +0.127 (fast)
     - -
     - -
     - -
     - working tree on ebef60c
     - ``fill_timing.rst``
   * - be-r21
     - both
     - 6_final with decap cells before the last route, top TopMetal2 offset 20.46 um
     - +1.155 (part), +1.770 (top), flow
     - 0
     - -
     - -
     - 0
     - 4.32e6, 21.63e6 die
     - 05ec618
     - ``fill.rst``
   * - fill-r01, fill-r02
     - both
     - fill stage on be-r21; r02 with Metal2 at 0.6 um, every global and window density in range
     - -
     - -
     - -
     - -
     - -
     - -
     - b1c2757
     - ``fill.rst``
   * - drc-r03
     - part
     - ``--only drc`` with density on fill-r01: one Metal2 window at 23.5%
     - -
     - -
     - -
     - -
     - 1 (density)
     - -
     - 309e7ba
     - ``drc_fill.rst``
   * - drc-r04
     - part
     - ``make extra-rules-deint_part`` on fill-r02: main, extra and density decks, no marker, 3,876 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - b1c2757
     - ``drc_fill.rst``
   * - so-rec3
     - both
     - ``--only`` runs with ``--record`` on be-r21 (placement, routing, timing, power)
     - +1.145 (part), +1.491 (top)
     - 0
     - +0.113
     - -
     - -
     - -
     - 5e0239d
     - ``fill.rst``
   * - so-part-r3
     - part
     - whole sign-off on be-r21 and fill-r02, density on: SIGNOFF PASS, 30 passed, 3,648 s
     - +1.145
     - 0
     - +0.127
     - -
     - 0
     - 4.32e6 die
     - 5e0239d
     - ``fill.rst``
   * - ci-r05
     - both
     - ``.ci/run`` on a clean clone, 16 of 16 passed in about 18 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - 6fa4495
     - -
   * - repro-r01
     - both
     - ``make signoff-step-layout`` on a clean clone: layouts, views and filled GDS equal the working build's byte for byte, 6 min 56 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 82d1484
     - ``release.rst``
   * - own-r21
     - both
     - scan shift, four-state reset, clock report and flat timing on be-r21 (top on the flow's extraction), all pass
     - +1.143 (flat)
     - 0
     - +0.127
     - -
     - -
     - -
     - 5e0239d
     - -
   * - drc-r05
     - top
     - ``make extra-rules-deint_top`` on fill-r02: main deck and every extra rule part ended with no marker; stopped at 09:45 with the density deck at its Metal1 windows
     - -
     - -
     - -
     - -
     - 0 (density open)
     - -
     - 5e0239d
     - ``drc_fill.rst``
   * - so-top-r3
     - top
     - whole sign-off on be-r21 and fill-r02, density on: stopped unfinished at 09:45; every check that ended passed
     - +1.491 (so-rec3)
     - 0
     - +0.113
     - -
     - -
     - 21.63e6 die
     - 5e0239d
     - ``drc_fill.rst``
   * - ci-r06
     - both
     - ``.ci/run`` on a clean clone with an empty environment, 16 of 16 passed in about 17 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - 2ac6ca3
     - -
   * - antenna-r01
     - top
     - the kit's antenna deck without its credit for higher-metal drivers, on the filled top: 31 rules, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - 5e0239d
     - ``drc_fill.rst``
   * - density-r01
     - part
     - the kit's density deck alone, one thread, on so-part-r3's GDS (be-r21, fill-r02): 1604 s, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - 5e0239d
     - ``density_time.rst``
   * - density-r02
     - top
     - the same on so-top-r3's GDS: 7375 s, Metal1 windows 4955 s; M3Fil.h in two windows (22.59%, 24.56%)
     - -
     - -
     - -
     - -
     - 2
     - -
     - 5e0239d
     - ``density_time.rst``
   * - density-r03
     - both
     - shape census of the filled GDS files of be-r21, be-r22 and be-r23 by kind of cell: SRAMs 95% of the Metal1 shapes
     - -
     - -
     - -
     - -
     - -
     - -
     - 60bd103, b23ce21
     - ``density_time.rst``
   * - density-r04
     - top
     - the deck on three 800 um crops of so-top-r3's GDS and their variants: a window of rows costs twice an SRAM's; without decaps 60% less
     - -
     - -
     - -
     - -
     - -
     - -
     - 60bd103
     - ``density_time.rst``
   * - density-r05
     - part
     - Metal1 window probe on variants of so-part-r3's GDS: decaps 40% of the rule's time, SRAMs 55%, fill none
     - -
     - -
     - -
     - -
     - -
     - -
     - 60bd103
     - ``density_time.rst``
   * - be-r22
     - both
     - rows near logic only, GatPoly and row-pitched Metal1 fill (fill-r03), to 6_filled
     - +1.155 part, +1.924 top (flow)
     - 0
     - +0.13, +0.15
     - -
     - -
     - 4.32e6, 21.63e6 die
     - 60bd103
     - ``density_time.rst``
   * - so-part-r4
     - part
     - whole sign-off on be-r22: 29 passed, drc failed on one NW.b marker
     - +1.145
     - 0
     - +0.127
     - -
     - 1
     - 4.32e6 die
     - 60bd103
     - ``density_time.rst``
   * - drc-r06
     - part
     - the kit's extra rules with main deck and density on be-r22: NW.b alone; every extra part and density no marker
     - -
     - -
     - -
     - -
     - 1
     - -
     - 60bd103
     - ``density_time.rst``
   * - fill-timing-r02
     - both
     - be-r22 with fill tied to ground: part +1.140 to +1.125, top +1.528 to +1.293, hold +0.126 or better
     - +1.125, +1.293
     - 0
     - +0.126
     - -
     - -
     - -
     - 60bd103
     - ``density_time.rst``
   * - density-r06
     - part
     - the kit's density deck alone on be-r22 (fill-r03): 906 s, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - 60bd103
     - ``density_time.rst``
   * - density-r07
     - top
     - the same on be-r22 (fill-r03): 4251 s; M3Fil.h in two windows (23.38%, 24.57%)
     - -
     - -
     - -
     - -
     - 2
     - -
     - 60bd103
     - ``density_time.rst``
   * - be-r23
     - both
     - row trim by n-well pair, to 6_filled (fill-r03)
     - +1.155 part, +2.196 top (flow)
     - 0
     - +0.13, +0.14
     - -
     - -
     - 4.32e6, 21.63e6 die
     - b23ce21
     - ``density_time.rst``
   * - so-part-r5
     - part
     - whole sign-off on be-r23 (fill-r03), density on: SIGNOFF PASS, 30 passed
     - +1.145
     - 0
     - +0.127
     - -
     - 0
     - 4.32e6 die
     - b23ce21
     - ``density_time.rst``
   * - own-r23
     - both
     - scan shift (2 and 12 chains) and four-state reset (RTL, synthesized and routed netlists) on be-r23: all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - b23ce21
     - ``density_time.rst``
   * - fill-timing-r03
     - both
     - be-r23 (fill-r03) with fill tied to ground: part +1.140 to +1.125, top +1.839 to +1.695, hold +0.043 or better
     - +1.125, +1.695
     - 0
     - +0.043
     - -
     - -
     - -
     - b23ce21
     - ``density_time.rst``
   * - density-r08
     - top
     - the kit's density deck alone on be-r23 (fill-r03): 4391 s; M3Fil.h in two windows (23.24%, 24.84%)
     - -
     - -
     - -
     - -
     - 2
     - -
     - b23ce21
     - ``density_time.rst``
   * - so-top-r4
     - top
     - whole sign-off on be-r23 (fill-r03), stopped at 12:20 after density-r07's Metal3 finding; 21 checks passed
     - -
     - -
     - -
     - -
     - -
     - -
     - b23ce21
     - ``density_time.rst``
   * - fill-r04
     - both
     - Metal3 fill at 0.6 um from wiring: the top's two windows 26.69% and 28.59%, the partition's 29.30% to 53.38%
     - -
     - -
     - -
     - -
     - -
     - -
     - c122cdf
     - ``density_time.rst``
   * - so-part-r6
     - part
     - whole sign-off on be-r23 and fill-r04, density on: SIGNOFF PASS, 30 passed; density deck 940 s
     - +1.145
     - 0
     - +0.127
     - -
     - 0
     - 4.32e6 die
     - c122cdf
     - ``density_time.rst``
   * - fill-timing-r04
     - both
     - be-r23 and fill-r04 with fill tied to ground: part +1.140 to +1.125, top +1.839 to +1.695, hold +0.043 or better
     - +1.125, +1.695
     - 0
     - +0.043
     - -
     - -
     - -
     - c122cdf
     - ``density_time.rst``
   * - so-top-r5
     - top
     - whole sign-off of the top, cut off by the machine's shutdown; 24 checks had passed, drc had not ended
     - -
     - 0
     - -
     - -
     - not ended
     - 21.63e6 die
     - c122cdf
     - ``density_time.rst``
   * - release-3
     - both
     - ``make signoff`` from a clean checkout, 2 h 33 min; part PASS with density, top FAIL on record (two figures of be-r21) and OPEN on mutants; every project step passed
     - +1.145 (part), +1.918 (top), +1.143 (flat)
     - 0
     - +0.071
     - -
     - 0
     - 21.63e6 die
     - 5e75983
     - ``release.rst``
   * - density-r09
     - top
     - the kit's density deck alone, one thread, on release-3's top density GDS: 4361 s, no marker (4405 s inside release-3's sign-off)
     - -
     - -
     - -
     - -
     - 0
     - -
     - 5e75983
     - ``density_time.rst``
   * - so-top-rec4
     - top
     - ``--only slack,routing --record`` on release-3's build: the top's setup, hold and wire length recorded on be-r23 (slack 57 s, routing 903 s)
     - +1.918
     - 0
     - -
     - -
     - -
     - -
     - 5e75983
     - ``release.rst``
   * - ci-r07
     - both
     - ``.ci/run`` on a clean clone with an empty home, 16 of 16 passed in 14 minutes (sign-off top step 843 s); a first start under ``env -i`` failed at synthesis (no FLOW_HOME, so no Liberty path) and was stopped, since CI keeps the machine's environment and empties only HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - ea71edf
     - -
   * - drc-r07
     - top
     - the kit's extra rules with main deck and density on release-3's top GDS: 3 of 3, no marker, 5214 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - 5e75983
     - ``drc_fill.rst``
   * - drc-r08
     - part
     - the kit's extra rules with main deck and density on release-3's partition GDS: 3 of 3, no marker, 1683 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - 5e75983
     - ``drc_fill.rst``
   * - fill-r05
     - top
     - fill stage again with window measure on release-3's top: same GDS byte for byte; windows 26.69% (Metal3) to 70.49% (Metal2)
     - -
     - -
     - -
     - -
     - -
     - -
     - 5e75983
     - ``drc_fill.rst``
   * - ci-r08
     - both
     - ``.ci/run`` on a clean clone with an empty home, 16 of 16 passed in 12 minutes (sign-off top step 713 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - 0ce7960
     - -
   * - ci-r09
     - both
     - ``.ci/run`` on a clean clone with an empty home, 16 of 16 passed (sign-off top step 692 s); later commits change this record only
     - -
     - -
     - -
     - -
     - -
     - -
     - c78110d
     - -
   * - spare-r01
     - both
     - spare group count against lattice pitch on release-3's placed databases: 185 um gives 37 and 66 groups, farthest cell 106 um
     - -
     - -
     - -
     - -
     - -
     - -
     - bddef68 (probe)
     - ``spares_eco.rst``
   * - be-r24
     - both
     - both levels with spare groups, floorplan to final: 38 and 78 groups (3.26%, 5.10% of standard cells), farthest logic cell 107.6 and 106.5 um
     - +1.169 (part), +2.612 (top)
     - 0
     - +0.13
     - -
     - 0
     - 2.248e6 (part), 18.20e6 (top)
     - 829da94
     - ``spares_eco.rst``
   * - eco-r01
     - top
     - ERRORS bit 8 on spare_010 of be-r24's top: 17 nets routed again, no cell added, moved or resized; equiv, frozen, structure, crossings, electrical, constrained PASS; patched bench and coverage PASS
     - +2.612
     - 0
     - +0.13
     - -
     - 0
     - 18.20e6
     - 35ff07a
     - ``spares_eco.rst``
   * - fill-timing-r05
     - both
     - be-r24 with fill tied to ground: part +1.145 to +1.126, top +2.317 to +2.109, hold +0.130 or better
     - +1.126, +2.109
     - 0
     - +0.105
     - -
     - -
     - -
     - 829da94
     - ``spares_eco.rst``
   * - fill-r06
     - top
     - window measure on be-r24's top: same GDS byte for byte; least margin Metal3 26.09% against 25%
     - -
     - -
     - -
     - -
     - -
     - -
     - 829da94
     - ``drc_fill.rst``
   * - antenna-r02
     - top
     - ``make antenna-strict-deint_top`` on release-4's final top: 0 markers in 31 categories, 35 minutes on one thread
     - -
     - -
     - -
     - -
     - -
     - -
     - bddef68 (GDS), 1417914 (target)
     - ``drc_fill.rst``
   * - fill-msg-r01
     - top
     - fill.py --measure with a block report written without it: stops with the message that names the figure
     - -
     - -
     - -
     - -
     - -
     - -
     - 1417914
     - ``drc_fill.rst``
   * - ci-r10
     - both
     - ``make ci`` on a clean clone (one job, four threads), 17 of 17 passed with the spare check and its negative run
     - -
     - -
     - -
     - -
     - -
     - -
     - 829da94
     - -
   * - ci-r11
     - both
     - ``make ci`` on a clean clone (one job, four threads), 17 of 17 passed with the ECO stage in the tree
     - -
     - -
     - -
     - -
     - -
     - -
     - 3a9ec9e
     - -
   * - release-4
     - both
     - ``make signoff`` from a clean checkout, 2 h 20 min: part PASS with density, top OPEN on mutants alone (record 22 of 22); every project step passed; layouts and figures equal to release-3's; release 1.1
     - +1.145 (part), +1.918 (top), +1.143 (flat)
     - 0
     - +0.071
     - -
     - 0
     - 21.63e6 die
     - bddef68
     - ``release.rst``
   * - so-base-part
     - part
     - whole sign-off of release 1.2's base partition (be-r24) with --record: SIGNOFF PASS, 29 passed, density deck 637 s
     - +1.146
     - 0
     - +0.131
     - -
     - 0
     - 2.25e6
     - 829da94 (layout), ccbaf29
     - ``spares_eco.rst``
   * - so-base-top
     - top
     - every check of the base top (be-r24) but mutants and drc, --record, four threads: 28 passed; flat, clock report and power on its views (base-flat, base-power-signoff)
     - +2.394 (top), +1.146 (flat)
     - 0
     - +0.119
     - -
     - 0
     - 21.63e6 die
     - 829da94 (layout), ccbaf29
     - ``spares_eco.rst``
   * - so-base-top-drc
     - top
     - the base top's drc alone, two threads; stopped at 23:20 when so-eco-top had found the NW.b notch in the same layout
     - -
     - -
     - -
     - -
     - -
     - -
     - ccbaf29
     - ``spares_eco.rst``
   * - so-eco-top
     - top
     - whole sign-off of the changed top (eco-r01) with --record: 29 passed; FAIL drc (one NW.b notch in trimmed decap rows), OPEN mutants 23 of 30; goals 0 added, moved, resized; density deck 3185 s
     - +2.394
     - 0
     - +0.119
     - -
     - 1 (NW.b)
     - 21.63e6 die
     - ccbaf29
     - ``spares_eco.rst``
   * - be-r25
     - both
     - trimming rule at both levels: the partition and the top's synthesis changed; top slew misses (4 pins, 2.547 ns against 2.507); dropped
     - -
     - -
     - -
     - -
     - 0
     - -
     - 79cb1b4
     - ``spares_eco.rst``
   * - eco-r02
     - top
     - change list on be-r25's names: stopped on the master check, then on errors_clear's fan-out; spare_021 with a buffer, 18 nets; dropped with be-r25
     - +2.135 (flow)
     - 0
     - +0.14
     - -
     - 0
     - -
     - 79cb1b4
     - ``spares_eco.rst``
   * - be-r26
     - top
     - trimming rule at the top alone: partition and top synthesis equal be-r24's, top decap rows differ; so-base-r26 electrical, slack, routing PASS
     - +2.394
     - 0
     - +0.119
     - -
     - 0
     - 21.63e6 die
     - 53c4beb
     - ``spares_eco.rst``
   * - eco-r03
     - top
     - eco-r01's change on be-r26: spare_010, 17 nets, no cell added, moved or resized
     - +2.612 (flow)
     - 0
     - +0.13
     - -
     - 0
     - -
     - 53c4beb
     - ``spares_eco.rst``
   * - wells-r02
     - top
     - the kit's n-well and buried n-layer rules alone on eco-r03's filled top, partitions inside, six threads: 0 markers in 9 categories (NW.b among them)
     - -
     - -
     - -
     - -
     - 0
     - -
     - 53c4beb
     - ``spares_eco.rst``
   * - ci-r12
     - both
     - ``make ci`` on a clean clone (one job, three threads), 17 of 17 passed
     - -
     - -
     - -
     - -
     - -
     - -
     - 53c4beb
     - -

   * - so-eco-r02
     - top
     - equiv, frozen, structure PASS and electrical FAIL (four slew misses of be-r25) on eco-r02; dropped with be-r25
     - -
     - -
     - -
     - -
     - -
     - -
     - 79cb1b4
     - ``spares_eco.rst``
   * - wells-r01
     - top
     - the kit's well rules on eco-r02's GDS; stopped when be-r25 was dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - 79cb1b4
     - ``spares_eco.rst``

   * - ci-r13
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 00:00 to 00:12; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 9df399a
     - -
   * - release-5
     - both
     - ``make signoff`` from a clean checkout, 4 h 24 min: part PASS, base top OPEN on mutants alone (drc with be-r26's trimming PASS), changed top FAIL on a stale pending row alone (drc 0 markers; mutants 24 of 30; frozen, equiv, goals PASS); every project step passed for both tops; release 1.2 not cut
     - +1.146 (part), +2.394 (both tops), +1.146 (flat)
     - 0
     - +0.119
     - -
     - 0
     - 21.63e6 die
     - f0eb2b2
     - ``release.rst``
   * - ci-r14
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 04:54 to 05:09; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - cd65146
     - -
   * - ci-r15
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 05:14 to 05:27; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - d861afc
     - -
   * - release-6
     - both
     - ``make signoff`` from a clean checkout, 1 h 55 min on a faster machine: part PASS, base top OPEN on mutants alone (25 of 30, mutant 0 proved equivalent within the command's time limit), changed top OPEN on mutants alone (24 of 30; frozen, equiv, goals, drc with density PASS); every project step passed for both tops; release 1.2 cut
     - +1.146 (part), +2.394 (both tops), +1.146 (flat)
     - 0
     - +0.119
     - -
     - 0
     - 21.63e6 die
     - 913b1f8
     - ``release.rst``
   * - ci-r16
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 15:31 to 15:40; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 05aa76a
     - -
   * - power-r05
     - top
     - final; power, both windows, slow (typical on a rebuild of 1287cf1)
     - -
     - -
     - -
     - -
     - -
     - -
     - 1287cf1
     - ``power_idle.rst``: top idle 2.800 mW, full load 11.379 mW, SRAMs included
   * - power-r06
     - top
     - final; power and flow clock report
     - -
     - -
     - -
     - -
     - -
     - -
     - 1287cf1 with the trunk on sg13g2_buf_8
     - ``power_idle.rst``: idle 2.486 mW
   * - power-r07
     - top
     - final; power and flow clock report
     - -
     - -
     - -
     - -
     - -
     - -
     - 1287cf1 with trees up to sg13g2_buf_8
     - ``power_idle.rst``: idle 2.590 mW
   * - power-r08
     - top
     - final; power and flow clock report
     - -
     - -
     - -
     - -
     - -
     - -
     - local gates with both; eq_clk skew 0.874 ns, failed
     - ``power_idle.rst``: idle 1.404 mW
   * - power-r09
     - top
     - final; power, flow clock report, sign-off checks but mutants and DRC passed
     - +2.657 (flow)
     - 0
     - +0.15 (flow)
     - -
     - 0
     - 1.821e7
     - ecf49cb
     - ``power_idle.rst``: idle 1.379 mW
   * - breakdown-neg-r01
     - top
     - power_breakdown.py on power-r09's table against power-r05's netlist: stops on the first missing instance
     - -
     - -
     - -
     - -
     - -
     - -
     - 86677ab's script
     - ``power_idle.rst``
   * - so13-part
     - part
     - sign-off, whole: SIGNOFF PASS, 30 passed
     - +1.146
     - 0
     - +0.131
     - -
     - 0
     - 4.320e6 die
     - ecf49cb (partition unchanged since release 1.2)
     - ``excerpts/signoff_part.txt``
   * - so13-top-a
     - top
     - sign-off, whole, --record: OPEN on mutants alone (24 of 30, new survivor 5); eq_clk 2.683 ns in the clock report
     - +2.500
     - 0
     - +0.144
     - -
     - 0
     - 21.63e6 die
     - ecf49cb
     - ``power_idle.rst``, ``tb/README.rst``
   * - ci-r17
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17
     - -
     - -
     - -
     - -
     - -
     - -
     - ecf49cb
     - -
   * - xbench-r01
     - top
     - tests/reset_registers_tb.sv: BENCH PASS from five starts; BENCH FAIL from each on a copy without CONTROL's three-segment reset
     - -
     - -
     - -
     - -
     - -
     - -
     - 57d3010's bench
     - ``tb/README.rst``
   * - so13-mut
     - top
     - sign-off, mutants alone, with the bench beside the locked one: 25 of 30
     - -
     - -
     - -
     - -
     - -
     - -
     - 57d3010
     - ``tb/pending``
   * - power-r10
     - top
     - final; power (idle) and flow clock report: eq_clk chain and root on sg13g2_buf_16
     - -
     - -
     - -
     - -
     - -
     - -
     - 0c70b7a
     - ``power_idle.rst``: idle 1.443 mW, eq_clk 2.305 ns
   * - power-r11
     - top
     - final; power (idle) and flow clock report: eq_clk chain alone on sg13g2_buf_16
     - -
     - -
     - -
     - -
     - -
     - -
     - 68fe967
     - ``power_idle.rst``: idle 1.402 mW, eq_clk 2.417 ns
   * - so13-top
     - top
     - sign-off, whole, --record: OPEN on mutants alone (25 of 30), 29 passed, drc with density 3024 s
     - +2.364
     - 0
     - +0.130
     - -
     - 0
     - 21.63e6 die
     - 68fe967
     - ``excerpts/signoff_top.txt``
   * - pw13, steps13
     - both
     - make power-signoff, scan shift, four-state reset, flat timing, clock report, power estimate, hand-off, power breakdown: all passed
     - +1.146 (flat)
     - 0
     - +0.130 (flat)
     - -
     - -
     - -
     - 68fe967
     - ``excerpts/``, ``power_idle.rst``
   * - ci-r18
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 21:27 to 21:35; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 25d1703
     - -
   * - fill-timing-r06
     - both
     - make fill-timing on so13's layouts with their fill tied to ground: every slack positive, gates 0.27 ns later
     - +2.153 (top)
     - 0
     - +0.123
     - -
     - -
     - -
     - cc11ce6 (68fe967's layouts)
     - ``power_idle.rst``
   * - so13-top-b
     - top
     - sign-off, whole, on power-r10's layout: stopped by hand after about eight minutes, before any verdict, when power-r11 replaced that layout (the layout run before it was stopped once during synthesis and started again in the right order, partition first)
     - -
     - -
     - -
     - -
     - -
     - -
     - 0c70b7a
     - -
   * - ci-r19
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 21:48 to 21:57 (also passed on 30c79ee at 21:41 to 21:49); the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 845fb47
     - -
   * - release-7
     - both
     - ``make signoff`` from a clean checkout at the start of a session, 1 h 13 min: part PASS, top OPEN on mutants alone (25 of 30, mutant 0 proved equivalent; drc with density and record 22 of 22 PASS); every project step passed; figures and excerpts equal so13's, steps13's and pw13's; release 1.3 cut
     - +1.146 (part), +2.364 (top), +1.146 (flat)
     - 0
     - +0.130
     - -
     - 0
     - 21.63e6 die
     - aa523c8 (68fe967's design)
     - ``release.rst``
   * - xbench-r02
     - top
     - sign-off coverage check with tests/link_reset_tb.sv on the RTL of aa523c8: all four runs BENCH FAIL on the rules they aim at
     - -
     - -
     - -
     - -
     - -
     - -
     - aa523c8 with the bench of d24aa68
     - ``crossings.rst``
   * - xbench-r03
     - top
     - the same with tests/symbol_start_tb.sv: all six runs BENCH FAIL
     - -
     - -
     - -
     - -
     - -
     - -
     - aa523c8 with the bench of d24aa68
     - ``crossings.rst``
   * - xbench-r04
     - top
     - locked bench 18 of 18 (latency 805, 1,187, 801) and the three benches beside it, 23 runs of 23 BENCH PASS, on the mended RTL; a first try without the two cycles on the done toggle failed the register run (803, 1,186, 800); a scratch monitor counted 1,297 eq_clk cycles per back-to-back symbol
     - -
     - -
     - -
     - -
     - -
     - -
     - f02708f
     - ``crossings.rst``
   * - model-r01
     - link
     - ``make model``: the link model with the done toggle, its record and the release toggles without a reset; a stale record until the third timing fact was added, then no error in 29,544 states and all three negative runs fail as set
     - -
     - -
     - -
     - -
     - -
     - -
     - f02708f
     - ``model/link.rst``
   * - be-r27
     - both
     - synthesis to final on the working tree of f02708f, four threads, no fill: new eq_clk path from carrier_symbol through the tag compare
     - +2.348 (top), +1.523 (eq_clk)
     - 0
     - +0.14
     - 55 tracks on 38 edges, free tracks
     - 0
     - 18.20e6 top
     - f02708f (working tree)
     - ``crossings.rst``
   * - so14-mut-a
     - top
     - sign-off mutants with the bench of release 1.3 beside the locked one, on the mended RTL: 24 of 30 (mutant 0 not proved under load), survivors 0, 1, 3, 10, 28, 29; control 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - f02708f (working tree)
     - ``crossings.rst``
   * - so14-mut
     - top
     - sign-off mutants with the three benches beside the locked one: 24 of 30, the same survivors; control 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - f02708f
     - ``crossings.rst``
   * - ci-r20
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 07:01 to 07:11
     - -
     - -
     - -
     - -
     - -
     - -
     - f02708f
     - -
   * - so14
     - both
     - ``make signoff`` from a clean clone: layout (DEF equal to be-r27's), partition PASS; the top's sign-off stopped by hand for the record file and resumed from there on 7b544d8, then every project step passed; ends not met on the top's mutant row
     - +1.146 (part), +1.399 (top), +1.146 (flat)
     - 0
     - +0.124
     - -
     - 0
     - 21.63e6 die
     - f02708f, top resumed on 7b544d8
     - ``crossings.rst``
   * - so14-rec
     - top
     - sign-off with --record, the figure checks alone, on so14's layout: 20 figures written to runs/signoff.csv
     - +1.399
     - 0
     - +0.124
     - -
     - -
     - -
     - f02708f
     - ``crossings.rst``
   * - so14-part
     - part
     - sign-off, whole: SIGNOFF PASS, 30 passed, release-7's figures and files
     - +1.146
     - 0
     - +0.131
     - -
     - 0
     - 4.32e6 die
     - f02708f
     - ``crossings.rst``
   * - so14-top
     - top
     - sign-off, whole: OPEN on the mutant row alone (24 of 30), 30 passed, drc with density and record 22 of 22 among them
     - +1.399
     - 0
     - +0.124
     - -
     - 0
     - 21.63e6 die
     - 7b544d8 (f02708f's design)
     - ``crossings.rst``
   * - steps14, pw14
     - both
     - the project's steps after so14: scan shift, four-state reset, flat timing (eq_clk +1.399), clock report (4.731 ns, 0.391 ns), sign-off power (1.399 and 26.70 mW, 5.24%), estimate, hand-off 21 of 21
     - +1.146 (flat)
     - 0
     - +0.124
     - -
     - -
     - -
     - 7b544d8 (f02708f's design)
     - ``crossings.rst``
   * - fill-timing-r07
     - both
     - make fill-timing on so14's layouts with their fill tied to ground: every slack positive, gates 0.26 ns later
     - +1.136 (top, eq_clk)
     - 0
     - +0.126
     - -
     - -
     - -
     - f02708f
     - ``crossings.rst``
   * - ci-r21
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 08:41 to 08:51; the later commits change documents and records only
     - -
     - -
     - -
     - -
     - -
     - -
     - edfac41
     - -
   * - drc-r09
     - part
     - ``make extra-rules-deint_part`` (four threads) on so14's partition GDS (82f5154b0638, release 1.2's and 1.3's): the kit's extra rules with the main deck and density, 3 of 3, no marker, 594 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - 7b544d8 (so14's build)
     - ``crossings.rst``
   * - xbench-r05
     - top
     - a second bench of the same cases, kept out of the tree, by the coverage check of a scratch configuration: 7 of 7 runs BENCH FAIL on aa523c8, 7 of 7 BENCH PASS on f02708f
     - -
     - -
     - -
     - -
     - -
     - -
     - aa523c8, f02708f
     - ``crossings.rst``
   * - drc-r10
     - top
     - ``make extra-rules-deint_top`` (eight threads) on so14's filled top GDS (80e8dfc66816): the kit's extra rules with the main deck and density, 3 of 3, no marker, 2145 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - 7b544d8 (so14's build)
     - ``crossings.rst``
   * - antenna-r03
     - top
     - ``make antenna-strict-deint_top`` (two threads) on so14's top: the deck ran to its end (15 min) but could not write its marker database, since KLayout took the relative report path from the GDS's folder behind the build link; failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 7b544d8 (so14's build)
     - ``crossings.rst``
   * - antenna-r04
     - top
     - the same with an absolute BUILD: 0 markers in 31 categories, 09:24 to 09:40
     - -
     - -
     - -
     - -
     - 0
     - -
     - 7b544d8 (so14's build)
     - ``crossings.rst``
   * - antenna-r05
     - top
     - ``make antenna-strict-deint_top`` with the target's absolute paths, the build folder a link and BUILD relative (two threads, 09:41 to 09:57): 0 markers in 31 categories
     - -
     - -
     - -
     - -
     - 0
     - -
     - working tree of the next commit on so14's build
     - ``crossings.rst``
   * - ci-r22
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 10:03 to 10:12; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - e63d476
     - -
   * - ci-r23
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 11:49 to 11:58 of the previous session; the commits after e63d476 change the README and the run table only
     - -
     - -
     - -
     - -
     - -
     - -
     - 99f36bb
     - -
   * - xbench-r06
     - top
     - tests/link_reset_tb.sv with its first three configuration runs on the RTL of 99f36bb, in the simulator: config_entry_ack 6 and config_core_entry_ack 9 of 120 trials with the old set, config_spaced_ack and the four earlier runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - 99f36bb with the bench of 7a52c8e
     - ``config_ack.rst``
   * - xbench-r07
     - top
     - the same seven runs on the mended RTL: all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - working tree of b180754
     - ``config_ack.rst``
   * - so15-mut-a
     - top
     - ``signoff run --only mutants`` (four threads) on the mended RTL with the earlier bench list: 23 of 30, mutant 4 (``acknowledge_wait`` in the access branch inverted) a new survivor
     - -
     - -
     - -
     - -
     - -
     - -
     - working tree of b180754
     - ``config_ack.rst``
   * - xbench-r08
     - top
     - tests/link_reset_tb.sv with the ``ctl_ack`` edge check and the prompt equalizer on the RTL of 99f36bb: the four entry runs fail 32 of 120 trials each (6, 9, 13 and 13 with the old set), the other five runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - 99f36bb with the bench of dea60f4
     - ``config_ack.rst``
   * - xbench-r09
     - top
     - the same on mutant 4: the four entry runs fail 8 of 120 trials each, on the ``ctl_ack`` edge alone
     - -
     - -
     - -
     - -
     - -
     - -
     - b180754 with mutant 4
     - ``config_ack.rst``
   * - xbench-r10
     - top
     - the same on the mended RTL: all nine runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - b180754
     - ``config_ack.rst``
   * - so15-bench
     - top
     - ``signoff run --only design,bench`` (four threads) on the mended RTL: locked bench 18 of 18, latency 805, 1,187, 801
     - -
     - -
     - -
     - -
     - -
     - -
     - working tree of b180754
     - ``config_ack.rst``
   * - so15-mut-b
     - top
     - ``signoff run --only mutants`` (four threads) with every run of the benches: 24 of 30, mutant 4 caught, survivors 0, 1, 3, 10, 28, 29
     - -
     - -
     - -
     - -
     - -
     - -
     - b180754
     - ``config_ack.rst``
   * - xbench-r11
     - top
     - a scratch monitor in the locked bench's workload run (not in the tree): 10 back-to-back mode 3 symbols, each 1,297 eq_clk cycles; bench 18 of 18
     - -
     - -
     - -
     - -
     - -
     - -
     - b180754
     - ``config_ack.rst``
   * - so15-rec
     - top
     - sign-off with --record, the figure checks alone, on the layout of b180754 after the partition's sign-off in the same build: 20 figures written to runs/signoff.csv (a first try without the partition's report took its power as 0 and was discarded)
     - +1.199
     - 0
     - +0.107
     - -
     - -
     - -
     - b180754
     - ``config_ack.rst``
   * - so15
     - both
     - ``make signoff`` of a clean clone, 16:07:44 to 17:13:51, eight threads: partition PASS, top OPEN on its mutant row alone, every project step passed
     - +1.199
     - 0
     - +0.107
     - -
     - 0
     - 21.63e6 die
     - f922e03
     - ``config_ack.rst``
   * - so15-part
     - part
     - sign-off, whole: SIGNOFF PASS, 30 passed, DEF and GDS equal so14's
     - +1.146
     - 0
     - +0.131
     - -
     - 0
     - 4.32e6 die
     - f922e03
     - ``config_ack.rst``
   * - so15-top
     - top
     - sign-off, whole: SIGNOFF OPEN on mutants alone (24 of 30), 30 passed, drc with density 2952 s, record 22 of 22
     - +1.199
     - 0
     - +0.107
     - -
     - 0
     - 21.63e6 die
     - f922e03
     - ``config_ack.rst``
   * - steps15
     - both
     - the project's steps after so15: scan shift, four-state reset, flat timing (core +1.146, eq +1.579, hold +0.107), clock report (4.735 ns, 0.300 ns), estimate 5.70%, hand-off 21 of 21
     - +1.146
     - 0
     - +0.107
     - -
     - -
     - -
     - f922e03
     - ``config_ack.rst``
   * - pw15
     - both
     - ``make power-signoff`` in so15: block standard cells 1.423 mW idle, 26.77 mW full load, 5.32% (typical 1.718, 33.28, 5.16%)
     - -
     - -
     - -
     - -
     - -
     - -
     - f922e03
     - ``config_ack.rst``
   * - drc-r11
     - top
     - ``make extra-rules-deint_top`` (four threads) on so15's filled top GDS (4f3e25ea15e2): the kit's extra rules with the main deck and density, 3 of 3, no marker, 2267 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - f922e03 (so15's build)
     - ``config_ack.rst``
   * - antenna-r06
     - top
     - ``make antenna-strict-deint_top`` (two threads, 16:35 to 16:52) on the same GDS: 0 markers in 31 categories
     - -
     - -
     - -
     - -
     - 0
     - -
     - f922e03 (so15's build)
     - ``config_ack.rst``
   * - fill-timing-r08
     - both
     - ``make fill-timing`` (four threads) on so15's layouts with the fill tied to ground: RESULT PASS, top setup +0.801 ns (register read path), hold +0.116 ns; a first start stopped on GDS files older than a rebuilt, equal DEF
     - +0.801
     - 0
     - +0.116
     - -
     - -
     - -
     - f922e03 (so15's build)
     - ``config_ack.rst``
   * - ci-r24
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 17:46 to 18:01; a first start in a stripped environment (no FLOW_HOME) failed in its first steps and was stopped; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 40bf85b
     - -
   * - ci-r25
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 18:13 to 18:26; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 7eee1ce
     - -
