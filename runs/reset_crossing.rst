Configuration reset crossing (DR-13)
====================================

At the RTL freeze (commit b427cec) the AXI4-Lite handshake registers ``ar_ready``, ``aw_ready``, ``r_valid`` and ``b_valid`` were cleared asynchronously by ``rst_cfg_n``, through the reset synchroniser ``u_axi_reset``. ``aw_ready`` is the write enable of ``LANE_CTRL``, the master table, ``TABLE_DIRTY``, the commit request and the drop-counter clears, which ``rst_pix_n`` resets and ``rst_cfg_n`` leaves alone. A fall of ``rst_cfg_n`` close to the clk_cfg edge that completes a write could therefore clear ``aw_ready`` while some of those flops took the write and others did not, and leave ``LANE_CTRL`` or one table entry partly written. ``LANE_CTRL`` holds the ``RUN`` and ``ISO`` bits behind the clamps and the lane resets.

This change after the freeze was made for that reason alone. The four handshake registers are now cleared asynchronously by ``rst_pix_n`` only. ``rst_cfg_n`` clears them synchronously, through ``u_axi_live``, a two-flop sample of the port on clk_cfg whose flops it does not clear, and a new request is taken only while ``u_axi_live`` is 1. The port's ready and valid outputs are gated with the reset synchroniser's output, so they still fall at once with ``rst_cfg_n``. A write taken at or before the second rising clk_cfg edge after the fall updates its register whole at the next edge, and a later one is not done. The read data, the responses, ``IRQ_STATUS`` and ``IRQ_ENABLE`` stay cleared asynchronously, since they reach only output ports and each other.

Structural check
----------------

``make reset-crossing`` reads the top's synthesized netlist with the kit's slow Liberty and the macros' views, marks every register whose clear or preset cone reaches ``rst_cfg_n`` or a register already marked, and follows each marked register's output through combinational cells to the data pins of unmarked registers and macros. It fails on any such path. ``make reset-crossing-bad`` synthesizes the top again from a copy of the RTL with the fix reversed (``tests/cases/hzd_top_reset_crossing.patch``, whose result equals the three files of commit b427cec), and must see that check fail with paths into ``lane_run`` and the master table. Both run in ``make test``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers cleared by ``rst_cfg_n``
     - Paths to registers that it does not clear
     - Result
   * - top synthesized at b427cec (the signed-off second pass)
     - 51
     - 378, from ``cfg_awready`` (300), ``cfg_arready`` (28), ``cfg_rvalid`` (28) and ``cfg_bvalid`` (22)
     - FAIL
   * - the fix reversed, ``make reset-crossing-bad``
     - 51
     - 378
     - FAIL, as required
   * - the fix, ``make reset-crossing``
     - 47
     - 0
     - PASS

The paths of the frozen RTL ended at ``master_table`` (264), ``write_data`` (48), ``write_address`` (24), ``read_address`` (12), ``write_strobe`` (8), ``lane_run``, ``lane_iso``, ``write_busy``, ``drop_clear_request`` and ``cfg_enable`` (4 each), ``table_dirty`` and ``commit_request`` (1 each). On the fix, the 47 cleared registers are ``u_axi_reset``, ``cfg_rdata``, ``cfg_rresp``, ``cfg_bresp``, ``cfg_irq``, ``IRQ_STATUS`` and ``IRQ_ENABLE``.

::

   RESET CROSSING FAIL: 378 paths from registers cleared by rst_cfg_n to registers it does not clear
   RESET CROSSING PASS: no path from the 47 registers cleared by rst_cfg_n to a register it does not clear

Sign-off on the fix
-------------------

On the fixed top's synthesized netlist ``signoff run --early`` passed its constraint checks. A ``signoff run --only structure,crossings`` made at the same time rejected crossing entries that named ``u_axi_live``, and they were dropped. That run had read the routed database of the frozen RTL, which has no ``u_axi_live``, so its verdict said nothing about the fix. The release run's top sign-off then failed crossings on the routed fix, with ``rst_cfg_n`` reaching ``u_axi_live.meta`` and ``rst_pix_n`` reaching both of its flops unlisted. The entries are now back under both reset crossings, and crossings passed (10 of 10) on the release build before the top's sign-off and release runs were made again. The bench runs that assert ``rst_cfg_n`` in each cycle of a ``LANE_CTRL`` write and of a table-entry write are described in the bench record, and the layout and sign-off of the fixed top in the release record.
