Bench on the RTL
================

``signoff run --only lock,design,bench,mutants`` at both levels, on the RTL at DIFF_COLS = 3. The lane is tested in place, as ``dut.u_lane0`` to ``dut.u_lane3`` of the top's bench. Every run passes.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - four lanes on a defect-dense image, lines of exactly 512 cycles, every record checked against the model; ``FIGURE mpixels_per_s 450.03``
   * - ``latency``
     - one defect per lane, uncontended; ``FIGURE latency_cycles 1046`` (limit 1,048)
   * - ``single``
     - one flagged pixel followed by idle gives exactly one record (DR-5)
   * - ``edges``
     - every centre column 2 to 501 on the first complete and the last line of a swath, apron replication (DR-4)
   * - ``backpressure``
     - ``rec_tready`` low for one, two and three cycles under one record per clock, a stall that fills the buffer, and the drain (DR-2)
   * - ``overflow``
     - a lane queue full for many cycles, drop counters and drop bits (DR-10)
   * - ``cfg_reset``
     - ``rst_cfg_n`` alone in mid-copy and mid-traffic, the copy restarting, an access in the first cycle after the reset, table writes refused while a commit is pending, a lane reset during an uncommitted edit (DR-8, DR-13, DR-14)
   * - ``pix_reset``
     - ``rst_pix_n`` alone in mid-traffic, lane power-down and power-up with table reload, a lane released in mid-swath (DR-15)
   * - ``bist``
     - all 14 SRAMs pass, a lane isolated during BIST reads NOT_TESTED, BIST requested during traffic with ``rec_tready`` held low drains without loss (DR-9, DR-11, DR-16)
   * - ``axi``
     - register map, byte strobes, SLVERR, a read and a write presented together, interrupts
   * - ``tap``
     - ``trst_n`` released in operation and IDCODE shifted from the first ``tck`` edge, BYPASS, the MBIST register (DR-7)

Every run also checks the AXI4-Stream rules, with ``rec_tlast`` at 1 on every record (DR-17).

The first run of ``latency`` failed at 1,045 cycles against 1,046. The bench stored the edge that samples a pixel but the cycle in which a record becomes visible, so it counted one cycle short. It now counts both by the cycle in which the signal is presented, as the interface manual defines, and measures 1,046. The lane's own 12 cycles and the top's 8 had been measured separately and were unchanged.

Mutants: the lane's draw passed both bars, with survivors in ``hzd_bist_collar`` (``read_pipe[1]`` stuck at 0) and ``hzd_lane_ctrl`` (``armed`` stuck at 1 in the column count, and the condition that latches ``first_line``). Each survivor still needs a better test, and stands in the pending list. Coverage is not yet run; it joins CI at RTL freeze.

Writes that meet a configuration reset, and the mutant survivors
----------------------------------------------------------------

The RTL change for DR-13 keeps the write handshake out of the asynchronous reach of ``rst_cfg_n``. The ``cfg_reset`` run now checks the rule of the interface manual, section Resets, at the ports. It first measures, with no reset, that ``awready`` and ``wready`` rise two clk_cfg edges after a write is presented with the clk_cfg root gate closed. It then asserts ``rst_cfg_n`` three quarters into each clk_cfg cycle of a write, from the cycle before the write is presented to the cycle after its response. This is done for a ``LANE_CTRL`` write that changes ``RUN`` and ``ISO`` of lane 3 together (0x80F and 0x007 in turn, so lane 3 never runs unclamped) and for ``NOISE5`` through both byte strobes. One more case comes with pixels flowing, in the cycle in which the port sees a ``LANE_CTRL`` write, while lanes 0 to 2 keep running and every expected record arrives. The host keeps its request up until E2, the second rising clk_cfg edge after the fall, as a host behind its own two-flop reset synchroniser would, so a write presented in cycle 0 is taken by E2 whenever the reset falls in cycle 0 or later.

After each release the run reads the register in the first clk_cfg cycle, requires that read to be taken as soon as a write would be, and expects the new value whole for a write taken by E2 and the old value whole otherwise. A value with one byte of each is reported as partly written. A monitor holds ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` at 0 from the fall of ``rst_cfg_n`` to the release, and ``STATUS`` must show the table state as before. The bench keeps its eleven runs, which together took under 4 s of simulation in the sign-off runs.

A copy of the bench built with ``hzd_regfile``, ``hzd_clock_reset`` and ``hzd_top`` taken from commit b427cec (``build/verif_probe/b427cec/cfg_reset.log``) loses every write that the reset meets between its presentation and its handshake, and ends ``BENCH FAIL: 7 errors``:

.. code-block:: text

   LANE_CTRL: rst_cfg_n in cycle 1 of a write taken at edge 2 reads 0000080f (00), the old value, expected the new value
   NOISE5: rst_cfg_n in cycle 2 of a write taken at edge 2 reads 0000001a (00), the old value, expected the new value

.. list-table::
   :header-rows: 1

   * - Reset in cycle
     - Expected
     - b427cec, ``LANE_CTRL`` and ``NOISE5``
     - d6fcdfa, the fix
   * - -1, before the write
     - old value
     - old value
     - old value
   * - 0, presented
     - new value
     - old value, fails
     - new value
   * - 1, seen by the port
     - new value
     - old value, fails (also with traffic)
     - new value
   * - 2, ``awready`` high
     - new value
     - old value, fails
     - new value
   * - 3 and 4, response and after
     - new value
     - new value
     - new value

With the RTL of d6fcdfa, which carries the fix, ``cfg_reset`` passes in both sign-off runs named below. With the gating of the port's outputs by the reset removed from a scratch copy of ``hzd_regfile`` (``build/verif_probe/nomask``), the monitor reports ``awready 1 wready 1 ... while rst_cfg_n holds the port``.

Five of the seven survivors of the previous sign-off show only inside the design, which the bench may not reach, since it also runs on gate netlists. They are answered by the extra bench ``hzd_probe_tb`` (``make probe``), which shares the bench's include files and is entered as ``[[extra_bench]]`` at both levels. Its probes are bound to the kit's macro and clock gate models rather than reached by path, because the mutant runs simulate a flattened netlist. Each run ends with BENCH PASS on the RTL of d6fcdfa.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``sram_fault``, ``+sram=2``, ``7`` or ``12``, ``+stuck=0`` or ``1``
     - a read data bit of lane 0's reference B SRAM, lane 2's test die SRAM or record bank 0 held at 0 or 1, and BIST over the TAP sets exactly that ``FAIL`` bit in the ``MBIST`` register and in ``BIST_RESULT``, with every other fail and not-tested bit clear
   * - ``gate_drain``
     - after five lines, each lane's root gate gives its last edge 15 cycles after the edge that takes the last valid pixel (the 14 cycles of the specification, section Clock gating, and the ungated input register), and the top's clk_pix gate 32 cycles after it
   * - ``tck_stopped``
     - after a run started over the TAP with ``tck`` stopped, no root gate gives an edge for 400 cycles while the acknowledge waits, and the ``MBIST`` register reads done on the sixth ``tck`` edge after ``tck`` resumes

Each check was seen to fail on a scratch copy of the RTL under ``build/verif_probe/scratch``.

.. list-table::
   :header-rows: 1

   * - Check
     - Scratch change
     - Result
   * - ``sram_fault``, all five runs
     - collar compare never enabled, as ``read_pipe[1]`` stuck at 0
     - ``FAIL 0000`` where 0004, 0080 or 1000 is expected
   * - ``gate_drain``, lanes
     - lane hold of 15 cycles instead of 14
     - last edge 16 cycles after the last valid pixel, limit 15
   * - ``gate_drain``, top
     - ``pixel_hold`` bit 2 held at 1 in the count down
     - last edge 407 cycles after the last valid pixel, limit 32
   * - ``tck_stopped``
     - BIST wake without the ``started`` term
     - the top's clk_pix gate gave 400 edges in 400 cycles

The mutants were rerun at both levels with ``signoff run --only lock,design,bench,coverage,mutants -j 4``. The lane's draw holds the same mutants as before. At the top two mutants in the changed logic, the new ``u_axi_live`` synchroniser and ``aw_ready``, stand in place of two caught ones, and the design's bench catches both.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before, ``build/signoff/hzd_lane`` and ``hzd_top``
     - After, ``build/signoff/probe_lane`` and ``probe_top``
     - After, the design's bench alone
   * - lane, all
     - 29 of 30
     - 30 of 30
     - 29 of 30
   * - lane, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - top, all
     - 28 of 30
     - 30 of 30
     - 28 of 30
   * - top, control
     - 17 of 20
     - 19 of 20
     - 17 of 20

Seven survivors become two. ``gate_drain`` catches ``pixel_hold[2]`` stuck at 1, ``tck_stopped`` catches ``started`` stuck at 0 in the wake term, and the SRAM fault runs catch the collar's ``read_pipe[1]`` and ``mismatch`` stuck at 0 and ``access_read`` stuck at 0. The condition that latches ``first_line`` still survives at both levels. It changes ``res_line`` only when column 0 of the next line is taken within about 10 cycles of column 4, which needs a line shorter than the 504 columns that the interface manual requires, and it stays in the pending list. The extra bench does not count at a release, where the figures are those of the design's bench alone. Coverage with both benches is 99.74% of lines and 98.29% of branches at the top, and 100% and 98.63% in the lane.

The specification gives no drain figure for the top's clk_pix gate. The RTL holds it for 31 cycles after a valid pixel and registers the enable, so ``gate_drain`` takes 32 cycles as the top's limit. A lane's last result reaches the merge input about 13 cycles after its last pixel, so the top's gate stays open about 17 cycles longer than the specification, section Clock gating, describes, which is while a lane result is in progress and for two cycles after. This was left as found. Gate-level runs of the bench and the other sign-off checks were not run.
