module hzd_table_copy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  lane_running,
  input  logic [3:0]  pix_valid,
  input  logic [3:0]  pix_sol,
  input  logic [3:0]  pix_sos,

  input  logic        table_dirty,
  input  logic        commit_request,
  input  logic        write_busy,
  output logic [4:0]  table_index,
  input  logic [11:0] table_word,

  output logic [3:0]  tbl_wr,
  output logic [4:0]  tbl_addr,
  output logic [11:0] tbl_data,

  output logic [3:0]  table_ok,
  output logic        copy_busy,
  output logic        commit_taken
);

  localparam logic [4:0] LAST_ENTRY = 5'd21;

  // TABLE_OK rises 8 cycles after the last write, while the index runs on
  localparam logic [4:0] FINAL_INDEX = LAST_ENTRY + 5'd8;

  // a lane's first write goes out 16 cycles after its own swath start pixel,
  // once its previous swath's last results have left it
  localparam logic [3:0] COMMIT_DELAY = 4'd12;

  // swath start of each running lane
  logic [3:0] lane_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= '0;
    end else begin
      lane_start <= pix_valid & pix_sol & pix_sos & lane_running;
    end
  end

  // copy state
  logic            commit_take;
  logic [3:0]      commit_due;
  logic [3:0]      commit_ready;
  logic [3:0][3:0] commit_wait;
  logic            copy_active;
  logic            copy_commit;
  logic [3:0]      copy_target;
  logic [3:0]      reload_lanes;
  logic            copy_start;
  logic            writing;

  assign reload_lanes = lane_running & ~table_ok;
  assign commit_take = commit_request && !commit_taken && lane_start != '0;
  assign commit_taken = commit_due != '0 || copy_commit;
  assign copy_busy = copy_active;
  assign writing = copy_active && table_index <= LAST_ENTRY;

  // copies go one at a time, and none starts while a register write is in
  // flight, so that a table write and a copy start never meet on one edge
  assign copy_start = !copy_active && !table_dirty && !write_busy && (commit_ready != '0 || reload_lanes != '0);

  // a commit is taken at the first swath start after it, and each lane that
  // runs then is copied after its own swath start, however far the lanes lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_due <= '0;
      commit_ready <= '0;
      commit_wait <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_running[lane]) begin
          commit_due[lane] <= 1'b0;
          commit_ready[lane] <= 1'b0;
          commit_wait[lane] <= '0;
        end else begin
          if (commit_take) begin
            commit_due[lane] <= 1'b1;
          end else if (copy_start && commit_ready[lane]) begin
            commit_due[lane] <= 1'b0;
          end

          if ((commit_take || commit_due[lane]) && lane_start[lane] && commit_wait[lane] == '0 && !commit_ready[lane]) begin
            commit_wait[lane] <= COMMIT_DELAY;
          end else if (commit_wait[lane] != '0) begin
            commit_wait[lane] <= commit_wait[lane] - 4'd1;
          end

          if (commit_wait[lane] == 4'd1) begin
            commit_ready[lane] <= 1'b1;
          end else if (copy_start) begin
            commit_ready[lane] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_commit <= 1'b0;
      copy_target <= '0;
      table_index <= '0;
    end else begin
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_commit <= commit_ready != '0;
        copy_target <= commit_ready | reload_lanes;
        table_index <= '0;
      end else if (copy_active) begin
        copy_target <= copy_target & lane_running;
        if (table_index == FINAL_INDEX) begin
          copy_active <= 1'b0;
          copy_commit <= 1'b0;
          table_index <= '0;
        end else begin
          table_index <= table_index + 5'd1;
        end
      end
    end
  end

  // table bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_wr <= '0;
      tbl_addr <= '0;
      tbl_data <= '0;
    end else begin
      tbl_wr <= writing ? copy_target & lane_running : 4'd0;
      tbl_addr <= table_index;
      tbl_data <= table_word;
    end
  end

  // per-lane table state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ok <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_running[lane]) begin
          table_ok[lane] <= 1'b0;
        end else if (writing && table_index == '0 && copy_target[lane]) begin
          table_ok[lane] <= 1'b0;
        end else if (copy_active && table_index == FINAL_INDEX && copy_target[lane]) begin
          table_ok[lane] <= 1'b1;
        end
      end
    end
  end

endmodule
