Hazebrouck-D2D specification
============================

Hazebrouck-D2D is the die-to-die defect compare engine of a wafer inspector's image processor. It compares every pixel of a test die with the same pixel of the dies on either side and reports a defect only where the test die differs from both. The sensor delivers 2,000-pixel lines at 225 kHz. The upstream alignment block splits each line into four lanes of 500 pixels, each with a two-pixel apron on either side, and sends three aligned 8-bit streams per lane.

The design is built in IHP SG13G2 at 115.2 MHz as two hardened levels. The lane partition ``hzd_lane`` processes one lane at one pixel per clock and is placed four times on the switched supply VDD_LANE. The top ``hzd_top`` contains the four partitions, the register file with the master noise table, the merge, the record buffer, the memory BIST controller and the TAP, all on VDD_AON. Port and register behaviour is defined in the interface manual and is not repeated here.

Data flow
---------

A lane receives the test die T and the references A and B at one pixel per clock. Three line buffers keep the four previous lines of each stream, and with the current pixel they fill a window of five lines for each stream. A 3x3 minimum and maximum search over each reference absorbs one pixel of residual misregistration in any direction. The distance of the test pixel outside that range is summed over 3 lines by DIFF_COLS columns, once against each reference. A context classifier bins the local mean and gradient of the average reference into one of 16 segments, and a pixel is flagged where both sums exceed the noise threshold of its segment. The function is defined exactly in the interface manual, section Compare function.

Every lane result leaves the partition through a clamp in VDD_AON and is carried to the merge. Four-entry lane queues feed a round-robin arbiter, which turns flagged results into 64-bit records. The records pass a 1,024-entry buffer to the AXI4-Stream output. The pipeline never stalls. A flagged result that meets a full lane queue is dropped and counted.

Four lanes deliver 2,000 pixels every 512 cycles, which at 115.2 MHz is exactly 450 Mpixel/s for each die stream. The throughput target is met with no margin and only on lines of exactly 512 cycles. The workload run therefore sends such lines and counts the lane pixels that receive a result over its steady-state lines.

The planned size is about 16,000 cells in each partition and about 12,000 in the top, so about 76,000 placed cells and 28,000 unique cells, with 14 SRAMs (estimates, replaced by the synthesis figures in the run records).

Lane partition
--------------

Pipeline
~~~~~~~~

The lane pipeline has a fixed depth of 12 cycles from its input register to its result register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
   * - Input register, on the ungated clock
     - ``hzd_lane_ctrl``
     - 1
   * - Line buffer read and SRAM output register
     - ``hzd_line_buffer`` (3 instances)
     - 2
   * - Window shift, 5 lines by DIFF_COLS + 2 columns for each stream
     - ``hzd_window`` (3 instances)
     - 1
   * - 3x3 minimum and maximum of each reference, lines then columns
     - ``hzd_minmax`` (2 instances)
     - 2
   * - Distance of the test pixel outside the reference range
     - ``hzd_diff_sum`` (2 instances)
     - 1
   * - Sum over 3 lines by DIFF_COLS columns
     - ``hzd_diff_sum`` (2 instances)
     - 2
   * - Mean and gradient bins of the average reference, beside the three stages above
     - ``hzd_classifier``
     - (3)
   * - Noise table look-up and double compare
     - ``hzd_threshold``
     - 2
   * - Result register at the east edge
     - ``hzd_lane_ctrl``
     - 1
   * - Total
     -
     - 12

Line buffers
~~~~~~~~~~~~

Each line buffer is one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind the wrapper ``hzd_sram_2p512x32``, addressed by column. A word holds the die's four previous lines at that column, one byte each. Port A reads the word of the current column, and port B writes back the current pixel and the three newest of those lines to the same address two cycles later. A line takes at least 512 cycles, so a column is read again only 512 or more cycles later and the two ports never meet on one address in operation.

The macro's clock-to-output is 6.4 to 6.9 ns at the slow corner against a period of 8.68 ns. Its read data is therefore registered at the macro's pins with no logic in front of the register, and no other path may be added there.

Window geometry
~~~~~~~~~~~~~~~

The window of each stream shifts by one column on every valid pixel. The difference window spans DIFF_COLS columns around the centre and leans west when DIFF_COLS is even. The 3x3 search adds one column on each side. The window therefore reaches L = ceil(DIFF_COLS / 2) columns east of the centre and floor(DIFF_COLS / 2) + 1 columns west.

========= ============ ============ ============== ===========================
DIFF_COLS West reach   East reach L Window columns Columns repeated
========= ============ ============ ============== ===========================
2         2            1            4              none
3         2            2            5              none
4         3            2            6              column -1
5         3            3            7              columns -1 and 504
========= ============ ============ ============== ===========================

The two apron columns on each side cover a reach of two. Where the window reaches further, the missing column repeats the outermost column of the line. At the west end this is done when the ``pix_sol`` pixel enters the window, by loading column 0 into every window column west of it.

For L = 3, centre 501 needs column 504, which never arrives. The window takes one extra step in the first cycle after column 503 with ``pix_valid`` at 0, with column 503 repeated, so that centre 501 is finished within its own line. The root clock gate is open for that step because its enable covers the pipeline depth plus two cycles after any valid pixel. Without the step, centre 501 would finish only at column 0 of the next line, with its record 1,055 cycles after its pixel, and on the last line of a swath never (the design review, DR-4).

Results are produced for centre columns 2 to 501 of every centre line whose window is complete. The first four lines of a swath produce none, because the line buffer words still hold the previous swath. The lane counts lines from the ``pix_sos`` pixel. After a reset, a power-up or a BIST run the lane ignores every pixel until a valid column 0 with ``pix_sos``, so that its line numbers and line buffers start with a swath (DR-15).

Sizing parameter
~~~~~~~~~~~~~~~~

DIFF_COLS is the sizing parameter of ``hzd_lane``, in the range 2 to 5, chosen to bring the partition nearest 16,000 cells. It is a default of the module and is never overridden at the instance. The partition is built with DIFF_COLS = 3, set from the first synthesis; the measured counts are in the run records.

Table registers
~~~~~~~~~~~~~~~

The lane holds its own copy of the 16 noise entries and the six classifier thresholds in registers that are written over the ``tbl_`` bus. The lane never reads the master table. An entry takes effect in the cycle after its write and feeds the classifier or the threshold stage directly.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``hzd_regfile``
     - AXI4-Lite slave on clk_cfg with control, status, counters and the master noise table
   * - ``hzd_table_copy``
     - copy of the master table into each lane over the ``tbl_`` bus, on clk_pix
   * - ``hzd_clamp``
     - one AND gate for each partition output, enabled by the lane's isolation control, in VDD_AON
   * - ``hzd_merge``
     - input register, one four-entry queue for each lane, round-robin arbiter and record assembly
   * - ``hzd_record_buffer``
     - record FIFO in two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banked by entry parity
   * - ``hzd_stream_out``
     - AXI4-Stream master on clk_pix
   * - ``hzd_mbist``
     - March C- on all 14 SRAMs in parallel through each macro's BIST port
   * - ``hzd_tap``
     - IEEE 1149.1 TAP with ``IDCODE``, ``BYPASS`` and the ``MBIST`` data register
   * - ``hzd_power_ctrl``
     - lane isolation and lane reset
   * - ``hzd_clock_reset``
     - root clock gates of the top's clk_pix and clk_cfg trees and the reset synchronisers

Each lane queue holds four results. Drops are counted on clk_pix, because a counter on clk_cfg would see only every second cycle of a lane that drops on every cycle (DR-10). Records are assembled in the format of the interface manual, section Records.

Each record bank takes one access per cycle, and a read and a write meet in one bank whenever the number of stored records is even. The read wins, the clashing write waits one cycle in a holding register, and reads check that register. Each bank's read data is registered at its pins, because the single-port macro's clock-to-output is up to 6.7 ns at the slow corner. A prefetch queue feeds the output register, and an empty buffer is bypassed. The buffer takes one record and gives one record per clock from any fill level, and its fill level counts the holding, prefetch and output registers. The buffer stops the merge only while it is full.

The top's part of the result path is 8 cycles long. It holds the clamp and the merge input register, the lane queue, the arbiter, record assembly, the buffer bypass and the output register.

Latency
-------

The latency limit is two line times plus 24 cycles, or 1,048 cycles, from a pixel's arrival at the lane input to its record at the output, with no other lane competing and the buffer empty. Lines are exactly 512 cycles apart in this count. The window of a centre pixel is complete when line r + 2, column c + L arrives, which is 1,024 + L cycles after the centre pixel. The lane adds 12 cycles and the top 8.

========= === ================= ==== === ===== ======
DIFF_COLS L   Window complete   Lane Top Total Margin
========= === ================= ==== === ===== ======
2         1   1,025             12   8   1,045 3
3         2   1,026             12   8   1,046 2
4         2   1,026             12   8   1,046 2
5         3   1,027             12   8   1,047 1
========= === ================= ==== === ===== ======

Any stage added to the result path must come out of this margin. The latency run reports the figure at the chosen DIFF_COLS.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation
   * - clk_pix
     - 8.68 ns
     - port ``clk_pix``, 115.2 MHz, 512 cycles per line
   * - clk_cfg
     - 17.36 ns
     - port ``clk_cfg``, clk_pix divided by two outside the block, timed as a related clock
   * - tck
     - 50 ns
     - port ``tck``, asynchronous to both

A line of 512 cycles takes 4.44 us, which is the line time of 2,000 pixels at 225 kHz. It holds 504 valid columns and at least 8 idle cycles after column 503, and gaps inside a line come on top of them. clk_pix must close at the slow corner, 1.08 V and 125 C. The uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock.

clk_cfg rises with every second rising edge of clk_pix at the block's boundary, and both clocks are defined at their own ports with aligned edges. Paths between them are ordinary synchronous paths of one clk_pix period in either direction and need no synchroniser or exception. Chip integration must keep the skew of the outside divider within the clock uncertainty. A clk_cfg register sees only every second clk_pix cycle. Every single-cycle clk_pix event that a clk_cfg register must take, such as a drop or the end of a BIST run, is therefore held for two clk_pix cycles.

tck is asynchronous to both. The BIST start crosses from tck to clk_pix as a four-phase handshake, so that it works at any ratio of the two clocks and also when tck stops during a run. The TAP raises its start request and holds it until it sees the acknowledge. ``hzd_mbist`` raises the acknowledge when it starts the run and holds it until it sees the request fall. The request crosses to clk_pix through one synchroniser. Both ends of the handshake are reset by ``trst_n`` and not by ``rst_pix_n``, since the TAP can hold a request through a pixel reset while tck is stopped. The acknowledge, the controller's busy state and its done bit cross back to tck through one synchroniser each. The TAP reads busy while its request, the acknowledge or the synchronised busy state is 1, and for one tck cycle after. Busy falls and done rises in the same clk_pix cycle, and their synchronisers can resolve that change one tck cycle apart, so the extra cycle makes the TAP see done before busy falls. The fail and not-tested bits are captured by the TAP only while no run is busy, when they are stable.

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Setting
   * - func
     - both
     - lanes on, every clock at its period
   * - func_iso
     - top
     - lanes isolated and off, clamp enables held, no path from a partition output is timed
   * - shift
     - both
     - scan shift at 25 MHz (40 ns) on clk_pix and clk_cfg, tck at 50 ns, ``scan_en`` and ``test_mode`` held at 1
   * - bist
     - both
     - memory BIST at clk_pix, BIST enables held at 1

Port budgets
------------

The top's port budgets are set against the clock of each interface. Every input is driven by an ``sg13g2_buf_4``, every output drives 20 fF, and minimum delays are 0 ns.

============================ =============== ======== ======== ===========
Ports                        Clock           Input    Output   Left inside
============================ =============== ======== ======== ===========
``pix*``                     clk_pix         3.9 ns            4.52 ns
``rec_*``                    clk_pix         3.5 ns   3.5 ns   4.92 ns
``cfg_*``                    clk_cfg         8.7 ns   8.7 ns   8.40 ns
``tms``, ``tdi``, ``trst_n`` tck             20 ns             29.74 ns
``tdo``, ``tdo_en``          tck                      20 ns    4.74 ns
``scan_*``                   40 ns in shift  10 ns    10 ns    29.74 ns
============================ =============== ======== ======== ===========

The time left inside is the period less the port budget and the setup uncertainty. ``tdo`` and ``tdo_en`` change on the falling edge of tck, 25 ns before the capturing edge, so they have only 4.74 ns and must come from a register next to their pins. ``trst_n`` is timed as a JTAG input, because it releases the TAP with no synchroniser (DR-7).

The partition's budgets follow from the top's. A path that crosses the boundary is divided between the levels, and the sum of the two shares is the period less 0.26 ns.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Budget
     - Derivation
   * - ``pix_*`` in
     - 4.6 ns
     - The lane's input register is the first register behind the top's pins. The 3.9 ns outside the top is followed by about 0.7 ns for the wire across the west strip, its buffer and the gate that holds ``pix_valid`` at 0 during BIST. The lane keeps 3.82 ns for its input register at the west edge.
   * - ``res_*`` and ``mbist_fail`` out
     - 5.0 ns
     - Every output comes from a lane register near the east edge and needs only its clock-to-output and the path to the pin, within the lane's 3.42 ns. The top's 5.0 ns covers the clamp AND gate, up to about 1.4 mm of buffered wire to the merge's input register at mid-height, its setup and the skew between the lane's clock tree and the top's.
   * - ``tbl_*``, ``mbist_*`` and ``rst_n`` in
     - 4.0 ns
     - These come from top registers near the south edge. The 4.0 ns covers their clock-to-output and up to about 2.5 mm of buffered wire to lane 0. The lane keeps 4.42 ns, which the BIST inputs need to cross the partition to the macro at its west end.
   * - ``scan_in`` in, ``scan_out`` out, in shift
     - 15 ns
     - The top's 10 ns pin budget plus up to 5 ns of wire between the south edge and the lane. The lane keeps 24.74 ns.
   * - ``scan_en``, ``test_mode``
     - constant
     - held in every mode

Flat timing across both levels checks the real boundary paths with both clock trees.

Clock gating
------------

With the lanes powered and no valid pixels, as during stage turnaround between swaths, standard-cell power must be at most 15% of full load, for the sensor head's thermal budget. The clock is therefore gated near the root of both domains.

Each partition holds the root gate of its clk_pix tree next to its clock pin. Its enable is 1 while a valid pixel has been taken within the last 14 cycles (the pipeline depth plus two), during the end-of-line step, while ``tbl_wr`` is 1, and while ``mbist_en`` or ``mbist_clear`` is 1. The input register and the enable logic run on the ungated clock. Every valid bit of the pipeline runs on the root-gated clock, so that it clears in the cycle after its data. Smaller gates, enabled by the valid bit of their stage, clock only data registers. A stage gate that also held a valid bit would keep ``res_valid`` at 1 after a single flagged pixel and repeat its record (DR-5).

The top's clk_pix gate is open for 31 cycles after any valid pixel at a lane input, which covers the 13 cycles by which a lane result follows its pixel with margin, so it gives its last edge 32 cycles after the last valid pixel when nothing else holds it. It is also open while a record, a table copy, a BIST run or a register access from clk_cfg is in progress, and for two cycles after. The swath-start detector that times table commits and the gate's own enable logic run on the ungated clock. The clk_cfg gate is open while an AXI4-Lite transfer is in progress or an interrupt event is waiting to be taken.

Every clock gate is an ``sg13g2_slgcp_1`` behind the wrapper ``hzd_clock_gate``, with its test enable on ``scan_en``, so scan shift never depends on a functional enable. In idle the clk_pix spine from the south edge to the four partition clock pins keeps toggling and is the main idle load. It is built with few buffers and feeds only the root gates and the ungated registers.

Resets
------

Each clock domain has its own reset: ``rst_pix_n`` for clk_pix, ``rst_cfg_n`` for clk_cfg and ``trst_n`` for tck. ``rst_pix_n`` and ``rst_cfg_n`` are asserted asynchronously and released through a two-flop synchroniser in their own domain. No port accepts a transfer while the logic behind it is in reset.

``rst_pix_n`` alone resets every clk_pix register of the top and every lane, the lane control, the master table with its state and the counters. It leaves ``TABLE_DIRTY`` at 1, so the lanes stay silent until software commits a table. Records in the buffer are lost. ``rec_tvalid`` is 0 while the reset is asserted and for the synchroniser delay after. The AXI4-Lite port takes no new request for the same time, because the registers behind it are in reset: its ``awready``, ``wready`` and ``arready`` fall at once with the assertion, and a request whose ready had already risen is refused at its edge and taken after the reset. The port answers a transfer that it has already accepted: the port's handshake state and its read and response registers are not cleared by ``rst_pix_n`` alone, and neither is the enable of the clk_cfg root gate. A BIST run in progress stops, and the BIST start handshake is kept, so that a request that the controller has already taken is not taken again when the TAP still holds it with tck stopped. The master table, ``LANE_CTRL`` and the table state are written from clk_cfg but are reset by ``rst_pix_n``, because the lanes and the copy engine that read them are on clk_pix.

``rst_cfg_n`` alone resets the AXI4-Lite port, ``IRQ_STATUS`` and ``IRQ_ENABLE``. It leaves ``LANE_CTRL``, the master table and its state as they are, so the lanes keep running and their records continue. The port's ready and valid outputs fall with the assertion at once, and ``IRQ_STATUS``, ``IRQ_ENABLE`` and the read and response registers are cleared asynchronously. The write handshake behind the port, which sets ``LANE_CTRL`` and the master table, is not cleared asynchronously by ``rst_cfg_n`` alone. It sees the reset through a two-flop clk_cfg synchroniser, so that a write is done whole or not at all, and it is cleared asynchronously only while both resets are asserted. A write to ``LANE_CTRL`` or a table entry whose address and data are presented at or before the second rising clk_cfg edge after the fall of ``rst_cfg_n`` may be done whole, although its handshake and response are lost, and a later one is not done. Software that wrote ``LANE_CTRL`` or the table around a configuration reset therefore reads it back after the reset. No register cleared by ``rst_cfg_n`` reaches a register that it does not clear (DR-13). The copy engine does not see ``rst_cfg_n``: the master table and its state do not change under the reset, and table writes are refused while a copy is pending, so a copy in progress runs to its end and a copy due during the reset starts as usual (DR-8). The port is released at the second rising clk_cfg edge after ``rst_cfg_n`` rises, and an AXI4-Lite transfer presented in the first clk_cfg cycle after that is taken with the port's usual latency.

``trst_n`` resets the TAP directly, with no synchroniser, and is timed against tck like the other JTAG inputs. The TAP therefore acts on ``tms`` at the first rising edge of tck after the release, as IEEE 1149.1 requires. It resets the instruction to ``IDCODE`` and the BIST start handshake, through a two-flop synchroniser on the clk_pix side, and nothing else, so a BIST run in progress continues.

Each lane also has its own ``rst_n`` from ``hzd_power_ctrl``, asserted while ``rst_pix_n`` is asserted or the lane's ``RUN`` bit is 0, and released synchronously to clk_pix. A lane reset clears the lane's table and its ``TABLE_OK`` bit and clamps its outputs. Records of that lane already in the merge or the buffer are sent. After the release the lane receives a table copy and waits for a swath start.

Noise table
-----------

The master table sits in ``hzd_regfile`` on clk_cfg. The copy engine ``hzd_table_copy`` runs on clk_pix and writes the 22 entries in order 0 to 21 on 22 consecutive cycles over the ``tbl_`` bus of every lane that it serves. A copy is made in three cases:

- after a commit, into every lane that runs when the commit is taken, starting 16 cycles after that lane's own swath start,
- into a lane that leaves reset, as soon as the engine is free.

A commit is taken at the first valid column 0 with ``pix_sos`` on any running lane after it, or, when it is written while an earlier commit is being copied or still has a lane due, at the first one after that commit's last copy has ended. Each lane that runs then is due, and it is copied after its own first swath start from that one on, so that a lane whose stream lags the others keeps its previous swath's results. The 16-cycle wait lets the last results of that lane's previous swath, including the end-of-line step, pass the threshold stage and the merge input before its table changes. Copies go one at a time, into every lane that is due when one starts, so the last lane is served at most about 120 cycles after its swath start. Its copy then ends in line 0, and the first results of its new swath come from line 4, so a commit at a swath start costs no result. ``COMMIT_PENDING`` clears when the last due lane has its table.

No copy starts while ``TABLE_DIRTY`` is 1. A table write while ``COMMIT_PENDING`` or ``COPY_BUSY`` is 1 is refused with SLVERR. A copy therefore always reads a committed table that cannot change under it, and a lane reset during an unfinished edit cannot load a half-edited table (DR-14).

``TABLE_OK`` of a lane is cleared at the first write of a copy into it and set 8 cycles after the last write. The 8 cycles cover the path from the lane's table look-up to the merge input, where the flagged results of a lane with ``TABLE_OK`` at 0 are discarded. No result computed with part of a table can then reach a record. The register-level rules are in the interface manual, section Noise table.

Lane power
----------

The four partitions share VDD_LANE, which the chip switches at its external regulator during tool standby. Isolation and reset are controlled per lane, but the supply is removed only when all four lanes are isolated and in reset. ``hzd_power_ctrl`` clamps a lane's outputs while its ``ISO`` bit is 1 or the lane is in reset. A lane with ``RUN`` at 0 is therefore clamped even if ``ISO`` is cleared, and an unpowered lane cannot drive the top while software keeps ``RUN`` at 0.

Software powers the lanes down by setting ``ISO``, then clearing ``RUN``, and then switching VDD_LANE off outside the block. It powers them up by switching VDD_LANE on, setting ``RUN``, waiting for ``TABLE_OK`` and clearing ``ISO``. The lane keeps no state across power-down. It is rebuilt by the reset, the table copy and the next swath start. The sequence is given at the ports in the interface manual, section Lane power.

BIST
----

BIST is an offline mode that is started over the TAP. When a start arrives in the clk_pix domain, the top holds ``pix_valid`` at 0 towards every lane and waits at least 16 cycles, which covers the lane pipeline, the end-of-line step and the path to the merge input. It then waits until the lane queues and the record buffer are empty and the last record has been handed over through normal handshakes, so no record is lost and ``rec_tvalid`` is never withdrawn (DR-16). If ``rec_tready`` is held at 0, BIST waits. Three idle cycles then pass before ``mbist_en`` rises, because the macros forbid an access in the cycle before and after a change of BIST_EN and the ``mbist_`` bus is registered on its way to the partitions (DR-11).

``hzd_mbist`` runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) on all 14 SRAMs in parallel, one access per cycle. Every SRAM has 512 words, so the march takes 5,120 cycles, or 44.4 us. Each macro's read data is compared in a collar at the macro, two cycles after the read, and a mismatch sets a sticky fail bit. After the march ``mbist_en`` falls and three idle cycles pass. The line buffers are then stale and the record buffer is empty, and the lanes wait for the next swath start.

The result is one fail bit for each SRAM and one not-tested bit for each lane that was isolated or in reset at any time from the start request to the end of the run, the drain included, since a clamped fail bit reads as a pass (DR-9). Both are reported in ``BIST_RESULT`` and in the TAP's ``MBIST`` register.

Scan and test mode
------------------

Scan is inserted after synthesis. Every chain stays within one power domain and one clock domain and holds at most about 700 flops. The partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. At the top, chain K of lane N is on bit 4N + K of ``scan_in`` and ``scan_out``, and the top's own five chains are on bits 16 to 20. The top's chains are divided by clock, with the clk_cfg flops on a chain of their own. The TAP's registers are not scanned, and the SRAMs are covered by BIST.

Four chains of about 700 flops hold about 2,800 flops in a lane, and the same in the top. The lane's flop count grows with DIFF_COLS through its windows and search stages. A count above that capacity needs longer chains or more scan ports, so it is checked at the first synthesis together with DIFF_COLS.

With ``test_mode`` at 1, every clock gate is open through its test enable while ``scan_en`` is 1, and the reset synchronisers are bypassed. The clk_pix side of the BIST start handshake then follows ``rst_pix_n`` instead of ``trst_n``, which keeps the TAP in reset through a shift. Every lane's ``rst_n`` follows the bypassed ``rst_pix_n`` instead of the scanned lane sequencer, because a 0 shifting through the sequencer would otherwise clear the lane in the middle of a shift (DR-6). Lane isolation is released, so that the lane chains reach the top's ``scan_out`` through the clamps. The scan shift simulation shifts every chain through the top's final netlist with the partitions' final netlists.

Power intent
------------

VDD_LANE feeds the four partitions and VDD_AON feeds the top. Both are 1.2 V, so no level shifters are needed. VSS is common to both domains and joined in metal. The power states are both supplies on, and VDD_AON on with VDD_LANE off.

The isolation strategy covers every output of every partition with a clamp value of 0 and the lane's isolation control from ``hzd_power_ctrl``. It is implemented in the parent by the AND gates of ``hzd_clamp``, which are ordinary cells placed in VDD_AON. The UPF in ``upf/`` states both domains, their supplies, this isolation strategy and the power states, and maps the strategy to the existing clamps rather than inserting new cells. No state is retained in the lanes.

The four-state isolation simulation forces every partition output to an unknown value with the lanes isolated, as with VDD_LANE off, and expects no unknown at any top-level output.

Floorplan
---------

Partition
~~~~~~~~~

The three line buffer SRAMs sit in one row along the partition's north edge in R0, so their pins face south. From west to east they hold reference A, the test die and reference B. Each stream's window sits under its own SRAM, and the compare pipeline runs eastward along the logic band. Pixels enter on the west edge and every other pin is on the east edge. Nothing crosses the SRAM row, because the macros block Metal1 to Metal4 and only Metal5 is free over them.

The outline follows from the SRAM row and the utilization:

- Three macros of 685.49 x 219.77 um need 2,056 um of width, and with halos of about 10 um the core is about 2,100 um wide.
- The partition contains about 290,000 um2 of standard cells (estimate) and 451,950 um2 of SRAM.
- At 52% starting utilization, counted as cell and macro area over core area, the core is about 1.43 mm2, so it is about 680 um tall.
- The logic band under the SRAM row is about 450 um tall and holds the cells at about 31% local density, which leaves room for the window datapaths under each macro.

The outline is therefore about 2,100 x 680 um, or about 3:1. A 1.5:1 core of 1.43 mm2 is about 1,465 x 975 um and holds only two macros in a row. Turning the macros does not help, because every signal pin is on a long edge and would no longer face south. A 1.5:1 outline that holds the row is about 2,100 x 1,400 um at about 25% utilization and would make the top's column about 5.6 mm tall. The SRAM row and 52% are kept, and the specified 1.5:1 aspect ratio stays open with its measured figure (DR-1).

The partition routes signals on Metal1 to Metal5 and carries its grid on Metal5 and TopMetal1. The grid has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps running north to south, which are the block's supply pins.

Top
~~~

The four partitions stand in a column with lane 0 at the north, about 2,780 um tall with gaps of about 20 um between partitions. With the edge straps and pin channels at the north and south edges the die is about 3 mm tall. A strip west of the column carries the lane supply trunks and the pixel wires. The clamps stand along each partition's east edge. The merge sits east of the column at mid-height, so that the result paths from lanes 0 and 3 are equally long, and the record SRAMs lie east of the merge with their pins facing it. The register file, the TAP and the BIST controller sit near the south edge.

The ``pix`` pins are on the west edge in lane order, each lane's pins level with its partition. The ``rec_`` pins are on the east edge. The ``cfg_``, JTAG, clock, reset and test pins are on the south edge. The top routes signals up to TopMetal1, and TopMetal2 carries both rails. Over the partition column TopMetal1 belongs to the partitions, and the top's signals do not cross the column.

Pins and clock structure
~~~~~~~~~~~~~~~~~~~~~~~~

The pin counts per edge are small against the edge lengths, so pin placement does not set any size.

============ ====== ===== ============================================================
Level        Edge   Pins  Content
============ ====== ===== ============================================================
partition    west   27    ``pix_*``
partition    east   102   results, table load, BIST, clock, reset and test
top          west   108   ``pixN_*`` of four lanes, each group level with its partition
top          east   67    ``rec_*``
top          south  153   ``cfg_*``, JTAG, clocks, resets and test
============ ====== ===== ============================================================

clk_pix enters on the south edge and runs north in a spine along the east side of the column, next to the partitions' clock pins. It feeds the four partition clock pins, the top's root gate and the top's few ungated registers. The top's clock tree balances the partition clock pins against its own sinks using the insertion delay of the partition's timing model. Inside a partition the root gate sits at the clock pin on the east edge, and a separate ungated branch crosses the partition to the input register at the west edge. clk_cfg and tck stay near the south edge, where the register file and the TAP sit.

Power grid
~~~~~~~~~~

TopMetal2 runs east to west and TopMetal1 north to south. Each rail enters at six TopMetal2 taps, three on the north edge and three on the south edge. The partitions' TopMetal1 straps end at their outlines and must not carry the other lanes' current, so the top needs its own north-to-south metal for every rail (DR-3):

- TopMetal1 trunks for VDD_LANE and VSS the full die height in the west strip,
- TopMetal1 trunks the full die height over the east region: VDD_LANE over the top's logic beside the clamps, with the clock spine under it, and VDD_AON and VSS over the record SRAMs, VDD_AON across each bank's pin band (DR-20),
- TopMetal2 straps for VDD_LANE and VSS across each partition, joining its TopMetal1 pins and ending on the trunks at both sides,
- TopMetal2 edge straps that join each trunk to its rail's taps, which sit over that rail's trunks,
- Metal1 rails, and TopMetal1 straps of VDD_AON and VSS over the top's logic between the east VDD_LANE trunk and the SRAMs, joined to TopMetal2 straps of VDD_AON and VSS.

VDD_LANE joins no Metal1 rail of the top, so its trunk over the logic drops no via stacks and leaves Metal2 to Metal5 to the top's signals. A VDD_AON or VSS trunk drops a via stack to every Metal1 rail under it, so those two lie over the SRAMs, whose Metal4 supply straps they join: the SRAMs' VDD! straps lie in the 38.8 um band beside their pins and the VDDARRAY! straps beyond it, so the VDD_AON trunk covers the band and reaches past it, and VSS covers the rest. No standard cell row lies between a record bank and the east edge (DR-21), and the channel between lanes 1 and 2 has rows only over the west part of the column, for the repeaters of the wires that cross it.

For VDD_LANE the north edge has two taps over the west trunk and one over the east trunk, and the south edge the reverse, so each trunk is fed by three taps. VSS, drawn as two trunks, is tapped in the same way. VDD_AON has its three taps on each edge over its trunk. The taps are given to sign-off as the supply sources. The trunks are reserved before signal routing, because the top's signals also use TopMetal1 over the east region.

IR drop budget
~~~~~~~~~~~~~~

The static drop limit is 2% on each rail at 1.25 times the power of the full-load workload. Drop scales with current, so at the workload's own power the two levels together may drop 2% / 1.25 = 1.6%. Their drops add along the path from tap to cell. The top is given 1.0% (12 mV at 1.2 V) from the taps to the partitions' TopMetal1 pins, and the partition 0.6% (7.2 mV) from its pins to its cells. The top needs the larger share because its path runs 3 mm along a trunk and 1 mm across each partition.

Trunk widths
~~~~~~~~~~~~

Release 1.0 sized the trunks for an estimated 80 mW lane and 50 mW of top logic: 175 um for each lane trunk and its VSS return, 110 um for VDD_AON and 285 um for the east VSS, which with their slits took about 1,190 um of a 3,828 um die. Release 1.1 sizes them from the drop that sign-off measured on release 1.0 at the workload's power (44.5 mW a lane), split by where it falls (run record of the top outline, section Drop map):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst
     - Along trunk (width)
     - Edge straps, straps across, vias
     - Local rail
     - Worst point
   * - VDD_LANE
     - 4.48 mV
     - 2.70 mV (175 um)
     - 1.78 mV
     - none
     - ``u_lane1`` pin
   * - VSS
     - 3.85 mV
     - 2.61 mV (175 um)
     - 1.24 mV
     - none
     - ``u_lane2`` pin
   * - VDD_AON
     - 8.81 mV
     - 0.95 mV (110 um)
     - 0.02 mV
     - 7.84 mV
     - east of the lower record bank

The part along a trunk scales with 1/W, and the rest does not. Each rail is designed to at most 0.85% (10.2 mV), keeping 0.15% of the top's 1.0% for later changes and for images denser than the workload. For VDD_LANE, 1.78 mV + 2.70 mV x 175 / W <= 10.2 mV gives W >= 56 um; each lane trunk is drawn at 75 um, three straps of 25 um, for an expected 8.1 mV (0.67%). The west VSS trunk returns the same current and gets the same 75 um, for about 7.3 mV (0.61%).

VDD_AON's worst point was a Metal1 rail east of the lower record bank, 7.84 mV of the 8.81 mV, which the rows' removal takes away (DR-21). Its trunk drops 0.95 mV at 110 um; over the SRAMs' pin band it is drawn at 50 um, three straps of 16.7 um covering the band and the first VDDARRAY! straps, for about 2.1 mV along it. The east VSS trunk lies over the rest of the SRAMs at 110 um, five straps of 22 um; it carries less than the west one, whose 2.61 mV at 175 um was the larger share.

TopMetal1 wider than 30 um needs slits (SG13G2 layout rules, rule Slt.c.TM1), so every strap is at most 25 um wide with 5 um between straps. The LEF's DC current density for TopMetal1, 15 mA per um of width, asks about 2.3 um for the 35 mA measured at the end of a lane trunk and does not limit the width.

The release run of 1.1 measured 5.22 mV (0.435%) on VDD_LANE at ``u_lane1``, 2.40 mV (0.200%) on VDD_AON and 5.15 mV (0.429%) on VSS, below the expected figures: the split kept release 1.0's currents, but the east lane trunk now stands beside the partitions, so the two lane trunks carry about equal shares, and the west one 14,948 mA um of current times length against 22,479 in release 1.0 (run record of the top outline, section Release run).
