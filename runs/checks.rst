Own checks on the final netlists
================================

The project's own checks were run on the final layouts of both levels: the lane rebuilt at commit 1a176a0 (its RTL is unchanged since) and the top's second routed pass at commit 68c094d. Each check was also run on a bad input, and each failed as it must. The runs took about 15 minutes side by side.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - isolation, four-state
     - ``make checks``
     - pass on the top RTL and on the final top netlist with every lane output driven unknown and the lanes isolated: no unknown at any top output
   * - reset, four-state
     - ``make checks``
     - pass on the final lane alone and on the final top with four final lanes: no control output unknown after reset
   * - scan shift
     - ``make checks``
     - pass: 4 lane chains of 621 flops on the lane, and 16 lane chains and the top's 5 chains (549, 549, 549, 547, 359) on the top with its lanes, each measured length equal to the flow's record
   * - MBIST
     - ``make checks``
     - pass: all 14 SRAMs, FAIL 0x0000 and NOT_TESTED 0x0 over the TAP and over AXI, on the final top with four final lanes
   * - flat timing
     - ``make flat-timing``
     - pass: worst setup +0.470 ns (func, slow, ``rec_tready`` to the record buffer's output register), worst hold +0.045 ns (func, fast, into a record SRAM's data pin), every mode at the slow and fast corners
   * - idle power
     - ``make idle-power``
     - pass: standard-cell power 5.68 mW idle against 132.19 mW at full load, 4.3% (limit 15%)
   * - lane layout
     - ``make lane-check-final``
     - pass, but for the 1.5:1 aspect ratio (3.23:1, pending)
   * - top layout
     - ``make top-check``
     - pass: utilization 60.6%, pin sides, record banks R270 with pins facing the merge, lanes R0, 5 chains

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
   * - the lane's slow SPEF with every capacitance five times larger
     - flat timing: setup -15.374 ns at 6,158 endpoints inside the lanes
   * - the lane's netlist under another module name
     - flat timing: ``module hzd_lane not found for instance u_lane0``
   * - lane 2 kept busy through the idle window
     - idle power 50.27 mW, 38.0%, above 15%
   * - record bank 1 turned to R90, its pins away from the merge
     - ``FAIL hzd_top.macro_orientation.u_record_buffer.bank[1]``

Flat timing reads each level's final netlist and extracted SPEF in sta, with each lane's parasitics read under its instance, and times every top mode at the slow and fast corners with the top's constraints. It takes about 5 minutes a corner. Flat timing and the top's own timing on the lane's Liberty view agree within 10 ps on the top's paths. The idle power check simulates both final netlists in Icarus, at full load on the workload's streams and at idle with the lanes running and no valid pixels, dumps 2,048 cycles of each, and reads standard-cell power in sta at the typical corner with the SRAMs left out of both figures. Every pin was annotated from the simulation.

Weaknesses: flat timing does not check pulse width, slew, capacitance or fanout, which sign-off does at each level. The idle power figures come from zero-delay simulation, so glitch power is left out, and random data on idle pixel cycles keeps the ungated input registers toggling, so the idle figure is on the high side. A lane whose root clock gate is stuck open adds only about 2 mW, because the stage gates still hold the data registers, so that fault is not a bad input that the check can catch.
