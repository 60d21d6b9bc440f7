Testbench checks for ERRORS[8]
==============================

Release 1.2 adds bit 8, TMCC lock lost, to ERRORS. We check it in three of the existing runs (registers,
reset_core and tmcc), so the top-level bench keeps its twelve runs. The bench's register model now expects bit 8
from the decoder model's lock flag, and every read of ERRORS in every run compares all 16 bits with that model.

Each new check was run once on the release 1.1 RTL, which has no bit 8, and once on the release 1.2 RTL. A check
that expects bit 8 to be 0 cannot fail on release 1.1. We showed those failing on a bad input instead, listed
under Bad inputs below.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 28 24 22

   * - check
     - run
     - what is driven
     - what is expected
     - release 1.1 RTL
   * - set by a tag gap
     - registers
     - The decoder locks on a sync word in mode 1, then two symbols follow a tag gap each.
     - ERRORS reads 0x0000 in lock and 0x0102 after the gaps. A gap after a later clear gives 0x0101.
     - Failed, read 0x0002 and 0x0001.
   * - set by two sync-word mismatches
     - tmcc
     - Frames 4 and 5 carry bad sync words.
     - 0x0000 after the first bad sync word, 0x0100 after the second.
     - Failed on the second (read 0x0000). The first failed on bad input B1.
   * - set by a change of mode or of reception
     - reset_core
     - The decoder locks in mode 1, then mode 2 is written, and later three-segment reception.
     - 0x0100 once TMCC_STATUS reads unlocked.
     - Failed both times (read 0x0000).
   * - set by an eq reset
     - tmcc
     - An eq reset while locked, at the end of the run.
     - 0x0100 once the link is up and TMCC_STATUS reads unlocked.
     - Failed (read 0x0000).
   * - hold
     - registers, tmcc
     - With bit 8 set, repeated reads, a new lock, three more symbols, and in tmcc the reacquisition, the
       frame 7 traffic and an eq reset.
     - The value read when the bit was set (0x0102 or 0x0100), at each step.
     - Failed at every step.
   * - writes to other registers
     - registers
     - With bit 8 set, writes to CONTROL, OVERRIDE_A, OVERRIDE_B, OVERRIDE_FLAGS, every read-only register and
       the ten unmapped addresses, 0x4E among them.
     - ERRORS still 0x0102.
     - Failed. Also failed on bad input B6.
   * - clear by a write
     - registers, tmcc
     - Writes of 0x1234 and 0xFFFF to ERRORS with bit 8 and the gap count set.
     - 0x0000.
     - Passed, since the bit is never set. Failed on bad input B2.
   * - set in the cycle after the fall
     - registers
     - Reads of ERRORS on the first core_clk edge at which TMCC_STATUS reads unlocked after an order error, and
       one edge later.
     - 0x0000, then 0x0100.
     - The second failed (read 0x0000). The first failed with scratch expectation S1.
   * - meeting with the clearing write
     - registers
     - Writes to ERRORS two edges before, one edge before and on the first read of bit 8, and writes to ERRORS
       two edges and one edge before the first read of a tag gap.
     - Bit 8 kept where the tag-gap count was kept, and cleared by the write on its first read.
     - Failed, writes kept a lock loss 00 where they kept a tag gap 10.
   * - core reset in traffic
     - reset_core
     - Two core resets in traffic, each with bit 8 set before it.
     - 0x0000 after the first reset, and from a read raised at the release of the second.
     - Passed. Both failed on bad input B3.
   * - first read after each reset
     - reset_core, tmcc, registers
     - A read of ERRORS raised at the release of ``core_rst_n``, ``eq_rst_n`` and ``reg_rst_n``.
     - 0x0000 after the core reset, 0x0100 after the first eq reset (bit 8 held), and 0x0102 after the reg
       reset. After the last eq reset the read must agree with the lock flag in TMCC_STATUS.
     - Failed after the eq and reg resets. The core reset read passed and failed on bad input B3.
   * - reset value
     - registers
     - The existing read of ERRORS after start-up, which compares all 16 bits.
     - 0x0000.
     - Passed. Failed with scratch expectation S10.
   * - ERRORS against the model
     - every run
     - The existing counter reads after each phase.
     - Bit 8 from the decoder model and the tag-gap count.
     - Failed in registers and tmcc.
   * - majority vote one above its threshold
     - tmcc
     - Frame 1 carries eight bit errors, seven of them on checks of code position 2, whose vote counts 10.
     - Frame 1 decodes clean, and the set is applied after frames 0 and 1.
     - Not run. Failed on the release 1.2 RTL with code position 2's count of checks 12 to 15 losing its 2 bit.

The meeting trials need some checks of their own. Each failed once on the input given here.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - seen to fail on
   * - an access performed on another core_clk edge than planned
     - scratch expectation S4
   * - no eq_clk edge found for a planned trigger
     - scratch expectation S6
   * - no read up to 32 edges after the trigger shows its effect
     - scratch expectation S5
   * - ERRORS bits other than the one under test after a meeting write
     - scratch expectations S2 and S3
   * - no write meets a tag-gap increment at all
     - bad input B4
   * - a write on the first read of bit 8 leaves it set
     - scratch expectation S9
   * - the decoder model does not lock, or keeps lock where it should drop it
     - scratch expectations S7 and S8
   * - TMCC_STATUS does not follow the decoder model within 50 us
     - bad input B5

How the meeting cycle is reached
--------------------------------

The cycle can be aimed at from the ports. The trigger (an order error in lock, or the last carrier of a symbol
after a tag gap) is held back until an eq_clk edge that lies 2 to 6 ns before a core_clk edge. The register
request is raised on the reg_clk edge that makes core perform it a chosen number of core_clk edges after that one,
and the bench's handshake model confirms the edge of each access. With the trigger placed this way, its effect
reached the registers on the same core_clk edge in every trial. A trigger 8.5 ns or more before a core_clk edge
was seen to cross one edge earlier.

Reads of TMCC_STATUS find the first edge that shows the lock loss, by halving the range from 1 to 32 edges. On
release 1.2 that is edge 10 after the order error, and ERRORS shows bit 8 from edge 11. The same search over
ERRORS finds a tag gap from edge 11 after the symbol's last carrier.

Which write belongs to the cycle of the fall is not visible at the ports, so we take the tag-gap count as the
reference, as the interface specification does in section Meeting requests. A write two edges before the first
read of a tag gap kept the count at 1, and a write one edge before cleared it. Writes at the same distances from
the first read of bit 8 gave the same results on release 1.2, and a write on that read cleared it.

Observations
------------

* A write performed on the edge at which TMCC_STATUS first reads unlocked clears bit 8, and that loss of lock is
  never readable in ERRORS. The tag-gap count has the same one-edge window today, because a write's clear reaches
  the count one core_clk cycle after the access edge. If the cycle of a write is read as the one that ends on
  its access edge, release 1.2 does not keep the bit in the meeting case, and the meeting check would have to
  expect kept, kept, cleared. We would like the team to settle which reading the specification means.
* During an eq reset, TMCC_STATUS drops to 0 at once when eq's report toggle was high, and keeps the old report
  until the link is up otherwise. In the tmcc run the first eq reset kept it and the last one dropped it, and
  ERRORS[8] followed TMCC_STATUS both times. This is release 1.1 behaviour of the link, not part of the change.
  The bench therefore checks agreement with TMCC_STATUS after that reset, not a fixed value.
* The release 1.1 bench fails on the release 1.2 RTL in the tmcc run. ERRORS reads 0x0100 at the counter reads
  that end the run's two parts, after the lock losses of frame 5 and of the eq reset, where its model expects
  0x0000. Its other eleven runs pass.

Bad inputs
----------

B1 to B6 are copies of the release 1.2 RTL with one change at the register block's ports in the top level. S1 to
S10 are copies of the bench with one wrong expectation or one disturbed step each.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - input
     - change
   * - B1
     - The register block sees the lock flag as locked and not held, so a failed frame counts as a loss.
   * - B2
     - Writes to ERRORS reach the register block as reads.
   * - B3
     - The register block is not reset after the first core reset release.
   * - B4
     - The clear of the tag-gap count is delayed by one core_clk cycle.
   * - B5
     - The register block sees the lock flag inverted.
   * - B6
     - A write to 0x4E reaches the register block as a write to ERRORS.
   * - S1
     - ERRORS on the first unlocked edge expected as 0x0100.
   * - S2, S3
     - The gap count after a lock-loss write expected as 1, and bit 8 after a tag-gap write expected as 1.
   * - S4
     - The trigger's core_clk edge counted one edge late.
   * - S5
     - The search never accepts a read as unlocked.
   * - S6
     - The trigger window made empty.
   * - S7
     - 16 symbols sent for lock instead of 17.
   * - S8
     - The configuration change that should drop lock left out.
   * - S9
     - The write on the first read of bit 8 replaced by a read.
   * - S10
     - The reset value of ERRORS expected as 0x0100.

Run times
---------

The twelve runs of the patched bench on the release 1.2 RTL, built with Verilator as the sign-off bench check
builds it, and run one after another on a machine shared with a release run. All passed, with ``BENCH PASS`` as the last bench line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - first pass (s)
     - second pass (s)
   * - workload
     - 0.31
     - 0.54
   * - one_layer
     - 0.24
     - 0.37
   * - modes
     - 0.81
     - 1.21
   * - hold_a
     - 0.85
     - 1.20
   * - idle_gap
     - 0.21
     - 0.36
   * - reset_core
     - 0.63
     - 0.49
   * - reset_eq
     - 0.44
     - 0.53
   * - reset_reg
     - 0.18
     - 0.21
   * - tmcc
     - 6.05
     - 9.19
   * - params
     - 1.49
     - 2.23
   * - registers
     - 0.81
     - 1.03
   * - long
     - 3.45
     - 3.73
   * - total
     - 15.5
     - 21.1

The release 1.1 bench took 18.3 s on the same RTL and machine between these two passes. The new checks add 637 us of
simulated time to the registers run, 204 us to reset_core and 29 us to tmcc.

Not checked
-----------

* A write meeting a lock loss that comes from a tag gap, a sync-word mismatch, a change of mode or an eq reset.
  The meetings are aimed at with order errors alone.
* ERRORS saturating at 255 with bit 8 set, for the reason the testbench notes give for the count.
* The sign-off mutant and coverage checks were not run on the new bench.
