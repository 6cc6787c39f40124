Release run of 1.4
==================

Release 1.4 is release 1.3 with one fault of the top's AXI4-Lite port mended at its cause, and the top laid out again with two fixes to the post-route repair that the new layout needed. The partition's RTL, constraints and flow did not change, and its final DEF and netlist in both runs below are the same byte for byte.

The fault and its test
----------------------

Release 1.3 kept a transfer in flight through ``rst_pix_n`` by clearing the port's handshake registers only while both resets are asserted. Its readies, ``cfg_arready``, ``cfg_awready`` and ``cfg_wready``, were gated only by ``rst_port_n``, which follows ``rst_cfg_n``, and ``ar_ready`` and ``aw_ready`` were cleared only by ``rst_handshake_n`` or ``axi_live``. A read or write whose ready had risen before ``rst_pix_n`` fell was therefore accepted at the next clk_cfg edge with ``rst_pix_n`` asserted. The read was answered with the register's reset value, and the write was answered OKAY while ``IRQ_ENABLE`` was held in reset, so it was lost. This breaks the rule of the specification, section Resets: no port accepts a transfer while the logic behind it is in reset.

The mend (commit ecf65c9) gates the three readies in ``hzd_regfile`` with ``pix_live``, which ``rst_pix_n`` clears asynchronously and ``rst_cfg_n`` does not, and sets ``r_valid`` and ``b_valid`` only at an edge where ``pix_live`` is 1. A request whose ready had already risen is refused at its edge, and the master, which holds it, has it taken after the reset. A transfer accepted before the fall is answered as before. ``make reset-crossing`` passes as before, with no path from the 49 registers that ``rst_cfg_n`` clears (DR-13).

Test: run ``port_ready`` of the extra bench ``hzd_fault_tb`` (``make faults``, and the top's ``[[extra_bench]]``) presents a read of ``IRQ_ENABLE``, then a write of 3 to it, 48 times in all, with ``cfg_rready`` and ``cfg_bready`` at 1, and drops ``rst_pix_n`` for 20 clk_pix cycles at 0 to 23 thirds of a clk_pix period after the presentation, from before the ready rises to past the handshake. It fails an acceptance at a clk_cfg edge with ``rst_pix_n`` at 0, a ready at 1 10 ps after the fall or at a clk_pix fall while ``rst_pix_n`` is low, a count of accepted or answered transfers other than one, a response other than OKAY, and read data or a later ``IRQ_ENABLE`` value other than that of the side of the reset on which the request was accepted. The checks of acceptance inside the reset and of the readies also run in ``port_reset``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``port_ready``
   * - release 1.3 (``hzd_regfile`` of 230cb19, with the new bench, in a scratch clone)
     - BENCH FAIL, 56 errors: the reads and writes with the fall at 11 to 16 thirds, 12 of 48, whose ready was up when ``rst_pix_n`` fell, were accepted 9 or 10 clk_cfg cycles before its release
   * - ecf65c9
     - BENCH PASS: the 34 falls before the handshake are each taken 3 clk_cfg cycles after the release, and the 14 after it are answered with the value from before the reset

``port_reset``, ``bist_reset``, ``lane_lag`` and ``cfg_copy`` pass on ecf65c9, and ``make test`` passed on it.

First layout, ecf65c9
---------------------

One ``make signoff`` of ecf65c9 from a fresh clone into an empty build folder, started 10:46 UTC, took 73 minutes and failed 3 of its 24 steps::

    flat-timing          FAIL     207 s  make[1]: *** [mk/flat.mk:22: flat-timing] Error 1
    signoff-top          FAIL    1024 s  make[1]: *** [mk/signoff.mk:39: signoff-top] Error 1
    release-top          FAIL     758 s  make[1]: *** [mk/signoff.mk:45: release-top] Error 1
    make signoff: failed: flat-timing signoff-top release-top

The partition signed off (SIGNOFF PASS, 29 and 30 checks). The top's sign-off failed electrical alone, in every mode at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place8018/X 617.2 fF (at most 600), place8015/X 615.6 fF (at most 600)

and flat timing failed by -0.064 ns at the slow corner in func, func_iso and bist, from ``u_mbist.mbist_data`` into ``u_lane1/g_stream[2].u_line_buffer.u_collar.expected_pipe[0]``. Its top had setup +0.466 ns and hold +0.063 ns in sign-off. Both causes were traced on that run's databases:

- ``place8018`` and ``place8015`` are ``sg13g2_buf_2`` placement buffers driving ``tbl_addr[1]`` and ``tbl_data[10]`` to the four partitions. The second post-route round had sized their neighbour ``place8017`` up; legalization shifted ``place8018``, and the router took its net afresh, from 0.450 to 0.571 pF of wire in the flow's slow extraction (0.509 pF in sign-off's). No round judged the net after that.
- The partition's Liberty view gives each input a scalar setup time, taken with a ``sg13g2_buf_4`` at the pin. ``u_lane1/mbist_data`` was driven by the ``sg13g2_buf_1`` ``place7919`` at a slew of 1.02 ns, and the top's timing on the view gave it 0.518 ns of setup slack against -0.064 ns flat. Of the 264 partition inputs, 199 had a slew over 0.3 ns at the slow corner, and this was the only one whose setup slack was less than its slew.

Fixes (commit cd3113d):

- Each post-route round sizes up the standard-cell driver of a partition input whose setup slack is less than its slew, or gives it a buffer if it cannot go a size up.
- A third post-route round follows the two, and adds no diodes beside the partitions' output gates (``ECO_DIODES=0``).

They were tried on the ecf65c9 run's routed database (``5_2_route``) in a separate build folder at eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Three rounds, each as the first two
     - the third round sized ``place8006`` (0.6135 pF) and ``place8049``, added 214 diodes beside the partitions' output gates and rerouted 403 nets, and its antenna repair, also at the rule's own ratio, left ``u_clamp1.res_line[11]`` at 270.56 against 200 on Metal2 at ``hold9163/A``; stopped there
   * - The third round without those diodes (commit cd3113d)
     - the round rerouted 28 nets and left no antenna violation; the first round had sized ``place7919`` to ``sg13g2_buf_2`` and the second nothing more at that pin. ``signoff run --only slack,clocks,electrical,corners,parasitics,antenna,routing`` passed all seven (setup +0.464 ns, hold +0.061 ns), and ``make flat-timing`` passed, with setup +0.331 ns on the same path

The release run's top equals that trial's layout, DEF and netlist byte for byte.

Release run
-----------

The release run of 1.4 is one ``make signoff`` of commit cd3113d, from a fresh clone into an empty build folder (the uncommitted ``build`` link pointed at a new, empty folder under ``/var/cache``), started at 13:17 UTC. It took both levels from RTL to GDS and their views, the lane at six threads and the top at eight, ran ``signoff run --record`` and ``signoff run --release`` at both levels with four jobs each, and ran every own script, the reset-crossing check, the clock measurement, the strict antenna check and ``make views``. No step was taken by hand in the clone. A CI dry run of ``.ci/run`` on another clean clone of cd3113d ran beside it from 13:19 and passed in 5 minutes. The run took 78 minutes, every one of its 24 steps passed, and the command ended::

    wall time 78 min
    make signoff: every step passed (24 steps)

The steps table is ``runs/release_1_4_steps.txt``, the run's ``build/signoff/steps/steps.txt`` copied unchanged, and the layout picture is ``runs/hzd_top_final.png``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``lane-final``, ``lane-views``
     - pass; DEF and netlist equal to the first layout's
     - 17.9, 0.3
   * - ``signoff-lane`` (``--record``)
     - SIGNOFF PASS, 29 checks
     - 10.6
   * - ``release-lane`` (``--release``)
     - SIGNOFF PASS, 30 checks
     - 6.4
   * - ``lane-check-final``
     - pass
     - 0.1
   * - ``top-final``, ``top-views``, ``top-taps``
     - pass; the first post-route round sized ``place7919`` at ``u_lane1/mbist_data`` to ``sg13g2_buf_2``, the third sized ``place8006`` and ``place8049`` and rerouted 28 nets; 1,462 antenna diodes in all; ``top-taps`` rewrote the ``[power]`` section for the 0.48 um wider grid
     - 29.2, 0.4, 0.1
   * - ``top-check``, ``top-check-bad``
     - pass, placed utilization 77.6% against the ceiling of 85%, chains of 555, 555, 555, 552 and 364; the turned record bank fails
     - 0.1, 0.1
   * - ``reset-crossing``, ``reset-crossing-bad``
     - pass, 0 paths from the 49 registers that ``rst_cfg_n`` clears; the bad input fails
     - 0.1, 1.5
   * - ``checks``, ``check-bad``
     - pass: isolation, reset-x, scan shift, MBIST; every bad input fails
     - 2.1, 0.8
   * - ``clock-insertion``
     - pass
     - 0.4
   * - ``flat-timing``, ``flat-timing-bad``
     - pass, setup +0.331 ns (func, slow, ``u_mbist.mbist_data`` into the same ``u_lane1`` collar register), hold +0.049 ns (func, fast)
     - 3.4, 0.5
   * - ``idle-power``, ``idle-power-bad``
     - pass, 5.64 mW against 131.52 mW, 4.3%; the bad input reads 37.7% and fails
     - 6.1, 6.0
   * - ``strict-antenna``, ``strict-antenna-bad``
     - pass, 2 gates marked, both inside the partition, at 219.8 and 205.6; the bare gate fails and the gate with a diode passes
     - 9.1, 0.1
   * - ``views``
     - pass, listed at cd3113d-dirty
     - 0.1
   * - ``signoff-top`` (``--record``)
     - SIGNOFF PASS, 30 checks
     - 17.4
   * - ``release-top`` (``--release``)
     - SIGNOFF PASS, 31 checks
     - 12.6

::

   SIGNOFF PASS hzd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (record)
   SIGNOFF PASS hzd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults           (release)
   SIGNOFF PASS hzd_top: 30 passed; not applicable: frozen, rebuilt, faults, record            (record)
   SIGNOFF PASS hzd_top: 31 passed; not applicable: frozen, rebuilt, faults                    (release)

Release 1.3 against release 1.4
-------------------------------

From the top sign-off reports of both release runs (``--record``), and the release 1.3 column from its run record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (de1f3a6)
     - Release 1.4 (cd3113d)
   * - Die
     - 2,990.72 x 2,744.28 um, 8.207 mm2
     - 2,991.20 x 2,744.28 um, 8.209 mm2
   * - Utilization; standard cell area, um2; antenna diodes
     - 77.6%; 318,569; 1,349
     - 77.6%; 319,287; 1,462
   * - Wire length, um
     - 1,550,285
     - 1,562,680
   * - Router violations; DRC violations; LVS
     - 0; 0; clean
     - 0; 0; clean
   * - Power with the lanes, mW
     - 197.18
     - 197.11
   * - Static drop VDD_LANE, VDD_AON, VSS, %
     - 0.435, 0.184, 0.420
     - 0.435, 0.210, 0.415
   * - Setup slack func slow, typ, fast, ns
     - +0.416, +2.230, +3.249
     - +0.464, +2.258, +3.247
   * - Hold slack func slow, typ, fast, ns
     - +0.223, +0.122, +0.053
     - +0.217, +0.121, +0.061
   * - Worst clock pin slew at typical; worst port register skew
     - 87.6 ps; 0.138 ns
     - 58.0 ps; 0.127 ns
   * - clk_pix, clk_cfg mean arrival at the top's registers, slow, ns
     - 4.033, 4.219
     - 4.078, 4.201
   * - Hold clk_pix to clk_cfg, clk_cfg to clk_pix, fast, ns (clock measurement)
     - +0.116, +0.122
     - +0.115, +0.064
   * - Flat timing setup, hold, ns
     - +0.346, +0.049
     - +0.331, +0.049
   * - Lines, branches, %; mutants caught, all and control (with the extra benches)
     - 99.75, 97.62; 29 of 30, 18 of 20
     - 99.75, 97.62; 29 of 30, 18 of 20
   * - The same at the release, the main bench alone
     - 99.49, 97.39; 28 of 30, 16 of 20
     - 99.49, 97.39; 28 of 30, 16 of 20

Every mode's setup and hold at a corner equal func's at the printed precision, except shift's setup, whose worst is a tck path. The top's worst setup path is ``rec_tready`` to ``u_record_buffer.out_data[4]`` and its worst hold path ``u_record_buffer.hold_data[8]`` into the record SRAM's ``A_DIN[8]``. The clk_cfg to clk_pix hold at the fast corner fell from +0.122 to +0.064 ns, at ``u_power_ctrl.lane_running[3]`` after the post-route repair, which mends that direction to 0.06 ns; it stays over the +0.040 ns of the release 1.1 target. Why it fell was not traced.

``--record`` renewed the top's rows of ``runs/signoff.csv`` and left the lane's unchanged, and ``top-taps`` rewrote the ``[power]`` section of ``signoff/hzd_top.toml`` with the taps of the wider grid; both are committed as the run wrote them. They were the clone's only changes at the end, so both views listings, ``runs/views_hzd_top.txt`` and ``runs/views_hzd_lane.txt`` (copied unchanged), give the commit as ``cd3113d-dirty``.

Not run or not checked
----------------------

The release run did not repeat ``make test``, which passed in the CI dry run of the same commit. The LVS netlist of ``make views`` was not run through LVS. The kit's own antenna deck was not run on this GDS. The first layout's scratch databases and the trial build are not kept; every figure above names the run that made it.
