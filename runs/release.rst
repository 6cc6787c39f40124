Release run
===========

The release run is one ``make signoff`` of commit 61994d5, from a fresh clone into an empty build folder (the uncommitted ``build`` link pointed at a new, empty folder), started at 23:48 UTC. It took both levels from RTL to GDS and their views (the lane at six threads, the top at eight), ran ``signoff run --record`` and ``signoff run --release`` at both levels with four jobs each, and ran every own script, the reset-crossing check, the clock measurement and ``make views``. No step was taken by hand in the clone, whose checkout stayed clean: both views listings give the commit as ``61994d5``, and ``--record`` left ``runs/signoff.csv`` unchanged. The design's RTL is that of commit d6fcdfa, the freeze at b427cec with the DR-13 fix. The run took 241 minutes. Every one of its 22 steps passed, yet the command ended ``make signoff: failed:`` with no step named, and exit status 1: its verdict searched the whole steps table for the text ``FAIL``, and found it in the last log line of ``top-check-bad``, the bad layout that must fail. The verdict now reads only each line's status, through ``scripts/signoff_verdict.sh``, which also fails a step that was started and left no line, and a line that it cannot read. ``make signoff-verdict``, in ``make test``, holds it to this run's table (``runs/release_steps.txt``, the run's ``build/signoff/steps/steps.txt`` copied unchanged), which passes, and to three tables that must fail: the first release run's (``runs/release_first_steps.txt``, copied the same way), this run's with its last line dropped, and this run's with a status misspelt. The old search fails on this run's table; the fixed one was not run as part of a whole ``make signoff``.

Steps
-----

Minutes are wall time. After the lane's layout, the top's layout ran beside the lane's sign-off, and the top's sign-off beside the own scripts, so a step's time includes the load of the steps beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``lane-final``, ``lane-views``
     - pass
     - 48.5, 0.7
   * - ``signoff-lane`` (``--record``)
     - SIGNOFF PASS, 29 checks
     - 29.2
   * - ``release-lane`` (``--release``)
     - SIGNOFF PASS, 30 checks
     - 14.6
   * - ``lane-check-final``
     - pass
     - 0.2
   * - ``top-final``, ``top-views``, ``top-taps``
     - pass; ``top-taps`` rewrote the ``[power]`` section with the same text
     - 68.2, 0.8, 0.1
   * - ``top-check``, ``top-check-bad``
     - pass, with the supply sources on the taps; the turned record bank fails
     - 0.2, 0.2
   * - ``reset-crossing``, ``reset-crossing-bad``
     - pass, 0 paths from the 47 registers that ``rst_cfg_n`` clears; the reversed fix fails
     - 0.1, 2.5
   * - ``checks``, ``check-bad``
     - pass: isolation, reset-x, scan shift (16 lane chains of 621, top chains 549, 549, 549, 547, 360), MBIST (FAIL 0x0000 over the TAP and AXI); every bad input fails
     - 5.3, 2.4
   * - ``clock-insertion``
     - pass
     - 0.9
   * - ``flat-timing``, ``flat-timing-bad``
     - pass, setup +0.248 ns (func, slow), hold +0.002 ns (func, fast)
     - 8.8, 1.0
   * - ``idle-power``, ``idle-power-bad``
     - pass, 5.61 mW against 132.55 mW, 4.2%; the bad input reads 38.2% and fails
     - 11.4, 11.8
   * - ``views``
     - pass, 13 lane and 14 top files, listed at 61994d5
     - 0.2
   * - ``signoff-top`` (``--record``)
     - SIGNOFF PASS, 30 checks
     - 78.5
   * - ``release-top`` (``--release``)
     - SIGNOFF PASS, 31 checks
     - 44.7

::

   SIGNOFF PASS hzd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (record)
   SIGNOFF PASS hzd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults           (release)
   SIGNOFF PASS hzd_top: 30 passed; not applicable: frozen, rebuilt, faults, record            (record)
   SIGNOFF PASS hzd_top: 31 passed; not applicable: frozen, rebuilt, faults                    (release)

Figures against the records
---------------------------

Every figure that the two recording runs wrote to ``runs/signoff.csv`` equals the committed one, byte for byte, and each release run held its level's figures within 2% of them. The layouts equal those of the first release run below, of commit 8a206d7 on the same RTL: the final DEF and netlist of each level are identical byte for byte, and ``strmcmp`` finds no difference between the GDS files of either level. The two top GDS files still differ in 3,000 bytes at the same length; which records hold those bytes was not read. The lane's Liberty views are identical too. So every figure of the first release run's tables below stands for this run as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup slack, sign-off, slow
     - +0.128 ns
     - +0.175 ns (``u_lane0/scan_out[2]`` to ``scan_out[2]``, func)
   * - hold slack, sign-off, fast
     - +0.049 ns
     - +0.002 ns (``u_record_buffer.level[8]`` to ``u_regfile.cfg_rdata[24]``, clk_pix to clk_cfg)
   * - power, workload, typical
     - 44.54 mW
     - 198.11 mW with the lanes
   * - static drop
     - VDD 0.05%, VSS 0.06%
     - VDD_AON 0.73% at ``wire9576`` (3,095.02, 1,119.37) um, VDD_LANE 0.37%, VSS 0.32%
   * - die
     - 2,138.40 x 661.50 um (1.415 mm2)
     - 3,828.00 x 2,744.28 um (10.505 mm2)
   * - coverage, lines and branches, with the extra bench
     - 100%, 98.63%
     - 99.74%, 98.29%
   * - coverage at a release, main bench alone
     - 98.97%, 97.26%
     - 99.48%, 98.04%
   * - mutants, all and control, with the extra bench
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - mutants at a release, main bench alone
     - 29 of 30, 19 of 20
     - 28 of 30, 17 of 20

The clock measurement now takes setup and hold between clk_pix and clk_cfg from the capture clock's path group, and recovery and removal from the asynchronous group (commit 61994d5). Its clk_pix to clk_cfg row reads setup 1.920 and 3.815 ns and hold 0.283 and 0.002 ns at the slow and fast corners, which agrees with flat timing's hold of 0.002 ns; the 0.780 and 0.332 ns that the first release run gave as hold are the removal slacks of the master table's clear.

The hold slack of +0.002 ns at the fast corner comes from the clock trees. The capture clock reaches ``u_regfile.cfg_rdata[24]`` at 1.838 ns, through the four delay cells that hold clk_cfg's registers at the partitions' insertion delay at the slow corner, while clk_pix reaches ``u_record_buffer.level[8]`` at 1.364 ns. The data path of 0.424 ns then meets the hold time of 0.102 ns and the uncertainty of 0.05 ns with 2 ps to spare. The post-route repair stage asks for 0.04 ns of hold margin, but its last round read 0.003 ns before repair, inserted 6 hold buffers at 7 endpoints and did not reach this one; the rerouting after it left 0.002 ns. The flow's own timing of the final database, in the two-corner session of the repair stages, reads the same 0.0023 ns.

Strict antenna deck
-------------------

The stricter copy of the kit's antenna deck (``signoff help closing``, ihp-sg13g2) ran on the top's GDS of this run in 24 minutes. It marks two gates, both in the partition's cell and so in each of the four lanes, under the cumulative rule of every layer from Metal3 up, against the limit of 200: one at (390.89, 482.9) um in the partition's coordinates with a ratio of 219.8 (80.0 on Metal2, 138.9 on Metal3), and one at (364.37, 474.5) um with 205.6 (203.8 on Metal3). Each is reported for two polygons of its gate. Both points lie inside the SRAM of line buffer 0, about 52 um above its pin row, where the B port's address and control pins are; which pin drives each gate was not traced. Sign-off's antenna check passes. The help holds that ratios up to 220 on this deck may stand. No diode was added, since that would change the signed-off layout. The earlier run of this deck, on a GDS from before the DR-13 fix, marked three gates at ratios from 200.1 to 219.8.

Not run or not checked
----------------------

The release run did not repeat ``make test``, which CI runs on every landing. The LVS netlist of ``make views`` was not run through LVS. The cause of the static drop on VDD_AON, 0.73% against 0.53% before the DR-13 fix, was not examined beyond its place: a repair buffer at (3,095.02, 1,119.37) um, midway between the east taps on the south and north straps.

First release run
=================

The first release run was one ``make signoff`` of commit 8a206d7, from a fresh clone into an empty build folder, started at 19:24 UTC. It took both levels from RTL to GDS and their views (the lane at six threads, the top at eight), ran ``signoff run --record`` and ``signoff run --release`` at both levels with four jobs each, and ran every own script, the reset-crossing check, the clock measurement and ``make views``. The design's RTL is that of commit d6fcdfa, the freeze at b427cec with the DR-13 fix. The run took 171 minutes and ended ``make signoff: failed: top-check signoff-top release-top``.

Two defects of the sign-off set-up, not of the design, caused the failures, and both are fixed:

- ``top-check`` found the supply sources of the sign-off configuration 1.44 um west of the taps that the grid stage drew. The DR-13 fix added 316 cells, the east region grew by 1.44 um (die 3,828.00 um wide) and the east taps moved with it. ``make top-taps`` now renews the ``[power]`` section from the grid stage's record, and ``make signoff`` runs it after the top's layout (commit 05f18fe).
- The top's sign-off failed crossings on the routed netlist, where ``rst_cfg_n`` reaches ``u_axi_live.meta`` and ``rst_pix_n`` reaches both flops of ``u_axi_live``, with no entry naming them. The entries had been dropped after a check that read the old layout (run record of the configuration reset crossing). They are restored (commit d6add28).

``release-top`` had started on the same configuration and was stopped by hand, so its FAIL is not a verdict. Two further hand steps were taken in the clone, and both are now part of the Makefile. During the partition's layout, ``scripts/make_signoff.sh`` was rewritten in place to run the top's release run after its recording sign-off run rather than beside it, because a release run holds the figures to ``runs/signoff.csv`` (commit 1302d46). Before the repeat below, the ``[power]`` section was renewed by the commands that ``make top-taps`` runs.

Steps of the first run
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``lane-final``, ``lane-views``
     - pass
     - 45.6, 0.9
   * - ``signoff-lane`` (``--record``)
     - SIGNOFF PASS, 29 checks
     - 24.9
   * - ``release-lane`` (``--release``)
     - SIGNOFF PASS, 30 checks
     - 13.0
   * - ``lane-check-final``
     - pass
     - 0.2
   * - ``top-final``, ``top-views``
     - pass
     - 57.4, 0.7
   * - ``top-check``
     - FAIL, supply sources 1.44 um off the taps
     - 0.1
   * - ``top-check-bad``
     - pass, the turned record bank fails
     - 0.2
   * - ``reset-crossing``, ``reset-crossing-bad``
     - pass, 0 paths on the fix and 378 on the reversed fix
     - 0.2, 2.3
   * - ``checks``, ``check-bad``
     - pass, and every bad input fails
     - 4.0, 2.2
   * - ``clock-insertion``
     - pass
     - 0.9
   * - ``flat-timing``, ``flat-timing-bad``
     - pass, setup +0.248 ns, hold +0.002 ns
     - 8.2, 1.0
   * - ``idle-power``, ``idle-power-bad``
     - pass, 5.61 mW against 132.55 mW, 4.2%
     - 9.0, 10.1
   * - ``views``
     - pass, 13 lane and 14 top files
     - 0.2
   * - ``signoff-top`` (``--record``)
     - SIGNOFF FAIL, crossings alone (29 passed)
     - 66.2
   * - ``release-top``
     - stopped by hand
     - 0.7

Repeat of the top's sign-off
----------------------------

With the crossing entries restored and the supply sources renewed, ``signoff run --record`` and ``signoff run --release`` of the top were made again, side by side, on the release run's build, which was not touched.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes from the report
   * - ``signoff run --release`` (``build/signoff/release_top``)
     - SIGNOFF PASS, 31 checks
     - crossings 10 of 10; the kit's extra DRC rules left out, as at every release over 10,000 cells; mutants counted with the main bench alone, 28 of 30 and 17 of 20; coverage 99.48% and 98.04%; record within 2% of ``runs/signoff.csv``
   * - ``signoff run --record`` (``build/signoff/hzd_top``)
     - SIGNOFF PASS, 30 checks
     - crossings 10 of 10; mutants 30 of 30 and 19 of 20 with the extra bench; coverage 99.74% and 98.29%; the same 15 figures as the failed run wrote to ``runs/signoff.csv``, byte for byte

::

   SIGNOFF PASS hzd_top: 31 passed; not applicable: frozen, rebuilt, faults            (release)
   SIGNOFF PASS hzd_top: 30 passed; not applicable: frozen, rebuilt, faults, record    (record)

At a release the survivors are ``pixel_hold[2]`` stuck at 1, ``access_read`` stuck at 0, the lane 2 collar's ``mismatch`` stuck at 0, ``started`` stuck at 0 in the wake term and the ``first_line`` condition, as the pending list says. The first four are caught by the extra bench, which does not count at a release. The static drop on VDD_AON is 0.73% at a buffer at (3,095.02, 1,119.37) um, against 0.53% before, and its cause was not examined.

Figures against the previous records
------------------------------------

The lane came out identical to its previous sign-off. Every figure in ``runs/signoff.csv`` is unchanged and the release run's record check held them within 2%. The top moved with the DR-13 fix.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Before, second pass at 68c094d on b427cec
     - Release run
   * - setup slack, sign-off
     - +0.464 ns
     - +0.175 ns (``u_lane0/scan_out[2]`` to ``scan_out[2]``, func, slow)
   * - hold slack, sign-off
     - +0.045 ns
     - +0.002 ns (func, fast)
   * - flat timing, setup and hold
     - +0.470 ns, +0.045 ns
     - +0.248 ns, +0.002 ns (``u_record_buffer.level[8]`` to ``u_regfile.cfg_rdata[24]``, clk_pix to clk_cfg)
   * - power, workload
     - 197.8 mW
     - 198.1 mW
   * - static drop, VDD_AON, VDD_LANE, VSS
     - 0.53%, 0.37%, 0.32%
     - 0.73%, 0.37%, 0.32%
   * - die
     - 3,826.56 x 2,744.28 um
     - 3,828.00 x 2,744.28 um (10.51 mm2, goal at most 10.555 mm2)
   * - cells, synthesized and own logic
     - 12,956 and 11,800
     - 13,272 and 12,113
   * - top chains
     - 549, 549, 549, 547, 359
     - 549, 549, 549, 547, 360
   * - idle power
     - 5.68 mW against 132.19 mW, 4.3%
     - 5.61 mW against 132.55 mW, 4.2%
   * - mutants, all and control, sign-off run
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20

The hold slack of +0.002 ns is on a clk_pix to clk_cfg path into the read data register, at the fast corner. It is positive in sign-off and in flat timing, but leaves no margin for a skew between the two clock pins beyond the 0.05 ns hold uncertainty. The setup slack fell because the scan output of lane 0 reaches the south edge through a longer route, against the 3.0 ns budget that ``scan_out`` has outside shift.

Not run or not checked
----------------------

The release run did not repeat ``make test``, which CI runs. The stricter antenna deck was not run on the new top GDS. The LVS netlist of ``make views`` was not run through LVS. The listing of each views folder gives the commit as ``8a206d7-dirty``, because the hand steps above had changed the clone.
