fill-timing-r01: timing of both levels with metal fill
======================================================

The fill stage adds Activ and metal fill rectangles to each level's merged GDS (``6_filled.gds``, datatype 22,
in the level's own top cell). Sign-off extracts its parasitics from the routed DEF, which holds no fill, so its
timing never sees the coupling that the fill adds. We bounded that coupling with ``make fill-timing``. Each
level's ``6_final.odb`` is extracted twice in the router with sign-off's rules (``IHP_rcx_patterns.rules``,
model 0) and sign-off's cut resistances, first as routed and then with the level's metal fill added in the same
session. As in sign-off's SPEF files, each corner gets the extraction with its capacitance scaled, by 1.12 at
the slow corner (maximum RC) and by 0.88 at the fast corner (minimum RC). Both extractions are timed at the level, setup at the slow corner and hold at the fast corner, in
the func and shift modes. Every corner, mode and extraction runs in a session of its own. The top takes the
partitions' Liberty models, as its layout flow does. The target writes ``build/reports/fill_timing.rpt`` and
took 71 s with 4 threads.

How the fill enters the database
--------------------------------

``scripts/fill_shapes.py`` (KLayout) reads the rectangles on datatype 22 of Metal1 to TopMetal2 in the level's
top cell only. The top's partitions come filled, and their fill belongs to the partition's own run. Activ
fill is left out because the rules have no layer for it. ``scripts/fill_extract.tcl`` adds every rectangle
to the ground net VSS as a special wire, extracts again and writes the second SPEF.

The extractor treats a special wire as a fixed potential, so each net's coupling to the fill counts in full
as capacitance to ground. Real fill floats. Its coupling to a net is in series with the fill's own
capacitance to everything else, which is always less than the grounded figure. The extraction with fill
therefore gives every net at least the capacitance that the floating fill adds, and the extraction without
fill gives it none. The timer grounds coupling capacitance in both cases. Slack is not strictly monotonic in
capacitance, because the clock nets are loaded as well. The bound is therefore exact for the capacitance of
each net and holds to first order for slack, which lies between the figures before and after fill.

The probe in ``scripts/fill_probe.tcl`` runs first in every run, and it fails the target if grounded fill adds
less than 5% to the capacitance of a lone wire. The probe wire is a Metal3 wire of 160 um. The fill rectangles
are 5 x 5 um, spaced 0.42 um, either beside the wire at the 0.84 um clearance on both sides or straight above
it on Metal4. Total capacitance of the wire:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - router
     - OpenRCX (by hand)
     - rise, router
   * - no fill
     - 12.517 fF
     - 12.504 fF
     -
   * - fill on VSS beside, Metal3
     - 17.498 fF
     - 17.486 fF
     - +39.8%
   * - fill on VSS over, Metal4
     - 18.095 fF
     - 18.092 fF
     - +44.6%
   * - fill on a special signal net beside, Metal3
     - 17.498 fF
     - 12.504 fF
     - +39.8%

The OpenRCX column is OpenROAD 26Q2 on the same probe, run by hand. Both extractors count fill on the
ground net, and they agree to 0.1%. OpenRCX ignores the special wires of a net that is not power or ground,
so a fill net of its own would vanish there. The ground net is the one form that both count, and it counts the
most. On the partition, OpenRCX by hand on the same DEF and fill gave 116.889 to 126.137 pF (+7.91%), against
the router's 122.436 to 132.461 pF (+8.19%).

Results
-------

The figures come from the files below (sha256, first 12 digits). They were copied into ``build/fill_timing/`` at
the start of the run.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - level
     - 6_final.def
     - 6_filled.gds
     - fill rectangles on VSS
   * - deint_part
     - 92773abf0acf
     - f3de11e90885
     - Metal1 2,884, Metal2 76,463, Metal3 48,745, Metal4 55,537, Metal5 87,029, TopMetal1 17,442,
       TopMetal2 16,616
   * - deint_top
     - 2b940d8fcf2a
     - 6a720ef7a57e
     - Metal1 8,444, Metal2 127,485, Metal3 75,238, Metal4 89,911, Metal5 78,442, TopMetal1 12,403,
       TopMetal2 13,948

The nominal total capacitance of the signal nets rose by 8.19% in the partition (122.436 to 132.461 pF) and by 8.15% in
the top (316.955 to 342.784 pF). The largest single rise is the top's ``scan_clk_buffered``, 306.9 to 445.8 fF.

Worst slack of each level, mode and check, in ns:

.. list-table::
   :header-rows: 1
   :widths: 11 7 16 9 9 9 39

   * - level
     - mode
     - check
     - before
     - after
     - change
     - worst end point after fill
   * - part
     - func
     - setup, slow
     - 1.140
     - 1.125
     - -0.015
     - ``g_bank[3].u_bank.read_data[9]`` (core_clk)
   * - part
     - func
     - hold, fast
     - 0.126
     - 0.130
     - +0.004
     - ``u_delay_address.pointer_word[0][17][0]`` SCD (core_clk)
   * - part
     - shift
     - setup, slow
     - 12.205
     - 11.980
     - -0.225
     - ``u_bank_arbiter.bank_enable[3]`` recovery
   * - part
     - shift
     - hold, fast
     - 0.126
     - 0.130
     - +0.004
     - ``u_delay_address.pointer_word[0][17][0]`` SCD (scan_clk)
   * - top
     - func
     - setup, slow
     - 1.396
     - 1.200
     - -0.196
     - ``u_part1/core_rst_n`` (core_clk)
   * - top
     - func
     - hold, fast
     - 0.123
     - 0.127
     - +0.004
     - ``u_pingpong1.u_macro/B_MEN`` (core_clk)
   * - top
     - shift
     - setup, slow
     - 15.675
     - 15.216
     - -0.459
     - ``u_register_port.request_address[5]`` (scan_clk)
   * - top
     - shift
     - hold, fast
     - 0.115
     - 0.130
     - +0.015
     - ``u_distributor.queue_data[0][83]`` SCD (scan_clk)

Every path group keeps positive slack after fill. The largest losses are on long wires. The partition's
reset recovery (func 1.633 to 1.408 ns) runs through a chain of 16 buffers from ``core_rst_n``. At the top, the
register port (reg_clk 12.503 to 12.078 ns) and the scan clock are affected, and the scan clock's trunk net is
the top's largest rise. On core_clk the top loses 0.196 ns, on the reset into ``u_part1``. The core_clk setup
of the partition loses only 15 ps. Hold gains a little everywhere. The report lists every path group.

The core_clk trunk and H of the top, in mode func. Insertion is the late arrival with the derates, and skew is
the spread of the arrival midway between early and late, as in the clock report (ns):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - insertion at the tap (end of the trunk)
     - 1.723
     - 1.874
     - 0.753
     - 0.809
   * - insertion at the H junctions
     - 2.366
     - 2.535
     - 1.051
     - 1.115
   * - skew over the three junctions
     - 0.023
     - 0.010
     - 0.006
     - 0.004
   * - insertion at the regional gates
     - 2.377
     - 2.547
     - 1.060
     - 1.125
   * - skew over the five gates
     - 0.027
     - 0.014
     - 0.009
     - 0.007
   * - insertion at the partition clock pins
     - 3.115
     - 3.297
     - 1.370
     - 1.442
   * - skew over the four pins
     - 0.018
     - 0.012
     - 0.003
     - 0.006

The fill delays the trunk by 0.15 to 0.18 ns at the slow corner and keeps every skew within 15 ps. The gates and
the partition pins move by 0.170 and 0.182 ns, so the clock offset between the top's registers and the
partitions changes by about 12 ps.

We also ran the project's flat timing script by hand on the same corner SPEF files, with both levels in one
design and the routed netlists of the same layouts. Every check passed in both runs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flat check
     - before
     - after
     - change
   * - func setup, core_clk, slow
     - 1.140
     - 1.013
     - -0.127
   * - func setup, eq_clk, slow
     - 1.802
     - 1.700
     - -0.102
   * - func hold, core_clk, fast
     - 0.116
     - 0.127
     - +0.011
   * - shift setup, scan_clk, slow
     - 15.667
     - 15.169
     - -0.498
   * - shift hold, scan_clk, fast
     - 0.103
     - 0.130
     - +0.027

The worst flat core_clk figure after fill is the reset recovery from ``u_reset_sync_core`` to
``u_part1/u_bank_arbiter.bank_enable[3]``, which goes from 1.37 to 1.01 ns. It adds the top's reset wiring to the
partition's buffer chain, so it loses more than either level alone.

The check failing
-----------------

With the partition's filled GDS named as a file that does not exist, the target stops the partition at the
copy, fails its eight sessions on the missing SPEF, and fails (make exit 2)::

   cp: cannot stat 'build/fill_timing/missing.gds': No such file or directory
   Error: fill_timing.tcl, 13 missing input: build/fill_timing/negative_gds/deint_part/nofill_slow_1p08V_125C.spef
   RESULT FAIL (13 problems, 0 path groups below the limit)

With ``FILL_TIMING_SLACK_LIMIT=0.2`` eight hold groups of the two levels lie below the limit, and the target
fails::

   deint_part func hold core_clk: slack 0.130 ns after fill, below 0.200 ns
   deint_top shift hold scan_clk: slack 0.130 ns after fill, below 0.200 ns
   RESULT FAIL (8 problems, 8 path groups below the limit)

Both runs read the same files as the results above. Their logs are in ``build/fill_timing/negative_gds.log``
and ``negative_limit.log``.

Not covered
-----------

- The top times the partitions through their Liberty models, which were written without fill. The partition's
  own run covers its inside, and the flat run above covers both together.
- Coupling across the level boundary is in neither level's extraction. This covers the top's wires over a
  partition, which lie above that partition's fill, and the partition's edge fill beside the top's wiring.
- Coupling of the fill to the metal inside the cells and to their pins, and Activ fill.
- Crosstalk. Floating fill also couples neighbouring nets to each other. That shows only as noise and delta
  delay, which nothing in the flow analyses.
- The figures come from the router's extractor, not sign-off's OpenRCX. The two agree on the probe and on the
  partition's rise (above). One extraction serves both corners, scaled as sign-off scales its own.
