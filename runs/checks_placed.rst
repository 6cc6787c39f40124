Own checks on the placed netlists
=================================

The project's own simulations (``make -f mk/checks.mk checks``) were run on the placed, scan-stitched netlists of both levels, written from ``build/hzd_lane/3_place.odb`` and ``build/hzd_top/3_place.odb`` (top with five own chains), since neither level had a final netlist at the time. Their defaults point at ``6_final.v``, where they must be run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists
     - Result
     - Time
   * - isolation
     - top RTL and placed top, every lane output driven unknown, lanes isolated
     - pass, no unknown at any top output in 8,092 samples
     - 1 s, 19 s
   * - reset-x
     - placed lane alone; placed top with four placed lanes
     - pass
     - 6 s, 28 s
   * - scan
     - placed lane (4 chains of 621); placed top with the lanes (16 lane chains of 621, top chains 549, 549, 549, 548, 359)
     - pass, every measured length equal to the flow's record
     - 28 s, 143 s
   * - mbist
     - placed top with four placed lanes and the SRAM models, started over the TAP
     - pass, FAIL 0 and NOT_TESTED 0 over the TAP and over AXI
     - 41 s

An earlier run, on a top placed with four own chains, failed the isolation check::

    CHECK isolation.netlist FAIL: unknown outputs after reset: scan_out[16] scan_out[18]

Those chains ended on record buffer data registers without a reset. The top's stitcher now ends every chain on a flop with a reset, and the check passes.

Each check was also run on a bad input (``make -f mk/checks.mk check-bad``), and each failed as it must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failure
   * - lane 2 unclamped by an AXI write (``RUN[2]`` = 1, ``ISO[2]`` = 0)
     - ``scan_out[8]`` to ``scan_out[11]`` unknown on RTL, and also ``rec_tvalid``, ``rec_tdata``, ``cfg_rdata``, ``cfg_irq`` and ``tdo`` on the netlist
   * - no reset applied
     - lane ``res_valid`` and ``mbist_fail`` unknown; top ``rec_tvalid`` and the AXI handshakes unknown
   * - the scan input of the middle flop of lane chain 2 tied to 0
     - chain 2: the pattern never arrives at ``scan_out``
   * - bit 5 of lane 2's test-die SRAM read data forced to 0
     - FAIL 0x0080 (lane 2, SRAM 1) over the TAP and over AXI

Not run: any check on the final netlists, idle power and flat timing, which have no script yet.
