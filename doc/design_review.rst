Hazebrouck-D2D design review
============================

Each row is a fault shown by working a concrete case through the design, with its severity, the fix now in the specification or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three 685.49 x 219.77 um line buffer macros in one north row need 2,056 um of width. A 1.5:1 core at 52% is about 1,465 x 975 um and holds two.
     - serious
     - None for the ratio. The SRAM row and 52% are kept and the partition is about 3:1, because a 1.5:1 outline holding the row would be at 25% and make the column 5.6 mm tall. The ratio stays open with its measured figure.
     - floorplan check script
   * - DR-2
     - ``rec_tready`` low for two cycles under one record per clock leaves two records stored, and from then on every read and write want the same single-port bank.
     - serious
     - Reads win, the clashing write waits in a holding register that reads check, bank read data is registered, and a prefetch queue feeds the output register.
     - backpressure
   * - DR-3
     - TopMetal2 runs east to west and the taps are on the north and south edges, so VDD_LANE over lanes 1 and 2 reached no tap.
     - serious
     - TopMetal1 trunks for VDD_LANE and VSS in a west and an east strip, the full die height, with taps over them and widths derived from the lane current.
     - signoff grid and ir at the top
   * - DR-4
     - With DIFF_COLS = 5, centre 501 needs column 504 and finishes at the next line's column 0 (1,055 cycles) or never on a swath's last line.
     - serious
     - One extra window step with column 503 repeated in the first blanking cycle, with the root gate open for it.
     - edges, latency
   * - DR-5
     - One flagged pixel followed by idle: a result stage clocked only by its input valid keeps ``res_valid`` at 1 and the merge repeats the record.
     - serious
     - Valid bits run on the root-gated clock, stage gates clock data only, and the root enable covers the depth plus two cycles.
     - single, idle-power script
   * - DR-6
     - In scan shift at the top, a 0 passing through the scanned lane sequencer resets the lane, and stage gates open only when a scanned valid bit is 1.
     - serious
     - In test_mode each lane's ``rst_n`` follows the bypassed top reset, and every clock gate has its test enable on ``scan_en``.
     - scan shift simulation
   * - DR-7
     - The host releases ``trst_n`` and drives TMS towards Shift-IR from the first TCK edge, but a synchroniser holds the TAP in reset for two edges.
     - serious
     - ``trst_n`` resets the TAP directly and is timed against tck with the 20 ns JTAG budget.
     - tap, signoff timing at the top
   * - DR-8
     - ``rst_cfg_n`` asserted at entry 10 of 22 of a copy leaves a lane with ten new and twelve reset entries, and no copy follows.
     - serious
     - ``rst_cfg_n`` does not reach the copy engine, the master table or its state, and table writes are refused while a copy is pending, so a copy runs to its end through the reset with an unchanging table.
     - cfg_reset; ``hzd_fault_tb`` cfg_copy
   * - DR-9
     - BIST with the lanes isolated reads the clamped ``mbist_fail`` as 0, so 12 unpowered SRAMs pass.
     - minor
     - A not-tested bit for each lane that was isolated or in reset during the run.
     - bist
   * - DR-10
     - A lane queue full for 100 cycles with a flag in each drops 100 results, and a counter on clk_cfg counts 50.
     - minor
     - Drops are counted on clk_pix.
     - overflow
   * - DR-11
     - BIST started mid-line changes BIST_EN while the functional access is active, which the macros forbid, and the march overwrites stored records.
     - minor
     - BIST is an offline mode that stops the inputs, drains, waits three idle cycles around every BIST_EN change, and resumes at the next swath start.
     - bist
   * - DR-12
     - 2,000 pixels every 512 cycles at 115.2 MHz is exactly 450 Mpixel/s, and at DIFF_COLS = 5 the latency is 1,047 of 1,048 cycles.
     - minor
     - None needed. Both margins are stated, and the workload sends lines of exactly 512 cycles.
     - workload, latency
   * - DR-13
     - ``rst_cfg_n`` asserted near the end of a copy could leave a lane with a mixed table, and registers that it clears asynchronously could go metastable in the clk_pix logic that reads them.
     - serious
     - The master table and its state are not reset by ``rst_cfg_n``, no register that it clears is read on clk_pix, and the copy engine does not see it. The write handshake, which feeds ``LANE_CTRL`` and the master table, sees ``rst_cfg_n`` only through a two-flop clk_cfg synchroniser, so a write is done whole or not at all, and it is cleared asynchronously only while both resets are asserted, so that ``rst_pix_n`` alone leaves a transfer in flight to its response. The port's outputs are gated low with ``rst_cfg_n``, and its read and response registers are cleared by ``rst_cfg_n`` alone. Its readies are also gated low with ``rst_pix_n``, through a clk_cfg register that ``rst_pix_n`` clears and ``rst_cfg_n`` does not, and a response is raised only at an edge where that register is 1, so no request is accepted at an edge while ``rst_pix_n`` is asserted. A structural check of the top's synthesized netlist finds no path from a register that ``rst_cfg_n`` clears to one that it does not clear, and fails on the netlist of the frozen RTL.
     - cfg_reset, ``make reset-crossing``; ``hzd_fault_tb`` port_reset, port_ready
   * - DR-14
     - A lane reset during an uncommitted table edit would load the half-edited master table into that lane.
     - serious
     - Copies are made only while ``TABLE_DIRTY`` is 0, and table writes are refused with SLVERR while a commit or copy is pending.
     - cfg_reset, axi
   * - DR-15
     - A lane released in the middle of a swath counts lines from its release and reports defects under wrong line numbers.
     - serious
     - After a reset, a power-up or BIST a lane waits for a valid column 0 with ``pix_sos``.
     - pix_reset
   * - DR-16
     - Entering BIST discarded the stored records and could withdraw ``rec_tvalid`` before its handshake.
     - serious
     - BIST first drains the lanes, queues and buffer through normal handshakes, and waits while ``rec_tready`` is 0.
     - bist
   * - DR-17
     - ``rec_tlast`` had no defined meaning, and an end-of-swath marker cannot be known within the latency limit.
     - minor
     - ``rec_tlast`` is 1 on every record.
     - stream checks of every run
   * - DR-18
     - ``tck`` stopped for a whole BIST run leaves the TAP's start request up, because the TAP never sees the run in progress, and the ``MBIST`` register reads busy and refuses every start until ``trst_n``.
     - serious
     - The start is a four-phase handshake. The BIST controller holds its acknowledge while it sees the request, the TAP drops the request when it sees the acknowledge, and the TAP's busy comes from the request, the acknowledge and a synchronised copy of the controller's busy state. Both ends of the handshake are reset by ``trst_n``, not by ``rst_pix_n``, so a request that the controller has taken is never taken again after a pixel reset.
     - bist; ``hzd_fault_tb`` bist_reset
   * - DR-19
     - At the fast corner the top's hold slack was +0.002 ns from ``u_record_buffer.level[8]`` (clk_pix) to ``u_regfile.cfg_rdata[24]`` (clk_cfg). The clk_cfg registers trail the top's clk_pix registers, and that lag holds the clk_cfg to clk_pix paths, from the master table and ``LANE_CTRL`` into the copy engine and the power controller, at +0.128 ns; balanced to one target, those would fail hold by about 0.16 ns in every mode.
     - serious
     - The trees keep their lag. The post-route repair gives every clk_pix to clk_cfg endpoint below 0.10 ns a delay cell on its load pin (1.9 ns of setup slack there at the slow corner), and repairs every other hold endpoint to 0.06 ns, so that 0.04 ns remains after the reroute and the final extraction. Both directions are reported at every stage after global routing.
     - sign-off and flat timing, hold at the fast corner in every mode, both directions in the top's final stage report and the clock measurement; in the release run of 1.1, sign-off hold +0.060 ns and flat hold +0.049 ns at the fast corner in every mode, clk_pix to clk_cfg +0.104 ns and clk_cfg to clk_pix +0.127 ns
   * - DR-20
     - A VDD_AON or VSS trunk over the top's logic drops a via stack to every Metal1 rail and closes Metal2 to Metal5 to north-to-south signals, which left about 65 um of a 247 um logic band for about 125 nets between lane 0 and the merge; with VSS over a record bank's pin band, 64 of the bank's 68 VDD! straps got no via.
     - serious
     - VDD_LANE, which joins no Metal1 rail of the top, lies over the logic beside the clamps with the clock spine under it; VDD_AON lies over each bank's pin band and the first of its VDDARRAY! straps, and VSS over the rest of the banks.
     - global route overflow and congestion report of the new top (run record of the top outline, runs A to C); sign-off grid and ir, which in the release run of 1.1 find every supply pin of the record SRAMs connected and drops of 0.435%, 0.200% and 0.429% on VDD_LANE, VDD_AON and VSS
   * - DR-21
     - Release 1.0's worst VDD_AON point lay in rows east of the lower record bank, whose Metal1 rail reached TopMetal1 only at the VDD_AON trunk about 420 um away; the sign-off's own voltages put 7.8 mV (0.65%) of the 8.8 mV (0.73%) on that rail, more than the 0.56% first estimated.
     - moderate
     - No standard cell row lies between a record bank and the east edge: the floorplan removes every row east of the banks' halo.
     - the drop map of release 1.0 (run record of the top outline); sign-off ir on the new top with its worst point named, which in the release run of 1.1 puts VDD_AON's worst point, 0.200%, at (2,398.80, 1,496.88) um beside the clamps, with 1.22 mV of it on the local rail
