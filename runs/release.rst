release-1 and release-2: make signoff from a clean checkout
===========================================================

Each run cloned the repository into an empty folder, made an empty build folder and ran, in one piece::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 FLAT_THREADS=4 SIM_THREADS=4 EQ_THREADS=4

release-1 (commit 0ab1b7d)
--------------------------

release-1 took 76 minutes, from 21:42 to 22:58. Both levels were laid out in four minutes, and both final DEF
files were identical to those of be-r18 and be-r20, which had been laid out from the same inputs in the working
build. Every project step passed, and both sign-off steps failed on their recorded figures::

   FAIL  record       11 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_cycles
           fail measured: 5 recorded figures were not measured: bench_idle_end_ns, bench_idle_gap_latency_cycles, ...
           fail power_mw: 25.156, recorded as 7.7996 (within 0.156)
   SIGNOFF FAIL deint_part (not signed off): 28 passed; failed: record; ...

   FAIL  levels       0 of 1 items passed, 0 s
           fail deint_part: build/signoff/deint_part/report.json says FAIL
   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 111.89, recorded as 44.8 (within 0.896)
   SIGNOFF FAIL deint_top (not signed off): 27 passed; failed: levels, record; open: mutants; ...

The partition's recorded figures were those of the top's bench in the partition, and both power figures were of
the whole workload at the typical corner. We renewed them with ``--only bench,power --record`` on the partition
(so-part-rec) and ``--only power --record`` on the top (so-top-rec), and took out the five figures that the
partition's own bench does not print. Every other figure lay within its 2%.

release-2 (commit c63b346)
--------------------------

release-2 took 79 minutes, from 22:59 to 00:18, and ended with::

   make signoff: not met: signoff-deint_top

Every other step passed. The layouts were again identical to be-r18 and be-r20. The verdicts and the lines that
decide them (all in ``runs/excerpts/``, written by ``make excerpts``)::

   SIGNOFF PASS deint_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN deint_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a checkout that has no locked limits beside it. In the working tree it passes at both
levels (so-lock-deint_part, so-lock-deint_top: ``PASS  lock  2 of 2 items passed``).

The project's steps::

   SCAN SHIFT PASS: 2 chains, 1298 bits each                                  (partition, routed netlist)
   SCAN SHIFT PASS: 12 chains, 1298 bits each                                 (top, routed netlists)
   RESET X PASS: 115497 samples over four resets, 2500 core cycles idle after each   (RTL, synthesis, routed)
   idle / full load, standard cells: 10.26 %  limit 15 %  PASS                (sign-off power, slow)
   idle / full load 10.55 %  limit 15 %  PASS                                 (own estimate, slow)
   core_clk skew over 12132 sinks                  0.203 ns  limit  0.600 ns  PASS
   worst clock gate enable slack                   4.987 ns  limit  0.000 ns  PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first full pass
     - release-2
   * - partition verdict
     - OPEN (mutants 24 of 30)
     - PASS
   * - top verdict
     - OPEN (mutants 23 of 30, levels)
     - OPEN (mutants 24 of 30)
   * - partition setup, hold (ns)
     - +1.141, +0.125
     - +1.145, +0.127
   * - top setup, hold (ns)
     - +2.109, +0.139
     - +2.133, +0.108
   * - flat setup, hold (ns)
     - +1.151, +0.108 (partition nominal)
     - +1.143, +0.108
   * - core_clk insertion, skew (ns)
     - 4.102, 0.273
     - 4.321, 0.203
   * - idle over full load, slow
     - 14.89% (estimate)
     - 10.26% (sign-off), 10.55% (estimate)
   * - four-state reset on the routed netlists
     - scan_out unknown in every sample
     - pass
   * - IR drop, partition and top
     - 0.014%, 0.031%
     - 0.034%, 0.026%

The IR drop figures rose at the partition because its power is now that of its own bench's full-rate run.

Flat timing on sign-off's parasitics
------------------------------------

own-final timed the partition with the flow's final database and its nominal extraction at every corner.
``make signoff`` now runs flat timing, the clock report and the power estimate with ``FLAT_VIEWS=signoff``: both
levels take sign-off's netlist and its extraction of the corner, and the target stops unless each level's sign-off
report read the current final DEF (compared by content). On the working build, whose partition sign-off was of an
older layout, it stopped with ``deint_part: no sign-off run of the current final DEF``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flat timing
     - own-final (partition nominal)
     - release-1 (both sign-off)
   * - func slow setup core, eq, reg (ns)
     - +1.151, +2.541, +7.784
     - +1.143, +2.372, +7.630
   * - func slow hold core, eq, reg (ns)
     - +0.369, +0.424, +0.506
     - +0.388, +0.473, +0.498
   * - func fast hold core, eq, reg (ns)
     - +0.120, +0.150, +0.176
     - +0.124, +0.121, +0.173
   * - shift slow setup, hold (ns)
     - +18.756, +0.425
     - +16.111, +0.400
   * - shift fast hold (ns)
     - +0.108
     - +0.108

The layouts differ between the two columns (be-r17 against be-r18 and be-r20), so the columns compare the
method and the design together.

Outline goals
-------------

The locked limits now carry the outline at RTL freeze as goals. Both levels keep them (release-1)::

   die_area_um2=4.3201e+06    (goal at most 4,330,000)
   die_area_um2=2.1628e+07    (goal at most 21,650,000)

Tools named only in tools/
--------------------------

The project's checks named the equivalence tool in their targets and variables. The targets are now
``equiv-part`` and ``equiv-negative``, and the tool's make include is read from ``tools/tools.mk``. The workload
activity run for the power estimate moved from a second simulator to the project's simulator, with its options
in ``tools/sim.mk`` (power record, power-r03). A search of the repository outside tools/ for the four tools' names
finds none.

repro-r01 and release-3 (filled layouts)
----------------------------------------

repro-r01 cloned commit 82d1484 into an empty folder and ran the layout step of ``make signoff`` alone
(``make signoff-step-layout`` with four threads for synthesis, layout and fill): both levels, the partition's
abstract and three timing models, the pictures and both filled GDS files, in 6 minutes 56 seconds. Every file
equals the one in the working build byte for byte (sha256, first 12 digits):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - file
     - sha256
   * - deint_part 6_final.def, 6_final.v
     - 92773abf0acf, bb3689ba8496
   * - deint_part 6_final.gds, 6_filled.gds
     - c5ab8c32a7f6, f3de11e90885
   * - deint_part.lef, _slow.lib, _typ.lib, _fast.lib
     - d9b241aa8e86, d992b1fe9647, f379e4d2f2e6, c6accb76c230
   * - deint_top 6_final.def, 6_final.v
     - 2b940d8fcf2a, 654b85168e34
   * - deint_top 6_final.gds, 6_filled.gds
     - 6ff6383c4884, 6a720ef7a57e

The sign-off runs so-part-r3 and so-top-r3 and the project's steps after them therefore ran on the files that a
clean checkout gives. They ran in the working build, one level after the other, and not as one ``make signoff``.

release-3 (commit 5e75983, filled and trimmed layouts)
------------------------------------------------------

release-3 cloned commit 5e75983 (be-r23 with fill-r04) beside the locked limits, with the locked files copied in as
the sign-off command's project help says (they equal the committed copies), made the build folder an empty folder
of its own and ran, at the start of a session with nothing else running (density-r09, one thread, ran
beside it from 14:40 to 15:53)::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 FLAT_THREADS=4 SIM_THREADS=4 EQ_THREADS=4

It took 2 h 32 min 39 s, from 13:27:49 to 16:00:28, and ended with::

   make signoff: not met: signoff-deint_top

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - from, to
     - time
   * - layout: synthesis, both levels to GDS, abstract, three timing models, fill, pictures
     - 13:27:49, about 13:31:55
     - about 4 min
   * - sign-off of ``deint_part`` (8 threads)
     - about 13:31:55, 13:54:32
     - 22 min 40 s (the last check to end, drc, at 1359 s)
   * - sign-off of ``deint_top`` (8 threads)
     - 13:54:32, 15:53:18
     - 1 h 58 min 46 s (the last check to end, drc, at 7121 s; the drc check itself ran from 14:39 to 15:53)
   * - power-signoff, scan shift, four-state reset, flat timing, clock report, power estimate, hand-off
     - 15:53:18, 16:00:28
     - 7 min 10 s

The verdicts and the lines that decide them (``runs/excerpts/``, written by ``make excerpts`` from this run)::

   SIGNOFF PASS deint_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       20 of 22 items passed
           fail setup_slack_ns: 1.9177, recorded as 1.4911 (within 0.229)
           fail wire_length_um: 2.0774e+06, recorded as 2.1276e+06 (within 4.26e+04)
   SIGNOFF FAIL deint_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

The lock check passed at both levels. The partition's sign-off is a PASS with the kit's density rules on, and
every figure of it equals so-part-r6's (setup +1.1448 ns, hold +0.12712 ns, power 25.159 mW): the layout is the
same. The top's drc check passed with density on over the whole die, the deck's first verdict on the filled top
inside sign-off; the density deck took 4405 s (73.4 min) of it on one thread, the main deck and the well rules
about ten minutes beside it. The top failed only its record check beside the listed mutant row. runs/signoff.csv
still held the top's figures of be-r21 (so-rec3, commit 5e0239d): trimming the rows (be-r23) moved the top's worst
setup path from +1.491 ns to +1.918 ns and shortened its wiring by 2.4%, and the top's figures were not recorded
again on be-r23, because no top sign-off on be-r23 had reached its end before this run (so-top-r4 was stopped,
so-top-r5 cut off). The top's figures were renewed from this run's build afterwards (so-top-rec4); release 1.1
is therefore not cut, and its ``make signoff`` (release-4) is due at the start of the next session.

The project's steps all passed::

   idle / full load, standard cells: 10.61 %  limit 15 %  PASS      (sign-off power, slow; 10.52 % at typical)
   SCAN SHIFT PASS: 2 chains, 1298 bits each                       (partition, routed netlist)
   SCAN SHIFT PASS: 12 chains, 1298 bits each                      (top, routed netlists)
   RESET X PASS: 115497 samples over four resets, 2500 core cycles idle after each   (RTL, synthesis, routed)
   flat timing RESULT PASS at func slow, func fast, shift slow, shift fast
   core_clk insertion, latest sink                 4.288 ns  limit  5.100 ns  PASS
   core_clk skew over 12132 sinks                  0.169 ns  limit  0.600 ns  PASS
   worst clock gate enable slack                   3.614 ns  limit  0.000 ns  PASS
   idle / full load 10.91 %  limit 15 %  PASS                      (own estimate, slow)

Flat timing and the clock report read sign-off's netlist and sign-off's extraction of the corner at both levels
(``FLAT_VIEWS=signoff``), as the release's rule asks; own-r21 had timed the top on the flow's extraction at
nominal RC.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-2 (no decaps, no fill; the flat rows from release-1, same layouts)
     - release-3 (be-r23, fill-r04)
   * - partition verdict
     - PASS
     - PASS, density on
   * - top verdict
     - OPEN (mutants 24 of 30)
     - FAIL (record, two figures of the earlier layout), OPEN (mutants 24 of 30)
   * - partition setup, hold (ns)
     - +1.145, +0.127
     - +1.145, +0.127
   * - top setup, hold (ns)
     - +2.133, +0.108
     - +1.918, +0.071
   * - flat func slow setup core, eq, reg (ns)
     - +1.143, +2.372, +7.630
     - +1.143, +2.451, +5.032
   * - flat func slow hold core, eq, reg (ns)
     - +0.388, +0.473, +0.498
     - +0.388, +0.424, +0.524
   * - flat func fast hold core, eq, reg (ns)
     - +0.124, +0.121, +0.173
     - +0.110, +0.137, +0.179
   * - flat shift slow setup, hold; fast hold (ns)
     - +16.111, +0.400; +0.108
     - +11.852, +0.400; +0.086
   * - core_clk latest sink with the late derate, skew (ns)
     - 4.321, 0.203
     - 4.288, 0.169
   * - trunk arrival at the five gates (ns)
     - not in this record
     - 2.222 to 2.252, spread 0.030
   * - SRAM clock offset from its registers (ns)
     - not in this record
     - 0.045
   * - eq_clk insertion, skew (ns)
     - not in this record
     - 2.143, 0.114
   * - idle over full load, slow
     - 10.26% (sign-off), 10.55% (estimate)
     - 10.61% (sign-off), 10.91% (estimate)
   * - sign-off power, standard cells, full load and idle, slow (mW)
     - 27.15, 2.78
     - 27.34, 2.90
   * - IR drop, partition and top
     - 0.034%, 0.026%
     - 0.063%, 0.033%
   * - die area, partition and top (um2)
     - 4,320,094, 21,628,201
     - 4,320,094, 21,628,201

The top's hold figure in its own sign-off (+0.071 ns) is the scan shift mode at the fast corner; the functional
mode's is +0.118 ns. fill-timing-r04 had bounded that shift path at +0.072 to +0.043 ns with the fill tied to
ground.

Every file of the layout step has the sha256 below (first 12 digits); the partition's GDS, LEF and timing models
are those that the hand-off MANIFEST lists:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - file
     - sha256
   * - deint_part 6_final.def, 6_final.v
     - c5aeda128701, 47f1055398b7
   * - deint_part 6_final.gds, 6_filled.gds
     - 8fc077403325, 703fa1b17474
   * - deint_part.lef, _slow.lib, _typ.lib, _fast.lib
     - d9b241aa8e86, e5b6e8ec04a8, d8014f7e9f06, 628b1a738f0c
   * - deint_top 6_final.def, 6_final.v
     - 43be0d4bde22, 22a063d4ebbd
   * - deint_top 6_final.gds, 6_filled.gds
     - fcfbfea398ab, ee50e59f61c2

so-top-rec4 renewed the top's figures in the same clone after release-3 had ended, from its build, with
``signoff run signoff/deint_top.toml --only slack,routing --record -j 8`` and a folder of its own (about 16:06 to 16:22;
slack 57 s, routing 903 s)::

   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=2.0774e+06 period_ns=11.428 setup_slack_ns=1.9177 hold_slack_ns=0.071224
   SIGNOFF PARTIAL deint_top (not signed off): 2 passed; not applicable: record; ...

It changed three rows of runs/signoff.csv: the top's setup slack (1.49112 to 1.91766 ns), hold slack (0.112637 to
0.071224 ns, inside its 2% before as well) and wire length (2.12761e+06 to 2.07739e+06 um). Every other figure of
the top lay within its 2% in release-3.

density-r09 ran the kit's density deck alone, one thread, on a copy of the top's ``drc/density.gds`` of this run,
started beside the run's own drc check at 14:40 (runs/density_time.rst).

release-4 (commit bddef68): release 1.1
---------------------------------------

release-4 cloned commit bddef68, whose runs/signoff.csv holds the top's figures renewed by so-top-rec4, beside the
locked limits with the locked files copied in (they equal the committed copies), made the build folder an empty
folder of its own and ran, at the very start of a session, the same command as release-3::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 FLAT_THREADS=4 SIM_THREADS=4 EQ_THREADS=4

Beside it ran, on four threads at most: the layouts of release 1.2's base and its ECO in the main checkout's build
(be-r24, eco-r01, about four layouts of a minute each), partial sign-off runs of them with three or four threads
(structure, logic, timing checks and the bench), ``make ci`` twice with one job of four threads (ci-r10, ci-r11),
the fill windows of fill-r06 (four threads, 20:33 to 20:55), fill-timing-r05 (three threads, 48 s) and the
stricter antenna deck of antenna-r02 (one thread, 18:54 to 19:29).

It took 2 h 19 min 57 s, from 18:47:16 to 21:07:13, and ended with::

   make signoff: not met: signoff-deint_top

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - from, to
     - time
   * - layout: synthesis, both levels to GDS, abstract, three timing models, fill, pictures
     - 18:47:16, 18:50:41
     - 3 min 25 s
   * - sign-off of ``deint_part`` (8 threads)
     - 18:50:41, 19:15:41
     - 25 min (drc 1500 s, its density deck 754 s)
   * - sign-off of ``deint_top`` (8 threads)
     - 19:15:46, 21:00:39
     - 1 h 44 min 53 s (drc 6292 s; its density deck 20:05:01 to 21:00:37, 3336 s)
   * - power-signoff, scan shift, four-state reset, flat timing, clock report, power estimate, hand-off
     - 21:00:39, 21:07:13
     - 6 min 34 s

The verdicts (``runs/excerpts/``, written by ``make excerpts`` from this run)::

   SIGNOFF PASS deint_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN deint_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The top is open on its listed mutant row alone, and every project step passed. ``make signoff`` reports its top
step as not met only because that step passes on SIGNOFF PASS.

Judged against release-3, figure by figure:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-3 (5e75983)
     - release-4 (bddef68)
   * - layout files: both levels' DEF, netlist, GDS, filled GDS, the abstract and three timing models
     - sha256 as listed above
     - equal, every file
   * - partition verdict, checks
     - PASS, 30 passed
     - PASS, 30 passed
   * - top verdict, checks
     - FAIL on record, OPEN on mutants, 29 passed
     - OPEN on mutants, 30 passed (record 22 of 22)
   * - partition setup, hold, wire length, power
     - +1.1448, +0.12712 ns, 8.4575e5 um, 25.159 mW
     - the same
   * - top setup, hold, wire length, power
     - +1.9177, +0.071224 ns, 2.0774e6 um, 112.08 mW
     - the same
   * - IR drop, partition and top
     - 0.063%, 0.033%
     - 0.063%, 0.033%
   * - mutants, top
     - 24 of 30, one set aside
     - 24 of 30, one set aside, the same survivors
   * - idle over full load, slow: sign-off, estimate
     - 10.61%, 10.91%
     - 10.61%, 10.91%
   * - flat timing, clock report, power figures
     - as above
     - the same files (runs/excerpts unchanged)
   * - scan shift, four-state reset, hand-off
     - PASS
     - PASS
   * - density deck, partition and top, one thread
     - 683 s, 4405 s
     - 754 s, 3336 s

The layouts and every sign-off figure repeat exactly. The density deck's time differs with what ran beside it:
release-3 had density-r09's copy of the same deck beside its top's drc, release-4 had lighter work. Release 1.1
is commit bddef68, cut on this run.

release-5 (commit f0eb2b2): release 1.2
---------------------------------------

release-5 cloned commit f0eb2b2 beside the locked limits with the locked files copied in (they equal the committed
copies), made the build folder an empty folder of its own and ran, at the very start of a session (00:26:13), the
same command as release-3 and release-4, which from release 1.2 builds the base levels and the ECO and signs off
three configurations::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 FLAT_THREADS=4 SIM_THREADS=4 EQ_THREADS=4

Nothing else ran on the machine while it ran, apart from reading its files.

It took 4 h 24 min 15 s, from 00:26:13 to 04:50:28, and ended with::

   make signoff: not met: signoff-deint_top signoff-deint_top_eco

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - from, to
     - time
   * - layout: synthesis, both levels to GDS with spares, abstract, three timing models, fill, pictures; the
       patched RTL's synthesis, the ECO stage on the routed top, its GDS and fill, the ECO pictures
     - 00:26:13, 00:31:57
     - 5 min 44 s
   * - sign-off of ``deint_part`` (8 threads)
     - 00:31:57, 00:55:50
     - 23 min 53 s (its density deck 00:44:54 to 00:55:49, 655 s)
   * - sign-off of ``deint_top``, the base (8 threads)
     - 00:55:50, 02:35:59
     - 1 h 40 min 9 s (drc 6004 s; its density deck 01:38:01 to 02:35:56, 3475 s)
   * - sign-off of ``deint_top_eco``, the changed top (8 threads)
     - 02:35:59, 04:34:01
     - 1 h 58 min 2 s (drc 7074 s; its density deck 03:24:44 to 04:33:56, 4152 s)
   * - power-signoff, scan shift, four-state reset, flat timing, clock report, power estimate, each for the base
       and again for the changed top; hand-off of the changed top
     - 04:34:01, 04:50:28
     - 16 min 27 s

Every layout file equals the one that the working build made from the same commits (be-r26 for both levels,
eco-r03 for the change): the partition's final DEF, netlist and fast timing model, the top's final DEF, netlist and
filled GDS, and the changed top's final DEF and netlist have the same sha256.

The verdicts (``runs/excerpts/``, written by ``make excerpts`` from this run)::

   SIGNOFF PASS deint_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN deint_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   PASS  frozen       4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  drc          3 of 4 items passed
           fail pending/rule/NW.b: nothing fails under the pending row deint_top_eco:drc:rule/NW.b: remove the row
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL deint_top_eco (not signed off): 30 passed; failed: drc; open: mutants; not applicable: rebuilt, faults

What it shows:

* The partition: SIGNOFF PASS, with the same figures as so-base-part (setup +1.146 ns, hold +0.131 ns, power
  25.873 mW, IR 0.060%, wire length 849,688 um); its record check passed 17 of 17.
* The base top: open on its listed mutant row alone (the same six survivors as release-4). Its drc check passed
  with density on, which judges be-r26's trimming rule in sign-off for the first time: no NW.b marker. Setup
  +2.394 ns, hold +0.119 ns, power 114.87 mW, IR 0.073%, wire length 2,076,376 um; record 22 of 22.
* The changed top: 30 checks passed, frozen, equivalence against the patched RTL's own synthesis, bench, lvs, ir
  and goals among them (cells added, moved and resized 0; nets_rerouted 18). Its mutant draw caught 24 of 30, the
  base top's six survivors and no other: mutant 13, which survived so-eco-top, is caught by the patched bench's
  planned TMCC frame. Its drc check found no marker in any of its four rule groups (front, back, wells, density):
  the one item that failed is the pending row for the NW.b notch that so-eco-top had found, which sign-off fails
  once nothing fails under it. The row was left in at the run's commit because sign-off's drc had not yet judged
  the fix. It is removed in the commit that records this run.
* Every project step passed, for the base top and again for the changed top on sign-off's views: scan shift
  through 2 chains of the partition and 12 of the top (1,298 bits each), the four-state reset on the RTL, the
  netlist and the routed netlist, flat timing (changed top: func slow setup +1.146, +2.282, +7.632 ns for
  core_clk, eq_clk, reg_clk; func fast hold +0.127, +0.131, +0.171 ns; shift fast hold +0.124 ns), the clock
  report (core_clk latest sink 4.290 ns, skew 0.246 ns over 12,134 sinks with the two new flops, gate spread
  0.047 ns, SRAM offset 0.060 ns, eq_clk 2.348 and 0.124 ns, worst gate enable slack 5.419 ns), the sign-off
  power runs (changed top idle over full load 10.22% at slow, 10.12% typical; base 10.19%, 10.09%), the power
  estimate (10.43% changed, 10.41% base) and the hand-off check of the changed top's views, 21 of 21.
* The density deck took 655 s on the partition, 3475 s (57.9 minutes) on the base top and 4152 s (69.2 minutes)
  on the changed top, on one thread each, under the aim of 90 minutes.

Release 1.2 is therefore not cut by this run. Everything that it judged holds, and the only miss is a pending
row that had outlived its fault. The next clean ``make signoff``, from the commit without the row, at the start of
a session, is due to cut it.

After the run had ended, ``make doc-pictures BUILD=...`` from the main checkout, aimed at this run's build folder
for the pictures, laid out both levels and the ECO again in that folder (04:50:55 to 04:53:24, eight threads),
because each stage's input sum names its files by path and the paths differed. Every rebuilt file that sign-off
or the hand-off had read came out equal to the run's own (final DEF and netlist of both levels and of the changed
top, the abstract and three timing models, checked against the hand-off's MANIFEST and the hashes taken before),
and the pictures come from those files.

release-6 (commit 913b1f8): release 1.2
---------------------------------------

release-6 cloned commit 913b1f8 (release-5's commit f0eb2b2 with the stale NW.b pending row removed and run
records added; no design, flow or constraint file differs) beside the locked limits with the locked files copied
in (they equal the committed copies), made the build folder an empty folder of its own and ran, at the start of a
session (11:41:37, 17 minutes after the session's first step), the same command as release-3 to release-5::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 FLAT_THREADS=4 SIM_THREADS=4 EQ_THREADS=4

Nothing else ran on the machine while it ran, apart from reading its files. This session's machine is faster
than release-5's: the same steps took 1 h 55 min in place of 4 h 24 min.

It took 1 h 54 min 31 s, from 11:41:37 to 13:36:08, and ended with::

   make signoff: not met: signoff-deint_top signoff-deint_top_eco

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - from, to
     - time
   * - layout: synthesis, both levels to GDS with spares, abstract, three timing models, fill, pictures; the
       patched RTL's synthesis, the ECO stage on the routed top, its GDS and fill, the ECO pictures
     - 11:41:37, 11:44:08
     - 2 min 31 s
   * - sign-off of ``deint_part`` (8 threads)
     - 11:44:08, 11:54:12
     - 10 min 4 s (drc 603 s; its density deck 11:49:06 to 11:54:11, 303 s)
   * - sign-off of ``deint_top``, the base (8 threads)
     - 11:54:13, 12:42:38
     - 48 min 25 s (drc 2904 s; its density deck 12:15:57 to 12:42:37, 1599 s)
   * - sign-off of ``deint_top_eco``, the changed top (8 threads)
     - 12:42:42, 13:29:44
     - 47 min 2 s (drc 2821 s; its density deck 13:03:44 to 13:29:43, 1557 s)
   * - power-signoff, scan shift, four-state reset, flat timing, clock report, power estimate, each for the base
       and again for the changed top; hand-off of the changed top
     - 13:29:44, 13:36:08
     - 6 min 24 s

The layout files have these sha256 (first 12 digits), for later runs to compare against. release-5's build
folder did not survive to this session, so they were not compared file by file with release-5's; the sign-off
figures, the project reports and the pictures were (below).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - file
     - sha256
   * - deint_part 6_final.def, 6_final.v
     - 81ff975c4b52, 5a5c0fce66e6
   * - deint_part 6_final.gds, 6_filled.gds
     - 684798612131, 82f5154b0638
   * - deint_part.lef, _slow.lib, _typ.lib, _fast.lib
     - 335e754d5a5b, b442c53223a5, 4304962ec29c, 30a9e137ae18
   * - deint_top 6_final.def, 6_final.v
     - fa86e3530a62, 6d767e6b0905
   * - deint_top 6_final.gds, 6_filled.gds
     - 738d8a4ccdd1, 46a044d4016f
   * - deint_top_eco 6_final.def, 6_final.v
     - 3ffe42c66eb9, 48b2575310fc
   * - deint_top_eco 6_final.gds, 6_filled.gds
     - da3aea5bd4ea, a3d2f3e70dc6

The verdicts (``runs/excerpts/``, written by ``make excerpts`` from this run)::

   SIGNOFF PASS deint_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN deint_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   PASS  frozen       4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN deint_top_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

What it shows:

* The partition: SIGNOFF PASS, 30 passed, with the same figures as release-5 (setup +1.146 ns, hold +0.131 ns,
  power 25.873 mW, IR 0.060%, wire length 849,688 um); record 17 of 17.
* The base top: open on its listed mutant row alone; 30 passed, drc with density among them. Setup +2.394 ns,
  hold +0.119 ns, power 114.87 mW, IR 0.073%, wire length 2,076,376 um; record 22 of 22.
* The changed top: open on its listed mutant row alone; 31 passed: frozen, equivalence against the patched RTL's
  own synthesis, bench, lvs, ir, drc with density (no marker in any of its rule groups) and goals (cells added,
  moved and resized 0; nets_rerouted 18) among them. Setup +2.394 ns, hold +0.119 ns, power 114.88 mW, wire
  length 2,076,906 um; record 22 of 22.
* The uncaught mutants carry the same numbers and places as release-5's survivors (0, 1, 3, 10, 28 and 29 over
  all modules, 20 set aside). The base top's run proved mutant 0 (``deint_scheduler.sv:259``, the constant of
  ``step <= STEP_OPEN`` in the logic of ``started``) equivalent, which the testbench notes had traced as invisible
  at the ports: its property check (``mutants/proofs/spread0.log``, the command's own PDR run under a CPU limit of
  31 s) ended "Property proved" after 15.9 s. The changed top's run of the same check on the same mutant was still
  working at 23.9 s when the limit stopped it, so there mutant 0 stays a survivor. The base top's figure is
  therefore 25 of 30 (83.3%) and the changed top's 24 of 30 (80%), both under the bar of 26; release-5 had
  reported none proved equivalent. The verdict of this proof depends on the machine's speed, and it is recorded
  here as read, not as a gain of the testbench.
* Every project step passed, for the base top and again for the changed top on sign-off's views. The clock
  report, flat timing and sign-off power excerpts of both tops equal release-5's line for line (``make excerpts``
  from this run changed only the three sign-off excerpts), and the other steps give release-5's figures: scan shift through 2 chains of the partition and 12 of the top (1,298 bits
  each), the four-state reset on the RTL, the netlist and the routed netlist (115,497 samples), flat timing
  (changed top: func slow setup +1.146 ns, shift fast hold +0.124 ns), the clock report (core_clk latest sink
  4.290 ns, skew 0.246 ns over 12,134 sinks, gate spread 0.047 ns, SRAM offset 0.060 ns), the sign-off power runs
  (changed top idle over full load 10.22% at slow), the power estimate (10.43%) and the hand-off check of the
  changed top's views, 21 of 21.
* The pictures that the run wrote (the routed base top, the changed top with its spare groups, the change) are
  pixel for pixel those committed from release-5 (ImageMagick ``compare -metric AE``: 0 pixels differ after the
  same resizing), so the committed pictures stand for release 1.2.
* The density deck took 303 s on the partition, 1599 s (26.6 minutes) on the base top and 1557 s (26.0 minutes)
  on the changed top, one thread each, under the aim of 90 minutes.

Release 1.2 is commit 913b1f8, cut on this run. Its hand-off views are the changed top's with the base
partition's (``build/handoff`` of this run, 21 of 21 checked). It is not signed off: both tops stay open on their
mutant rows (tb/pending).
