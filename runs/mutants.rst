mut-top-r01 to mut-r03: mutants through the top's testbench
============================================================

Sign-off draws 30 mutants over all modules (26 must be caught) and 20 more in control logic (14 must be caught).

mut-top-r01 (commit fd3ee40, 732 s)::

   fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)

Control passed with 14 of 20. The survivors included an unreset ``symbol_abort`` in the scheduler, a pending-queue
push in the core link, the TMCC majority adder and the merge's load condition. The bench was extended with reset,
TMCC-lane and ready-after-valid stimulus.

mut-top-r02 (bench of commit c0367d4, 468 s)::

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught

The seven survivors change nothing at the ports under any traffic that the bench can make. The distributor's
per-partition queue is never written while ``cell_ready`` stays high, a push into a full pending queue cannot
coincide with a pop, the arbiter's reordering is undone by the reorder buffer, a skipped settle step only shortens a
delay, and three lost resets are overwritten by the clear after reset.

The partition's own draw ran in signoff-part-1: 23 of 30 caught, with the survivors in the delay-address tables
(interleave codes that the runs do not use), the bank queue counters and the clearing sweep. Control passed with
14 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - mut-top-r01
     - mut-top-r02
     - signoff-part-1
     - bar
   * - all
     - 21 of 30 (70%)
     - 23 of 30 (76.7%)
     - 23 of 30 (76.7%)
     - 85%
   * - control
     - 14 of 20 (70%)
     - 16 of 20 (80%)
     - 14 of 20 (70%)
     - 70%

Both levels stayed open on the "all" draw after these runs, and the partition's survivors were answered with
directed tests first.

Rounds 2 and 3
--------------

We count the testbench changes as rounds: round 1 is the bench of fd3ee40 (mut-top-r01, and the partition in
signoff-part-1), round 2 the bench of c0367d4 (mut-top-r02 and mut-part-r02), round 3 the bench of 9f562be
(mut-r03, repeated for the partition in signoff-part-2).

mut-part-r02 caught 23 of 30 at the partition. Its report is no longer in the build area. Round 3 added every
interleave shift in modes 1 and 2, I = 16, a clear with the pointers in mid-word and ``carrier_ready`` held low
through a core reset's clear. The delay-address survivor that
traffic can reach (remainder 4 at shift 4) is now caught by 70 mode 1 symbols at I = 16::

   mut-r03, deint_top:  fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   mut-r03, deint_part: fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level and draw
     - round 1
     - round 2
     - round 3
     - bar
   * - top, all
     - 21 of 30 (mut-top-r01)
     - 23 of 30 (mut-top-r02)
     - 23 of 30 (mut-r03, 617 s)
     - 26 of 30
   * - top, control
     - 14 of 20
     - 16 of 20
     - 16 of 20
     - 14 of 20
   * - partition, all
     - 23 of 30 (signoff-part-1)
     - 23 of 30 (mut-part-r02)
     - 24 of 30 (mut-r03, 317 s; signoff-part-2)
     - 26 of 30
   * - partition, control
     - 14 of 20
     - not kept
     - 15 of 20
     - 14 of 20

The seven survivors at the top are the same in rounds 2 and 3. The six left at the partition sit in the bank-queue
counters, the clearing sweep, a shift that only blocked codes reach, and the busy term. We traced each survivor at
both levels through the RTL, and the testbench notes give the reason, under "Mutants that no port shows", why no
port can show it under legal traffic. Both levels stay on the pending list. Reaching the bar needs simpler RTL in
those places or mutants set aside with a written reason, not more stimulus.
