ci-r01: the test command on a clean clone
=========================================

We cloned the repository at commit 4a5c18b into an empty folder and ran the CI entry, which runs ``make ci``. At
that commit CI did not yet run the coverage check. 15 steps passed and one failed::

   15 passed, 1 failed

The failing step was the top's early sign-off (early-top). The top's sign-off configuration names the partition's
timing models at the slow, typical and fast corners, and CI had not built the typical and fast ones. A working tree
that has run the whole flow holds them, so the gap showed only on a clean clone. Commit b693f1d makes the step
build the partition's views (``part-views``) before the early sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - signoff-part (lock, design, bench, mutants)
     - 439 s
   * - signoff-top (lock, design, bench, mutants)
     - 835 s
   * - flow through placement, partition
     - 18 s
   * - flow through placement, top
     - 103 s
   * - every other step
     - under 30 s each

The clean-clone run has not been repeated since the fix and since coverage was added to CI, so ci-r01 does not show
``make ci`` passing from a clean tree.
