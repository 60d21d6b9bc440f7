Spare cells and the first ECO
=============================

spare-r01: how many groups a reach of 100 um takes
--------------------------------------------------

We measured on release-3's placed databases how many groups a hexagonal lattice needs when each logic cell is taken
by its nearest site and only sites that take a cell get a group. Logic cells are the synthesized cells, without the
buffers, ties and diodes that the layout adds (11,184 in the partition, 14,483 at the top).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pitch
     - partition groups
     - farthest cell
     - top groups
     - farthest cell
   * - 170 um
     - 58
     - 98.1 um
     - 90
     - 97.3 um
   * - 185 um
     - 37
     - 106.4 um
     - 66
     - 106.6 um
   * - 200 um
     - 33
     - 114.9 um
     - 72
     - 115.3 um
   * - 230 um
     - 33
     - 132.1 um
     - 59
     - 132.4 um

The partition's 240 bank output registers stand in one row along 3.2 mm of bank edge, so even a wide pitch keeps
about 33 groups there, and the top's logic runs along the 6.5 mm strip. A count of 1 to 2% of the standard cells
(12 to 24 groups in the partition) would leave cells about 200 um from a group. We took a pitch of 185 um and a
reach of 110 um.

be-r24: both levels with spare groups
-------------------------------------

The groups are inserted in the placement stage after the scan chains are stitched and after repair, and detailed
placement legalizes them. Three faults were found and fixed on the way:

* Detailed placement spread a group of 13 cells set side by side over 55 um, which put its centre up to 27 um from
  its site, and the farthest logic cell ended 113.6 um from a group. A group now stands in three rows of about
  20 um about its site.
* The flops' clock pins were left open, because the insertion tied only pins of the signal type. Sign-off's
  structure check reported 76 undriven clock pins and its constrained check 76 register clock pins with no clock.
  With the clock pins on the group's tie, both checks pass: sign-off takes a tied clock pin as constant. The timer's
  own check_setup still lists the tied pins as unclocked, so the CI flow check accepts exactly those pins whose net
  a tie cell of the same group drives.
* A net named like its tie cell (``spare_000_tie0``) made the netlist unreadable for sign-off's synthesis tool; the
  tie nets are now ``spare_NNN_lowK``.

Both levels were then built from the floorplan on with four threads, in this checkout's build folder, and
sign-off's logic checks ran on the partition (``--only structure,constrained,crossings,electrical,equiv``, all
PASS).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (flow, 6_final)
     - partition, release-3
     - partition, be-r24
     - top, release-3
     - top, be-r24
   * - spare groups, cells
     - -
     - 38, 494
     - -
     - 78, 1,014
   * - share of standard cells
     - -
     - 3.26%
     - -
     - 5.10%
   * - farthest logic cell
     - -
     - 107.6 um
     - -
     - 106.5 um
   * - design area um²
     - 2,236,827
     - 2,247,946
     - 18,198,313
     - 18,204,239
   * - setup WNS core_clk
     - +1.155
     - +1.169
     - +2.196
     - +2.612
   * - setup WNS eq_clk, reg_clk
     - -
     - -
     - +2.564, +5.061
     - +2.380, +7.650
   * - hold
     - -
     - -
     - +0.14
     - +0.13
   * - router DRC, antenna
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The top's synthesis reads the partition's timing model, so a new partition gives the top new cell names, and the
change list names the base as built here.

fill-timing-r05: be-r24 with its fill
-------------------------------------

``make fill-timing`` (three threads, 48 s) on be-r24 with its fill, tied to ground as in fill-timing-r04:

.. code-block:: text

   level       mode   corner           check   before   after  change
   deint_part  func   slow_1p08V_125C  setup    1.145   1.126  -0.019
   deint_part  func   fast_1p32V_m40C  hold     0.137   0.135  -0.002
   deint_top   func   slow_1p08V_125C  setup    2.317   2.109  -0.208  carrier_ready (eq_clk, output_setup)
   deint_top   func   fast_1p32V_m40C  hold     0.130   0.131  +0.001
   deint_top   shift  fast_1p32V_m40C  hold     0.106   0.105  -0.001

Every figure stays positive. The fill adds 8.55% of net capacitance in the partition and 9.10% at the top.

eco-r01: ERRORS bit 8 on the spares of be-r24's top
---------------------------------------------------

The ECO stage (``flow/common/eco.tcl``) ran on be-r24's routed top with the change list of
``flow/deint_top/eco.tcl``. It failed three times before the change passed equivalence:

* Both new flops were to join the clock leaf of ``errors_clear``, which drives 7 pins, and the stage stopped on the
  fan-out limit. Each flop now takes the leaf with the fewest loads among those driven from the same parent, with
  the loads that the change has added counted (leaves 11 and 12 of the ungated core_clk branch).
* The first search for a reset net took every cell on the parent net, and gave the new flops the output of a
  register (``override_a[0]``) as their reset. Equivalence reported both registers' resets as different. The
  search now follows only buffers of the leaf driver's kind, up to the reset tree's root and down again, and takes
  the nearest net with room.
* With the spare flops' own names, equivalence found no partner for them and reported ``read_data[8]``'s next
  state as different. Their output nets now carry the RTL's names, ``u_registers.locked_previous`` and
  ``u_registers.lock_lost``, and the next states were proved equal.

Group ``spare_010``, 10.1 um from ``errors_clear``, took the change: both flops, ``inv``, ``and2``, ``nor2``,
``or2`` and ``mux2``. The stage routed 17 nets again (sign-off counts 18 with the tie net that lost its last load),
with no router violation and no antenna violation, and no cell was added, moved or resized. The flow's slack did
not move (core_clk +2.612 ns, hold +0.13 ns), and the new paths keep 0.16 ns of hold or more at the flow's corners.

Sign-off on the changed top, partial runs with three or four threads:

.. code-block:: text

   PASS  equiv        6 of 6 items passed          (against the patched RTL's own synthesis)
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  frozen       4 of 4 items passed          (placement, base_layers, pins, outline)
   PASS  electrical   19 of 19 items passed
   PASS  constrained  19 of 19 items passed
         note: nets_rerouted = 18, with no bound

The goals check of that partial run could not judge the two locked goals, whose figures come from checks that it
left out. The whole run of the changed top had not been made when this record was written.
