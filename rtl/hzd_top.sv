module hzd_top (
  input  logic        clk_pix,
  input  logic        clk_cfg,
  input  logic        rst_pix_n,
  input  logic        rst_cfg_n,

  input  logic        pix0_valid,
  input  logic        pix0_sol,
  input  logic        pix0_sos,
  input  logic [7:0]  pix0_test,
  input  logic [7:0]  pix0_refa,
  input  logic [7:0]  pix0_refb,

  input  logic        pix1_valid,
  input  logic        pix1_sol,
  input  logic        pix1_sos,
  input  logic [7:0]  pix1_test,
  input  logic [7:0]  pix1_refa,
  input  logic [7:0]  pix1_refb,

  input  logic        pix2_valid,
  input  logic        pix2_sol,
  input  logic        pix2_sos,
  input  logic [7:0]  pix2_test,
  input  logic [7:0]  pix2_refa,
  input  logic [7:0]  pix2_refb,

  input  logic        pix3_valid,
  input  logic        pix3_sol,
  input  logic        pix3_sos,
  input  logic [7:0]  pix3_test,
  input  logic [7:0]  pix3_refa,
  input  logic [7:0]  pix3_refb,

  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tlast,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [7:0]  cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [7:0]  cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // clocks and resets
  logic clk_pix_gated;
  logic clk_cfg_gated;
  logic rst_pix_sync_n;
  logic rst_axi_n;
  logic rst_port_n;
  logic axi_live;
  logic rst_handshake_n;
  logic rst_bist_start_n;

  // pixel ports by lane
  logic [3:0]      pix_valid;
  logic [3:0]      pix_sol;
  logic [3:0]      pix_sos;
  logic [3:0][7:0] pix_test;
  logic [3:0][7:0] pix_refa;
  logic [3:0][7:0] pix_refb;
  logic [3:0]      lane_pix_valid;

  assign pix_valid = {pix3_valid, pix2_valid, pix1_valid, pix0_valid};
  assign pix_sol = {pix3_sol, pix2_sol, pix1_sol, pix0_sol};
  assign pix_sos = {pix3_sos, pix2_sos, pix1_sos, pix0_sos};
  assign pix_test = {pix3_test, pix2_test, pix1_test, pix0_test};
  assign pix_refa = {pix3_refa, pix2_refa, pix1_refa, pix0_refa};
  assign pix_refb = {pix3_refb, pix2_refb, pix1_refb, pix0_refb};

  // lane results, before and after the clamps
  logic [3:0]       res_valid;
  logic [3:0]       res_flag;
  logic [3:0][8:0]  res_col;
  logic [3:0][15:0] res_line;
  logic [3:0][11:0] res_sum_a;
  logic [3:0][11:0] res_sum_b;
  logic [3:0][3:0]  res_seg;
  logic [3:0][2:0]  lane_mbist_fail;
  logic [3:0][3:0]  lane_scan_out;

  logic [3:0]       merge_valid;
  logic [3:0]       merge_flag;
  logic [3:0][8:0]  merge_col;
  logic [3:0][15:0] merge_line;
  logic [3:0][11:0] merge_sum_a;
  logic [3:0][11:0] merge_sum_b;
  logic [3:0][3:0]  merge_seg;
  logic [3:0][2:0]  clamped_mbist_fail;
  logic [3:0][3:0]  clamped_scan_out;

  // lane control
  logic [3:0]  lane_run;
  logic [3:0]  lane_iso;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_running;
  logic [3:0]  lane_isolated;
  logic [3:0]  lane_active;
  logic [3:0]  clamp_enable;
  logic [3:0]  lane_enable;

  // table
  logic        table_dirty;
  logic        commit_request;
  logic        commit_taken;
  logic        write_busy;
  logic [4:0]  table_index;
  logic [11:0] table_word;
  logic [3:0]  table_ok;
  logic        copy_busy;
  logic [3:0]  tbl_wr;
  logic [4:0]  tbl_addr;
  logic [11:0] tbl_data;

  // bist
  logic        bist_request;
  logic        bist_request_pix;
  logic        bist_wake;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_started;
  logic [13:0] bist_fail;
  logic [3:0]  bist_not_tested;
  logic        pixel_hold;
  logic        mbist_en;
  logic        mbist_wen;
  logic        mbist_ren;
  logic [8:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_clear;
  logic [1:0]  buffer_mbist_fail;

  // record path
  logic [3:0][15:0] drop_count;
  logic [3:0]       drop_event;
  logic [3:0]       drop_clear;
  logic             merge_record_valid;
  logic [63:0]      merge_record_data;
  logic             merge_record_ready;
  logic             merge_idle;
  logic             buffer_out_valid;
  logic [63:0]      buffer_out_data;
  logic             buffer_out_ready;
  logic [10:0]      buffer_level;
  logic             buffer_empty;
  logic [31:0]      record_count;
  logic             stream_idle;

  // wake requests
  logic register_cfg_wake;
  logic register_pix_wake;

  hzd_clock_reset u_clock_reset (
    .clk_pix(clk_pix),
    .clk_cfg(clk_cfg),
    .rst_pix_n(rst_pix_n),
    .rst_cfg_n(rst_cfg_n),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pix_valid(pix_valid),
    .merge_idle(merge_idle),
    .buffer_empty(buffer_empty),
    .stream_idle(stream_idle),
    .bist_wake(bist_wake),
    .register_pix_wake(register_pix_wake),
    .register_cfg_wake(register_cfg_wake),
    .bist_request(bist_request),
    .clk_pix_gated(clk_pix_gated),
    .clk_cfg_gated(clk_cfg_gated),
    .rst_pix_sync_n(rst_pix_sync_n),
    .rst_axi_n(rst_axi_n),
    .rst_port_n(rst_port_n),
    .axi_live(axi_live),
    .rst_handshake_n(rst_handshake_n),
    .rst_bist_start_n(rst_bist_start_n),
    .bist_request_pix(bist_request_pix)
  );

  hzd_regfile u_regfile (
    .clk_cfg(clk_cfg_gated),
    .clk_cfg_free(clk_cfg),
    .clk_pix(clk_pix_gated),
    .rst_axi_n(rst_axi_n),
    .rst_port_n(rst_port_n),
    .axi_live(axi_live),
    .rst_handshake_n(rst_handshake_n),
    .rst_pix_n(rst_pix_sync_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .cfg_wake(register_cfg_wake),
    .pix_wake(register_pix_wake),
    .lane_run(lane_run),
    .lane_iso(lane_iso),
    .table_dirty(table_dirty),
    .commit_request(commit_request),
    .write_busy(write_busy),
    .table_index(table_index),
    .table_word(table_word),
    .table_ok(table_ok),
    .commit_taken(commit_taken),
    .copy_busy(copy_busy),
    .lane_active(lane_active),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_not_tested(bist_not_tested),
    .buffer_level(buffer_level),
    .record_count(record_count),
    .drop_count(drop_count),
    .drop_event(drop_event),
    .drop_clear(drop_clear)
  );

  hzd_power_ctrl u_power_ctrl (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .test_mode(test_mode),
    .run(lane_run),
    .iso(lane_iso),
    .lane_rst_n(lane_rst_n),
    .lane_running(lane_running),
    .lane_isolated(lane_isolated),
    .lane_active(lane_active),
    .clamp_enable(clamp_enable)
  );

  hzd_table_copy u_table_copy (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .lane_running(lane_running),
    .pix_valid(lane_pix_valid),
    .pix_sol(pix_sol),
    .pix_sos(pix_sos),
    .table_dirty(table_dirty),
    .commit_request(commit_request),
    .write_busy(write_busy),
    .table_index(table_index),
    .table_word(table_word),
    .tbl_wr(tbl_wr),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .table_ok(table_ok),
    .copy_busy(copy_busy),
    .commit_taken(commit_taken)
  );

  hzd_mbist u_mbist (
    .clk(clk_pix_gated),
    .rst_n(rst_pix_sync_n),
    .rst_start_n(rst_bist_start_n),
    .request(bist_request_pix),
    .wake(bist_wake),
    .merge_idle(merge_idle),
    .buffer_empty(buffer_empty),
    .stream_idle(stream_idle),
    .lane_isolated(lane_isolated),
    .lane_fail(clamped_mbist_fail),
    .buffer_fail(buffer_mbist_fail),
    .pixel_hold(pixel_hold),
    .mbist_en(mbist_en),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .busy(bist_busy),
    .done(bist_done),
    .started(bist_started),
    .fail(bist_fail),
    .not_tested(bist_not_tested)
  );

  hzd_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_request(bist_request),
    .bist_started(bist_started),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_not_tested(bist_not_tested)
  );

  // lanes stop taking pixels while bist holds them
  assign lane_pix_valid = pix_valid & ~{4{pixel_hold}};

  hzd_lane u_lane0 (
    .clk_pix(clk_pix),
    .rst_n(lane_rst_n[0]),
    .pix_valid(lane_pix_valid[0]),
    .pix_sol(pix_sol[0]),
    .pix_sos(pix_sos[0]),
    .pix_test(pix_test[0]),
    .pix_refa(pix_refa[0]),
    .pix_refb(pix_refb[0]),
    .res_valid(res_valid[0]),
    .res_flag(res_flag[0]),
    .res_col(res_col[0]),
    .res_line(res_line[0]),
    .res_sum_a(res_sum_a[0]),
    .res_sum_b(res_sum_b[0]),
    .res_seg(res_seg[0]),
    .tbl_wr(tbl_wr[0]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .mbist_en(mbist_en),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_mbist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(lane_scan_out[0])
  );

  hzd_lane u_lane1 (
    .clk_pix(clk_pix),
    .rst_n(lane_rst_n[1]),
    .pix_valid(lane_pix_valid[1]),
    .pix_sol(pix_sol[1]),
    .pix_sos(pix_sos[1]),
    .pix_test(pix_test[1]),
    .pix_refa(pix_refa[1]),
    .pix_refb(pix_refb[1]),
    .res_valid(res_valid[1]),
    .res_flag(res_flag[1]),
    .res_col(res_col[1]),
    .res_line(res_line[1]),
    .res_sum_a(res_sum_a[1]),
    .res_sum_b(res_sum_b[1]),
    .res_seg(res_seg[1]),
    .tbl_wr(tbl_wr[1]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .mbist_en(mbist_en),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_mbist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(lane_scan_out[1])
  );

  hzd_lane u_lane2 (
    .clk_pix(clk_pix),
    .rst_n(lane_rst_n[2]),
    .pix_valid(lane_pix_valid[2]),
    .pix_sol(pix_sol[2]),
    .pix_sos(pix_sos[2]),
    .pix_test(pix_test[2]),
    .pix_refa(pix_refa[2]),
    .pix_refb(pix_refb[2]),
    .res_valid(res_valid[2]),
    .res_flag(res_flag[2]),
    .res_col(res_col[2]),
    .res_line(res_line[2]),
    .res_sum_a(res_sum_a[2]),
    .res_sum_b(res_sum_b[2]),
    .res_seg(res_seg[2]),
    .tbl_wr(tbl_wr[2]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .mbist_en(mbist_en),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_mbist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(lane_scan_out[2])
  );

  hzd_lane u_lane3 (
    .clk_pix(clk_pix),
    .rst_n(lane_rst_n[3]),
    .pix_valid(lane_pix_valid[3]),
    .pix_sol(pix_sol[3]),
    .pix_sos(pix_sos[3]),
    .pix_test(pix_test[3]),
    .pix_refa(pix_refa[3]),
    .pix_refb(pix_refb[3]),
    .res_valid(res_valid[3]),
    .res_flag(res_flag[3]),
    .res_col(res_col[3]),
    .res_line(res_line[3]),
    .res_sum_a(res_sum_a[3]),
    .res_sum_b(res_sum_b[3]),
    .res_seg(res_seg[3]),
    .tbl_wr(tbl_wr[3]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .mbist_en(mbist_en),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_mbist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(lane_scan_out[3])
  );

  hzd_clamp u_clamp0 (
    .enable(clamp_enable[0]),
    .res_valid(res_valid[0]),
    .res_flag(res_flag[0]),
    .res_col(res_col[0]),
    .res_line(res_line[0]),
    .res_sum_a(res_sum_a[0]),
    .res_sum_b(res_sum_b[0]),
    .res_seg(res_seg[0]),
    .mbist_fail(lane_mbist_fail[0]),
    .scan_out(lane_scan_out[0]),
    .clamped_res_valid(merge_valid[0]),
    .clamped_res_flag(merge_flag[0]),
    .clamped_res_col(merge_col[0]),
    .clamped_res_line(merge_line[0]),
    .clamped_res_sum_a(merge_sum_a[0]),
    .clamped_res_sum_b(merge_sum_b[0]),
    .clamped_res_seg(merge_seg[0]),
    .clamped_mbist_fail(clamped_mbist_fail[0]),
    .clamped_scan_out(clamped_scan_out[0])
  );

  hzd_clamp u_clamp1 (
    .enable(clamp_enable[1]),
    .res_valid(res_valid[1]),
    .res_flag(res_flag[1]),
    .res_col(res_col[1]),
    .res_line(res_line[1]),
    .res_sum_a(res_sum_a[1]),
    .res_sum_b(res_sum_b[1]),
    .res_seg(res_seg[1]),
    .mbist_fail(lane_mbist_fail[1]),
    .scan_out(lane_scan_out[1]),
    .clamped_res_valid(merge_valid[1]),
    .clamped_res_flag(merge_flag[1]),
    .clamped_res_col(merge_col[1]),
    .clamped_res_line(merge_line[1]),
    .clamped_res_sum_a(merge_sum_a[1]),
    .clamped_res_sum_b(merge_sum_b[1]),
    .clamped_res_seg(merge_seg[1]),
    .clamped_mbist_fail(clamped_mbist_fail[1]),
    .clamped_scan_out(clamped_scan_out[1])
  );

  hzd_clamp u_clamp2 (
    .enable(clamp_enable[2]),
    .res_valid(res_valid[2]),
    .res_flag(res_flag[2]),
    .res_col(res_col[2]),
    .res_line(res_line[2]),
    .res_sum_a(res_sum_a[2]),
    .res_sum_b(res_sum_b[2]),
    .res_seg(res_seg[2]),
    .mbist_fail(lane_mbist_fail[2]),
    .scan_out(lane_scan_out[2]),
    .clamped_res_valid(merge_valid[2]),
    .clamped_res_flag(merge_flag[2]),
    .clamped_res_col(merge_col[2]),
    .clamped_res_line(merge_line[2]),
    .clamped_res_sum_a(merge_sum_a[2]),
    .clamped_res_sum_b(merge_sum_b[2]),
    .clamped_res_seg(merge_seg[2]),
    .clamped_mbist_fail(clamped_mbist_fail[2]),
    .clamped_scan_out(clamped_scan_out[2])
  );

  hzd_clamp u_clamp3 (
    .enable(clamp_enable[3]),
    .res_valid(res_valid[3]),
    .res_flag(res_flag[3]),
    .res_col(res_col[3]),
    .res_line(res_line[3]),
    .res_sum_a(res_sum_a[3]),
    .res_sum_b(res_sum_b[3]),
    .res_seg(res_seg[3]),
    .mbist_fail(lane_mbist_fail[3]),
    .scan_out(lane_scan_out[3]),
    .clamped_res_valid(merge_valid[3]),
    .clamped_res_flag(merge_flag[3]),
    .clamped_res_col(merge_col[3]),
    .clamped_res_line(merge_line[3]),
    .clamped_res_sum_a(merge_sum_a[3]),
    .clamped_res_sum_b(merge_sum_b[3]),
    .clamped_res_seg(merge_seg[3]),
    .clamped_mbist_fail(clamped_mbist_fail[3]),
    .clamped_scan_out(clamped_scan_out[3])
  );

  // results count only from a running lane with a complete table
  assign lane_enable = table_ok & lane_active;

  hzd_merge u_merge (
    .clk(clk_pix_gated),
    .rst_n(rst_pix_sync_n),
    .lane_valid(merge_valid),
    .lane_flag(merge_flag),
    .lane_col(merge_col),
    .lane_line(merge_line),
    .lane_sum_a(merge_sum_a),
    .lane_sum_b(merge_sum_b),
    .lane_seg(merge_seg),
    .lane_enable(lane_enable),
    .drop_clear(drop_clear),
    .drop_count(drop_count),
    .drop_event(drop_event),
    .record_valid(merge_record_valid),
    .record_data(merge_record_data),
    .record_ready(merge_record_ready),
    .idle(merge_idle)
  );

  hzd_record_buffer u_record_buffer (
    .clk(clk_pix_gated),
    .rst_n(rst_pix_sync_n),
    .in_valid(merge_record_valid),
    .in_data(merge_record_data),
    .in_ready(merge_record_ready),
    .out_valid(buffer_out_valid),
    .out_data(buffer_out_data),
    .out_ready(buffer_out_ready),
    .level(buffer_level),
    .empty(buffer_empty),
    .mbist_en(mbist_en),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_clear(mbist_clear),
    .mbist_fail(buffer_mbist_fail)
  );

  hzd_stream_out u_stream_out (
    .clk(clk_pix_gated),
    .rst_n(rst_pix_sync_n),
    .in_valid(buffer_out_valid),
    .in_data(buffer_out_data),
    .in_ready(buffer_out_ready),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .record_count(record_count),
    .idle(stream_idle)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out = {5'b00000, clamped_scan_out};

endmodule
