Top to GDS and sign-off
=======================

``hzd_top`` from synthesis to GDS on the routed lane's views (``make top-final top-views``, eight threads), with the supply trunks at the widths of the specification, followed by ``signoff run signoff/hzd_top.toml``. Two passes decided something.

First pass
----------

The first pass, at commit 46a3a3b, took 65 minutes from synthesis to GDS. The wider trunks made the die 3,827.04 x 2,744.28 um. Placement closed at -0.12 ns against the -0.43 ns allowed, the clock tree and global route stages at -0.48 ns on ``pix0_valid`` to ``u_table_copy.swath_start``, and the routed, extracted layout at +0.130 ns before the post-route repair::

    global route: slow setup -0.478 ns (tns -0.907), hold 0.063 ns (tns 0.000)
    post-route repair: slow setup 0.130 ns (tns 0.000), hold -0.437 ns (tns -6.095), before repair
    final: slow setup -0.006 ns (tns -0.006), hold 0.208 ns (tns 0.000)
    final: fast setup 2.970 ns (tns 0.000), hold 0.052 ns (tns 0.000)

The swath-start path gathers the four lanes' ``pix*_valid`` and ``pix*_sos`` in the west strip and crosses 2.6 mm to the table copy unit. The estimate at global route reads it 0.6 ns worse than extraction does. A trial at placement with repeaters every 800 um on long wires made it worse (-0.40 ns against -0.12 ns), so that setting was dropped.

Sign-off on this layout failed four groups:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - structure
     - fail: 3 constant outputs, 26 unread inputs
     - ``cfg_bresp[0]``, ``cfg_rresp[0]``, ``rec_tlast`` and the ignored address and data bits, as the interface manual specifies. Listed under ``[[allow]]``.
   * - crossings
     - fail: 28 crossings with no entry
     - the raw resets, the BIST handshake and the BIST result bits. Listed under ``[[crossing]]``.
   * - electrical
     - fail: ``wire10159/X`` at 366.1 fF and ``wire10158/X`` at 326.2 fF (limit 300 fF)
     - two long-wire buffers whose nets the first repair round rerouted longer. A second repair round on a fresh extraction.
   * - slack
     - fail: -0.010 ns on ``u_lane0/scan_out[3]`` to ``scan_out[3]`` (func and bist, slow)
     - the second repair round.
   * - clocks
     - fail: 162.17 ps clock pin slew on ``u_table_copy.tbl_wr[0]`` at the typical corner (limit 150 ps)
     - the second round upsizes the clock buffers of pins within 20 ps of the limit, found at the typical corner. That extraction had read 146 ps, partly because the top's typical SPEF was scaled by 1/1.12 (fixed).

Every other group passed, among them equiv, rtl, gatesim, bench, coverage, mutants, power, grid, routing, antenna and LVS. The static drop was 0.37% on VDD_LANE, 0.53% on VDD_AON and 0.34% on VSS (limit 1.0%).

The project's own flat timing across both levels passed on this layout at +0.073 ns setup and +0.049 ns hold, and the idle power check read 4.2%, both during their development.

Second pass
-----------

The second pass, at commit b427cec with the four-phase BIST handshake (DR-18), the second post-route repair round, the typical-corner extraction fixed and the tap pins on the grid, took 58 minutes from synthesis to the views. The die is 3,826.56 x 2,744.28 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - placement, ideal clocks
     - +0.03 ns
     - not run
     - not run
     - not run
   * - clock tree, before repair
     - -0.510 ns
     - -0.182 ns
     - +1.322 ns
     - -0.092 ns
   * - clock tree
     - -0.035 ns
     - +0.056 ns
     - +1.734 ns
     - +0.041 ns
   * - global route
     - +0.053 ns
     - +0.054 ns
     - +2.627 ns
     - +0.031 ns
   * - routed and extracted, before repair
     - +0.466 ns
     - -0.220 ns
     - +3.226 ns
     - -0.237 ns
   * - second repair round, before repair
     - +0.466 ns
     - +0.128 ns
     - +3.231 ns
     - +0.002 ns
   * - final, extracted
     - +0.466 ns
     - +0.128 ns
     - +3.231 ns
     - +0.045 ns

The first repair round upsized one clock buffer (``clkbuf_4_7__f_clk_pix_regs``, whose ``u_table_copy.tbl_wr[0]`` pin read 148.4 ps at the typical corner), repaired hold, and routed 399 nets again. The second round found no clock pin within 20 ps of the limit, repaired the fast-corner hold of +0.002 ns, and routed 24 nets again. Detailed routing ended with no violation, and the layout holds 548 antenna diodes, at the partitions' inputs and from antenna repair.

At the slow corner the top's clk_pix registers are clocked 3.744 to 4.238 ns after the port (mean 3.911 ns, 0.494 ns apart over 2,194 registers) and its clk_cfg registers 4.379 to 4.475 ns. The lanes' clock pins are reached about 1.4 ns after the port. Flat timing, which traces the lanes' own trees, puts the lanes' registers at 3.23 to 4.04 ns (means 3.52 to 3.75 ns) against 3.52 to 4.04 ns for the top's registers, midway between early and late arrival.

``signoff run signoff/hzd_top.toml --record`` on this layout, with the lane's own run (SIGNOFF PASS on the frozen RTL) beside it, gave SIGNOFF PASS with 30 checks passed and none failed, in 63 minutes at six jobs, most of it in DRC. Its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.464 ns (func and bist, slow)
   * - hold slack, worst mode and corner
     - +0.045 ns (fast)
   * - clock latency, skew and slew
     - 4.196 ns, 0.470 ns over the top's own registers, 117 ps at the typical corner
   * - registers on port paths
     - within 0.311 ns of the mean latency
   * - workload power, typical corner
     - 197.8 mW, of which 178.3 mW in macros (178.1 mW the four lanes at their own run's 44.5 mW) and 8.3 mW in the top's clock tree
   * - static IR drop
     - 0.53% on VDD_AON (6.4 mV), 0.37% on VDD_LANE, 0.32% on VSS (limit 1.0%)
   * - cells
     - 11,800 logic cells of the top's own, 18,574 placed, 70,360 over both levels
   * - utilization, wire
     - 60.6%, 1,594,498 um of signal wire
   * - router and DRC violations
     - 0 and 0, LVS clean
   * - coverage, mutants
     - 99.48% lines, 98.04% branches, 93.3% of mutants killed (85% of control mutants)

Antennas across the partition edges
-----------------------------------

Sign-off's antenna check reads the lanes' abstracts, which carry no antenna values, so the top's GDS was also run through a stricter copy of the kit's antenna deck (``antenna.drc`` with diodes not counted as protection, made at run time outside the repository, 23 minutes). It marks three gates, each over the ratio of 200 on the cumulative metal area: 200.1 at (2,644.0, 220.0) um east of the lane column, and 205.6 and 219.8 at (364.4, 473.5) and (390.9, 481.9) um in the west strip. No gate at a partition pin is marked. The three stand as found, since sign-off does not judge them and a further repair would need another detailed route; the kit's own deck, which counts a diode, was not run. The points are read wrongly here: the deck gives the two western ones in the partition's cell, not in the top's, and they lie inside the SRAM of line buffer 0 of every lane (Release run, section Strict antenna deck).
