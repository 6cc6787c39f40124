Top outline from measured power (release 1.1)
=============================================

Release 1.1 lays the top out again on an outline derived from the power that release 1.0's release run measured, with the partition ``hzd_lane`` as released. This record holds the runs that decided something, failed ones included, with the tools' own lines. The plan is in the architecture plan, section "Release 1.1: the top's outline from measured power", and the review findings are DR-19 to DR-21.

Drop map of release 1.0
-----------------------

Read from the files that sign-off's ir check wrote in release 1.0's release run (commit 61994d5, ``build/signoff/release_top/ir``), by ``scripts/drop_map.py``, which splits each rail's worst drop into the part along each TopMetal1 trunk (current x length over the trunk's summed strap width, with the currents of the sign-off's current file and the LEF's 0.021 ohm per square), the local Metal1 rail (the worst point against the best point of its row) and the rest, in the edge straps, the TopMetal2 straps across the partitions and the via arrays, after the trunk nearest the worst point. A missing file or an unparsed line stops it (seen on a missing folder and on a voltage line with a letter for a coordinate)::

    python3 scripts/drop_map.py --ir <release 1.0 ir folder> \
      --trunk VDD_LANE:40:270:175 --trunk VDD_LANE:3090:3320:175 --trunk VSS:280:480:175 \
      --trunk VSS:3330:3530:175 --trunk VSS:3660:3800:110 --trunk VDD_AON:3530:3660:110 \
      --edge VDD_LANE:21.34:2712.94 --edge VSS:46.34:2687.94 --edge VDD_AON:71.34:2662.94

    VDD_LANE: worst 4.48 mV (0.373%) at u_lane1 (1567.86, 1718.01)
      trunk x 40 to 270, 175 um: 2.70 mV from the edge strap at y 2713 (22479 mA um)
      trunk x 3090 to 3320, 175 um: 2.16 mV from the edge strap at y 2713 (18041 mA um)
      rest (edge straps, straps across, vias): 1.78 mV after the trunk nearest the worst point (x 40 to 270)
    VDD_AON: worst 8.81 mV (0.734%) at FILLER_292_6469 (3117.12, 1118.88)
      local rail: 7.84 mV, from the row's best point FILLER_293_7932 (3817.68, 1118.88) at 0.97 mV
      trunk x 3530 to 3660, 110 um: 0.95 mV from the edge strap at y 71 (4976 mA um)
      rest (edge straps, straps across, vias): 0.02 mV after the trunk nearest the worst point (x 3530 to 3660)
    VSS: worst 3.85 mV (0.321%) at u_lane2 (1530.06, 1026.27)
      trunk x 280 to 480, 175 um: 2.61 mV from the edge strap at y 46 (21727 mA um)
      trunk x 3330 to 3530, 175 um: 1.38 mV from the edge strap at y 46 (11466 mA um)
      trunk x 3660 to 3800, 110 um: 1.25 mV from the edge strap at y 46 (6551 mA um)
      rest (edge straps, straps across, vias): 1.24 mV after the trunk nearest the worst point (x 280 to 480)

The split is an estimate: the trunk part takes the currents of the solver's own resistors but the strap widths of the drawn grid, and the rest is what is left. The partitions' supply pins are single points in the voltage file, so VDD_LANE and VSS have no local rail at their worst points.

DR-21 is confirmed, with a corrected figure. The sign-off's own lines along the worst row (y 1118.88) of ``VDD_AON.voltage.csv``, from the lower record bank's east edge to the VDD_AON trunk at x 3538 to 3656::

    FILLER_292_6469,VDD,Metal1,3117.1200,1118.8800,1.191192
    FILLER_293_6507,VDD,Metal1,3133.6800,1118.8800,1.191239
    FILLER_292_6841,VDD,Metal1,3295.6800,1118.8800,1.192881
    FILLER_292_7272,VDD,Metal1,3502.5600,1118.8800,1.197937
    FILLER_293_7328,VDD,Metal1,3529.4400,1118.8800,1.198724
    FILLER_292_7392,VDD,Metal1,3560.1600,1118.8800,1.198981
    FILLER_293_7932,VDD,Metal1,3817.6800,1118.8800,1.199031

The row's rail climbs 7.8 mV over the 420 um to the trunk, so 0.65% of the 0.73% is that Metal1 rail, not the 0.56% that DR-21 estimated, and the trunk and everything above it take 0.08%.

Trunk widths
------------

Derived in the specification, section Trunk widths, from the split above, each rail designed to at most 0.85% (10.2 mV): each VDD_LANE trunk and the west VSS trunk 75 um (three straps of 25 um), VDD_AON 50 um over the record banks' pin band (three straps of 16.7 um), the east VSS 110 um over the rest of the banks (five straps of 22 um). Expected: VDD_LANE 1.78 + 2.70 x 175 / 75 = 8.1 mV (0.67%), VSS 1.24 + 2.61 x 175 / 75 = 7.3 mV (0.61%), VDD_AON about 2.1 mV along its trunk with the rail east of the banks gone.

Runs of the new top
-------------------

Each run takes the top from the floorplan through the own stages with the partition's release views (``build/hzd_lane`` of the release build, equal in DEF and views to release 1.0), the trunk widths above and eight threads, as ``make signoff`` lays the top out. The first two runs were at six threads; placement, the clock tree and global routing gave the same figures at eight.

Run A, logic band at 45% (0.45 in the floorplan's utilization), 2,888.00 x 2,744.28 um. The floorplan puts the east VDD_LANE trunk beside the clamps, VDD_AON and VSS over the record banks, and no rows from the banks to the east edge. Placement left 35 sequential cells in the west strip, all of them ``u_merge.queue_entry[2][*]`` registers at x 11 to 215 um level with the channel between lanes 1 and 2, and filled the channel's east end. The clock tree over those sinks came out with a skew of 1.02 ns and needed 864 hold buffers::

    clock tree: fast clk_pix latency 1.819 to 2.847 ns, mean 2.338 ns, skew 1.028 ns over 2194 registers
    [INFO RSZ-0032] Inserted 864 hold buffers.

Global routing overflowed and stopped::

    Total          1428054        271729           19.03%             4 /  3 / 1101
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report puts 1,089 overflowing tiles at x 2,000 to 2,400 um and y 1,000 to 1,600 um, the channel's mouth at the column's east edge. Diagnosis: without the rows east of the banks and under the trunks over them, which release 1.0's logic had spread into, the band was too narrow for its cells at the placer's density of 0.55, and the placer spilled them into the channel.

Run B, logic band at 32%, 2,988.80 x 2,744.28 um. No sequential cell in the west strip, clock skew 0.329 ns, 246 hold buffers after the tree. Global routing still left 9 overflows, all at x 2,361 to 2,376 um and y 1,353 to 1,404 um, on nets of ``u_merge.queue_entry[1][*]`` and ``arrive_*`` that the placer had put in the channel's east part, with a clock net through tiles of no capacity::

    Total          1617614        210413           13.01%             2 /  1 /  9
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run C, as run B with rows in the channel only over the west 1,200 um of the column, kept for the repeaters of the pixel controls that cross it. Global routing has no overflow; the worst setup at its end is the pixel valid path from ``pix0_valid`` through the four-lane valid gate in the west strip to ``u_clock_reset.pix_enable`` in the south east::

    clock tree: slow clk_pix latency 4.129 to 4.356 ns, mean 4.303 ns, skew 0.226 ns over 2194 registers
    clock tree: fast clk_cfg latency 1.870 to 1.890 ns, mean 1.885 ns, skew 0.020 ns over 360 registers
    [INFO RSZ-0032] Inserted 147 hold buffers.
    Total          1617614        206247           12.75%             0 /  0 /  0
    global route: slow setup -0.095 ns (tns -0.135), hold 0.028 ns (tns 0.000)
    global route: fast setup 1.923 ns (tns 0.000), hold -0.030 ns (tns -0.063)
    global route: fast hold clk_pix to clk_cfg 0.078 ns at u_regfile.commit_taken_seen$_DFF_PN0_/D
    global route: fast hold clk_cfg to clk_pix 0.137 ns at u_merge.drop_count[63]$_DFFE_PN0P_/D
    global route: slow setup to scan_out[2] 1.700 ns

Judgment: no overflow, setup within 0.1 ns of met on two endpoints of one path that the post-route repair reaches, hold in both clock directions above 0.04 ns, and the lane 0 scan output, which runs along the east region, at +1.700 ns against its budget. Detailed routing was started on this run.

Run C, routed (C1). Detailed routing ended with no violation (``[INFO DRT-0199]   Number of violations = 0.``, 21 minutes). The first post-route round found hold down to -0.174 ns at the fast corner on the extracted routes, repaired it to 0.06 ns and gave 37 clk_pix to clk_cfg endpoints a delay cell; the second round started at +0.024 ns and repaired five endpoints. The final stage on its own extraction::

    final: slow setup 0.114 ns (tns 0.000), hold 0.206 ns (tns 0.000)
    final: fast setup 3.171 ns (tns 0.000), hold 0.060 ns (tns 0.000)
    final: slow clk_pix latency 4.057 to 4.280 ns, mean 4.119 ns, skew 0.223 ns over 2194 registers
    final: fast clk_cfg latency 1.834 to 1.874 ns, mean 1.843 ns, skew 0.039 ns over 360 registers
    final: fast hold clk_pix to clk_cfg 0.104 ns at u_regfile.cfg_rdata[9]$_DFFE_PN0P_/D
    final: fast hold clk_cfg to clk_pix 0.127 ns at u_power_ctrl.lane_running[0]$_DFF_PN0_/D

``signoff run signoff/hzd_top.toml`` (not recording, 29 checks passed) failed two checks::

    FAIL  electrical   33 of 37 items passed, 713 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_record_buffer.bank[1].u_sram.u_macro/A_DIN[42] 0.6372 ns (at most 0.5952), u_record_buffer.bank[0].u_sram.u_macro/A_DIN[43] 0.6115 ns (at most 0.5952)
    FAIL  record       13 of 17 items passed, 0 s
            fail die_area_um2: 8.2021e+06, recorded as 1.0505e+07 (within 2.1e+05)

The record check holds a run to release 1.0's recorded figures, which the new outline changes by design; the release run's ``--record`` renews them. The slew failure is the post-route repair's: the second round's log lists the five record SRAM data pins over their 0.5952 ns limit at its start, and ``repair_design`` then judged the routed nets on wire load models (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``) and left them. Their drivers are ``sg13g2_buf_2`` repeaters at mid-height, about 400 um from the pins. The fix is a step in the post-route repair, ahead of its hold repair: each pin that the extracted wires still put over its slew limit gets the buffer that drives its net one size up. Run on the second round's input, it sized up the five drivers and a repeater at the partitions' antenna diodes, after which ``report_check_types -max_slew -violators`` listed nothing.

The rest of C1's sign-off: grid with every supply pin of the record banks and partitions connected, ir 0.435% on VDD_LANE at ``u_lane1``, 0.200% on VDD_AON at ``ANTENNA_12`` (2406, 1496.88), 0.429% on VSS at ``u_clamp1.gate[8].u_and`` (2388.34, 1402.61), DRC and LVS clean, goals passed with the die at 8,202,104 um2. The worst VDD_AON and VSS points are now beside the clamps, at the west end of rows under the east VDD_LANE trunk, fed along their Metal1 rails from the straps east of it.

Release run
-----------

The release run of 1.1 (run record Release run of 1.1, commit ac87d3c) laid this outline out with the slew step in the post-route repair. Its first round sized up the drivers of the five pins that run C1 had failed; the reroute after it put two other record SRAM data pins over their limit, which the second round sized up in turn::

    post-route repair: slew at u_record_buffer.bank[1].u_sram.u_macro/A_DIN[42], driver place7598 now sg13g2_buf_4
    post-route repair: slew at u_record_buffer.bank[0].u_sram.u_macro/A_DIN[43], driver place7656 now sg13g2_buf_4
    post-route repair: slew at u_record_buffer.bank[1].u_sram.u_macro/A_DIN[6], driver place7563 now sg13g2_buf_4
    post-route repair: slew at u_record_buffer.bank[1].u_sram.u_macro/A_DIN[16], driver place7573 now sg13g2_buf_4
    post-route repair: slew at u_record_buffer.bank[0].u_sram.u_macro/A_DIN[46], driver place7659 now sg13g2_buf_4
    ...
    post-route repair: slew at u_record_buffer.bank[0].u_sram.u_macro/A_DIN[42], driver place7655 now sg13g2_buf_4
    post-route repair: slew at u_record_buffer.bank[1].u_sram.u_macro/A_DIN[24], driver place7581 now sg13g2_buf_4

The final stage on its own extraction::

    final: slow setup 0.150 ns (tns 0.000), hold 0.208 ns (tns 0.000)
    final: fast setup 3.174 ns (tns 0.000), hold 0.060 ns (tns 0.000)
    final: slow clk_pix latency 4.057 to 4.285 ns, mean 4.117 ns, skew 0.228 ns over 2194 registers
    final: fast clk_cfg latency 1.834 to 1.874 ns, mean 1.843 ns, skew 0.039 ns over 360 registers
    final: fast hold clk_pix to clk_cfg 0.104 ns at u_regfile.cfg_rdata[9]$_DFFE_PN0P_/D
    final: fast hold clk_cfg to clk_pix 0.127 ns at u_power_ctrl.lane_running[0]$_DFF_PN0_/D

Sign-off passed every check, electrical with 37 of 37 items, and the release bars::

    PASS  electrical   37 of 37 items passed, 1267 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  ir           3 of 3 items passed, 1286 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hzd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hzd_top: 31 passed; not applicable: frozen, rebuilt, faults

Its drop map, from the recording sign-off's ir files (``build/signoff/hzd_top/ir``)::

    python3 scripts/drop_map.py --ir build/signoff/hzd_top/ir --volts 1.2 \
      --trunk VDD_LANE:50:145:75 --trunk VDD_LANE:2395:2490:75 --trunk VSS:145:235:75 \
      --trunk VSS:2818:2955:110 --trunk VDD_AON:2750:2820:50 \
      --edge VDD_LANE:21.34:2712.94 --edge VSS:46.34:2687.94 --edge VDD_AON:71.34:2662.94

    VDD_LANE: worst 5.22 mV (0.435%) at u_lane1 (1327.86, 1718.01)
      trunk x 50 to 145, 75 um: 4.19 mV from the edge strap at y 2713 (14948 mA um)
      trunk x 2395 to 2490, 75 um: 4.29 mV from the edge strap at y 2713 (15308 mA um)
      rest (edge straps, straps across, vias): 0.93 mV after the trunk nearest the worst point (x 2395 to 2490)
    VDD_AON: worst 2.40 mV (0.200%) at FILLER_393_4976 (2398.80, 1496.88)
      local rail: 1.22 mV, from the row's best point FILLER_393_5701 (2746.80, 1496.88) at 1.18 mV
      trunk x 2750 to 2820, 50 um: 0.46 mV from the edge strap at y 2663 (1087 mA um)
      rest (edge straps, straps across, vias): 0.72 mV after the trunk nearest the worst point (x 2750 to 2820)
    VSS: worst 5.15 mV (0.429%) at FILLER_368_4975 (2398.56, 1402.38)
      local rail: 1.72 mV, from the row's best point FILLER_368_5701 (2746.80, 1402.38) at 3.43 mV
      trunk x 145 to 235, 75 um: 4.41 mV from the edge strap at y 2688 (15764 mA um)
      trunk x 2818 to 2955, 110 um: 1.18 mV from the edge strap at y 2688 (6188 mA um)
      rest (edge straps, straps across, vias): 2.25 mV after the trunk nearest the worst point (x 2818 to 2955)

Against the derivation: VDD_LANE came out at 5.22 mV where 8.1 mV was expected, since the east lane trunk now stands beside the partitions and the two trunks carry about equal current (14,948 and 15,308 mA um, against 22,479 and 18,041 in release 1.0). VSS came out at 5.15 mV against 7.3 mV; its worst point moved from a partition pin to the west end of a row beside the clamps, fed along its Metal1 rail from the straps east of the VDD_LANE trunk. VDD_AON fell from 8.81 to 2.40 mV with the rows east of the banks gone (DR-21), and its worst point too is at the west end of a row beside the clamps.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's build folders are no longer on the machine, so its top was rebuilt for this table: commit 61994d5 in a clone, ``make top-final top-views`` at eight threads on a copy of the release run of 1.1's partition build (the partition is unchanged, and its recorded figures are equal), then ``signoff run signoff/hzd_top.toml --only placement,routing,power,ir,parasitics,slack,clocks,electrical,corners,goals`` without recording. The rebuild gives release 1.0's recorded figures (``runs/signoff.csv`` at 61994d5): die 10,505,104 um2, cell area 316,876 um2, wire length 1,596,007 um, setup +0.174518 ns and hold +0.002305 ns; its final stage reads a fast hold of 0.002 ns, as release 1.0's did. That partial run did not count the partitions' own power (``note: the power of hzd_lane is only what Liberty and power.macro_mw state``), so its power and VDD_LANE drop are left out below and taken from release 1.0's records; its goals check failed for want of the bench's figures, which the partial run did not measure. A whole sign-off of the rebuild was started beside it and had not ended when this record was written.

Generated by ``scripts/compare_reports.py`` from the two sign-off reports::

    python3 scripts/compare_reports.py --missing "not run" --omit power_mw --omit ir_drop_pct \
      --column "release 1.0, rebuilt at 61994d5" <rebuild>/build/signoff/rel10_part/report.json \
      --column "release 1.1, release run at ac87d3c" <release run>/build/signoff/hzd_top/report.json

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0, rebuilt at 61994d5
     - release 1.1, release run at ac87d3c
   * - Die width, um
     - 3828.00
     - 2988.80
   * - Die height, um
     - 2744.28
     - 2744.28
   * - Die area, mm2
     - 10.505
     - 8.202
   * - Utilization, cells and macros over core, %
     - 60.6
     - 77.6
   * - Placed cells
     - 18923
     - 18720
   * - Standard cell area, um2
     - 316876
     - 312124
   * - Wire length, um
     - 1596007
     - 1510647
   * - Signal wire on TopMetal1, um
     - 10345
     - 27066
   * - Router violations
     - 0
     - 0
   * - DRC violations
     - not run
     - 0
   * - Setup slack func slow, ns
     - +0.175
     - +0.150
   * - Hold slack func slow, ns
     - +0.149
     - +0.208
   * - Setup slack func typ, ns
     - +2.220
     - +2.400
   * - Hold slack func typ, ns
     - +0.090
     - +0.118
   * - Setup slack func fast, ns
     - +3.317
     - +3.176
   * - Hold slack func fast, ns
     - +0.002
     - +0.060
   * - Setup slack func_iso slow, ns
     - +0.682
     - +0.150
   * - Hold slack func_iso slow, ns
     - +0.149
     - +0.208
   * - Setup slack func_iso typ, ns
     - +2.372
     - +2.400
   * - Hold slack func_iso typ, ns
     - +0.090
     - +0.118
   * - Setup slack func_iso fast, ns
     - +3.317
     - +3.176
   * - Hold slack func_iso fast, ns
     - +0.002
     - +0.060
   * - Setup slack shift slow, ns
     - +2.721
     - +3.462
   * - Hold slack shift slow, ns
     - +0.149
     - +0.208
   * - Setup slack shift typ, ns
     - +3.502
     - +3.958
   * - Hold slack shift typ, ns
     - +0.090
     - +0.118
   * - Setup slack shift fast, ns
     - +3.954
     - +4.233
   * - Hold slack shift fast, ns
     - +0.002
     - +0.060
   * - Setup slack bist slow, ns
     - +0.175
     - +0.150
   * - Hold slack bist slow, ns
     - +0.149
     - +0.208
   * - Setup slack bist typ, ns
     - +2.220
     - +2.400
   * - Hold slack bist typ, ns
     - +0.090
     - +0.118
   * - Setup slack bist fast, ns
     - +3.317
     - +3.176
   * - Hold slack bist fast, ns
     - +0.002
     - +0.060
   * - Clock skew, ns
     - 0.566
     - 0.217
   * - Clock latency, ns
     - 4.200
     - 4.200
   * - clk_pix mean arrival fast, ns
     - 1.453
     - 1.568
   * - clk_cfg mean arrival fast, ns
     - 1.754
     - 1.755
   * - clk_pix mean arrival slow, ns
     - 3.641
     - 3.921
   * - clk_cfg mean arrival slow, ns
     - 4.200
     - 4.200

Figures that the reports do not hold, from the run named in each row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source
   * - West strip, die edge to the lane column
     - 480.48 um
     - 240.48 um
     - final databases of the rebuild and the release run
   * - East region, lane column to die edge
     - 1,209.12 um
     - 609.92 um
     - the same
   * - TopMetal1 trunks, west
     - VDD_LANE 175 um, VSS 175 um
     - VDD_LANE 75 um, VSS 75 um
     - ``mk/top.mk`` at each commit
   * - TopMetal1 trunks, east
     - VDD_LANE 175 um, VSS 175 um, VDD_AON 110 um, VSS 110 um
     - VDD_LANE 75 um, VDD_AON 50 um, VSS 110 um
     - the same
   * - Drop, VDD_LANE
     - 4.48 mV, 0.373%, at ``u_lane1``
     - 5.22 mV, 0.435%, at ``u_lane1``
     - drop maps of release 1.0's release run and of the release run of 1.1
   * - Drop, VDD_AON
     - 8.81 mV, 0.734%, at (3,117.12, 1,118.88) um, east of the lower record bank
     - 2.40 mV, 0.200%, at (2,398.80, 1,496.88) um, beside the clamps
     - the same
   * - Drop, VSS
     - 3.85 mV, 0.321%, at ``u_lane2``
     - 5.15 mV, 0.429%, at (2,398.56, 1,402.38) um, beside the clamps
     - the same
   * - Power with the lanes, typical
     - 198.11 mW
     - 196.83 mW
     - ``runs/signoff.csv`` before and after the release run of 1.1
   * - Hold clk_pix to clk_cfg, slow and fast (func)
     - +0.283 ns, +0.002 ns
     - +0.582 ns, +0.104 ns
     - clock measurement of release 1.0's release run and of the release run of 1.1
   * - Hold clk_cfg to clk_pix, slow and fast (func)
     - +0.523 ns, +0.128 ns
     - +0.465 ns, +0.127 ns
     - the same
   * - Setup clk_pix to clk_cfg, slow and fast (func)
     - +1.920 ns, +3.815 ns
     - +2.031 ns, +3.720 ns
     - the same
   * - Setup clk_cfg to clk_pix, slow and fast (func)
     - +3.833 ns, +4.710 ns
     - +4.162 ns, +4.858 ns
     - the same
   * - Clock insertion, top's clk_pix registers, slow: mean and skew
     - 3.641 ns, 0.566 ns
     - 3.921 ns, 0.217 ns
     - the same
   * - Clock insertion, top's clk_cfg registers, slow: mean and skew
     - 4.200 ns, 0.061 ns
     - 4.200 ns, 0.052 ns
     - the same
   * - Clock insertion at the partitions' clock pins, slow: mean and spread
     - 1.210 ns, 0.185 ns
     - 1.226 ns, 0.118 ns
     - the same
   * - Global route overflow
     - 0
     - 0
     - ``5_1_grt`` logs of the rebuild and the release run
   * - Hold buffers after the tree, first and second post-route round
     - 155, 33, 6
     - 147, 26, 5
     - ``4_cts``, ``5_3_eco`` and ``5_4_eco`` logs of the same
   * - DRC
     - 0 (release 1.0's release run)
     - 0
     - sign-off ``drc``
   * - Flat timing, setup and hold
     - +0.248 ns, +0.002 ns
     - +0.150 ns, +0.049 ns
     - release 1.0's release run and the release run of 1.1

The new outline takes 22% off the die. Setup at the slow corner fell from +0.175 to +0.150 ns, on a record bank's collar path; the clk_pix tree's skew at the top fell from 0.566 to 0.217 ns, and the top's signal wire on TopMetal1 rose from 10.3 to 27.1 mm; where that wire runs was not mapped.
