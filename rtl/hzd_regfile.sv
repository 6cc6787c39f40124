module hzd_regfile (
  input  logic             clk_cfg,
  input  logic             clk_cfg_free,
  input  logic             clk_pix,
  input  logic             rst_axi_n,
  input  logic             rst_port_n,
  input  logic             axi_live,
  input  logic             rst_handshake_n,
  input  logic             rst_pix_n,

  input  logic             cfg_awvalid,
  output logic             cfg_awready,
  input  logic [7:0]       cfg_awaddr,
  input  logic             cfg_wvalid,
  output logic             cfg_wready,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  output logic             cfg_bvalid,
  input  logic             cfg_bready,
  output logic [1:0]       cfg_bresp,
  input  logic             cfg_arvalid,
  output logic             cfg_arready,
  input  logic [7:0]       cfg_araddr,
  output logic             cfg_rvalid,
  input  logic             cfg_rready,
  output logic [31:0]      cfg_rdata,
  output logic [1:0]       cfg_rresp,
  output logic             cfg_irq,

  output logic             cfg_wake,
  output logic             pix_wake,

  output logic [3:0]       lane_run,
  output logic [3:0]       lane_iso,
  output logic             table_dirty,
  output logic             commit_request,
  output logic             write_busy,
  input  logic [4:0]       table_index,
  output logic [11:0]      table_word,

  input  logic [3:0]       table_ok,
  input  logic             commit_taken,
  input  logic             copy_busy,
  input  logic [3:0]       lane_active,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [13:0]      bist_fail,
  input  logic [3:0]       bist_not_tested,
  input  logic [10:0]      buffer_level,
  input  logic [31:0]      record_count,
  input  logic [3:0][15:0] drop_count,
  input  logic [3:0]       drop_event,
  output logic [3:0]       drop_clear
);

  localparam logic [31:0] DESIGN_ID = 32'h485A4432;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int TABLE_ENTRIES = 22;

  // word addresses
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] LANE_CTRL = 6'h01;
  localparam logic [5:0] TABLE_CMD = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] IRQ_STATUS = 6'h04;
  localparam logic [5:0] IRQ_ENABLE = 6'h05;
  localparam logic [5:0] RECORD_COUNT = 6'h06;
  localparam logic [5:0] BIST_RESULT = 6'h07;
  localparam logic [5:0] DROP_COUNT0 = 6'h08;
  localparam logic [5:0] DROP_COUNT3 = 6'h0b;
  localparam logic [5:0] NOISE0 = 6'h10;
  localparam logic [5:0] GRAD_T2 = 6'h25;

  // handshakes
  logic        ar_ready;
  logic        r_valid;
  logic        aw_ready;
  logic        b_valid;
  logic        raise_read;
  logic        raise_write;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic [3:0]  drop_clear_request;
  logic        pix_live;

  // no request is taken while rst_pix_n holds the registers behind the port
  always_ff @(posedge clk_cfg_free or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_live <= 1'b0;
    end else begin
      pix_live <= 1'b1;
    end
  end

  // ready rises only in the cycle after a request is seen, so the root gate
  // has opened by the handshake edge, and a read presented with a write wins;
  // no request is taken once the synchronised rst_cfg_n has reached clk_cfg
  assign raise_read = axi_live && pix_live && cfg_arvalid && !ar_ready && !r_valid;
  assign raise_write = axi_live && pix_live && cfg_awvalid && cfg_wvalid && !aw_ready && !b_valid && !raise_read;

  // the port's handshake outputs fall at once with rst_cfg_n, as AXI4-Lite
  // asks of a port in reset, while the state behind them runs to a clock edge;
  // the readies also fall at once with rst_pix_n, and a request whose ready
  // was already raised is then refused at its edge and taken after the reset
  assign cfg_arready = ar_ready && rst_port_n && pix_live;
  assign cfg_rvalid = r_valid && rst_port_n;
  assign cfg_awready = aw_ready && rst_port_n && pix_live;
  assign cfg_wready = aw_ready && rst_port_n && pix_live;
  assign cfg_bvalid = b_valid && rst_port_n;

  assign cfg_wake = (cfg_awvalid && cfg_wvalid) || cfg_arvalid || ar_ready || r_valid || aw_ready || b_valid || write_busy || drop_clear_request != '0;

  // the handshake state feeds LANE_CTRL and the master table, so rst_cfg_n
  // clears it only through its clk_cfg synchroniser, never asynchronously:
  // a write accepted before axi_live falls completes at the next edge
  always_ff @(posedge clk_cfg or negedge rst_handshake_n) begin
    if (!rst_handshake_n) begin
      ar_ready <= 1'b0;
      aw_ready <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (!axi_live) begin
      ar_ready <= 1'b0;
      aw_ready <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      ar_ready <= raise_read;
      aw_ready <= raise_write;
      if (ar_ready && pix_live) begin
        r_valid <= 1'b1;
      end else if (cfg_rready) begin
        r_valid <= 1'b0;
      end
      if (aw_ready && pix_live) begin
        b_valid <= 1'b1;
      end else if (cfg_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // a copy of the write handshake that rst_cfg_n leaves alone, for the copy engine
  always_ff @(posedge clk_cfg or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      write_busy <= 1'b0;
    end else begin
      write_busy <= raise_write;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (raise_read) begin
      read_address <= cfg_araddr[7:2];
    end
    if (raise_write) begin
      write_address <= cfg_awaddr[7:2];
      write_data <= cfg_wdata[11:0];
      write_strobe <= cfg_wstrb[1:0];
    end
  end

  // write decode
  logic        table_write;
  logic        table_locked;
  logic [4:0]  write_entry;
  logic        write_mapped;
  logic        write_refused;
  logic        commit_write;
  logic        irq_clear_write;

  assign table_write = write_address >= NOISE0 && write_address <= GRAD_T2;
  assign write_entry = 5'(write_address - NOISE0);
  assign table_locked = commit_request || commit_taken || copy_busy;
  assign write_mapped = write_address <= DROP_COUNT3 || table_write;
  assign write_refused = !write_mapped || (table_write && table_locked);
  assign commit_write = aw_ready && write_address == TABLE_CMD && write_strobe[0] && write_data[0];
  assign irq_clear_write = aw_ready && write_address == IRQ_STATUS && write_strobe[0];

  always_ff @(posedge clk_cfg or negedge rst_port_n) begin
    if (!rst_port_n) begin
      cfg_bresp <= OKAY;
    end else if (aw_ready) begin
      cfg_bresp <= write_refused ? SLVERR : OKAY;
    end
  end

  // lane control and master table
  logic [11:0] master_table [TABLE_ENTRIES];
  logic        table_update;

  assign table_update = aw_ready && table_write && !table_locked;

  always_ff @(posedge clk_cfg or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      lane_run <= '0;
      lane_iso <= '1;
      table_dirty <= 1'b1;
    end else begin
      if (aw_ready && write_address == LANE_CTRL && write_strobe[0]) begin
        lane_run <= write_data[3:0];
      end
      if (aw_ready && write_address == LANE_CTRL && write_strobe[1]) begin
        lane_iso <= write_data[11:8];
      end
      if (table_update) begin
        table_dirty <= 1'b1;
      end else if (commit_write) begin
        table_dirty <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : table_entry
    always_ff @(posedge clk_cfg or negedge rst_pix_n) begin
      if (!rst_pix_n) begin
        master_table[entry] <= '0;
      end else if (table_update && write_entry == 5'(entry)) begin
        if (write_strobe[0]) begin
          master_table[entry][7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          master_table[entry][11:8] <= write_data[11:8];
        end
      end
    end
  end

  assign table_word = table_index < 5'(TABLE_ENTRIES) ? master_table[table_index] : 12'd0;

  // interrupt enable
  logic [4:0] irq_enable;

  always_ff @(posedge clk_cfg or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      irq_enable <= '0;
    end else if (aw_ready && write_address == IRQ_ENABLE && write_strobe[0]) begin
      irq_enable <= write_data[4:0];
    end
  end

  // drop counter clear, one clk_pix pulse for each write
  logic [3:0] drop_clear_seen;

  always_ff @(posedge clk_cfg or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      drop_clear_request <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        drop_clear_request[lane] <= aw_ready && write_address == DROP_COUNT0 + 6'(lane) && write_strobe[1:0] != '0;
      end
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      drop_clear_seen <= '0;
    end else begin
      drop_clear_seen <= drop_clear_request;
    end
  end

  assign drop_clear = drop_clear_request & ~drop_clear_seen;

  // stretch each drop pulse to two clk_pix cycles, so that exactly one
  // clk_cfg edge samples it
  logic [3:0] drop_hold;
  logic [3:0] drop_set;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      drop_hold <= '0;
    end else begin
      drop_hold <= drop_event;
    end
  end

  assign drop_set = drop_event | drop_hold;
  assign pix_wake = drop_set != '0 || drop_clear_request != '0 || drop_clear_seen != '0;

  // interrupt and commit state run on the free clk_cfg, because their events
  // come from clk_pix while no request holds the gate open
  logic [4:0] irq_status;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;
  logic       bist_done_seen;
  logic       commit_taken_seen;

  assign irq_set = {bist_done && !bist_done_seen, drop_set};
  assign irq_clear = irq_clear_write ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk_cfg_free or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      irq_status <= '0;
      cfg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      cfg_irq <= (irq_status & irq_enable) != '0;
    end
  end

  always_ff @(posedge clk_cfg_free or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      bist_done_seen <= 1'b0;
      commit_taken_seen <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      bist_done_seen <= bist_done;
      commit_taken_seen <= commit_taken;
      if (commit_write) begin
        commit_request <= 1'b1;
      end else if (commit_taken && !commit_taken_seen) begin
        commit_request <= 1'b0;
      end
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_mapped;

  assign status = {5'd0, buffer_level, 2'd0, bist_done, bist_busy, lane_active, 1'b0, copy_busy, commit_request || commit_taken, table_dirty, table_ok};

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_address)
      ID: read_value = DESIGN_ID;
      LANE_CTRL: read_value = {20'd0, lane_iso, 4'd0, lane_run};
      TABLE_CMD: read_value = '0;
      STATUS: read_value = status;
      IRQ_STATUS: read_value = {27'd0, irq_status};
      IRQ_ENABLE: read_value = {27'd0, irq_enable};
      RECORD_COUNT: read_value = record_count;
      BIST_RESULT: read_value = {12'd0, bist_not_tested, 2'd0, bist_fail};
      default: begin
        if (read_address >= DROP_COUNT0 && read_address <= DROP_COUNT3) begin
          read_value = {16'd0, drop_count[read_address[1:0]]};
        end else if (read_address >= NOISE0 && read_address <= GRAD_T2) begin
          read_value = {20'd0, master_table[5'(read_address - NOISE0)]};
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_port_n) begin
    if (!rst_port_n) begin
      cfg_rdata <= '0;
      cfg_rresp <= OKAY;
    end else if (ar_ready) begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
