Four top-level faults after release 1.2
=======================================

Release 1.2 (commit c07f537, the RTL of d6fcdfa) had four faults that show at the top's ports with input that the interface manual allows. Each lost data or left a master waiting. They are mended at their cause in commit 807fc2d, and the next commit adds a test for each. The main bench ``hzd_tb`` is held in the lock, so the tests stand in an extra bench, ``hzd_fault_tb`` (``make faults``; listed under ``[[extra_bench]]`` in the top's sign-off configuration, so that sign-off's coverage and mutant checks run it, except at a release). Its harness is the main bench's with each lane's ``valid``, ``sol`` and ``sos`` selectable apart from the shared stream, and it reuses the main bench's tasks. Every test was run on the released RTL with the new bench (the RTL and ``design.json`` of 27da9a5 in a scratch copy) and on the mended RTL: each fails on the first and passes on the second. Only the top's RTL changed; the partition's RTL, constraints and layout are release 1.2's.

AXI4-Lite responses under ``rst_pix_n``
---------------------------------------

``hzd_clock_reset`` built the port's reset from ``rst_cfg_n & rst_pix_n``, so ``rst_pix_n`` alone gated ``cfg_rvalid`` and ``cfg_bvalid`` low and cleared the read data and response registers. ``hzd_regfile`` also cleared ``ar_ready``, ``aw_ready``, ``r_valid`` and ``b_valid`` asynchronously on ``rst_pix_n``, and ``u_axi_live`` and the clk_cfg root gate's enable were reset by it, so an accepted transfer was forgotten while the master, on clk_cfg, was not in reset.

The port's outputs and its read and response registers now follow a synchroniser of ``rst_cfg_n`` alone (``u_port_reset``). The handshake registers and the clk_cfg gate's enable are cleared asynchronously only while both resets are asserted (``rst_handshake_n``, the OR of the pixel reset synchroniser and ``axi_live``), ``u_axi_live`` has no reset of its own, and no request is taken while the pixel reset holds the registers behind the port (``pix_live``). DR-13 still holds: no register that ``rst_cfg_n`` clears reaches ``LANE_CTRL`` or the master table.

Test (run ``port_reset``): twelve transfers of ``IRQ_ENABLE``, a read and a write each with the ready held for 40 clk_cfg cycles and ``rst_pix_n`` falling 1, 10 or 20 cycles into the wait, and with the ready at 1 and ``rst_pix_n`` falling 0.25, 0.75 or 1.25 clk_pix periods after the handshake edge, for 20 clk_pix cycles each. Every transfer must be taken once and answered once within 400 clk_cfg cycles, with no valid withdrawn before its handshake. On the released RTL every case fails twice, 24 errors::

    read of IRQ_ENABLE held on its ready, rst_pix_n in cycle 1 of the wait: cfg_rvalid fell before its handshake (rst_pix_n 0)
    read of IRQ_ENABLE held on its ready, rst_pix_n in cycle 1 of the wait: 0 responses in 400 clk_cfg cycles, expected 1
    write of IRQ_ENABLE with its ready at 1, rst_pix_n 1.25 clk_pix periods after the handshake: 0 responses in 400 clk_cfg cycles, expected 1

On the mended RTL each response came once, 41 clk_cfg cycles after the handshake with the ready held and one cycle after with the ready at 1, and every read returned the value from before the reset.

BIST started by ``rst_pix_n``
-----------------------------

``hzd_mbist`` started a run on ``request && !started && !busy`` and cleared its acknowledge ``started`` on ``rst_pix_n``, while ``hzd_tap`` held its request, which only ``trst_n`` resets, until it sampled the acknowledge on tck. With tck stopped after the update, the controller left reset with the request still high and took it for a new one.

The clk_pix side of the handshake, the request synchroniser ``u_bist_request`` and ``started``, is now reset by ``trst_n`` through a new clk_pix reset synchroniser (``u_tap_reset``), and the controller takes no start while its own reset holds it. An update made during ``rst_pix_n`` still starts its run after the release.

Test (run ``bist_reset``, after the main bench's BIST bring-up): a start with tck stopped after one more edge into Run-Test/Idle, then ``rst_pix_n`` for 20 cycles at the end of the run and 2,000 cycles into it. ``STATUS`` must show no run for 400 cycles after the release, the ``MBIST`` register must read idle once tck runs, and a new start must run to done. On the released RTL, 4 errors::

    STATUS 00001010 9 cycles after the release of rst_pix_n at the end of a run, with tck stopped
    MBIST register captures 00001 8 tck cycles after tck resumed, rst_pix_n at the end of a run
    STATUS 00001010 9 cycles after the release of rst_pix_n 2000 cycles into a run, with tck stopped
    MBIST register captures 00001 8 tck cycles after tck resumed, rst_pix_n 2000 cycles into a run

A commit's copy into a lane that lags
-------------------------------------

``hzd_table_copy`` started the copy 16 cycles after the swath start of any running lane, wrote it into every running lane and cleared each lane's ``TABLE_OK`` at the first write, so a lane whose previous swath still had results in its pipeline lost them at the merge input without a drop count.

A commit is now taken at the first swath start of any running lane, and each lane that runs then is due and is copied 16 cycles after its own first swath start from that one on. Copies go one at a time, into every lane that is due when one starts. ``COMMIT_PENDING`` clears when the last due lane has its table.

Test (run ``lane_lag``): each lane is driven on its own ``valid``, ``sol`` and ``sos``. Lane 1 falls 20, 50 and 80 cycles behind the others at three swath starts, through a gap at column 400 of line 5, and a table that differs in ``NOISE9`` is written and committed in lines 3 and 4 of each swath. Every flagged result must become a record, with no drop count. On the released RTL, 5 errors::

    swath 0, lane 1 20 cycles behind at the next swath start: lane 1 recorded 55 of 63 flagged results, first missing 01c1d11d13e00003 (line 3 column 992 ...)
    swath 1, lane 1 50 cycles behind at the next swath start: lane 1 recorded 34 of 63 flagged results, first missing 01c1d11d13c20003 (line 3 column 962 ...)
    swath 2, lane 1 80 cycles behind at the next swath start: lane 1 recorded 39 of 63 flagged results, first missing 01c09b09b3a90003 (line 3 column 937 ...)

The other two errors are the scoreboard's drop-bit lines for the same lost results.

Results lost through ``rst_cfg_n``
----------------------------------

The copy engine started no copy while ``cfg_alive``, a clk_pix sample of ``rst_cfg_n``, was 0, sent a copy in progress back to entry 0 and held its writes and the ``TABLE_OK`` update until the reset ended. The lanes discarded their flagged results until then, and the copy was made again in mid-swath. The master table and its state are not reset by ``rst_cfg_n`` and table writes are refused while a copy is pending, so the copy had no reason to wait. ``cfg_alive`` and its synchroniser are gone.

Test (run ``cfg_copy``, after a bring-up and one swath start): lone flags every 6 columns on centre lines 2 to 6 over all four lanes, in swaths of 9 lines. ``rst_cfg_n`` falls right after a ``COMMIT``'s response, the swath starts 20 cycles later, and the reset ends 2,761 cycles after the swath start; then again with ``rst_cfg_n`` falling 24 cycles after the swath start, inside the copy's writes. Every flagged result must become a record. On the released RTL, 16 errors, of which the first of each lane::

    commit taken at a swath start during rst_cfg_n: lane 0 recorded 104 of 105 flagged results, first missing 0040370370c80003 (line 3 column 200 ...)
    rst_cfg_n during the commit copy: lane 0 recorded 75 of 105 flagged results, first missing 00403703700c0002 (line 2 column 12 ...)

Lanes 1 to 3 lost the same, 1 and 30 of 104.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Released RTL (27da9a5), new bench
     - Mended RTL (6733bd7)
   * - ``hzd_fault_tb`` run ``port_reset``
     - BENCH FAIL, 24 errors
     - BENCH PASS
   * - ``hzd_fault_tb`` run ``bist_reset``
     - BENCH FAIL, 4 errors
     - BENCH PASS
   * - ``hzd_fault_tb`` run ``lane_lag``
     - BENCH FAIL, 5 errors
     - BENCH PASS
   * - ``hzd_fault_tb`` run ``cfg_copy``
     - BENCH FAIL, 16 errors
     - BENCH PASS
   * - the main bench's eleven runs and the probe bench
     - not run
     - BENCH PASS
   * - ``make reset-crossing`` on the top synthesized on the placed lane's views
     - not run
     - PASS, 0 paths from the 49 registers that ``rst_cfg_n`` clears
   * - ``make reset-crossing-bad``, the handshake cleared by ``u_port_reset``
     - not run
     - FAIL as required, 378 paths (``aw_ready`` 300, ``ar_ready`` 28, ``r_valid`` 28, ``b_valid`` 22)
   * - own reset-x and isolation checks on that synthesized top and the placed lane
     - not run
     - PASS

The four runs of ``hzd_fault_tb`` take 1.3 s together (0.24, 0.34, 0.34 and 0.39 s). ``make test`` passed on a clone of the mended RTL with the released bench; the other figures of this table come from ``make bench`` and ``make probe`` in a scratch build and from that ``make test`` clone. The layout of the new top and its sign-off, which did not pass, are in the run record of the mended top's layout.
