Lane sign-off
=============

``signoff run signoff/hzd_lane.toml --record`` on the lane rebuilt from a clean build folder (``make lane-final lane-views``, six threads, 47 minutes from synthesis to the views), at commit 1a176a0. The verdict was SIGNOFF PASS, with 28 checks passed and none failed. The run took 26 minutes at four jobs and recorded its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.128 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.049 ns (func and bist, fast)
   * - clock latency and skew, slow corner
     - 2.451 ns mean, 0.569 ns skew, 73 ps clock pin slew
   * - registers on port paths
     - within 0.286 ns of the mean latency
   * - workload power, typical corner
     - 44.54 mW, of which 22.31 mW in the three line buffers and 8.91 mW in the clock tree
   * - static IR drop
     - 0.70 mV, 0.059% (limit 0.6%)
   * - cells, area
     - 20,678 placed cells, 327,214 um2 of cells, 57.6% utilization
   * - router and DRC violations
     - 0 and 0, LVS clean
   * - coverage, mutants
     - 98.97% lines, 97.26% branches, 96.7% of mutants killed (95% of control mutants)

After the BIST handshake change of DR-18 (commit b427cec), which touches only the top's units and the bench, the same run was made again on the unchanged lane layout. It gave SIGNOFF PASS with the same figures, and this is the run that the top's sign-off reads.

The measured workload power is 44.5 mW, against the 80 mW that the specification assumed when it sized the top's trunks, so the trunks drawn at the specified widths carry about 55% of the current they were sized for.

The flow's own slack figures after the clock tree, global route and post-route repair stages equal those in the earlier record of this lane (``lane_route``), and sign-off's slack equals the earlier run's, so the flow repeats at six threads.
