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

Round 4: a bench of the partition's own, and every output of the top in every cycle
-----------------------------------------------------------------------------------

The top's traffic never puts more than one request in a bank queue, never starts a clear on a busy partition and
never reads the status outputs as values of their own, so the partition's survivors could not be answered from the
top. The partition now has its own testbench (the partition testbench notes), written from the partition contract
in the interface specification and checked against a partition-level reference built on the model. It is the
partition configuration's bench, so it counts at a release. so-part-tb (``--only design,bench,coverage,mutants``)::

   bench 12 of 12, lines 306 of 306, branches 135 of 135
   all: 27 of 30 caught (1 others proved equivalent); control: 18 of 20

The first version caught 26 and 17. Runs of the interleave codes long enough that every remainder of (95 - m)
mod 5 delivers a stored cell caught the delay address's shift bit, and longer runs caught the pointer cells that
a clear must reset. The three survivors need a queue of four together with a request in the address stage, a shift
that only blocked codes reach, or a cleared cell whose CSI class makes it demap like the zero cell.

At the top, the bench now checks every output in every cycle as the interface fixes it, and the interface was
settled first where it left a value open: soft data and start hold while valid is low and are 0 from a core reset to
the first transfer, ``tmcc_param`` is 0 from a core reset to the first pulse, and ``ctl_ack`` and ``ctl_rdata`` follow
the four-phase handshake to the edge, which a flop-level model of the handshake checks in every reg_clk cycle.
so-top-tb, on the RTL with the scheduler's local gate::

   all: 24 of 30 caught (0 others proved equivalent, 1 set aside); control: 16 of 20

The new catch is the lost reset of the core reset synchronizer's first stage: the core reset run releases the
reset so that a core side leaving reset one edge early shows on ``ctl_ack`` of a write that waits across it. The six
survivors are traced in the testbench notes. This was the fourth attempt at the top's bar, so the top's row stays
on the pending list with 24 of 30.

.. list-table::
   :header-rows: 1

   * - level
     - round 3
     - round 4
     - bar
   * - top, all
     - 23 of 30
     - 24 of 30 (so-top-tb)
     - 26 of 30
   * - top, control
     - 16 of 20
     - 16 of 20
     - 14 of 20
   * - partition, all
     - 24 of 30 (top's bench)
     - 27 of 30 (so-part-tb, own bench)
     - 26 of 30
   * - partition, control
     - 15 of 20
     - 18 of 20
     - 14 of 20

Each new check was seen to fail: sign-off's own command for the partition's mutant 30 ends in ``BENCH FAIL`` (clear
not finished), and scratch copies of both benches with one wrong expectation each (a late ``ctl_rdata``, untracked
data while valid is high, a wrong ``tmcc_param`` after reset, an early ``tmcc_valid``, one flipped soft bit) failed.
None of those copies was kept.
