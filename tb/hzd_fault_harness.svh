  localparam int LANES = 4;
  localparam int COLUMNS = 504;
  localparam int LINE_CYCLES = 512;
  localparam int LANE_PIXELS = 500;
  localparam int RECORD_DELAY = 20;
  localparam int TABLE_ENTRIES = 22;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LANE_CTRL = 8'h04;
  localparam logic [7:0] REG_TABLE_CMD = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h10;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h14;
  localparam logic [7:0] REG_RECORD_COUNT = 8'h18;
  localparam logic [7:0] REG_BIST_RESULT = 8'h1C;
  localparam logic [7:0] REG_DROP_COUNT = 8'h20;
  localparam logic [7:0] REG_NOISE = 8'h40;
  localparam logic [7:0] REG_MEAN_T = 8'h80;
  localparam logic [7:0] REG_GRAD_T = 8'h8C;

  localparam logic [31:0] ID_VALUE = 32'h485A4432;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D2D0001;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // status fields
  localparam int ST_TABLE_OK = 0;
  localparam int ST_TABLE_DIRTY = 4;
  localparam int ST_COMMIT_PENDING = 5;
  localparam int ST_COPY_BUSY = 6;
  localparam int ST_LANE_ACTIVE = 8;
  localparam int ST_BIST_BUSY = 12;
  localparam int ST_BIST_DONE = 13;
  localparam int ST_BUFFER_LEVEL = 16;

  real period_ns;
  string test_name;
  int errors;
  bit checks_on;
  longint unsigned cycle;
  longint unsigned cfg_cycle;
  int unsigned random_state;

  logic clk_pix;
  logic clk_cfg;
  logic rst_pix_n;
  logic rst_cfg_n;

  logic pix_valid;
  logic pix_sol;
  logic pix_sos;

  // lane streams apart from the shared one, selected by lanes_apart at the pixel ports
  bit lanes_apart;
  logic apart_valid [LANES];
  logic apart_sol [LANES];
  logic apart_sos [LANES];

  logic [7:0] pix_test [LANES];
  logic [7:0] pix_refa [LANES];
  logic [7:0] pix_refb [LANES];

  logic rec_tvalid;
  logic rec_tready;
  logic [63:0] rec_tdata;
  logic rec_tlast;

  logic cfg_awvalid;
  logic cfg_awready;
  logic [7:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [7:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;

  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic tdo;
  logic tdo_en;

  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  hzd_top dut (
    .clk_pix     (clk_pix),
    .clk_cfg     (clk_cfg),
    .rst_pix_n   (rst_pix_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix0_valid  (lanes_apart ? apart_valid[0] : pix_valid),
    .pix0_sol    (lanes_apart ? apart_sol[0] : pix_sol),
    .pix0_sos    (lanes_apart ? apart_sos[0] : pix_sos),
    .pix0_test   (pix_test[0]),
    .pix0_refa   (pix_refa[0]),
    .pix0_refb   (pix_refb[0]),
    .pix1_valid  (lanes_apart ? apart_valid[1] : pix_valid),
    .pix1_sol    (lanes_apart ? apart_sol[1] : pix_sol),
    .pix1_sos    (lanes_apart ? apart_sos[1] : pix_sos),
    .pix1_test   (pix_test[1]),
    .pix1_refa   (pix_refa[1]),
    .pix1_refb   (pix_refb[1]),
    .pix2_valid  (lanes_apart ? apart_valid[2] : pix_valid),
    .pix2_sol    (lanes_apart ? apart_sol[2] : pix_sol),
    .pix2_sos    (lanes_apart ? apart_sos[2] : pix_sos),
    .pix2_test   (pix_test[2]),
    .pix2_refa   (pix_refa[2]),
    .pix2_refb   (pix_refb[2]),
    .pix3_valid  (lanes_apart ? apart_valid[3] : pix_valid),
    .pix3_sol    (lanes_apart ? apart_sol[3] : pix_sol),
    .pix3_sos    (lanes_apart ? apart_sos[3] : pix_sos),
    .pix3_test   (pix_test[3]),
    .pix3_refa   (pix_refa[3]),
    .pix3_refb   (pix_refb[3]),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_irq     (cfg_irq),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 200) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // clk_cfg rises with every second rising edge of clk_pix, tck is unrelated
  initial begin
    clk_pix = 0;
    clk_cfg = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      clk_pix = 1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_pix = 0;
    end
  end

  // tck stops low while tck_held is set
  bit tck_held;

  initial begin
    tck_held = 0;
    tck = 0;
    #3.1;
    forever begin
      #25;
      if (tck || !tck_held)
        tck = ~tck;
    end
  end

  initial cycle = 0;
  always @(posedge clk_pix) cycle <= cycle + 1;

  initial cfg_cycle = 0;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  `include "hzd_tb_cases.svh"
  `include "hzd_tb_records.svh"
  `include "hzd_tb_pixels.svh"
  `include "hzd_tb_axi.svh"
  `include "hzd_tb_jtag.svh"
  `include "hzd_tb_runs.svh"
  `include "hzd_tb_port_reset.svh"
  `include "hzd_tb_lane_commit.svh"

  task automatic power_on();
    errors = 0;
    checks_on = 0;
    random_state = 32'h2545F491;
    rst_pix_n = 1;
    rst_cfg_n = 1;
    trst_n = 1;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    pix_valid = 0;
    pix_sol = 0;
    pix_sos = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pix_test[lane] = 0;
      pix_refa[lane] = 0;
      pix_refb[lane] = 0;
    end
    cfg_awvalid = 0;
    cfg_awaddr = 0;
    cfg_wvalid = 0;
    cfg_wdata = 0;
    cfg_wstrb = 0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = 0;
    cfg_rready = 0;
    rec_tready = 1;
    clear_scoreboard();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_pix period %0.3f ns", test_name, period_ns);

    // power-on reset of all three domains, asserted once the reset synchronisers have filled so that every
    // asynchronous reset inside sees a falling edge
    repeat (6) @(negedge clk_pix);
    rst_pix_n = 0;
    rst_cfg_n = 0;
    trst_n = 0;
    repeat (12) @(negedge clk_pix);
    trst_n = 1;
    rst_cfg_n = 1;
    rst_pix_n = 1;
    repeat (8) @(negedge clk_pix);
    checks_on = 1;
  endtask
