Hazebrouck-D2D integration
==========================

``hzd_top`` is placed in the chip as one hard block in IHP SG13G2. It holds the four lane partitions ``hzd_lane`` on the switched supply VDD_LANE and the register file, merge, record buffer, memory BIST controller and TAP on VDD_AON, and it runs at 115.2 MHz. Port and register behaviour is defined in the interface manual and the design in the specification. Each figure measured on the layout names the run that made it, and the runs are listed under Runs.

These notes describe release 1.5 (commit 66cb6f6). Its RTL is release 1.4's, which is release 1.2's with the RTL mends of commit 807fc2d and 03fed2b (run record of the four top-level faults) and of commit ecf65c9 (release run of 1.4). The top is laid out on the outline, supply trunks and taps of release 1.1 (commit ac87d3c), 2.40 um wider, with the post-route repair of the release run of 1.4 and TopMetal2 straps 5 um apart (release run of 1.5). Release 1.2 (commit c07f537) added antenna values to the abstracts and repairs the top's antennas with room for the wire inside the macros (run record of the antenna repair). The partition's floorplan, the ports, their sides and the constraints other than the bound on ``trst_n`` into clk_pix are those of release 1.0, and since release 1.5 the partition has a diode beside every input of its SRAMs and beside every gate that they drive (release run of 1.5). Figures marked (release run) come from the release run of 1.5, and figures of earlier releases are named as such.

Outline and pins
----------------

The block is 2,991.20 x 2,744.28 um (8.209 mm2, as in release 1.4, against 2,990.72 x 2,744.28 um in release 1.3, 2,988.80 x 2,744.28 um in release 1.2 and 3,828.00 x 2,744.28 um in release 1.0) with its origin at the lower left corner (release run). The views describe it in R0, and the sides below are for that orientation. The pin list is the LEF view ``hzd_top.lef``, which holds every signal pin with its shape and layer and the supply taps.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Ports
   * - west
     - 108
     - Metal3
     - ``pixN_*`` of lanes 0 to 3, each group level with its partition, lane 0 at the north
   * - east
     - 67
     - Metal3
     - ``rec_*``, within 100 um of mid-height, beside the channel between the record SRAMs
   * - south
     - 153
     - Metal2
     - ``scan_*`` and ``test_mode``, ``clk_*`` and ``rst_*``, ``cfg_*``, then the JTAG ports, from west to east
   * - north
     - 0
     -
     -

Each rail enters at six taps on TopMetal2, three on the south edge strap and three on the north edge strap, placed over that rail's TopMetal1 trunks. Each tap is a 5 x 5 um block pin centred on the point below. The points are those that the grid stage records and that the top's release sign-off took as supply sources, rounded to 0.01 um, and the LEF holds the pin shapes on the 5 nm grid (release run).

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - South taps (x, y) um
     - North taps (x, y) um
   * - VDD_LANE
     - TopMetal2
     - (97.98, 21.34), (2,420.13, 21.34), (2,462.63, 21.34)
     - (76.73, 2,712.94), (119.23, 2,712.94), (2,441.38, 2,712.94)
   * - VDD_AON
     - TopMetal2
     - (2,768.69, 71.34), (2,787.02, 71.34), (2,805.35, 71.34)
     - (2,768.69, 2,662.94), (2,787.02, 2,662.94), (2,805.35, 2,662.94)
   * - VSS
     - TopMetal2
     - (187.98, 46.34), (2,852.02, 46.34), (2,917.02, 46.34)
     - (166.73, 2,687.94), (209.23, 2,687.94), (2,884.52, 2,687.94)

VDD_LANE has a trunk in the west strip and one over the logic beside the clamps, each 75 um wide and fed by three taps, two on one edge and one on the other. VSS has a 75 um trunk in the west strip and a 110 um trunk over the record SRAMs, each fed the same way. VDD_AON has one 50 um trunk over the record SRAMs' pin band, with all six taps over it.

The top routes signals on Metal2 to TopMetal1 and carries its supply grid on TopMetal2 and TopMetal1, with Metal5 straps and Metal1 rails below. The partitions route signals on Metal2 to Metal5 and carry their own grid on Metal5 and TopMetal1. The abstract obstructs Metal1 to TopMetal2 over the whole outline but for a band of 10.71 um along the north edge, so the block leaves no layer free for the chip's wires, and chip signals and supplies reach it only at its pins and taps.

Supplies and power intent
-------------------------

VDD_LANE feeds the four partitions and VDD_AON feeds the rest of the block. Both are 1.2 V, so no level shifter is needed anywhere. VSS is common to both domains and is joined in metal inside the block. VDD_LANE is switched off outside the block, at the chip's regulator, during tool standby, and VDD_AON stays on whenever the block is used.

.. list-table::
   :header-rows: 1

   * - Power state
     - VDD_AON
     - VDD_LANE
     - VSS
   * - ``LANES_ON``
     - 1.20 V
     - 1.20 V
     - 0 V
   * - ``LANES_OFF``
     - 1.20 V
     - off
     - 0 V

At the workload of the sign-off, at the typical corner, the block takes 197.2 mW. The four partitions take 178.3 mW of it on VDD_LANE, at the 44.57 mW of the partition's own sign-off each, and the top's own cells 18.9 mW on VDD_AON. The static drop from the taps to the partitions and the top's cells at that power is 0.435% on VDD_LANE (at ``u_lane1``), 0.176% on VDD_AON (at the partitions' clock spine buffer ``clkbuf_lanes_2``, east of the partitions) and 0.415% on VSS (at ``u_lane2``), and inside each partition a further 0.06% (release run). Release 1.4 dropped 0.435%, 0.210% and 0.415%, release 1.3 0.435%, 0.184% and 0.420%, release 1.2 0.435%, 0.200% and 0.429%. Release 1.0 dropped 0.37%, 0.73% and 0.32% on a wider outline.

The power intent is in ``upf/hzd_top.upf`` and ``upf/hzd_lane.upf`` (UPF 2.1). The top's file creates the supply ports VDD_AON, VDD_LANE and VSS, the domain ``PD_AON`` for the block and ``PD_LANE`` for ``u_lane0`` to ``u_lane3``, the two power states above and one isolation strategy for each lane. The chip's UPF loads it with ``load_upf`` in the scope of the block's instance and connects the three supply ports to its own nets. The partition's file describes one ``hzd_lane`` alone, with its supply ports VDD and VSS and the states ``ON`` and ``OFF``, and is loaded in the scope of each ``u_laneN`` by a flow that descends into the partitions. No tool of the project's flow or sign-off reads the UPF. The isolation that it states is checked by the four-state isolation simulation on the final netlist (release run).

Every partition output passes a clamp in VDD_AON before it reaches any top logic. The clamp is one ``sg13g2_and2_1`` for each of the 62 outputs of a lane, 248 in all, in the instances ``u_clamp0`` to ``u_clamp3``. Each lane's clamps are enabled by ``u_power_ctrl/clamp_enable[N]`` and give 0 while it is low, which is while the lane's ``ISO`` bit is 1 or the lane is in reset. The UPF names these cells with ``-instance``, so a chip flow that implements isolation from the UPF must insert no cells of its own.

The supply may be removed only while all four lanes are isolated and in reset, and the clamps hold every partition output at 0 while it is off. The sequences at the ports use ``LANE_CTRL`` (0x04, ``RUN`` in bits 3:0 and ``ISO`` in bits 11:8) and ``STATUS`` (0x0C), written with every byte strobe set.

.. list-table:: Power-down of VDD_LANE
   :header-rows: 1

   * - Step
     - Action
     - Done when
   * - 1
     - write 0x00000F0F to ``LANE_CTRL``, which isolates every lane and leaves it running
     - the write response is OKAY
   * - 2
     - write 0x00000F00 to ``LANE_CTRL``, which puts every lane in reset
     - the write response is OKAY
   * - 3
     - read ``STATUS``
     - ``LANE_ACTIVE`` (bits 11:8) and ``TABLE_OK`` (bits 3:0) read 0
   * - 4
     - switch VDD_LANE off outside the block
     -

.. list-table:: Power-up of VDD_LANE
   :header-rows: 1

   * - Step
     - Action
     - Done when
   * - 1
     - switch VDD_LANE on outside the block
     - the supply is within its tolerance at the taps
   * - 2
     - write 0x00000F0F to ``LANE_CTRL``, which releases every lane and keeps it isolated
     - the write response is OKAY
   * - 3
     - read ``STATUS``
     - ``TABLE_OK`` reads 0xF
   * - 4
     - write 0x0000000F to ``LANE_CTRL``, which releases the clamps
     - the write response is OKAY

A lane that leaves reset receives a copy of the master table as soon as the copy engine is free and ``TABLE_DIRTY`` is 0. After ``rst_pix_n`` the table is dirty, and step 3 ends only once software has written and committed a table and the copy has been made by the rules of the interface manual, section Noise table. The lanes keep no state across the power-down and ignore every pixel until a valid column 0 with ``pix_sos`` and ``pix_sol``, so the first records follow the next swath start.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - clk_pix
     - ``clk_pix``
     - 8.68 ns, 115.2 MHz
     - main clock, 512 cycles a line
   * - clk_cfg
     - ``clk_cfg``
     - 17.36 ns
     - clk_pix divided by two outside the block, rising with every second rising edge of clk_pix
   * - tck
     - ``tck``
     - 50 ns
     - asynchronous to both
   * - clk_pix and clk_cfg in scan shift
     - ``clk_pix``, ``clk_cfg``
     - 40 ns each, 25 MHz
     - in phase, from the tester

The constraints define clk_pix and clk_cfg at their own ports with rising edges at time 0, so a rising edge of clk_cfg coincides with every second rising edge of clk_pix at the pins. They are timed as related clocks, with no clock group and no synchroniser between them, and the only allowance for a skew between the two pins is the clock uncertainty of 0.26 ns for setup and 0.05 ns for hold, which also covers jitter. The chip therefore keeps the skew of its divider between the two pins within that uncertainty, which is 0.05 ns for hold. The worst paths between the two clocks on the final layout keep the slack below, after that uncertainty. An edge of clk_cfg that leads clk_pix at the pins takes from the hold slack of the paths from clk_cfg to clk_pix, and one that trails takes from the hold slack of the paths from clk_pix to clk_cfg.

.. list-table:: Worst slack between clk_pix and clk_cfg (release run)
   :header-rows: 1

   * - From
     - To
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - clk_pix
     - clk_cfg
     - 1.308 ns
     - 0.505 ns
     - 3.731 ns
     - 0.102 ns
   * - clk_cfg
     - clk_pix
     - 4.166 ns
     - 0.497 ns
     - 4.854 ns
     - 0.130 ns

Both rows are the clock measurement's (``make clock-insertion``), which takes setup and hold from the capture clock's path group. The clk_cfg tree trails the top's clk_pix registers by about 0.20 ns at the fast corner, mean against mean (design review DR-19), and the post-route repair gives the clk_pix to clk_cfg endpoints delay cells, so that the hold slack of 0.102 ns, at ``u_regfile.cfg_rdata[13]`` in the final stage's report, allows a clk_cfg edge to trail clk_pix by that much beyond the uncertainty, and the 0.130 ns of the reverse direction, at ``u_power_ctrl.lane_running[2]``, allows it to lead by that much. Release 1.4 had 0.115 and 0.064 ns, release 1.3 0.116 and 0.122 ns, release 1.2 0.105 and 0.129 ns, and release 1.0 0.002 and 0.128 ns. The top's worst hold slack in sign-off, 0.065 ns at the fast corner in every mode, is on a clk_pix path into the record buffer's SRAM. The recovery and removal slack of the registers that ``rst_cfg_n`` clears, timed from clk_pix, is 5.280 and 0.866 ns at the slow corner and 7.191 and 0.263 ns at the fast corner.

tck is asynchronous to both. The BIST start and the BIST status cross between tck and clk_pix through synchronisers, and each crossing is bounded to one clk_pix period.

The clock insertion delay of each level is the latency from its clock port to the active edge at each of its own registers, taken midway between the early and the late arrival, with the SRAMs and the partitions left out. The mean is the arrival against which the port budgets are measured. The partition's figures run from its own ``clk_pix`` pin, which the top reaches first.

.. list-table:: Clock insertion delay (release run)
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Earliest
     - Latest
     - Mean
     - Skew
   * - ``hzd_top``
     - clk_pix
     - slow
     - 2,217
     - 3.866 ns
     - 4.090 ns
     - 3.913 ns
     - 0.224 ns
   * - ``hzd_top``
     - clk_pix
     - fast
     - 2,217
     - 1.539 ns
     - 1.732 ns
     - 1.561 ns
     - 0.193 ns
   * - ``hzd_top``
     - clk_cfg
     - slow
     - 364
     - 4.075 ns
     - 4.246 ns
     - 4.225 ns
     - 0.171 ns
   * - ``hzd_top``
     - clk_cfg
     - fast
     - 364
     - 1.698 ns
     - 1.795 ns
     - 1.762 ns
     - 0.096 ns
   * - ``hzd_top``
     - tck
     - slow
     - 66
     - 0.669 ns
     - 0.772 ns
     - 0.749 ns
     - 0.104 ns
   * - ``hzd_top``
     - tck
     - fast
     - 66
     - 0.275 ns
     - 0.317 ns
     - 0.308 ns
     - 0.042 ns
   * - ``hzd_top``, partition clock pins
     - clk_pix
     - slow
     - 4 pins
     - 1.137 ns
     - 1.403 ns
     - 1.251 ns
     - 0.266 ns
   * - ``hzd_top``, partition clock pins
     - clk_pix
     - fast
     - 4 pins
     - 0.533 ns
     - 0.566 ns
     - 0.549 ns
     - 0.032 ns
   * - ``hzd_lane``
     - clk_pix
     - slow
     - 2,484
     - 2.185 ns
     - 2.733 ns
     - 2.463 ns
     - 0.548 ns
   * - ``hzd_lane``
     - clk_pix
     - fast
     - 2,484
     - 0.881 ns
     - 1.131 ns
     - 1.010 ns
     - 0.250 ns

Each port budget is the time that the chip may use outside the block. It counts from the clock edge as it reaches the block's register nearest the mean arrival above, at every corner, and not from the edge at the clock port. At the slow corner an input of ``pixN_*`` may therefore arrive up to 3.9 ns after the edge reaches that register, about 7.9 ns after the edge at the ``clk_pix`` pin, and the chip's register that launches it is best clocked at about that mean. The Liberty views carry the block's side of each port path with the clock latency from the port, so the chip's timing on them checks the real boundary. The registers on port paths lie within 0.127 ns of the mean at the top and within 0.286 ns inside the partition (release run).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Modes
   * - ``pix*``
     - clk_pix
     - 3.9 ns
     -
     - every mode
   * - ``rec_tready`` in, ``rec_tvalid``, ``rec_tdata``, ``rec_tlast`` out
     - clk_pix
     - 3.5 ns
     - 3.5 ns
     - every mode
   * - ``cfg_*``
     - clk_cfg
     - 8.7 ns
     - 8.7 ns
     - every mode
   * - ``tms``, ``tdi``, ``trst_n`` in, ``tdo``, ``tdo_en`` out
     - tck
     - 20 ns
     - 20 ns
     - every mode
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - clk_pix
     - 4.0 ns
     - 3.0 ns
     - func, func_iso, bist
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - clk_pix at 40 ns
     - 10 ns
     - 10 ns
     - shift
   * - ``rst_pix_n``, ``rst_cfg_n``
     - clk_pix
     - at most 8.68 ns to every register, 40 ns in shift
     -
     - every mode

Every input is timed with an ``sg13g2_buf_4`` driving it and every output with a load of 20 fF, and every minimum delay is 0 ns. Sign-off holds the constraints to these budgets. ``tdo`` and ``tdo_en`` change on the falling edge of tck. ``scan_out`` is read only in shift, which is why its budget outside shift is short. The resets are bounded by a maximum delay from the pin that ignores clock latency, with no hold check, because they are asserted asynchronously and released through synchronisers.

Resets
------

Each clock domain has its own reset, asserted asynchronously. ``rst_pix_n`` and ``rst_cfg_n`` are released through two-flop synchronisers, and ``trst_n`` acts on the TAP directly and on the clk_pix side of the BIST start handshake through a two-flop synchroniser.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low for at least
     - Released
     - First access allowed
   * - ``rst_pix_n``
     - 12 clk_pix cycles
     - at the second rising edge of clk_pix after it rises, and for the AXI4-Lite port at the second rising edge of clk_cfg
     - an AXI4-Lite transfer presented in the first clk_cfg cycle after the port's release
   * - ``rst_cfg_n``
     - 12 clk_cfg cycles
     - at the second rising edge of clk_cfg after it rises
     - an AXI4-Lite transfer presented in the first clk_cfg cycle after the release
   * - ``trst_n``
     - one tck cycle
     - at once
     - ``tms`` at the first rising edge of tck after the release

The lengths are the shortest that the bench applies. The design itself needs two clk_cfg cycles of ``rst_cfg_n``, which a synchroniser samples as data, and for the other two resets only a pulse that the reset tree carries to every register. Every reset is asserted without a clock, but the clocks of its domain must run for its release. At power-on the AXI4-Lite handshake is cleared only while both ``rst_pix_n`` and ``rst_cfg_n`` are asserted and clk_cfg has sampled ``rst_cfg_n`` for two cycles, so the two resets must overlap by at least two running clk_cfg cycles.

``rst_pix_n`` alone resets every clk_pix register of the top and of every lane, ``LANE_CTRL`` (to 0x00000F00, every lane in reset and isolated), the master table and its state (``TABLE_DIRTY`` to 1), ``RECORD_COUNT``, ``IRQ_STATUS``, ``IRQ_ENABLE``, the record buffer and the BIST controller. Records in the buffer are lost, and ``rec_tvalid`` is 0 while it is asserted and for its synchroniser delay after. The AXI4-Lite port takes no new request for the same time: ``awready``, ``wready`` and ``arready`` fall at once with the assertion, and a request whose ready had already risen is taken after the reset. A transfer that the port has already accepted is answered, with ``rvalid`` or ``bvalid`` held until its handshake; such a read returns the value before the reset, and such a write into a register that the reset clears is undone by it. A BIST run in progress stops, and a start that the controller has already taken does not start another run, however long the TAP holds it with tck stopped. Records start again only after software has written and committed a table, set ``RUN``, seen ``TABLE_OK`` and cleared ``ISO``, and the lanes have seen a swath start.

``rst_cfg_n`` alone resets the AXI4-Lite port, ``IRQ_STATUS`` and ``IRQ_ENABLE``, and the port's ready and valid outputs fall with it at once. The write handshake behind the port sees the reset through a two-flop clk_cfg synchroniser. A write to ``LANE_CTRL`` or a table entry whose address and data are presented at or before the second rising edge of clk_cfg after the fall of ``rst_cfg_n`` may therefore be done whole, although its handshake and response are lost, and a later one is not done. No write is ever done in part. ``LANE_CTRL``, the master table and its state are otherwise left as they are, so the lanes keep running and their records continue, and table copies go on through the reset. Software that wrote ``LANE_CTRL`` or the table around a configuration reset reads it back.

``trst_n`` resets the TAP's instruction to ``IDCODE`` and the BIST start handshake, and nothing else, so a BIST run in progress continues. It is timed as a JTAG input against tck.

Test
----

Scan
~~~~

Each lane has four chains and the top five of its own, each within one power domain and one clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops in each
   * - 4N + K, for N and K from 0 to 3
     - chain K of lane N
     - clk_pix
     - 621
   * - 16, 17, 18
     - top
     - clk_pix
     - 555
   * - 19
     - top
     - clk_pix
     - 552
   * - 20
     - top
     - clk_cfg
     - 364

The lengths are those of the final netlists, each measured by the scan shift simulation and equal to the flow's record (release run). Chains shift one bit per clock at 25 MHz, with clk_pix and clk_cfg in phase, ``scan_en`` and ``test_mode`` held at 1 for the whole shift, and VDD_LANE on. With ``test_mode`` at 1 every clock gate is open while ``scan_en`` is 1, the reset synchronisers are bypassed, the clk_pix side of the BIST start handshake and every lane's ``rst_n`` follow ``rst_pix_n`` and lane isolation is released, so the lane chains reach ``scan_out`` through the clamps. The TAP's registers are not scanned and the SRAMs are covered by BIST. Only shift is constrained, and no mode times a capture with ``scan_en`` at 0 and ``test_mode`` at 1.

Memory BIST
~~~~~~~~~~~

BIST is an offline mode that is started over the TAP and read over the TAP or over AXI4-Lite. It runs March C- on all 14 SRAMs in parallel in 5,120 clk_pix cycles (44.4 us at 115.2 MHz), after the lanes, the lane queues and the record buffer have drained through normal handshakes. It therefore waits while ``rec_tready`` is 0. Every lane to be tested is powered, in ``RUN`` and not isolated for the whole run, and a lane that was isolated or in reset at any time during the run reads as not tested. After the run the lanes wait for the next swath start.

The instruction register has 4 bits and captures 0101, and bit 0 of every register is shifted first. Any code not listed selects ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``, after ``trst_n``
     - 32 bits, captures 0x1D2D0001
   * - 1000
     - ``MBIST``
     - 20 bits, captures ``NOT_TESTED`` in 19:16, ``FAIL`` in 15:2, done in 1 and busy in 0. An update with bit 0 at 1 starts a run when none is busy.
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0

Over the TAP, the ``MBIST`` instruction is loaded, a data register update with bit 0 at 1 starts the run, and captures are repeated until busy reads 0 and done reads 1. Busy falls and done rises together, three or four rising edges of tck after the end of the run. If tck stops during a run, the register reads busy for up to five tck cycles and five clk_pix cycles after tck resumes.

Over AXI4-Lite the same run is seen in ``STATUS`` (0x0C), where ``BIST_BUSY`` is bit 12 and ``BIST_DONE`` bit 13, and in ``BIST_RESULT`` (0x1C), with ``FAIL`` in bits 13:0 and ``NOT_TESTED`` in bits 19:16. The end of a run also sets ``BIST_DONE``, bit 4 of ``IRQ_STATUS`` (0x10), which drives ``cfg_irq`` when bit 4 of ``IRQ_ENABLE`` (0x14) is 1. ``FAIL`` bit 3N + K is SRAM K of lane N (0 reference A, 1 test die, 2 reference B), and bits 12 and 13 are record banks 0 and 1. ``NOT_TESTED`` bit N is lane N.

.. list-table:: Expected results with all four lanes tested
   :header-rows: 1

   * - Where
     - Passing part
   * - ``MBIST`` data register capture
     - 0x00002 (done, no fail, every lane tested)
   * - ``BIST_RESULT``
     - 0x00000000
   * - ``STATUS`` bits 13:12
     - 10 (done, not busy)

The MBIST simulation on the final netlists of both levels read ``FAIL`` 0x0000 and ``NOT_TESTED`` 0x0 over the TAP and over AXI4-Lite, and with bit 5 of lane 2's test-die SRAM read data forced to 0 it read ``FAIL`` 0x0080 on both (release run).

Views
-----

``make views`` collects the views of both levels into ``build/views/hzd_top/`` and ``build/views/hzd_lane/`` from the final builds and writes a listing ``views.txt`` in each, with every file's corner or mode, the stage that made it, its source and the commit at the time. The listings of the release run of 1.5 are kept as ``runs/views_hzd_top.txt`` and ``runs/views_hzd_lane.txt``, copied unchanged. They give the commit as ``66cb6f6-dirty``, because the run's ``signoff run --record`` had renewed ``runs/signoff.csv`` in the clone before ``make views`` ran, and that was the checkout's only change. The top's GDS holds the partitions' and the record SRAMs' layouts and is complete. The partition's views are needed beside it for simulation, for LVS with the top's netlist and for flat timing.

.. list-table::
   :header-rows: 1

   * - File, in the folder of each level
     - Content
     - Checked against
   * - ``NAME.gds``
     - final layout
     - sign-off DRC and LVS, both clean, with the SRAMs and, at the top, the partitions as black boxes that passed on their own. The kit's extra DRC rules ran in the ``--record`` runs, since a ``--release`` run of over 10,000 cells leaves them out. Density was not checked.
   * - ``NAME.lef``
     - abstract with pins, supply taps or straps and obstructions, and each signal pin's antenna values: the gate and diffusion area on its net and the level's own wire on it by layer (``flow/scripts/antenna_lef.py``)
     - For the partition, the top's sign-off, which holds it to the partition's layout, and whose antenna check reads the gate areas. For the top, nothing.
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing model from the extracted layout, one session for each corner, without the driving cells and derates of the constraints, with the clock tree latency from the port
     - For the partition, the top's sign-off timing, and flat timing, which reads the partitions' netlists in their place and finds +0.118 ns on a path from ``u_mbist.mbist_data`` into ``B_BIST_DIN`` of an SRAM in ``u_lane0``, against +0.268 ns on the top's own worst path in sign-off (release run). For the top, nothing.
   * - ``NAME.v``
     - final netlist without fill cells and antenna diodes, for simulation
     - the own simulations and flat timing ran on the same netlist with its antenna diodes (release run)
   * - ``NAME_lvs.v``
     - final netlist with every cell and the supply connections, for LVS
     - Not run through LVS. Sign-off LVS compared the GDS with the database that both netlists are written from.
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - parasitics of the level's own nets
     - flat timing at slow and fast and idle power at typical (release run)
   * - ``NAME_MODE.sdc``
     - the committed constraints of each mode, func, shift and bist, and at the top also func_iso
     - sign-off timing in every mode at the slow, typical and fast corners

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal extraction, capacitance x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal extraction
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal extraction, capacitance x 0.88

The following rest on an estimate or on the typical corner alone:

- The slow and fast parasitics scale one extraction with the kit's nominal rules, since the flow's rules are nominal only.
- The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the kit's nearest.
- Power and static drop are given at the typical corner only, from activity without cell delays, so glitch power is left out, and the top counts each partition with the 44.5 mW of the partition's own sign-off in the release run. The Liberty views carry no power.
- The supply trunks are sized from release 1.0's measured power and drop at the typical corner (specification, section Trunk widths); no other corner's power was measured.

The constraints source the sign-off's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which finds the register nearest the mean arrival, so timing that reads them needs that file.

Open items
----------

The pending list (``tb/pending``) holds every open item with its reason. These are the figures of the release run unless stated:

- The partition's aspect ratio is 3.23:1 against the specified 1.5:1, since the three line buffer SRAMs must stand in one row along the north edge (DR-1, lane layout check in the release run).
- Mutants that the bench cannot observe survive within the bars of 26 of 30 and 14 of 20 control mutants. Each level keeps the latch condition of ``first_line`` in the lane control, which changes the results only on lines shorter than about 14 columns, and the interface forbids such lines. The top also keeps two survivors that change nothing at its outputs from a known start: ``rst_handshake_n``'s ``pix_release || axi_live`` held at 1 in ``hzd_clock_reset``, and the activity flag of lane 1's control never reset. The extra benches, which reach inside the design or drive the lanes apart, catch the others, but they do not count at a release. At the release sign-off of each level, which runs the design's own bench alone, the lane catches 29 of 30 and 19 of 20 and the top 28 of 30 and 16 of 20. Each kept survivor and its reason are in the pending list.
- Sign-off's antenna check and a stricter copy of the kit's antenna deck, which credits a diode only from the layer that joins it to the gate (``make strict-antenna``), mark no gate in either level's GDS of the release run. Release 1.4's GDS had two, inside the SRAM of line buffer 0 of every lane, at 219.8 and 205.6 against 200. The kit's own antenna deck was last run by hand on release 1.2's GDS and found nothing, and it was not run on the GDS of releases 1.3 to 1.5.

Runs
----

.. list-table::
   :header-rows: 1

   * - Name here
     - Run
     - Record
   * - release run
     - ``make signoff`` at commit 66cb6f6 (release 1.5) in a clean clone into an empty build folder, started 09:01 UTC, with no step by hand, the partition at six threads and the top at eight. It takes both levels to GDS and views, signs off each level with ``signoff run --record`` and then ``signoff run --release``, and runs the project's own checks, the clock measurement, flat timing, idle power and the strict antenna check of both GDS. Every one of its 24 steps passed.
     - Release run of 1.5
   * - release 1.4 run
     - ``make signoff`` at commit cd3113d (release 1.4) in a clean clone into an empty build folder, started 13:17 UTC, with no step by hand. Every one of its 24 steps passed.
     - Release run of 1.4
   * - release 1.3 run
     - ``make signoff`` at commit de1f3a6 (release 1.3) in a clean clone into an empty build folder, started 04:56 UTC, with no step by hand. Every one of its 24 steps passed.
     - Release run of 1.3
   * - release 1.2 run
     - ``make signoff`` at commit c07f537 (release 1.2) in a clean clone into an empty build folder, started 16:59 UTC, with no step by hand. Every one of its 24 steps passed.
     - Release run of 1.2
   * - release 1.1 run
     - ``make signoff`` at commit ac87d3c (release 1.1) in a clean clone into an empty build folder, started 11:53 UTC, with no step by hand. Every one of its 22 steps passed.
     - Release run of 1.1
   * - release 1.0 run
     - ``make signoff`` at commit 61994d5 in a clean clone into an empty build folder, started 23:48 UTC, with no step by hand. It takes both levels to GDS and views in ``build/hzd_lane`` and ``build/hzd_top``, signs off each level with ``signoff run --record`` and then ``signoff run --release``, and runs the project's own checks on the final netlists, the clock measurement of ``scripts/clock_insertion.sh``, flat timing and idle power. Every step passed, and both levels gave SIGNOFF PASS in both runs. Its layouts equal those of the first release run at commit 8a206d7, on the same RTL.
     - Release run

The clock insertion means of the clock measurement equal the clock arrival figures of the sign-offs of both levels.
