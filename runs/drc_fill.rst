drc-r03 to drc-r05: the kit's whole deck on the filled levels
=============================================================

Sign-off runs the kit's main deck, and with ``decks.density = true`` its density deck, on every run. The kit's
extra rules (``sg13g2_maximal``) take hours on these dies, so the daily configurations keep ``decks.extra_rules =
false``. ``make extra-rules-LEVEL`` runs the level's own configuration with them on, DRC alone, in
``build/extra_rules/LEVEL``. With more than two cores the sign-off command cuts the extra deck into six parts
(the latch-up rules LU.a, LU.d, LU.d1 and LU.c with LU.c1, the metal and via rules, and the rest), which run
beside the main deck and the density deck.

drc-r03: main deck and density on the first fill
------------------------------------------------

``signoff run signoff/deint_part.toml --only drc`` on fill-r01 (37 minutes, six cores). The main deck found no
marker in the front end, back end or wells. The density deck passed every global rule and failed one window of
Metal2 (23.5% against 25%), which led to the Metal2 setting of fill-r02 (fill record).

drc-r04: the partition, extra rules, fill-r02
---------------------------------------------

``make extra-rules-deint_part`` on the partition GDS of fill-r02 (sha256 f3de11e90885, 50.2 MB, the file that
``make part-fill`` writes byte for byte from be-r21), eight cores, niced beside other runs::

   PASS  drc          3 of 3 items passed, 3876 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)

The deck item reads "ran 862 KLayout rules, density". Every part ran to its end with no marker. Four parts ran at a time: the latch-up
parts LU.a (13 minutes), LU.c and LU.c1 (16 minutes), LU.d (23 minutes) and LU.d1 (23 minutes), the metal and via
rules (15 minutes), the rest of the extra rules with the fill rules among them (43 minutes), and beside them the
main deck and the density deck (43 minutes each).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (drc-r01, drc-r02)
     - drc-r04
   * - density rules broken
     - 13, with 94 markers
     - none
   * - extra rules
     - not run to their end (stopped after 98 minutes on one core)
     - ran to their end, no marker
   * - time
     - 27 minutes (density alone), 98 minutes (extra, unfinished)
     - 65 minutes for the whole deck
   * - partition GDS
     - 29.4 MB, no fill
     - 50.2 MB, with fill

In drc-r02 the kit's own script read the SRAM's layout too and found 1,024 off-grid markers on its Metal1 pin
shapes (``metal1_pin_Offgrid``, 5 nm grid), all inside ``RM_IHPSG13_1P_2048x64_c2_bm_bist``. Sign-off takes that
SRAM as the kit's black box, so drc-r04 does not read inside it. Those markers stand as they were, in the kit's
layout alone.

drc-r05: the top, extra rules, fill-r02
---------------------------------------

``make extra-rules-deint_top`` on the top GDS of fill-r02 (sha256 6a720ef7a57e, 121.8 MB). A first start at 05:29
found no sign-off run of the partition's GDS with DRC and LVS passed, so it checked the four partitions inside the
top as well (a checked GDS of 202 MB), and was stopped at 07:30 without a result. It was started again at 07:30,
once so-part-r3 had passed on the same partition GDS, so that the partitions count as checked and only their
edges and pins are read; it ran niced beside so-top-r3 until 08:28 and at normal priority after that.

Every part of the main deck and the extra rules ran to its end with no marker: the wells (ended 08:38), the back
end (08:41), the front end in tiles (09:01), the latch-up parts LU.a, LU.c with LU.c1 and LU.d (by 08:38), the
metal and via rules (08:56), the rest of the extra rules with the fill rules among them (09:12) and LU.d1 (09:20).
The kit's density deck, which runs beside them, had passed its global rules without a written result and was
still at its Metal1 window rules (M1Fil.h took 41 minutes, M1Fil.k started at 09:06) when the run was stopped at
09:45 to land the work, so the top's density is not yet judged by the kit's deck. The same holds for so-top-r3,
whose density deck had reached M1Fil.k at 09:30 when it was stopped at the same time. The fill stage's own measurement of the top (fill-r02) puts every layer's global density in
the kit's range, and its window measurement of the top with the partitions' shapes is given in the fill record
where it ended.

antenna-r01: the stricter antenna deck on the filled top
--------------------------------------------------------

The kit's antenna deck counts a driver that only a higher metal joins as a diode. A copy of it with that credit
taken away (generated in the build folder from the kit's deck, not committed) ran on the top's filled GDS, with
the four partitions inside, from 07:44 to 09:13 on one core. All 31 rule categories (Ant.a to Ant.i, each metal
and via) ended with no marker, so no net into the partitions breaks the ratio even without that credit.

drc-r07 and drc-r08: the kit's extra rules on the final GDS of both levels
--------------------------------------------------------------------------

Both ran in release-3's clone on release-3's build (commit 5e75983, be-r23 with fill-r04), after release-3 had
ended: ``make extra-rules-deint_top`` with eight threads (drc-r07, 16:23 to 17:50) and
``make extra-rules-deint_part`` with four (drc-r08, 16:30 to 16:58), beside each other and, until 16:36, beside
ci-r07. Each runs the level's own sign-off configuration with ``extra_rules = true``, the drc check alone, in a
folder of its own::

   PASS  drc          3 of 3 items passed, 1683 s          (deint_part; deck: ran 862 KLayout rules, density)
   PASS  drc          3 of 3 items passed, 5214 s          (deint_top; deck: ran 862 KLayout rules, density)

Every part of the decks wrote an empty marker file at both levels: the wells, the front end, the back end, the six
parts of the extra rules and the density deck. At the top the partitions count as checked by release-3's
partition sign-off and the SRAMs are the kit's black boxes. The top's run spent 31 minutes preparing its GDS
(16:23 to 16:54); its extra parts ended by 17:19 and its density deck took 3368 s (56 minutes, one thread, with
less beside it than in release-3). drc-r06's n-well marker on be-r22's partition is not found in be-r23's.

fill-r05: the top's density windows, measured
---------------------------------------------

``fill.py`` with ``--measure --windows`` and six threads on release-3's top (``6_final.gds`` and ``6_final.def``,
17:22 to 17:47) filled the top again and wrote a GDS equal byte for byte to release-3's ``6_filled.gds``, then
measured each layer over the whole die with the partitions' own shapes, in 800 um windows stepped by 400 um:
Activ 34.78% to 55.26%, Metal1 38.54% to 55.88%, Metal2 32.17% to 70.49%, Metal3 26.69% to 56.60%, Metal4 26.88%
to 53.97%, Metal5 30.73% to 51.93% (the kit's window limits: 25% to 65% for Activ, 25% to 75% for the metals).
The least margins are Metal3's and Metal4's lowest windows, 1.69 and 1.88 points above the limit. A first start
with the partition's fill report given (``--blocks``) stopped with ``KeyError: 'total_um2'``, since that report
is written without ``--measure`` in the layout step; ``fill.py`` then needs the block's shapes (``--windows``
without ``--blocks``). It now stops before the fill with a message that names the report, the missing figure and
FILL_MEASURE=1 as the way to get it; shown once on the partition's report of release-3's build (fill-msg-r01):

.. code-block:: text

   fill: build/deint_part/6_filled.json: the fill report of deint_part has no total_um2 for any layer, which
   --measure takes from it. That report was written without --measure: rebuild deint_part's fill with
   FILL_MEASURE=1 (flow/common/fill.mk) and measure again.

The partition's fill with the changed script gave a GDS and report byte for byte equal to the earlier ones.

antenna-r02: the stricter antenna deck as a make target, on release-4's top
---------------------------------------------------------------------------

The deck of antenna-r01 was edited by hand and not kept, so it could not be run again from the repository.
``make antenna-strict-LEVEL`` now writes it at run time from the installed kit's antenna deck into
``BUILD/antenna_strict/LEVEL``. The copy sets the diode flag to 0 and counts each layer's ratio unless a diode
is joined at that layer or below. KLayout runs it in batch mode on the level's filled GDS (``ANTENNA_STRICT_GDS``
names another file), and ``scripts/marker_report.py`` reads the marker database. The target passes only when no
category holds a marker. It fails on a missing GDS, on a kit deck that no longer takes the edits, on a failed
KLayout run, and on a report that is missing, unreadable or written for another top cell. It is a probe beside
sign-off, and ``make signoff`` does not run it.

We made it fail first. Without a GDS it stopped before KLayout started::

   antenna-strict deint_top: no GDS .../missing/6_filled.gds

We drew a small layout with one gate of 0.26 um2 under 105 um2 of Metal1 (ratio 404), whose diode joins only
through Metal2. The kit's own deck passed it with no marker, and the probe failed with one marker in each of
Ant.b_Metal1 to Ant.b_TopMetal2::

   Ant.b_TopMetal2          1 marker
   FAIL  antenna-strict antenna_probe: 7 markers in 31 categories

Then we ran ``make antenna-strict-deint_top ANTENNA_STRICT_GDS=.../build/deint_top/6_filled.gds BUILD=...`` from
the main checkout on release-4's filled top, with ``BUILD`` set to a folder of its own and one KLayout thread,
from 18:54:47 to 19:29:47 (35 minutes, 3.1 GB at most). Release-4 had written that GDS at 18:50 and was in its
sign-off steps during the run. The file (sha256 ee50e59f61c2, 131.2 MB) is byte for byte release-3's final top
and kept the same sum through the run. The deck read it with the four partitions inside, 283 million polygons::

   antenna-strict deint_top: deint_top, 31 categories: Ant.a Ant.c Ant.b_Metal1 ... Ant.g Ant.h Ant.i
   PASS  antenna-strict deint_top: 0 markers in 31 categories

All 31 categories ended with no marker, so no net of the final top breaks the ratio even without the credit for
a diode that only a higher metal joins. The partition was not run on its own, since the top's run checks it in all
four places. antenna-r01 took 89 minutes on the earlier top, and we did not look into the difference.

fill-r06: the density windows of release 1.2's base
---------------------------------------------------

``fill.py`` with ``--measure --windows`` and four threads on be-r24's top (both levels with spare groups, commit
829da94), 20:33 to 20:55, beside release-4, wrote a GDS equal byte for byte to the build's ``6_filled.gds`` and
measured each layer over the whole die with the partitions' own shapes, as in fill-r05:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - fill-r05 (release-3)
     - fill-r06 (be-r24)
     - limit
     - least margin
   * - Activ
     - 34.78% to 55.26%
     - 34.76% to 55.26%
     - 25% to 65%
     - 9.74 points
   * - Metal1
     - 38.54% to 55.88%
     - 38.53% to 55.87%
     - 25% to 75%
     - 13.53 points
   * - Metal2
     - 32.17% to 70.49%
     - 32.01% to 70.49%
     - 25% to 75%
     - 4.51 points
   * - Metal3
     - 26.69% to 56.60%
     - 26.09% to 56.59%
     - 25% to 75%
     - 1.09 points
   * - Metal4
     - 26.88% to 53.97%
     - 27.80% to 53.98%
     - 25% to 75%
     - 2.80 points
   * - Metal5
     - 30.73% to 51.93%
     - 30.91% to 51.99%
     - 25% to 75%
     - 17.01 points

The global densities are GatPoly 21.15%, Activ 42.93%, Metal1 47.28% to Metal5 44.87%, TopMetal1 46.41% and
TopMetal2 62.87%. The top's lowest Metal3 window fell by 0.6 points with the spares and keeps 1.09 points over
the kit's minimum. It is the least margin of the die, and the kit's deck judges it in sign-off's drc check.
