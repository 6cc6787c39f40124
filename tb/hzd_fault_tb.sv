module hzd_fault_tb;

  `include "hzd_fault_harness.svh"

  // watchdog, about twice the length of each run
  function automatic longint watchdog_us(string name);
    case (name)
      "port_reset": return 200;
      "port_ready": return 300;
      "bist_reset": return 500;
      "bist_length": return 120;
      "lane_lag": return 200;
      "cfg_copy": return 250;
      default: return 60;
    endcase
  endfunction

  initial begin
    longint limit_us;
    #1;
    limit_us = watchdog_us(test_name);
    #(limit_us * 1000.0 * period_ns / 8.68);
    $display("ERROR: watchdog expired after %0d us in run %s", limit_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_port_reset();
    load_case("pix_reset");
    responses_across_pix_reset();
  endtask

  task automatic run_port_ready();
    load_case("pix_reset");
    requests_into_pix_reset();
  endtask

  task automatic run_bist_reset();
    load_case("bist");
    bring_up(0);
    jtag_trst();
    jtag_step(0);
    jtag_load_ir(IR_MBIST);
    bist_across_pix_reset(-1);
    bist_across_pix_reset(2000);
  endtask

  // at least 16 cycles of drain and 3 idle cycles before mbist_en rises, March C- of 10 accesses on each of
  // 512 words at one a cycle, and 3 idle cycles after mbist_en falls
  localparam int BIST_LEAST_CYCLES = 16 + 3 + 10 * 512 + 3;
  // 5,183 measured at 8.68 ns and 5,180 to 5,185 from 5 to 20 ns, as the drain takes 32 cycles and done
  // reaches cfg_irq through clk_cfg
  localparam int BIST_MOST_CYCLES = 5200;

  task automatic run_bist_length();
    logic [19:0] captured;
    longint requested;
    longint length;
    load_case("bist");
    bring_up(0);
    jtag_trst();
    jtag_step(0);
    jtag_load_ir(IR_MBIST);
    reg_write(REG_IRQ_ENABLE, 32'h10);
    expect_irq(0, "with BIST_DONE enabled before the run");

    // start with tck stopped
    mbist_scan(1, captured);
    tck_held = 1;
    requested = update_dr_cycle;
    expect_status(ST_BIST_BUSY, 1, 1, "BIST_BUSY after the start");
    while (cfg_irq !== 1'b1 && longint'(cycle) < requested + 2 * BIST_MOST_CYCLES)
      @(negedge clk_pix);
    length = longint'(cycle) - requested;
    if (cfg_irq !== 1'b1) begin
      fail($sformatf("cfg_irq still %b %0d cycles after the BIST start", cfg_irq, length));
    end else begin
      $display("BIST started at cycle %0d, cfg_irq at cycle %0d", requested, cycle);
      $display("FIGURE bist_length_cycles %0d", length);
      if (length < BIST_LEAST_CYCLES || length > BIST_MOST_CYCLES)
        fail($sformatf("BIST run length %0d cycles from the Update-DR to cfg_irq, expected %0d to %0d", length,
                       BIST_LEAST_CYCLES, BIST_MOST_CYCLES));
    end

    // results
    expect_status(ST_BIST_BUSY, 2, 2'b10, "BIST_BUSY and BIST_DONE at cfg_irq");
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'hFFFFFFFF, "at cfg_irq");
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFFFFFF, "after the run");
    tck_held = 0;
    repeat (8) jtag_step(0);
    mbist_scan(0, captured);
    if (captured !== 20'h00002)
      fail($sformatf("MBIST register captures %05h after the run", captured));
  endtask

  task automatic run_cfg_copy();
    load_case("lane_commit");
    bring_up(0);

    // one swath start takes the bring-up commit
    drive_lines(set_image[1], 0, 1, 1);
    drive_idle(64);
    wait_status(ST_TABLE_OK, 7, 7'h0F, 400, "table state after the bring-up commit");
    commit_across_cfg_reset();
  endtask

  initial begin
    power_on();

    case (test_name)
      "port_reset": run_port_reset();
      "port_ready": run_port_ready();
      "bist_reset": run_bist_reset();
      "bist_length": run_bist_length();
      "lane_lag": run_lane_lag();
      "cfg_copy": run_cfg_copy();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    check_all_consumed();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
