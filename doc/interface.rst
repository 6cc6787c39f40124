Hazebrouck-D2D interface
========================

This manual defines what is seen at the ports and registers of the two hardened levels, the lane partition ``hzd_lane`` and the top ``hzd_top``. Cycle counts are in clk_pix cycles unless stated otherwise. A signal is sampled on the rising edge of its clock. An input is presented in the cycle that ends with the rising edge that samples it. An output "N cycles after" that input is visible in the Nth cycle after the one in which the input is presented, so a path through N registers, counting the one that samples the input, takes N cycles.

Pixel stream
------------

Each lane receives one line of 504 columns: two apron columns, the 500 lane pixels and two apron columns. Column 0 carries ``pix_sol``. The first line of a swath carries ``pix_sos`` together with ``pix_sol`` on column 0. A pixel is taken on every cycle with ``pix_valid`` at 1, and columns are counted from the ``pix_sol`` pixel. Valid pixels past column 503 are ignored. A line normally takes 512 cycles, 504 valid cycles followed by 8 idle cycles. Every line ends with at least 8 cycles with ``pix_valid`` at 0 after column 503, and gaps inside a line come on top of them and only move results later. The four lanes' streams need not be in step.

Lines are numbered from 0 at the ``pix_sos`` line, modulo 65,536. A line n of 4 or more completes the window of centre line n - 2, so the first four lines of a swath give no results. Results are produced for centre columns 2 to 501, which are the lane's own pixels.

A lane that leaves reset, or whose ``mbist_en`` falls, ignores every pixel until a valid pixel with both ``pix_sol`` and ``pix_sos`` at 1. This keeps a lane that was released in mid-swath from reporting defects under wrong line numbers.

Compare function
----------------

The function is defined on the pixels of one lane. T, A and B are the test die and the references on either side. Column indexes below 0 read column 0 and indexes above 503 read column 503. D is the parameter ``DIFF_COLS`` of ``hzd_lane`` and L = ceil(D / 2).

For a centre (line r, column c):

1. For each reference R (A and B) and each position (y, x) with y in r - 1 .. r + 1 and x in c - floor(D / 2) .. c + L - 1, min and max are the smallest and largest value of R over lines y - 1 .. y + 1 and columns x - 1 .. x + 1.
2. The distance at (y, x) is max(0, T(y, x) - max) + max(0, min - T(y, x)).
3. ``sum_a`` and ``sum_b`` are the sums of the distances over the 3 x D positions against A and against B. They are at most 15 x 255 and fit 12 bits.
4. The average image is M(y, x) = floor((A(y, x) + B(y, x)) / 2).
5. The mean sum S is the sum of M over the 3 x 3 pixels around (r, c), from 0 to 2,295.
6. The gradient G is ``|Gx| + |Gy|`` of the 3 x 3 Sobel operator on M around (r, c), with Gx = (M(r-1, c+1) + 2 M(r, c+1) + M(r+1, c+1)) - (M(r-1, c-1) + 2 M(r, c-1) + M(r+1, c-1)) and Gy the same with lines and columns exchanged (line r + 1 minus line r - 1). G is from 0 to 2,040.
7. The mean bin is the number of thresholds ``MEAN_T0`` to ``MEAN_T2`` that S exceeds, and the gradient bin the number of ``GRAD_T0`` to ``GRAD_T2`` that G exceeds. The segment is 4 x mean bin + gradient bin.
8. The pixel is flagged when ``sum_a > NOISE[segment]`` and ``sum_b > NOISE[segment]``.

Thresholds need not be in ascending order.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_pix``
     - in
     - 1
     - pixel clock, 8.68 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, released synchronously to ``clk_pix`` by the top
   * - ``pix_valid``, ``pix_sol``, ``pix_sos``
     - in
     - 1 each
     - pixel valid, column 0, first line of swath
   * - ``pix_test``, ``pix_refa``, ``pix_refb``
     - in
     - 8 each
     - test die, reference A, reference B
   * - ``res_valid``
     - out
     - 1
     - one result, for every centre of a complete window
   * - ``res_flag``
     - out
     - 1
     - the result is a defect
   * - ``res_col``
     - out
     - 9
     - centre column, 2 to 501
   * - ``res_line``
     - out
     - 16
     - centre line
   * - ``res_sum_a``, ``res_sum_b``
     - out
     - 12 each
     - difference sums against A and B
   * - ``res_seg``
     - out
     - 4
     - segment
   * - ``tbl_wr``
     - in
     - 1
     - write one table entry
   * - ``tbl_addr``
     - in
     - 5
     - entry: 0 to 15 ``NOISE``, 16 to 18 ``MEAN_T0`` to ``MEAN_T2``, 19 to 21 ``GRAD_T0`` to ``GRAD_T2``
   * - ``tbl_data``
     - in
     - 12
     - entry value
   * - ``mbist_en``
     - in
     - 1
     - BIST_EN of the three SRAMs
   * - ``mbist_wen``, ``mbist_ren``
     - in
     - 1 each
     - BIST write and read in this cycle
   * - ``mbist_addr``
     - in
     - 9
     - BIST address
   * - ``mbist_data``
     - in
     - 1
     - BIST data background, written to all 32 bits and expected on a read
   * - ``mbist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``mbist_fail``
     - out
     - 3
     - sticky compare failure of SRAM 0 (reference A), 1 (test die) and 2 (reference B)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains

Every output is registered. ``res_valid`` is 1 for exactly one cycle for each result and the other ``res_`` outputs are held from one result to the next. A result of centre (r, c) appears 12 cycles after the pixel that completes its window (line r + 2, column c + L, or for c + L = 504 the first cycle after column 503 with ``pix_valid`` at 0).

Table entries written over ``tbl_`` take effect from the next cycle. The table is cleared by ``rst_n``.

A BIST write uses the write port (B) of the addressed word in all three SRAMs and a BIST read uses the read port (A). The read data is compared in each SRAM's collar with ``mbist_data`` of the read cycle, two cycles after the read. A mismatch in any bit sets that SRAM's ``mbist_fail`` until ``mbist_clear`` or ``rst_n``. Whether a ``mbist_clear`` within one cycle of a read's compare clears that read's mismatch is free. The top must leave three cycles without a BIST access before and after every change of ``mbist_en``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_pix``
     - in
     - 1
     - pixel clock, 8.68 ns
   * - ``clk_cfg``
     - in
     - 1
     - register clock, 17.36 ns, clk_pix divided by two outside, rising with every second clk_pix edge
   * - ``rst_pix_n``, ``rst_cfg_n``
     - in
     - 1 each
     - asynchronous resets of the two domains, active low
   * - ``pixN_valid``, ``pixN_sol``, ``pixN_sos``
     - in
     - 1 each
     - lane N = 0 to 3, as the lane's ``pix_`` ports
   * - ``pixN_test``, ``pixN_refa``, ``pixN_refb``
     - in
     - 8 each
     - lane N pixels
   * - ``rec_tvalid``, ``rec_tready``
     - out, in
     - 1 each
     - AXI4-Stream handshake of the record stream
   * - ``rec_tdata``
     - out
     - 64
     - defect record
   * - ``rec_tlast``
     - out
     - 1
     - 1 with every record, so each record is a packet of its own
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``cfg_irq``
     - out
     - 1
     - interrupt, active high, level
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - IEEE 1149.1 test access port
   * - ``tdo``, ``tdo_en``
     - out
     - 1 each
     - test data out and its enable, changed on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - bit 4N + K is chain K of lane N, bits 16 to 20 are the top's own chains

Records
-------

A record is sent for every flagged result of a lane that is running with a complete table, unless the lane's queue is full. The fields of ``rec_tdata`` are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - line
     - centre line in the swath
   * - 26:16
     - column
     - die column, lane x 500 + centre column - 2, from 0 to 1,999
   * - 27
     - reserved
     - 0
   * - 39:28
     - sum_a
     - difference sum against reference A
   * - 51:40
     - sum_b
     - difference sum against reference B
   * - 55:52
     - segment
     - context segment
   * - 57:56
     - lane
     - lane number
   * - 62:58
     - reserved
     - 0
   * - 63
     - drop
     - 1 on the record of the lane's first flagged result queued after one or more of its results were dropped

Each lane has a four-entry queue. A flagged result that meets a full queue is dropped and counted in that lane's ``DROP_COUNT``, and the lane's next flagged result to enter its queue carries the drop bit in its record. The four queues are served round-robin, one record per cycle. The record buffer holds up to 1,029 records: 1,024 in its SRAMs, four in its prefetch queue and one in its output register. A write that waits in the holding register already owns its SRAM word and adds no room. It takes one record per cycle and gives one per cycle from any fill level, and it stops the merge only while it is full. The records of one lane leave in the order of their pixels. Records of different lanes that share a line leave in the round-robin order.

``rec_tvalid`` stays at 1 until the handshake, and ``rec_tdata`` does not change meanwhile. ``rec_tvalid`` is 0 while ``rst_pix_n`` is asserted and for its synchroniser delay after.

Latency
-------

With the record buffer empty, ``rec_tready`` at 1 and no other lane's record pending, a record is offered on ``rec_tvalid`` exactly 20 cycles after the cycle in which the pixel that completes its window is presented at the top's ``pixN_`` ports: 12 cycles in the lane and 8 at the top. Counted from the centre pixel itself, on lines of exactly 512 cycles, the latency is 1,024 + L + 20 cycles, which is 1,045 for a D of 2, 1,046 for 3 or 4 and 1,047 for 5.

Registers
---------

The registers sit on clk_cfg behind the AXI4-Lite port. Addresses are byte addresses of 32-bit registers, and ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` are ignored. ``cfg_wstrb`` selects the bytes written, and a command bit acts only when its byte is enabled. Reserved bits read 0. A response is OKAY unless stated. A request is taken in the second clk_cfg cycle in which it is presented, once no response of its kind is waiting.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x485A4432
     - design identifier
   * - 0x04
     - ``LANE_CTRL``
     - RW
     - 0x00000F00
     - [3:0] ``RUN``: lane out of reset; [11:8] ``ISO``: lane outputs clamped
   * - 0x08
     - ``TABLE_CMD``
     - WO, reads 0
     - 
     - [0] ``COMMIT``: write 1 to commit the master table
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x00000010
     - [3:0] ``TABLE_OK``; [4] ``TABLE_DIRTY``; [5] ``COMMIT_PENDING``; [6] ``COPY_BUSY``; [11:8] ``LANE_ACTIVE``; [12] ``BIST_BUSY``; [13] ``BIST_DONE``; [26:16] ``BUFFER_LEVEL``
   * - 0x10
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [3:0] ``DROP`` of each lane; [4] ``BIST_DONE``
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x18
     - ``RECORD_COUNT``
     - RO
     - 0
     - records handed over at ``rec_``, modulo 2^32
   * - 0x1C
     - ``BIST_RESULT``
     - RO
     - 0
     - [13:0] ``FAIL``; [19:16] ``NOT_TESTED``
   * - 0x20 to 0x2C
     - ``DROP_COUNT0`` to ``DROP_COUNT3``
     - RO, a write with byte 0, byte 1 or both enabled clears the whole count
     - 0
     - [15:0] dropped results of the lane, saturating at 65,535
   * - 0x40 to 0x7C
     - ``NOISE0`` to ``NOISE15``
     - RW
     - 0
     - [11:0] noise threshold of each segment
   * - 0x80 to 0x88
     - ``MEAN_T0`` to ``MEAN_T2``
     - RW
     - 0
     - [11:0] mean sum thresholds
   * - 0x8C to 0x94
     - ``GRAD_T0`` to ``GRAD_T2``
     - RW
     - 0
     - [11:0] gradient thresholds

Any other address answers SLVERR, and a read of it returns 0.

``FAIL`` bit 3N + K is SRAM K of lane N (0 reference A, 1 test die, 2 reference B), and bits 12 and 13 are record buffer banks 0 and 1. ``NOT_TESTED`` bit N is 1 when lane N was isolated or in reset at any time from the start request of the last BIST run to its end, the drain included, since its clamped fail bits read as a pass. ``LANE_ACTIVE`` bit N is 1 when lane N is out of reset and not isolated. ``IRQ_STATUS`` bits are set by a drop in the lane and by the end of a BIST run, and ``cfg_irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1.

Noise table
-----------

Entries ``NOISE0`` to ``GRAD_T2`` form the master table, and every lane keeps its own copy. Any write to the master table sets ``TABLE_DIRTY``. A write of 1 to ``COMMIT`` clears ``TABLE_DIRTY`` and sets ``COMMIT_PENDING``. The commit is taken at the next swath start, a valid column 0 with ``pix_sos``, of any running lane, unless an earlier commit still has a lane to copy (see Requests that meet). Every lane that is running then receives the whole table, starting 16 cycles after its own first swath start from that one on, so that the last results of its previous swath have left it. Lanes whose streams are not in step therefore receive the table at different times. A copy writes 22 entries on 22 consecutive cycles, into every lane that is due at its start, and a lane that falls due during a copy receives the next one. ``COMMIT_PENDING`` and ``COPY_BUSY`` clear when ``TABLE_OK`` is set, 8 cycles after the last write of the last copy. A swath start that a BIST run holds back from the lanes does not count. A ``COMMIT`` and a swath start less than three cycles apart may meet in either order.

A lane that leaves reset receives a copy as soon as the copy engine is free and ``TABLE_DIRTY`` is 0. A lane's ``TABLE_OK`` bit is cleared when it is reset and when a copy into it starts, and set 8 cycles after the last write of a completed copy, so that no result computed with part of the old table is kept. Flagged results of a lane whose ``TABLE_OK`` is 0 are discarded without a record and without a drop count. Copies are never made while ``TABLE_DIRTY`` is 1, so a lane only ever receives a complete committed table. ``TABLE_DIRTY`` is 1 after ``rst_pix_n``, so lanes stay silent until the first commit.

A write to the master table while ``COMMIT_PENDING`` or ``COPY_BUSY`` is 1 is refused: it changes nothing and answers SLVERR.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite write and read accepted by the slave in the same cycle to one address
     - The slave never accepts both in one cycle. When both are presented in one idle cycle, the read is taken first and returns the value from before the write, and the write is taken in the next cycle.
   * - Table write while a commit is pending or a copy is running
     - Refused with SLVERR, as above.
   * - ``COMMIT`` while a copy is running or a lane is still due for an earlier commit
     - ``COMMIT_PENDING`` is set, and the commit is taken at the first swath start after the earlier commit's last copy has ended. A copy into a lane that left reset does not delay it.
   * - Lane leaves reset while ``TABLE_DIRTY`` is 1
     - The lane stays silent until the commit, then receives the committed table.
   * - BIST requested during traffic
     - See BIST below. The request waits for the pipeline and the record stream to drain through normal handshakes.
   * - Record buffer full
     - The merge stops, the lane queues fill, and further flagged results are dropped and counted. Pixels are never stalled.
   * - Two lanes with a record in the same cycle
     - Round-robin, starting after the lane served last.

Resets
------

``rst_pix_n`` alone resets every clk_pix register of the top and every lane, the lane control and the master table with its state (``TABLE_DIRTY`` to 1), the record buffer and the BIST controller. Records in the buffer are lost, and a BIST run in progress stops. ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``RECORD_COUNT`` are cleared with it. The AXI4-Lite port takes no new request while ``rst_pix_n`` is asserted and for its synchroniser delay after, because the registers behind it are in reset. ``awready``, ``wready`` and ``arready`` fall at once with the assertion, so a request whose ready had already risen is not accepted; the master holds it, and it is taken after the reset with the latency given under Registers. A transfer that the port has already accepted is answered: ``rvalid`` or ``bvalid`` stays at 1 until its handshake, or rises after the reset. Such a read returns the value before the reset, and such a write into a register that the reset clears is undone by it.

``rst_cfg_n`` alone resets the AXI4-Lite port, ``IRQ_STATUS`` and ``IRQ_ENABLE``. It does not change ``LANE_CTRL``, the master table or its state, so the lanes keep running and their records continue. ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` fall at once with the assertion. A write to ``LANE_CTRL`` or a table entry whose address and data are presented at or before the second rising clk_cfg edge after the fall of ``rst_cfg_n`` may be done whole, although its handshake and response are lost, and a later one is not done. No write is ever done in part. Software that wrote ``LANE_CTRL`` or the table around a configuration reset reads it back. Table copies go on through the reset. The port is released at the second rising clk_cfg edge after ``rst_cfg_n`` rises, and an AXI4-Lite transfer presented in the first clk_cfg cycle after that is taken with the latency given under Registers.

``trst_n`` resets the TAP directly, with no synchroniser, so the TAP acts on ``tms`` at the first rising edge of ``tck`` after the release. It resets the TAP's instruction to ``IDCODE`` and the BIST start handshake, and nothing else, so a run in progress goes on.

Lane power
----------

A lane with ``RUN`` at 0 is held in reset. A lane with ``ISO`` at 1, or in reset, has every output clamped to 0 at the top. Software powers a lane down by setting ``ISO``, then clearing ``RUN``, and then switching VDD_LANE off outside the block. It powers a lane up by switching VDD_LANE on, setting ``RUN``, waiting for ``TABLE_OK``, and clearing ``ISO``. The lane then waits for the next swath start.

BIST
----

BIST is started over the TAP and reported in ``BIST_RESULT``, ``STATUS`` and the TAP's ``MBIST`` register. On a start, the top stops passing pixels to the lanes, waits until the lanes' pipelines, the lane queues and the record buffer are empty and the last record has been handed over, waits three more cycles and then raises ``mbist_en``. It runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all 14 SRAMs in parallel, lowers ``mbist_en`` and waits three cycles. Lanes then wait for the next swath start. The done bit of ``STATUS`` and of the ``MBIST`` register is cleared when a run starts and set when it ends. No record is lost or repeated, and ``rec_tvalid`` is never withdrawn. If ``rec_tready`` is held at 0, BIST waits.

TAP
---

The instruction register has 4 bits and captures 0101. Any code not listed selects ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits, 0x1D2D0001
   * - 1000
     - ``MBIST``
     - 20 bits: capture [19:16] ``NOT_TESTED``, [15:2] ``FAIL``, [1] done, [0] busy; update with bit 0 at 1 starts a run when none is busy
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0

Bit 0 of a data register is shifted out first.

The ``MBIST`` register captures busy from the update that starts a run until the run has ended. Busy then falls and done rises together, three or four rising edges of ``tck`` after the end of the run. ``tck`` may be stopped during a run. The TAP then finishes the start handshake when ``tck`` runs again, and the register reads busy for up to five ``tck`` cycles and five clk_pix cycles after ``tck`` resumes before it reads done. No ``trst_n`` is needed before the next run. ``rst_pix_n`` does not reset the start handshake, so a start that the controller has taken never starts a second run, and an update made while ``rst_pix_n`` is asserted starts its run after the release.

Test mode
---------

With ``test_mode`` at 1, every clock gate is open through its test enable while ``scan_en`` is 1, the reset synchronisers are bypassed so that the resets follow ``rst_pix_n`` and ``rst_cfg_n`` directly, the clk_pix side of the BIST start handshake included, so ``trst_n`` may be held low for the shift, every lane's ``rst_n`` follows the bypassed ``rst_pix_n``, and lane isolation is released. Each chain shifts one bit per clock while ``scan_en`` is 1.
