  localparam int LAG_SWATHS = 4;
  localparam int LAG_LINE = 5;
  localparam int LAG_COLUMN = 400;
  localparam int LONE_TABLE = 1;
  localparam int LONE_TABLE_NOISE9 = 2;
  localparam int CFG_RESET_FALL = 24;

  int apart_swath [LANES];
  int apart_line [LANES];
  longint apart_start [LANES][LAG_SWATHS];
  int loss_from [LANES];

  initial begin
    lanes_apart = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      apart_valid[lane] = 0;
      apart_sol[lane] = 0;
      apart_sos[lane] = 0;
      apart_swath[lane] = -1;
      apart_line[lane] = -1;
      loss_from[lane] = 0;
    end
  end

  // lane 1 falls behind by the gap it is given in each swath
  function automatic int lag_gap(int lane, int swath);
    int gaps [LAG_SWATHS] = '{20, 30, 30, 0};
    return (lane == 1) ? gaps[swath] : 0;
  endfunction

  task automatic lane_idle(int lane, int cycles);
    repeat (cycles) begin
      @(negedge clk_pix);
      apart_valid[lane] = 0;
      apart_sol[lane] = 0;
      apart_sos[lane] = 0;
      {pix_test[lane], pix_refa[lane], pix_refb[lane]} = next_random() & 32'hFFFFFF;
    end
  endtask

  task automatic lane_swath(int lane, int image, int lines, int gap_cycles);
    for (int line = 0; line < lines; line++) begin
      apart_line[lane] = line;
      for (int column = 0; column < COLUMNS; column++) begin
        @(negedge clk_pix);
        apart_valid[lane] = 1;
        apart_sol[lane] = column == 0;
        apart_sos[lane] = line == 0 && column == 0;
        {pix_test[lane], pix_refa[lane], pix_refb[lane]} = pixel_word(image, lane, line, column);
        if (line == 0 && column == 0)
          apart_start[lane][apart_swath[lane]] = longint'(cycle);
        if (line == LAG_LINE && column == LAG_COLUMN)
          lane_idle(lane, gap_cycles);
      end
      lane_idle(lane, LINE_CYCLES - COLUMNS);
    end
  endtask

  // every lane starts its next swath right after its own idle cycles, the last swath is one line long
  task automatic lane_swaths(int lane);
    for (int swath = 0; swath < LAG_SWATHS; swath++) begin
      apart_swath[lane] = swath;
      lane_swath(lane, set_image[0], (swath < LAG_SWATHS - 1) ? image_lines[set_image[0]] : 1, lag_gap(lane, swath));
    end
    apart_swath[lane] = LAG_SWATHS;
  endtask

  task automatic wait_lane(int lane, int swath, int line);
    while (apart_swath[lane] < swath || (apart_swath[lane] == swath && apart_line[lane] < line))
      @(negedge clk_pix);
  endtask

  // results the lossy scoreboard stepped over, or that never came, since the last call
  function automatic void expect_every_result(string what);
    for (int lane = 0; lane < LANES; lane++) begin
      int missing;
      int first;
      missing = 0;
      first = -1;
      for (int k = loss_from[lane]; k < expected[lane].size(); k++)
        if (lost[lane][k] || k >= head[lane]) begin
          missing++;
          if (first < 0)
            first = k;
        end
      if (missing > 0)
        fail($sformatf("%s: lane %0d recorded %0d of %0d flagged results, first missing %s", what, lane,
                       expected[lane].size() - loss_from[lane] - missing, expected[lane].size() - loss_from[lane],
                       describe(expected[lane][first])));
      head[lane] = expected[lane].size();
      tracked[lane] = expected[lane].size();
      loss_from[lane] = expected[lane].size();
      drops_seen[lane] = 0;
      drop_pending[lane] = 0;
    end
  endfunction

  task automatic settle_records(int timeout_cycles);
    longint deadline;
    deadline = longint'(cycle) + timeout_cycles;
    while (!all_consumed() && longint'(cycle) < deadline)
      @(negedge clk_pix);
  endtask

  function automatic void start_loss_count();
    lossy = 1;
    for (int lane = 0; lane < LANES; lane++)
      loss_from[lane] = expected[lane].size();
  endfunction

  task automatic commit_each_swath();
    for (int swath = 0; swath < LAG_SWATHS - 1; swath++) begin
      wait_lane(0, swath, 1);
      expect_status(ST_TABLE_OK, 7, 7'h0F, $sformatf("table state one line into swath %0d", swath));
      if (swath > 0) begin
        $display("swath %0d starts on lane 1 %0d cycles after lane 0", swath,
                 apart_start[1][swath] - apart_start[0][swath]);
        expect_every_result($sformatf("swath %0d, lane 1 %0d cycles behind at the next swath start", swath - 1,
                                      apart_start[1][swath] - apart_start[0][swath]));
        expect_set(0, 4'hF);
      end

      // a table that differs in one unused entry, committed in lines 3 and 4
      wait_lane(0, swath, 3);
      write_table((swath % 2 == 0) ? 3 : 0);
      reg_write(REG_TABLE_CMD, 32'h1);
      expect_status(ST_TABLE_DIRTY, 2, 2'b10, $sformatf("TABLE_DIRTY and COMMIT_PENDING after the commit in swath %0d",
                                                         swath));
      if (apart_swath[0] != swath || apart_line[0] > 4)
        fail($sformatf("commit of swath %0d written after line 4", swath));
    end
  endtask

  task automatic run_lane_lag();
    load_case("lane_commit");
    lanes_apart = 1;
    bring_up(0);
    start_loss_count();
    expect_set(0, 4'hF);
    fork
      lane_swaths(0);
      lane_swaths(1);
      lane_swaths(2);
      lane_swaths(3);
      commit_each_swath();
    join
    $display("swath %0d starts on lane 1 %0d cycles after lane 0", LAG_SWATHS - 1,
             apart_start[1][LAG_SWATHS - 1] - apart_start[0][LAG_SWATHS - 1]);
    settle_records(200);
    expect_every_result($sformatf("swath %0d, lane 1 %0d cycles behind at the next swath start", LAG_SWATHS - 2,
                                  apart_start[1][LAG_SWATHS - 1] - apart_start[0][LAG_SWATHS - 1]));
    expect_status(ST_TABLE_OK, 7, 7'h0F, "table state after the last swath start");
    lossy = 0;
    check_counters();
  endtask

  // lone flags on every lane, and commits of NOISE9, which no flag uses
  task automatic commit_across_cfg_reset();
    longint fallen;
    load_case("lane_commit");
    write_table(LONE_TABLE);
    reg_write(REG_TABLE_CMD, 32'h1);
    drive_lines(set_image[1], 0, 1, 1);
    drive_idle(64);
    wait_status(ST_TABLE_OK, 7, 7'h0F, 400, "table state after the lone flag table");
    start_loss_count();

    // rst_cfg_n from the commit's response to line 5 of the swath that takes the commit
    reg_write(REG_NOISE + 8'(4 * 9), {20'd0, table_entry[LONE_TABLE_NOISE9][9]});
    reg_write(REG_TABLE_CMD, 32'h1);
    @(negedge clk_pix);
    rst_cfg_n = 0;
    fallen = longint'(cycle);
    fork
      begin
        drive_idle(19);
        run_swath(1);
      end
      begin
        wait_pixel(5, 200);
        rst_cfg_n = 1;
        $display("rst_cfg_n from %0d cycles before to %0d cycles after the swath start", pixel_edge[0][0] - fallen,
                 longint'(cycle) - pixel_edge[0][0]);
      end
    join
    settle_records(300);
    expect_every_result("commit taken at a swath start during rst_cfg_n");
    expect_status(ST_TABLE_OK, 7, 7'h0F, "table state after a commit taken during rst_cfg_n");
    reg_expect(REG_NOISE + 8'(4 * 9), {20'd0, table_entry[LONE_TABLE_NOISE9][9]}, 32'hFFFFFFFF,
               "NOISE9 committed before rst_cfg_n");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "after rst_cfg_n");

    // rst_cfg_n from inside the copy's writes to line 5
    reg_write(REG_NOISE + 8'(4 * 9), {20'd0, table_entry[LONE_TABLE][9]});
    reg_write(REG_TABLE_CMD, 32'h1);
    fork
      run_swath(1);
      begin
        wait_pixel(0, 0);
        while (longint'(cycle) < pixel_edge[0][0] + CFG_RESET_FALL)
          @(negedge clk_pix);
        rst_cfg_n = 0;
        fallen = longint'(cycle) - pixel_edge[0][0];
        wait_pixel(5, 200);
        rst_cfg_n = 1;
        $display("rst_cfg_n from %0d to %0d cycles after the swath start", fallen, longint'(cycle) - pixel_edge[0][0]);
      end
    join
    settle_records(300);
    expect_every_result("rst_cfg_n during the commit copy");
    expect_status(ST_TABLE_OK, 7, 7'h0F, "table state after rst_cfg_n during the commit copy");
    reg_expect(REG_NOISE + 8'(4 * 9), {20'd0, table_entry[LONE_TABLE][9]}, 32'hFFFFFFFF,
               "NOISE9 committed before the copy that met rst_cfg_n");
    lossy = 0;
    check_counters();
  endtask
