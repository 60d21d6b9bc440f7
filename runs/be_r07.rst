be-r07: top placement with the real views
=========================================

With the real partition views the top placed with WNS -1.157 ns and TNS -1.555 ns. The worst path ran from
``u_part3/scan_out[0]`` to the top port ``scan_out[6]``. The scan ports are on the south edge, 1.4 mm below the
strip, and the port buffer could stand only at the strip's edge, because the channels had a hard placement blockage.

We made the channel blockages soft. The placer still keeps logic out of the channels, but port and repair buffers
may stand in them. After the clock tree the path met with +1.4 ns or better.

.. list-table::
   :header-rows: 1

   * - figure
     - be-r07
     - be-r08 (after the fix)
   * - WNS
     - -1.157
     - +1.103
   * - TNS
     - -1.555
     - 0
   * - scan_out path
     - -1.157
     - +1.4 or better
