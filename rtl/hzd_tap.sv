module hzd_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        bist_request,
  input  logic        bist_started,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [13:0] bist_fail,
  input  logic [3:0]  bist_not_tested
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1D2D0001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // bist status from the pixel clock
  logic started_sync;
  logic active_sync;
  logic active_hold;
  logic done_sync;
  logic run_busy;
  logic run_done;

  hzd_sync u_started (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_started),
    .q(started_sync)
  );

  hzd_sync u_active (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_busy),
    .q(active_sync)
  );

  hzd_sync u_done (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  // hold busy one tck longer, because busy and done change together and their
  // synchronisers can resolve the change one tck apart
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      active_hold <= 1'b0;
    end else begin
      active_hold <= active_sync;
    end
  end

  assign run_busy = bist_request || started_sync || active_sync || active_hold;
  assign run_done = done_sync && !run_busy;

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;

  always_comb begin
    case (instruction)
      IDCODE: dr_capture = IDCODE_VALUE;
      MBIST: dr_capture = {12'd0, run_done ? bist_not_tested : 4'd0, run_done ? bist_fail : 14'd0, run_done, run_busy};
      default: dr_capture = '0;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        MBIST: dr_shift[19:0] <= {tdi, dr_shift[19:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // bist start, held until the pixel side acknowledges it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST && dr_shift[0] && !run_busy) begin
      bist_request <= 1'b1;
    end else if (started_sync) begin
      bist_request <= 1'b0;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_shift[0];
      end
    end
  end

endmodule
