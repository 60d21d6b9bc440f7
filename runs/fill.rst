be-r21, fill-r01, fill-r02 and drc-r03: fill at both levels
=============================================================

Release 1.0 carried no fill, and the kit's density deck failed the partition on 13 rules (drc-r01). Sign-off now
reads each level's ``6_filled.gds``, which the fill stage writes from the merged GDS, with the density rules on.

What the layout lacked
----------------------

The partition's standard cells take 12.5% of its rows, and the rest was plain fillers (sg13g2_fill_*). Those carry
gate poly across the middle of the row and Activ only along the lower rail, so Activ fill, which must keep 1.1 um
from poly, has no room anywhere in the rows. The channel between the banks and the rows, the gaps between banks
and the margins hold 2.0% of the die in Activ fill at most (fill-r01 on the release-2 layout), which left Activ at
32.3% against the kit's 35%. Measured on the partition GDS of release-2 (a flat merge of every shape of each
layer):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - layer
     - Activ
     - Metal1
     - Metal2
     - Metal5
     - TopMetal2
   * - release-2, no fill
     - 30.30%
     - 24.90%
     - 19.00%
     - 7.60%
     - 0.00%
   * - kit's global minimum
     - 35%
     - 35%
     - 35%
     - 35%
     - 25%

be-r21: decaps and the TopMetal2 offset
---------------------------------------

Two layout changes made room for the fill:

* Decap cells (sg13g2_decap_8 and _4, plain fill_2 and fill_1 in gaps under four sites) take the row gaps after
  timing and antenna repair, and every net is routed once more around their Metal1 plates. A decap_8 is 42% Activ
  and 46% Metal1, against 29% and 12% for fill_8. The partition got 148,933 decaps and the top 222,856. The
  router's last pass ended with no violation, and the antenna check found none. The flow's slack at the
  partition's final stage stayed at +1.155 ns. Their leakage at the slow corner is 197 pW a decap_8 in the kit's
  Liberty, about 0.03 mW for a partition.
* The top's TopMetal2 straps cross every partition. At the old offset, the upright and the mirrored partitions saw
  them at different heights, which left 14.9 um lanes between the bands of both and at most 19% of TopMetal2 in
  10 um fill squares, under the kit's 25%. At an offset of 20.46 um every partition sees the straps centred
  24.24 um above each multiple of 40 um in its own frame, so both placements share one set of 24 um lanes.

Both levels were laid out again (be-r21): the partition in 70 s and the top in 2 min 39 s, with no other input
changed.

fill-r01 and drc-r03
--------------------

The first fill of be-r21 kept 1.0 um between metal fill and wiring on Metal2 to Metal5. ``signoff run --only drc``
on the partition with density on (drc-r03, 37 minutes) passed the main deck (front end, back end and wells with
no marker) and every global density rule, and failed one window::

   FAIL  drc          3 of 4 items passed, 2207 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
           800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 938.12) in deint_part

The window from (1200, 538.12) to (2000, 1338.12) um holds the partition's pin field, where Metal2 carries most of
the pin access, and had 23.5% of Metal2. Metal2 fill now keeps 0.6 um from wiring and from its own shapes, and
the fill stage measures every window itself.

fill-r02
--------

The fill stage as committed, on be-r21. It ran in 9.6 minutes on the partition (8 minutes of it measuring) and
9.1 minutes on the top, with six processes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - layer
     - partition before
     - fill
     - partition after
     - partition windows
     - top before
     - top after
   * - Activ
     - 36.11%
     - 1.86%
     - 37.97%
     - 35.21% to 41.79%
     - 37.58%
     - 38.65%
   * - Metal1
     - 45.47%
     - 1.49%
     - 46.96%
     - 38.94% to 44.53%
     - 46.91%
     - 47.72%
   * - Metal2
     - 19.11%
     - 30.29%
     - 49.40%
     - 31.80% to 64.50%
     - 40.90%
     - 50.28%
   * - Metal3
     - 20.87%
     - 22.45%
     - 43.32%
     - 26.36% to 50.66%
     - 36.46%
     - 42.12%
   * - Metal4
     - 24.51%
     - 23.95%
     - 48.46%
     - 29.62% to 52.04%
     - 40.37%
     - 47.18%
   * - Metal5
     - 9.44%
     - 37.78%
     - 47.22%
     - 34.70% to 50.78%
     - 39.42%
     - 45.12%
   * - TopMetal1
     - 6.47%
     - 40.37%
     - 46.84%
     - no rule
     - 41.46%
     - 46.34%
   * - TopMetal2
     - 0.00%
     - 38.18%
     - 38.18%
     - no rule
     - 56.42%
     - 62.87%

"Before" is be-r21 without fill, and the top's "before" holds the filled partitions. The partition's GDS grew from
30.5 MB to 50.2 MB (sha256 f3de11e90885) and the top's from 93.2 MB to 121.8 MB (6a720ef7a57e). Without
``FILL_MEASURE`` the stage takes about a minute on the partition and writes the same file byte for byte, since
the GDS merge and the fill now write no time stamps.

Timing with fill
----------------

Sign-off extracts its parasitics from the routed database, which holds no fill, so its timing does not see the
fill. fill-timing-r01 (fill_timing.rst) extracted both levels again with the metal fill of fill-r02 tied to
ground, which counts more coupling than the floating fill adds. Every slack stayed positive: setup at the slow
corner went from +1.140 to +1.125 ns on the partition and from +1.396 to +1.200 ns on the top, and hold at the
fast corner stayed at +0.123 ns or better. The regional gates' core_clk insertion rose by 0.17 ns at the slow
corner, and their skew stayed under 0.03 ns.

Sign-off on the filled layouts
------------------------------

so-part-r3, the partition's whole sign-off on be-r21 and fill-r02 with density on, ended with SIGNOFF PASS (30
passed, 61 minutes). Its DRC check ran 590 of the kit's rules and the density deck with no marker, and the
routing, antenna, LVS and IR checks passed (IR 0.062% on VDD). Against release-2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition figure
     - release-2
     - so-part-r3
   * - setup, hold (ns)
     - +1.145, +0.127
     - +1.145, +0.127
   * - power, own bench (mW)
     - 25.16
     - 25.18
   * - leakage (mW)
     - -
     - 0.085
   * - drc time, density off and on (s)
     - 851
     - 3,413

Recorded figures (so-rec3)
--------------------------

The decaps and the top's new strap offset moved the top's recorded figures beyond the record check's 2% (setup
+2.109 to +1.491 ns, hold +0.139 to +0.113 ns), so both levels' figures were written again with ``--only ...
--record``. The first top run recorded power_mw = 11.56 mW: it ran while so-part-r3 had emptied
build/signoff/deint_part, so it found no partition figure to add. ``--only power --record`` after so-part-r3 gave
112.3 mW (111.9 mW before), which is the figure committed in 5e0239d.
