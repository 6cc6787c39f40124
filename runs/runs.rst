Runs
====

One row for each run that decided something. Slack is the worst at the slow corner unless stated, hold the worst at the fast corner. Each run has its record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lane, DIFF_COLS 3 and 4
     - synthesis
     -
     -
     -
     -
     -
     - 695,636 and 747,737 um2
     - lane_sizing
   * - lane, first pass
     - placement
     - +0.196 ns
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - core 2,118.24 x 638.82 um, 55.7%
     - lane_place
   * - lane, back end
     - GDS
     - +0.128 ns (sign-off)
     - 0
     - +0.048 ns (sign-off)
     - 0
     - 0 router violations, 0 antenna
     - 324,498 um2 cells, 57.4%
     - lane_route
   * - top, four own chains
     - placement
     - +0.066 ns
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - die 2,867.04 x 2,744.28 um
     - top_place
   * - top, five own chains
     - global route
     - -0.55 ns placed, +0.040 ns at global route
     - 0 at global route
     - -0.034 ns at global route
     - 0
     - not run
     - die 2,867.04 x 2,744.28 um, 81%
     - top_place
   * - top, on the routed lane's views
     - global route
     - -0.56 ns placed, +0.114 ns at global route
     - 0 at global route
     - +0.036 ns slow, +0.043 ns fast, at global route
     - 0
     - not run
     - die 2,867.04 x 2,744.28 um
     - top_place
   * - own checks, placed netlists
     - simulation
     -
     -
     -
     -
     -
     -
     - checks_placed
   * - bench, RTL
     - simulation
     -
     -
     -
     -
     -
     -
     - bench
   * - lane, clean rebuild
     - GDS, SIGNOFF PASS
     - +0.128 ns (sign-off)
     - 0
     - +0.049 ns (sign-off)
     - 0
     - 0, LVS clean
     - 327,214 um2 cells, 57.6%
     - lane_signoff
   * - top, first pass to GDS
     - GDS, sign-off failed 5 groups
     - -0.010 ns (sign-off)
     - -0.010 ns
     - +0.052 ns (flow, fast)
     - 0
     - 4 off-grid tap pins, LVS clean
     - die 3,827.04 x 2,744.28 um
     - top_route
   * - top, second pass to GDS
     - GDS, SIGNOFF PASS
     - +0.464 ns (sign-off)
     - 0
     - +0.045 ns (sign-off)
     - 0
     - 0, LVS clean
     - die 3,826.56 x 2,744.28 um, 60.6%
     - top_route
   * - own checks, final netlists
     - simulation and sta
     - +0.470 ns (flat)
     - 0
     - +0.045 ns (flat)
     -
     -
     -
     - checks
   * - first release run, lane, ``make signoff`` at 8a206d7
     - GDS, SIGNOFF PASS and release PASS
     - +0.128 ns (sign-off)
     - 0
     - +0.049 ns (sign-off)
     - 0
     - 0, LVS clean
     - 327,214 um2 cells, 57.6%, unchanged
     - release
   * - first release run, top on the DR-13 fix
     - GDS, sign-off failed crossings, then SIGNOFF PASS on the same build
     - +0.175 ns (sign-off)
     - 0
     - +0.002 ns (sign-off)
     - 0
     - 0, LVS clean
     - die 3,828.00 x 2,744.28 um, 60.6%
     - release, reset_crossing
   * - release run, both levels, ``make signoff`` at 61994d5 from a clean clone
     - GDS, SIGNOFF PASS and release PASS at both levels, every own check passing
     - lane +0.128 ns, top +0.175 ns (sign-off)
     - 0
     - lane +0.049 ns, top +0.002 ns (sign-off)
     - 0
     - 0, LVS clean
     - layouts equal to the run at 8a206d7
     - release
   * - release 1.1 top, run A: trunks from measured power, logic band at 45%
     - global route, failed
     - -0.035 ns (clock tree)
     - -0.035 ns
     - +0.032 ns (clock tree)
     - 1,101 (GRT-0116)
     -
     - die 2,888.00 x 2,744.28 um
     - top_outline
   * - release 1.1 top, run B: logic band at 32%
     - global route, failed
     - +0.045 ns (clock tree)
     - 0
     - +0.040 ns (clock tree)
     - 9 (GRT-0116)
     -
     - die 2,988.80 x 2,744.28 um
     - top_outline
   * - release 1.1 top, run C1: channel rows over the west of the column only
     - GDS, sign-off failed slew at five record SRAM pins and the record check
     - +0.114 ns (sign-off)
     - 0
     - +0.060 ns (sign-off)
     - 0
     - 0, LVS clean
     - die 2,988.80 x 2,744.28 um (8.202 mm2), 77.6%
     - top_outline
   * - release run of 1.1, ``make signoff`` of ac87d3c from a clean clone, both levels
     - GDS and views, SIGNOFF PASS with ``--record`` and ``--release`` at both levels, every own check passed
     - +0.150 ns (sign-off)
     - 0
     - +0.060 ns (sign-off, every mode); clk_pix to clk_cfg +0.104 ns, back +0.127 ns
     - 0
     - 0, LVS clean
     - die 2,988.80 x 2,744.28 um (8.202 mm2), 77.6%; drops 0.435%, 0.200%, 0.429%
     - release_1_1, top_outline
   * - release 1.0's top rebuilt at commit 61994d5 on the release run of 1.1's partition build, for the before-and-after table
     - GDS; sign-off of ten checks without recording, whose goals check failed for want of the bench's figures, which it did not run
     - +0.175 ns (sign-off)
     - 0
     - +0.002 ns (sign-off)
     - 0
     - not run
     - die 3,828.00 x 2,744.28 um, figures equal to release 1.0's record
     - top_outline
   * - antenna trial: the top of commit c07f537 on a copy of release 1.1's partition build, in a scratch build
     - GDS; ``signoff run --only antenna`` passed; strict antenna check passed (two gates inside the partition at 219.8 and 205.6)
     - +0.480 ns (flow, func)
     - 0
     - +0.065 ns (flow, fast)
     - 0
     - 0 router violations; 1,004 antenna diodes
     - layout equal to the release run of 1.2 (DEF and netlist)
     - antenna_repair
   * - release run of 1.2, ``make signoff`` of c07f537 from a clean clone, both levels
     - GDS and views, SIGNOFF PASS with ``--record`` and ``--release`` at both levels, every own check passed, strict antenna check passed
     - +0.480 ns (sign-off)
     - 0
     - +0.065 ns (sign-off, every mode); clk_pix to clk_cfg +0.105 ns, back +0.129 ns
     - 0
     - 0, LVS clean
     - die 2,988.80 x 2,744.28 um (8.202 mm2), 77.6%; drops 0.435%, 0.200%, 0.429%
     - release_1_2, antenna_repair
   * - ``make signoff`` of d91dabb from a clean clone, the mended top (RTL of 807fc2d)
     - GDS and views; partition SIGNOFF PASS with ``--record`` and ``--release``; top SIGNOFF FAIL in clocks and electrical; every own check passed
     - +0.277 ns (sign-off)
     - 0
     - +0.063 ns (sign-off, every mode)
     - 0
     - 0, LVS clean
     - die 8.207 mm2, 77.7%; drop 0.435%
     - top_mended, top_faults
   * - top trial on the d91dabb run's synthesized netlist, far register moved beside its clock leaf (0e70c73), post-route rounds again with de1f3a6
     - GDS; top sign-off with ``--only slack,clocks,electrical,corners,parasitics,antenna,routing`` passed all seven (the first layout of 0e70c73 failed antenna at 228.72)
     - +0.416 ns (sign-off)
     - 0
     - +0.053 ns (sign-off)
     - 0
     - not run
     - layout equal to the release run of 1.3 (DEF and netlist)
     - release_1_3
   * - release run of 1.3, ``make signoff`` of de1f3a6 from a clean clone, both levels
     - GDS and views, SIGNOFF PASS with ``--record`` and ``--release`` at both levels, every own check passed, strict antenna check passed
     - +0.416 ns (sign-off)
     - 0
     - +0.053 ns (sign-off, every mode); clk_pix to clk_cfg +0.116 ns, back +0.122 ns
     - 0
     - 0, LVS clean
     - die 2,990.72 x 2,744.28 um (8.207 mm2), 77.6%; drops 0.435%, 0.184%, 0.420%
     - release_1_3, top_mended
   * - ``make signoff`` of ecf65c9 from a clean clone, the readies gated with ``rst_pix_n``
     - GDS and views; partition SIGNOFF PASS with ``--record`` and ``--release``; top SIGNOFF FAIL in electrical (place8018/X 617.2 fF against 600); flat timing -0.064 ns; every other own check passed
     - +0.466 ns (sign-off)
     - 0
     - +0.063 ns (sign-off, every mode)
     - 0
     - 0, LVS clean
     - die 8.209 mm2, 77.6%
     - release_1_4
   * - top trial on that run's routed database, post-route rounds of cd3113d (the third round first with, then without diodes beside the partitions' output gates)
     - with diodes: antenna 270.56 left, stopped; without: top sign-off with ``--only slack,clocks,electrical,corners,parasitics,antenna,routing`` passed all seven, flat timing passed (+0.331 ns)
     - +0.464 ns (sign-off)
     - 0
     - +0.061 ns (sign-off)
     - 0
     - not run
     - layout equal to the release run of 1.4 (DEF and netlist)
     - release_1_4
   * - release run of 1.4, ``make signoff`` of cd3113d from a clean clone, both levels
     - GDS and views, SIGNOFF PASS with ``--record`` and ``--release`` at both levels, every own check passed, strict antenna check passed
     - +0.464 ns (sign-off)
     - 0
     - +0.061 ns (sign-off, every mode); clk_pix to clk_cfg +0.115 ns, back +0.064 ns
     - 0
     - 0, LVS clean
     - die 2,991.20 x 2,744.28 um (8.209 mm2), 77.6%; drops 0.435%, 0.210%, 0.415%
     - release_1_4
   * - trial of the SRAM diodes and the 5 um TopMetal2 straps, both levels in the working checkout at the release's thread counts, partition hold repair still at 0.04 ns
     - GDS; strict antenna deck 0 gates in both GDS; kit's topmetal2 table clean; partition sign-off passed, top sign-off passed all but record; flat timing passed at +0.035 ns of hold
     - lane +0.173 ns, top +0.244 ns (sign-off)
     - 0
     - lane +0.034 ns, top +0.058 ns (sign-off)
     - 0
     - 0 with the extra rules, LVS clean
     - die 8.209 mm2, 77.6%
     - release_1_5
   * - partition post-route repair to 0.06 ns of hold, from that trial's routed partition in a separate build folder
     - final database
     - +0.154 ns (flow)
     - 0
     - +0.045 ns (flow)
     - 0
     - not run
     - as the trial
     - release_1_5
   * - release run of 1.5, ``make signoff`` of 66cb6f6 from a clean clone, both levels
     - GDS and views, SIGNOFF PASS with ``--record`` and ``--release`` at both levels, every own check passed, strict antenna deck 0 gates in both GDS
     - +0.268 ns (sign-off); lane +0.166 ns
     - 0
     - +0.065 ns (sign-off, every mode), lane +0.045 ns; clk_pix to clk_cfg +0.102 ns, back +0.130 ns
     - 0
     - 0 with the extra rules in ``--record``, LVS clean
     - die 2,991.20 x 2,744.28 um (8.209 mm2), 77.6%; drops 0.435%, 0.176%, 0.415%
     - release_1_5

The figures of the lane's back-end row come from sign-off timing on the final database after the post-route repair stage.

RTL freeze
----------

The RTL is frozen at commit b427cec, whose only change to the units since commit e5bc975 is the four-phase BIST handshake of DR-18, found by a bench run with tck stopped. The second top pass, its sign-off and the own checks on its final netlists call for no further RTL change. Coverage and mutants run in CI at both levels (``make test``), and any later RTL change needs a reason from a report, a review finding or a failing test.

The one RTL change since the freeze is the DR-13 fix of commit d6fcdfa, in ``hzd_regfile``, ``hzd_clock_reset`` and ``hzd_top``. Its reason is the partly written ``LANE_CTRL`` or table entry that a write meeting ``rst_cfg_n`` could leave, and its record is the run record of the configuration reset crossing.
