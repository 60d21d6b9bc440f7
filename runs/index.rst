
   * - so-eco-r02
     - top
     - equiv, frozen, structure PASS and electrical FAIL (four slew misses of be-r25) on eco-r02; dropped with be-r25
     - -
     - -
     - -
     - -
     - -
     - -
     - 79cb1b4
     - ``spares_eco.rst``
   * - wells-r01
     - top
     - the kit's well rules on eco-r02's GDS; stopped when be-r25 was dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - 79cb1b4
     - ``spares_eco.rst``
