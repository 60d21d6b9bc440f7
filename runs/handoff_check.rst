handoff-r01: stages that ran again after sign-off, and the hand-off check
=========================================================================

In the last release check the partition's final stage and its three timing models were written again in
scan-shift-top, reset-x-netlist, reset-x-final and handoff, after both sign-off runs had read them. Make gave no
reason::

   update target 'build/deint_part/6_final.spef' due to: unknown reasons

We replayed the steps of ``make signoff`` in a scratch build folder (``BUILD=/var/cache/brocken-build/h6``) with
GNU make 4.4.1. Synthesis, the router, the simulator and the GDS merge were replaced by stand-in commands (through
``SYNTH=``, ``PNR=``, ``SIM=`` and the search path) that write each step's outputs with fixed content and log the
call, so every stage that make started shows in the log. A dry run cannot show this fault. Under ``make -n`` the
.sum recipes do not run, so make takes every .sum for new, and ``make -n part-views`` lists all ten of the
partition's layout steps, before the fix and after.

Cause
-----

The .sum files were named only by pattern rules. GNU make 4.4 marks such a file as intermediate when a second
pattern rule reaches it and it already has an entry in make's file table. For an intermediate prerequisite make
does not compare the file's own time with the target. It checks the file's own prerequisites instead, and FORCE,
which never exists, always counts as newer. The first target of a stage that a run reached (here the .odb) was
judged correctly. When the Liberty rule then reached 6_final.spef, 6_final.sum counted as intermediate and the
stage ran again with nothing newer to name. ``--debug=v`` on scan-shift-top::

   Prerequisite '$(BUILD)/deint_part/6_final.sum' is older than target '$(BUILD)/deint_part/6_final.spef'.
   Must remake target '$(BUILD)/deint_part/6_final.spef'.

scan-shift-part asks only for the partition's .odb, and reset-x for no layout file, so neither was affected.
``.NOTINTERMEDIATE`` does not help, because make sets the flag during the pattern search whatever that target says
(tried on a small makefile of the same form).

Fix
---

Each level's .sum files are now targets of static pattern rules (``stage_sums`` in the Makefile), so make counts
them as mentioned files and compares their own times. The stage rules and their outputs are otherwise unchanged.
The same replay on a fresh scratch folder, layout step first (``part-views top-final``, run a second time):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - step
     - before
     - after
   * - layout, again
     - final stage of both levels, three timing models, both GDS
     - nothing
   * - scan-shift-part
     - nothing
     - nothing
   * - scan-shift-top
     - partition final, abstract, slow and fast models
     - nothing
   * - reset-x-netlist
     - partition final, abstract, slow model
     - nothing
   * - reset-x-final
     - partition final, abstract, slow and fast models
     - nothing
   * - handoff
     - final stage of both levels, three timing models, both GDS
     - nothing

After the fix, new content in ``5_2_route.odb`` still ran the partition's final stage once and each of its four
views once, and a touch of the same file ran nothing.

Hand-off check
--------------

``make handoff`` no longer asks for any layout target. It takes the files as they are and first runs
``scripts/handoff_check.py``, which holds each gathered file to a sign-off report. Sign-off names the files of the
build folder ``build/...`` in its ``inputs``, and the check looks each file up under that name. Every gathered GDS is
now ``$(HANDOFF_GDS)``, which is ``6_filled.gds`` for both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gathered file
     - held to
   * - GDS of each level
     - the level's own report (and any other report that lists it) by sha256, and not written after that report
   * - partition abstract and timing models
     - the top's report by sha256, and not written after it
   * - constraints of both modes
     - the level's report by sha256 only, since a checkout gives sources new times
   * - routed netlist (6_final.v)
     - sign-off does not read it. The level's 6_final.def must match the report and not be newer, and the netlist
       must be no older than that DEF (the final stage writes it right after the DEF) and not newer than the report
   * - parasitics
     - written by sign-off. The report's parasitics result for that corner must be "pass", and the SPEF not newer
       than the report

A failed check removes the earlier hand-off folder and writes none. For the runs below the scratch folder held
copies (``cp -a``) of the current views, DEFs, netlists, GDS files (copied as 6_filled.gds) and sign-off
parasitics, with stand-in reports made from the real ones, whose build-file sums were taken from the copies and
whose GDS entries were renamed to 6_filled.gds. The two sign-off power reports were placeholders. With every file
untouched, the check and ``make handoff`` passed::

   ok    $(BUILD)/deint_part/deint_part_slow.lib  as read by sign-off of deint_top
   ok    $(BUILD)/deint_part/6_final.v  written with the DEF that sign-off of deint_part read
   handoff check: 21 of 21 passed

With a line appended to the slow model and the typical model touched::

   FAIL  $(BUILD)/deint_part/deint_part_slow.lib  not the file that sign-off of deint_top read (sha256 differs)
   FAIL  $(BUILD)/deint_part/deint_part_typ.lib  written again after sign-off of deint_top
   ok    $(BUILD)/deint_part/deint_part_fast.lib  as read by sign-off of deint_top
   handoff check: 19 of 21 passed

A netlist dated ten minutes before its DEF and a SPEF appended to after sign-off failed the same way (``older than
the DEF that sign-off of deint_part read``, ``written again after sign-off of deint_top``), and so did a missing
report (every file of that level failed). Against the real reports, the copies of the current files in build/
fail: their layouts and views were written after both sign-off runs (19:08 to 20:14), and neither report lists a
6_filled.gds. That check gave 10 of 20 passed, the constraints and the parasitics.

Not checked
-----------

No sign-off run, layout step or GDS merge was run with the real tools. The sign-off configurations still name
6_final.gds, and the fill rule for 6_filled.gds is not in the Makefile yet. The layout step of ``make signoff`` now
asks for ``$(HANDOFF_GDS)`` of both levels, so it needs that rule. A new stage that keeps a .sum file must add it
through ``stage_sums`` as well.
