rob-r01: choice of ROB_DEPTH
============================

The plan sets ROB_DEPTH after the first synthesis, within 16 to 64, to come nearest the planned 76,000 placed
cells. We synthesized the partition at three depths and ran the testbench at 16, 18 and 32 (commit 6666881).

.. list-table::
   :header-rows: 1

   * - ROB_DEPTH
     - partition cells (synthesis)
     - placed cells in all
     - workload latency
     - one-layer latency
     - idle-gap latency
   * - 16
     - 11,983
     - about 74,700 (scaled)
     - 805
     - 1,187
     - 800
   * - 18
     - -
     - about 75,900 (scaled)
     - 805
     - 1,187
     - 800
   * - 32
     - 14,049
     - about 84,300 (placed)
     - 805
     - 1,187
     - 800
   * - 64
     - 18,219
     - -
     - -
     - -
     - -

At ROB_DEPTH 32 the partition placed 16,318 instances and the top 19,084, about 84,300 in all. Each entry costs
about 150 placed cells over the four partitions, so depth 18 comes nearest 76,000. The latencies are equal at every
depth that was run, so we measured no latency cost of the smaller buffer. The workload run keeps both outputs ready,
and the held-layer run checks function only, so the cost under heavy back-pressure is not measured.

ROB_DEPTH is 18 from commit 6666881. be-r17 built the partition with it: 2,468 registers.
