module hzd_fault_tb;

  `include "hzd_fault_harness.svh"

  // watchdog, about twice the length of each run
  function automatic longint watchdog_us(string name);
    case (name)
      "port_reset": return 200;
      "port_ready": return 300;
      "bist_reset": return 500;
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
