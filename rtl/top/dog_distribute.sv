// Distribution spine

module dog_distribute #(
  parameter int N_TILES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [N_TILES-1:0] issue_tile,
  input  logic               header_valid,
  input  logic [127:0]       spine_data,
  input  logic               ctl_predict,
  input  logic [39:0]        cfg_active,
  output logic [N_TILES-1:0] credit_ok,
  output logic [N_TILES-1:0] tile_ready,
  output logic [N_TILES-1:0] tile_done,
  output logic               header_out_valid,
  output logic [127:0]       header_out_data,
  output logic [N_TILES-1:0] meas_valid,
  output logic [127:0]       meas_data [N_TILES],
  output logic [N_TILES-1:0] tile_ctl_predict,
  output logic [39:0]        tile_cfg [N_TILES],
  input  logic [N_TILES-1:0] meas_credit,
  input  logic [N_TILES-1:0] sts_ready,
  input  logic [N_TILES-1:0] sts_done
);

  // Arm assertions after the first full reset
  // Only assertions read these flops, so synthesis removes them. Their
  // initial values keep a random start state, and a stray reset pulse from a
  // random reset pipeline, from arming them before six reset cycles.
  logic [2:0] reset_count = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_count <= 3'd0;
    end else if (reset_count != 3'd6) begin
      reset_count <= reset_count + 3'd1;
    end
    if (!rst_n && reset_count == 3'd5) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int N_ROWS = N_TILES / 2;
  localparam logic [3:0] CREDITS = 4'd10;

  logic [127:0]      row_data [N_ROWS];
  logic [39:0]       row_cfg [N_ROWS];
  logic [N_ROWS-1:0] row_predict;
  logic [N_ROWS-1:0] row_header;

  // Carry the bus, the configuration and the predict pulse up one tile row per stage
  // The data and configuration stages have no reset. They fill with the reset configuration while the
  // reset is held, so rst_n must stay low for at least N_ROWS cycles before the tiles start their sweep.
  for (genvar row = 0; row < N_ROWS; row++) begin : g_row
    if (row == 0) begin : g_south
      always_ff @(posedge clk) begin
        row_data[row] <= spine_data;
        row_cfg[row] <= cfg_active;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_predict[row] <= 1'b0;
          row_header[row] <= 1'b0;
        end else begin
          row_predict[row] <= ctl_predict;
          row_header[row] <= header_valid;
        end
      end
    end else begin : g_up
      always_ff @(posedge clk) begin
        row_data[row] <= row_data[row-1];
        row_cfg[row] <= row_cfg[row-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_predict[row] <= 1'b0;
          row_header[row] <= 1'b0;
        end else begin
          row_predict[row] <= row_predict[row-1];
          row_header[row] <= row_header[row-1];
        end
      end
    end
  end

  // Hand the header to the collection at the north end
  assign header_out_valid = row_header[N_ROWS-1];
  assign header_out_data = row_data[N_ROWS-1];

  for (genvar index = 0; index < N_TILES; index++) begin : g_tile
    localparam int ROW = index / 2;

    logic [ROW:0] valid_chain;
    logic [2:0]   return_chain [ROW+1];
    logic         credit_return;
    logic [3:0]   credit_count;

    // Delay the tile's valid to its row stage of the bus
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_chain <= '0;
      end else begin
        valid_chain[0] <= issue_tile[index];
        for (int stage = 1; stage <= ROW; stage++) begin
          valid_chain[stage] <= valid_chain[stage-1];
        end
      end
    end

    assign meas_valid[index] = valid_chain[ROW];
    assign meas_data[index] = row_data[ROW];
    assign tile_ctl_predict[index] = row_predict[ROW];
    assign tile_cfg[index] = row_cfg[ROW];

    // Bring credit and status down the spine, one stage per tile row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int stage = 0; stage <= ROW; stage++) begin
          return_chain[stage] <= '0;
        end
      end else begin
        return_chain[ROW] <= {meas_credit[index], sts_ready[index], sts_done[index]};
        for (int stage = 0; stage < ROW; stage++) begin
          return_chain[stage] <= return_chain[stage+1];
        end
      end
    end

    assign {credit_return, tile_ready[index], tile_done[index]} = return_chain[0];

    // Count measurement credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count <= CREDITS;
      end else if (credit_return && !issue_tile[index]) begin
        credit_count <= credit_count + 1'b1;
      end else if (!credit_return && issue_tile[index]) begin
        credit_count <= credit_count - 1'b1;
      end
    end

    assign credit_ok[index] = credit_count != '0;

    // Check that no beat goes without a credit and no credit comes back unasked
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !issue_tile[index] || credit_count != '0);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !credit_return || issue_tile[index] || credit_count != CREDITS);
  end

endmodule
