module hzd_clock_reset (
  input  logic       clk_pix,
  input  logic       clk_cfg,
  input  logic       rst_pix_n,
  input  logic       rst_cfg_n,
  input  logic       trst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  input  logic [3:0] pix_valid,
  input  logic       merge_idle,
  input  logic       buffer_empty,
  input  logic       stream_idle,
  input  logic       bist_wake,
  input  logic       register_pix_wake,
  input  logic       register_cfg_wake,
  input  logic       bist_request,

  output logic       clk_pix_gated,
  output logic       clk_cfg_gated,
  output logic       rst_pix_sync_n,
  output logic       rst_axi_n,
  output logic       rst_port_n,
  output logic       axi_live,
  output logic       rst_handshake_n,
  output logic       rst_bist_start_n,
  output logic       bist_request_pix
);

  localparam logic [4:0] PIXEL_HOLD_CYCLES = 5'd31;

  // reset synchronisers
  logic pix_release;
  logic axi_release;
  logic port_release;
  logic tap_release;
  logic axi_reset_in_n;

  assign axi_reset_in_n = rst_cfg_n & rst_pix_n;

  hzd_sync u_pix_reset (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .d(1'b1),
    .q(pix_release)
  );

  hzd_sync u_axi_reset (
    .clk(clk_cfg),
    .rst_n(axi_reset_in_n),
    .d(1'b1),
    .q(axi_release)
  );

  hzd_sync u_port_reset (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(1'b1),
    .q(port_release)
  );

  // rst_cfg_n is also sampled as data on clk_cfg, by flops that no reset
  // clears, so that the write handshake that sets LANE_CTRL and the master
  // table stops at a clock edge and a write is done whole or not at all (DR-13)
  hzd_sync u_axi_live (
    .clk(clk_cfg),
    .rst_n(1'b1),
    .d(rst_cfg_n),
    .q(axi_live)
  );

  // the bist start handshake belongs to the tap, so trst_n resets it and
  // rst_pix_n does not, because the tap may hold a request that the
  // controller has already taken while tck is stopped; scan holds trst_n
  // low, so test mode gives these clk_pix flops rst_pix_n instead
  logic tap_reset_in_n;

  assign tap_reset_in_n = test_mode ? rst_pix_n : trst_n;

  hzd_sync u_tap_reset (
    .clk(clk_pix),
    .rst_n(tap_reset_in_n),
    .d(1'b1),
    .q(tap_release)
  );

  assign rst_pix_sync_n = test_mode ? rst_pix_n : pix_release;
  assign rst_axi_n = test_mode ? rst_cfg_n : axi_release;
  assign rst_port_n = test_mode ? rst_cfg_n : port_release;
  assign rst_bist_start_n = test_mode ? rst_pix_n : tap_release;

  // the port's handshake is cleared only while both resets are asserted, so
  // that rst_pix_n alone leaves a transfer in flight to its response and
  // rst_cfg_n alone reaches it only through axi_live
  assign rst_handshake_n = test_mode ? rst_pix_n : pix_release || axi_live;

  // bist start from the tap
  hzd_sync u_bist_request (
    .clk(clk_pix),
    .rst_n(rst_bist_start_n),
    .d(bist_request),
    .q(bist_request_pix)
  );

  // a lane result follows its last pixel by at most 13 cycles
  logic       pixel_seen;
  logic [4:0] pixel_hold;

  assign pixel_seen = |pix_valid;

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      pixel_hold <= '0;
    end else if (pixel_seen) begin
      pixel_hold <= PIXEL_HOLD_CYCLES;
    end else if (pixel_hold != '0) begin
      pixel_hold <= pixel_hold - 5'd1;
    end
  end

  // root gate enables
  logic pix_wake;
  logic pix_enable;
  logic cfg_enable;

  assign pix_wake = pixel_seen || pixel_hold != '0 || !merge_idle || !buffer_empty || !stream_idle || bist_wake || register_pix_wake;

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      pix_enable <= 1'b0;
    end else begin
      pix_enable <= pix_wake;
    end
  end

  // the clk_cfg gate stays open through rst_pix_n alone, so that a transfer
  // in flight is clocked to its response
  always_ff @(posedge clk_cfg or negedge rst_handshake_n) begin
    if (!rst_handshake_n) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= register_cfg_wake;
    end
  end

  // root gates
  hzd_clock_gate u_pix_gate (
    .clk(clk_pix),
    .enable(pix_enable | test_mode),
    .test_enable(scan_en),
    .gated_clk(clk_pix_gated)
  );

  hzd_clock_gate u_cfg_gate (
    .clk(clk_cfg),
    .enable(cfg_enable | test_mode),
    .test_enable(scan_en),
    .gated_clk(clk_cfg_gated)
  );

endmodule
