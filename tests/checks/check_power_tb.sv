`timescale 1ns/1ps
`define CHECK_PIX_PERIOD 8.68

module check_power_tb;

  `include "check_top_harness.svh"

  localparam int COLUMNS = 504;
  localparam int LINE_CYCLES = 512;
  localparam int TABLE_ENTRIES = 22;
  localparam int INDEX_WORDS = 4096;
  localparam int PIXEL_WORDS = 65536;
  localparam int RECORD_WORDS = 16384;
  localparam int POLL_LIMIT = 100;
  localparam int DRAIN_CYCLES = 1200;
  localparam int SETTLE_CYCLES = 64;

  // workload case, as the bench's workload run takes it
  logic [31:0] index_mem [INDEX_WORDS];
  logic [23:0] pixel_mem [PIXEL_WORDS];
  logic [63:0] record_mem [RECORD_WORDS];

  int          image_offset;
  int          image_lines;
  logic [11:0] table_entry [TABLE_ENTRIES];
  int          record_offset [4];
  int          record_total [4];
  string       problem = "";

  task automatic load_case(input string name);
    int position;
    int images;
    int tables;
    foreach (index_mem[n]) index_mem[n] = '0;
    foreach (pixel_mem[n]) pixel_mem[n] = '0;
    foreach (record_mem[n]) record_mem[n] = '0;
    $readmemh({"tests/cases/", name, ".idx"}, index_mem);
    $readmemh({"tests/cases/", name, ".pix"}, pixel_mem);
    $readmemh({"tests/cases/", name, ".rec"}, record_mem);

    images = index_mem[1];
    tables = index_mem[2];
    if (index_mem[0] < 2 || index_mem[0] > 5 || images < 1 || tables < 1 || index_mem[3] < 1) begin
      problem = $sformatf("case %s has a bad index", name);
      return;
    end

    // set 0 with its image and the first table, as the workload run uses them
    position = 4 + 2 * images + TABLE_ENTRIES * tables;
    image_offset = index_mem[4 + 2 * index_mem[position]];
    image_lines = index_mem[5 + 2 * index_mem[position]];
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      table_entry[entry] = index_mem[4 + 2 * images + entry][11:0];
    end
    for (int lane = 0; lane < 4; lane++) begin
      record_offset[lane] = index_mem[position + 2 + 2 * lane];
      record_total[lane] = index_mem[position + 3 + 2 * lane];
    end
    $display("case %s: DIFF_COLS %0d, %0d lines", name, index_mem[0], image_lines);
  endtask

  function automatic int expected_records(input int first_line, input int last_line);
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < record_total[lane]; k++) begin
        if (record_mem[record_offset[lane] + k][15:0] >= first_line && record_mem[record_offset[lane] + k][15:0] <= last_line) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // pixel lines of 504 valid columns and 8 idle cycles on the lanes of a mask; idle cycles
  // and the other lanes carry random data with pix_valid at 0, as in the bench
  int unsigned seed = 32'h2545f491;
  int          line_now = -1;

  task automatic drive_pixels(input int line, input int column, input logic [3:0] lanes);
    @(negedge clk_pix);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && column < COLUMNS) begin
        pix_valid[lane] = 1'b1;
        pix_sol[lane] = column == 0;
        pix_sos[lane] = line == 0 && column == 0;
        {pix_test[lane], pix_refa[lane], pix_refb[lane]} =
          pixel_mem[image_offset + (lane * image_lines + line % image_lines) * COLUMNS + column];
      end else begin
        pix_valid[lane] = 1'b0;
        pix_sol[lane] = 1'b0;
        pix_sos[lane] = 1'b0;
        {pix_test[lane], pix_refa[lane], pix_refb[lane]} = $urandom(seed);
      end
    end
  endtask

  task automatic drive_lines(input int first_line, input int count, input logic [3:0] lanes);
    for (int line = first_line; line < first_line + count; line++) begin
      line_now = line;
      for (int column = 0; column < LINE_CYCLES; column++) drive_pixels(line, column, lanes);
    end
    line_now = -1;
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) drive_pixels(0, COLUMNS, 4'h0);
  endtask

  // registers
  logic [31:0] status;
  logic [1:0]  response;

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    axi_write(address, data, response);
    if (response !== 2'b00 && problem == "") problem = $sformatf("write to 0x%02h answered %b", address, response);
  endtask

  task automatic bring_up();
    int polls;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      register_write(8'h40 + 4 * entry, {20'd0, table_entry[entry]});
    end
    register_write(8'h08, 32'h00000001);
    register_write(8'h04, 32'h00000f0f);
    polls = 0;
    do begin
      axi_read(8'h0c, status, response);
      polls++;
    end while (status[3:0] !== 4'hf && polls < POLL_LIMIT);
    register_write(8'h04, 32'h0000000f);
    axi_read(8'h0c, status, response);
    if (status[3:0] !== 4'hf || status[11:8] !== 4'hf) begin
      if (problem == "") problem = $sformatf("lanes not running after bring-up, STATUS 0x%08h", status);
    end
  endtask

  // activity window, dumped for the whole design
  string   vcd_file;
  logic    window_open = 1'b0;
  int      window_records = 0;
  int      window_unknown = 0;
  int      window_valid = 0;
  realtime window_start;

  always @(posedge clk_pix) begin
    if (window_open) begin
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) window_records++;
      if ($isunknown(rec_tvalid)) window_unknown++;
      if (pix_valid != '0) window_valid++;
    end
  end

  // the dump stops at the ports of the cells and macros, since the real-valued timing
  // variables inside the SRAM models stop OpenSTA's VCD reader
  task automatic dump_window(input int cycles);
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(2, dut.u_lane0);
    $dumpvars(2, dut.u_lane1);
    $dumpvars(2, dut.u_lane2);
    $dumpvars(2, dut.u_lane3);
    window_start = $realtime;
    window_open = 1'b1;
    repeat (cycles) @(negedge clk_pix);
    window_open = 1'b0;
    $dumpflush;
  endtask

  // scenarios
  string scenario;
  int    fill_lines;
  int    window_lines;
  int    swath_lines;
  int    expected;
  logic [3:0] busy_lanes = '0;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    if (!$value$plusargs("fill_lines=%d", fill_lines)) fill_lines = 6;
    if (!$value$plusargs("window_lines=%d", window_lines)) window_lines = 4;
    if (!$value$plusargs("swath_lines=%d", swath_lines)) swath_lines = 6;
    if ($value$plusargs("busy_lanes=%h", busy_lanes)) $display("lanes %b kept busy in the idle window", busy_lanes);

    if (vcd_file == "") problem = "no +vcd file given";
    if (scenario != "load" && scenario != "idle") problem = $sformatf("unknown scenario '%s'", scenario);

    inputs_idle();
    load_case("workload");
    reset_all();
    bring_up();
    drive_idle(16);

    if (problem != "") begin
      $display("SCENARIO %s FAIL: %s", scenario, problem);
      $finish;
    end

    if (scenario == "load") begin
      // workload lines from the swath start, the window after the pipeline and the record path have filled
      fork
        drive_lines(0, fill_lines + window_lines, 4'hf);
        begin
          wait (line_now == fill_lines);
          dump_window(window_lines * LINE_CYCLES);
        end
      join
      expected = expected_records(fill_lines - 2, fill_lines + window_lines - 3);
      $display("load: %0d records in the window, %0d expected for centre lines %0d to %0d", window_records, expected,
               fill_lines - 2, fill_lines + window_lines - 3);
      if (window_records * 10 < expected * 9 || window_records * 10 > expected * 11) begin
        problem = $sformatf("%0d records in the load window, expected about %0d", window_records, expected);
      end
    end else if (scenario == "idle") begin
      // turnaround after a short swath, with the pipeline and the record buffer drained
      drive_lines(0, swath_lines, 4'hf);
      drive_idle(DRAIN_CYCLES);
      axi_read(8'h0c, status, response);
      if (status[11:8] !== 4'hf || status[26:16] !== 11'd0) begin
        problem = $sformatf("lanes not active or buffer not empty before the idle window, STATUS 0x%08h", status);
      end
      drive_idle(SETTLE_CYCLES);
      fork
        drive_lines(swath_lines, window_lines, busy_lanes);
        dump_window(window_lines * LINE_CYCLES);
      join
      $display("idle: %0d records and %0d cycles with a valid pixel in the window", window_records, window_valid);
      if (problem == "" && window_records != 0 && busy_lanes == '0) begin
        problem = $sformatf("%0d records in the idle window", window_records);
      end
    end

    if (problem == "" && host_errors != 0) problem = $sformatf("%0d host transfers timed out", host_errors);
    if (problem == "" && window_unknown != 0) problem = $sformatf("rec_tvalid unknown in %0d window cycles", window_unknown);
    if (problem == "") begin
      $display("SCENARIO %s PASS: window %0.1f ns to %0.1f ns", scenario, window_start, $realtime);
    end else begin
      $display("SCENARIO %s FAIL: %s", scenario, problem);
    end
    $finish;
  end

endmodule
