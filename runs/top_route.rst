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

The project's own flat timing across both levels passed on this layout at +0.073 ns setup and +0.049 ns hold, and the idle power check read 4.2% (``flat_timing`` and ``idle_power`` records).
