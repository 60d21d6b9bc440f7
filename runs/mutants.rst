mut-top-r01, mut-top-r02: mutants through the top's testbench
=============================================================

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

Both levels stay open on the "all" draw. The next step is directed tests for the survivors, above all the
partition's, where a test can aim at the interleave codes and the sweep directly.
