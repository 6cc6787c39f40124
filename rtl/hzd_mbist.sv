module hzd_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_start_n,

  input  logic            request,
  output logic            wake,

  input  logic            merge_idle,
  input  logic            buffer_empty,
  input  logic            stream_idle,
  input  logic [3:0]      lane_isolated,
  input  logic [3:0][2:0] lane_fail,
  input  logic [1:0]      buffer_fail,

  output logic            pixel_hold,
  output logic            mbist_en,
  output logic            mbist_wen,
  output logic            mbist_ren,
  output logic [8:0]      mbist_addr,
  output logic            mbist_data,
  output logic            mbist_clear,

  output logic            busy,
  output logic            done,
  output logic            started,
  output logic [13:0]     fail,
  output logic [3:0]      not_tested
);

  // at least the lane pipeline and its end-of-line step, with margin
  localparam logic [5:0] DRAIN_CYCLES = 6'd32;
  localparam logic [5:0] QUIET_CYCLES = 6'd3;
  localparam logic [5:0] SETTLE_CYCLES = 6'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    EMPTY,
    QUIET_BEFORE,
    ENABLED,
    MARCH,
    SETTLE,
    DISABLED
  } state_t;

  state_t     state;
  logic [5:0] wait_count;
  logic [2:0] element;
  logic       second_access;
  logic [8:0] address;
  logic       start;
  logic       finishing;
  logic       live;

  assign start = live && request && !started && !busy;
  assign wake = busy || request != started;
  assign finishing = state == DISABLED && wait_count == SETTLE_CYCLES - 6'd1;

  // march c-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  logic paired;
  logic descending;
  logic read_value;
  logic write_value;
  logic access_read;
  logic access_data;
  logic element_end;
  logic [8:0] first_address;

  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign access_read = element == LAST_ELEMENT || (paired && !second_access);
  assign access_data = access_read ? read_value : write_value;
  assign element_end = descending ? address == 9'd0 : address == 9'd511;
  assign first_address = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      second_access <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            wait_count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == DRAIN_CYCLES - 6'd1) begin
            state <= EMPTY;
          end
        end
        EMPTY: begin
          wait_count <= '0;
          if (merge_idle && buffer_empty && stream_idle) begin
            state <= QUIET_BEFORE;
          end
        end
        QUIET_BEFORE: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == QUIET_CYCLES - 6'd1) begin
            state <= ENABLED;
            wait_count <= '0;
          end
        end
        ENABLED: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == QUIET_CYCLES - 6'd1) begin
            state <= MARCH;
            element <= '0;
            second_access <= 1'b0;
            address <= '0;
          end
        end
        MARCH: begin
          wait_count <= '0;
          if (paired && !second_access) begin
            second_access <= 1'b1;
          end else begin
            second_access <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= SETTLE;
            end else begin
              element <= element + 3'd1;
              address <= first_address;
            end
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == SETTLE_CYCLES - 6'd1) begin
            state <= DISABLED;
            wait_count <= '0;
          end
        end
        DISABLED: begin
          wait_count <= wait_count + 6'd1;
          if (finishing) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // no start while rst_n holds the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // acknowledge to the tap, held until its request falls; rst_n leaves it
  // alone, so a request that is already taken never starts a second run
  always_ff @(posedge clk or negedge rst_start_n) begin
    if (!rst_start_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end else if (!request) begin
      started <= 1'b0;
    end
  end

  // registered bus to the lanes and the record buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_hold <= 1'b0;
      mbist_en <= 1'b0;
      mbist_wen <= 1'b0;
      mbist_ren <= 1'b0;
      mbist_addr <= '0;
      mbist_data <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      pixel_hold <= start || (busy && !finishing);
      mbist_en <= state == ENABLED || state == MARCH || state == SETTLE;
      mbist_wen <= state == MARCH && !access_read;
      mbist_ren <= state == MARCH && access_read;
      mbist_addr <= state == MARCH ? address : 9'd0;
      mbist_data <= state == MARCH && access_data;
      mbist_clear <= state == EMPTY && merge_idle && buffer_empty && stream_idle;
    end
  end

  // results
  logic [3:0] isolated_during_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolated_during_run <= '0;
      fail <= '0;
      not_tested <= '0;
    end else begin
      if (start) begin
        isolated_during_run <= lane_isolated;
        fail <= '0;
        not_tested <= '0;
      end else begin
        isolated_during_run <= isolated_during_run | lane_isolated;
        if (finishing) begin
          fail <= {buffer_fail, lane_fail[3], lane_fail[2], lane_fail[1], lane_fail[0]};
          not_tested <= isolated_during_run | lane_isolated;
        end
      end
    end
  end

endmodule
