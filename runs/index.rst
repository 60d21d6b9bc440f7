
   * - ci-r13
     - both
     - ``.ci/run`` on a clean clone with an empty home, 17 of 17 passed, 00:00 to 00:12; the later commit changes this record and the README only
     - -
     - -
     - -
     - -
     - -
     - -
     - 9df399a
     - -
