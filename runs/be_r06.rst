be-r06: top floorplan with the real partition view
==================================================

The first top floorplan with the abstract of be-r05 stopped::

   floorplan: the strip (502.0 um) is too low for the ping-pong buffers

The abstract is 3,228.48 by 1,353.24 um, against the 3,260 by 1,340 um estimate. With the width fixed by two
partitions and three 40 um channels, the 2:1 die is lower than planned, and the strip came out at 502.0 um. The
floorplan wanted 385.37 um of SRAM, a 20 um margin to the north partitions and 100 um of logic band below.

We cut the ping-pong margin from 20 to 15 um, which kept 101 um of logic band under the SRAMs, and the floorplan
passed. The die became 6,576.96 by 3,288.48 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition outline
     - 3,260 x 1,340 um (estimate)
     - 3,228.48 x 1,353.24 um
   * - strip
     - about 560 um (plan)
     - 502.0 um
   * - ping-pong margin
     - 20 um
     - 15 um
   * - logic band under the SRAMs
     - -
     - 101 um

The margin is a floorplan setting and has no timing effect of its own. The strip grew again to 532.24 um in
be-r17, when the partition became lower with ROB_DEPTH 18.
