// Grid filter tile

module dog_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         tile_col,
  input  logic         tile_north,
  input  logic         tile_south,
  input  logic [7:0]   cfg_decay,
  input  logic [7:0]   cfg_q,
  input  logic [7:0]   cfg_r,
  input  logic [7:0]   cfg_gate,
  input  logic [7:0]   cfg_p_init,
  input  logic         ctl_predict,
  output logic         sts_ready,
  output logic         sts_done,
  input  logic         meas_valid,
  input  logic [127:0] meas_data,
  output logic         meas_credit,
  output logic         post_valid,
  output logic [127:0] post_data,
  input  logic         post_credit,
  output logic         north_tx_valid,
  output logic [95:0]  north_tx_data,
  input  logic         north_tx_credit,
  input  logic         north_rx_valid,
  input  logic [95:0]  north_rx_data,
  output logic         north_rx_credit,
  output logic         south_tx_valid,
  output logic [95:0]  south_tx_data,
  input  logic         south_tx_credit,
  input  logic         south_rx_valid,
  input  logic [95:0]  south_rx_data,
  output logic         south_rx_credit,
  output logic         cross_tx_valid,
  output logic [95:0]  cross_tx_data,
  input  logic         cross_tx_credit,
  input  logic         cross_rx_valid,
  input  logic [95:0]  cross_rx_data,
  output logic         cross_rx_credit
);

  // Links are numbered north 0, south 1 and cross 2. Banks are numbered
  // {row parity, column parity}.
  localparam int North = 0;
  localparam int South = 1;
  localparam int Cross = 2;

  logic                reset_n;
  logic                tile_col_q;
  logic                tile_north_q;
  logic                tile_south_q;
  logic [7:0]          cfg_decay_q;
  logic [7:0]          cfg_q_q;
  logic [7:0]          cfg_r_q;
  logic [7:0]          cfg_gate_q;
  logic [7:0]          cfg_p_init_q;
  logic                start;
  logic                meas_valid_q;
  logic [89:0]         meas_data_q;
  logic                post_credit_q;

  logic                write_phase;
  logic                sweep;
  logic [7:0]          sweep_addr;
  logic                lane_owns;
  logic [2:0]          marker_request;
  logic                lane_issue;
  logic [8:0]          lane_position;
  logic                post_send;

  logic                read_load;
  logic                read_valid;
  logic [1:0]          read_bank;
  logic [7:0]          read_addr;
  logic [3:0]          bank_free;
  logic [3:0]          local_valid;
  logic [3:0][7:0]     local_addr;
  logic [3:0][83:0]    local_data;
  logic [2:0]          fragment_valid;
  logic [95:0]         fragment_data;
  logic [2:0]          fragment_ready;
  logic                predict_finished;

  logic [3:0]          state_ce_q;
  logic                state_we_q;
  logic [7:0]          state_addr_q;
  logic [63:0]         cleared_word;
  logic [3:0][63:0]    state_rdata;
  logic [3:0][127:0]   accumulator_rdata;

  logic [3:0][3:0]     bank_request;
  logic [3:0][3:0]     bank_grant;
  logic [3:0]          bank_busy;
  logic [3:0]          bank_ce;
  logic [3:0]          bank_we;
  logic [3:0][7:0]     bank_addr;
  logic [3:0][127:0]   bank_wdata;

  logic [2:0]          head_valid;
  logic [2:0]          arrival_direct;
  logic [2:0][95:0]    arrival_data;
  logic [2:0]          arrival_deliver;
  logic [2:0][1:0]     head_bank;
  logic [2:0][7:0]     head_addr;
  logic [2:0][83:0]    head_data;
  logic [2:0]          head_grant;
  logic [2:0]          marker_received;
  logic                relay_north;
  logic                relay_south;
  logic [95:0]         relay_data;
  logic [2:0]          relay_ready;
  logic [2:0]          relay_valid;
  logic [2:0]          bypass_ready;
  logic [3:0]          edge_arrival;
  logic [3:0][7:0]     edge_addr;

  logic                meas_empty;
  logic                meas_available;
  logic [89:0]         meas_head;
  logic                lane_cell_valid;
  logic                lane_row_odd;
  logic [7:0]          lane_cell_addr;
  logic [1:0][44:0]    lane_meas;
  logic [1:0][1:0]     lane_acc_ce;
  logic [1:0][1:0]     lane_acc_we;
  logic [1:0][7:0]     lane_acc_addr;
  logic [1:0][1:0]     lane_st_ce;
  logic [1:0][7:0]     lane_st_addr;
  logic [1:0][63:0]    lane_st_wdata;
  logic [1:0]          lane_out_valid;
  logic [1:0][63:0]    lane_out_cell;
  logic                post_empty;
  logic                post_available;
  logic [127:0]        post_head;

  // register reset and inputs
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tile_col_q <= tile_col;
    tile_north_q <= tile_north;
    tile_south_q <= tile_south;
    cfg_decay_q <= cfg_decay;
    cfg_q_q <= cfg_q;
    cfg_r_q <= cfg_r;
    cfg_gate_q <= cfg_gate;
    cfg_p_init_q <= cfg_p_init;
  end

  // Arm assertions after the first full reset
  // Only assertions read these flops, so synthesis removes them. Their
  // initial values keep a random start state, and a stray reset pulse from a
  // random reset pipeline, from arming them before six reset cycles.
  logic [2:0] reset_count = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_count <= 3'd0;
    end else if (reset_count != 3'd6) begin
      reset_count <= reset_count + 3'd1;
    end
    if (!reset_n && reset_count == 3'd5) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      meas_valid_q <= 1'b0;
      post_credit_q <= 1'b0;
    end else begin
      start <= ctl_predict;
      meas_valid_q <= meas_valid;
      post_credit_q <= post_credit;
    end
  end

  // Keep only the defined bits of each measurement cell. Bits 63:45 of a
  // cell are zero in a measurement beat.
  always_ff @(posedge clk) begin
    if (meas_valid) begin
      meas_data_q <= {meas_data[108:64], meas_data[44:0]};
    end
  end

  assign scan_out = '0;

  dog_tile_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (start),
    .tile_north       (tile_north_q),
    .tile_south       (tile_south_q),
    .predict_finished (predict_finished),
    .bank_busy        (bank_busy),
    .marker_received  (marker_received),
    .meas_available   (meas_available),
    .post_available   (post_available),
    .post_credit      (post_credit_q),
    .write_phase      (write_phase),
    .sweep            (sweep),
    .sweep_addr       (sweep_addr),
    .lane_owns        (lane_owns),
    .marker_request   (marker_request),
    .lane_issue       (lane_issue),
    .lane_position    (lane_position),
    .post_send        (post_send),
    .sts_ready        (sts_ready),
    .sts_done         (sts_done)
  );

  dog_predict u_predict (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .write_phase    (write_phase),
    .start          (start),
    .tile_col       (tile_col_q),
    .tile_north     (tile_north_q),
    .tile_south     (tile_south_q),
    .cfg_decay      (cfg_decay_q),
    .read_load      (read_load),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .state_rdata    (state_rdata),
    .bank_free      (bank_free),
    .local_valid    (local_valid),
    .local_addr     (local_addr),
    .local_data     (local_data),
    .fragment_valid (fragment_valid),
    .fragment_data  (fragment_data),
    .fragment_ready (fragment_ready),
    .finished       (predict_finished)
  );

  // state bank port registers: sweep writes, prediction reads
  assign cleared_word = {8'd0, cfg_p_init_q, cfg_p_init_q, 40'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_ce_q <= '0;
      state_we_q <= 1'b0;
    end else if (sweep) begin
      state_ce_q <= '1;
      state_we_q <= 1'b1;
    end else if (read_load) begin
      state_ce_q <= read_valid ? 4'(1) << read_bank : 4'd0;
      state_we_q <= 1'b0;
    end else if (state_we_q) begin
      state_ce_q <= '0;
      state_we_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      state_addr_q <= sweep_addr;
    end else if (read_load) begin
      state_addr_q <= read_addr;
    end
  end

  // banks, with the update lanes owning the ports outside prediction
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int Lane = bank % 2;
    localparam int LaneBank = bank / 2;

    logic [3:0][7:0]  request_addr;
    logic [3:0][83:0] request_data;

    assign bank_request[bank][North] = head_valid[North] && head_bank[North] == 2'(bank);
    assign bank_request[bank][South] = head_valid[South] && head_bank[South] == 2'(bank);
    assign bank_request[bank][Cross] = head_valid[Cross] && head_bank[Cross] == 2'(bank);
    assign bank_request[bank][3] = local_valid[bank];
    assign request_addr = {local_addr[bank], head_addr};
    assign request_data = {local_data[bank], head_data};

    dog_bank_unit u_bank_unit (
      .clk          (clk),
      .rst_n        (reset_n),
      .write_phase  (write_phase),
      .sweep        (sweep),
      .sweep_addr   (sweep_addr),
      .request      (bank_request[bank]),
      .request_addr (request_addr),
      .request_data (request_data),
      .grant        (bank_grant[bank]),
      .free         (bank_free[bank]),
      .busy         (bank_busy[bank]),
      .sram_ce      (bank_ce[bank]),
      .sram_we      (bank_we[bank]),
      .sram_addr    (bank_addr[bank]),
      .sram_wdata   (bank_wdata[bank]),
      .sram_rdata   (accumulator_rdata[bank][118:0])
    );

    dog_sram_256x128 u_accumulator (
      .clk   (clk),
      .ce    (lane_owns ? lane_acc_ce[Lane][LaneBank] : bank_ce[bank]),
      .we    (lane_owns ? lane_acc_we[Lane][LaneBank] : bank_we[bank]),
      .addr  (lane_owns ? lane_acc_addr[Lane] : bank_addr[bank]),
      .wdata (lane_owns ? 128'd0 : bank_wdata[bank]),
      .rdata (accumulator_rdata[bank])
    );

    dog_sram_256x64 u_state (
      .clk   (clk),
      .ce    (lane_owns ? lane_st_ce[Lane][LaneBank] : state_ce_q[bank]),
      .we    (lane_owns || state_we_q),
      .addr  (lane_owns ? lane_st_addr[Lane] : state_addr_q),
      .wdata (lane_owns ? lane_st_wdata[Lane] : cleared_word),
      .rdata (state_rdata[bank])
    );
  end

  // route bank grants back to the receive queues
  always_comb begin
    head_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      head_grant |= bank_grant[bank][2:0];
    end
  end

  // links
  dog_link_rx #(
    .RELAY (1'b0)
  ) u_north_rx (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .start             (start),
    .rx_valid          (north_rx_valid),
    .rx_data           (north_rx_data),
    .rx_credit         (north_rx_credit),
    .head_valid        (head_valid[North]),
    .arrival_direct    (arrival_direct[North]),
    .arrival_data      (arrival_data[North]),
    .head_bank         (head_bank[North]),
    .head_addr         (head_addr[North]),
    .head_data         (head_data[North]),
    .head_grant        (head_grant[North]),
    .relay_north       (),
    .relay_south       (),
    .relay_data        (),
    .relay_north_ready (1'b0),
    .relay_south_ready (1'b0),
    .marker_received   (marker_received[North])
  );

  dog_link_rx #(
    .RELAY (1'b0)
  ) u_south_rx (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .start             (start),
    .rx_valid          (south_rx_valid),
    .rx_data           (south_rx_data),
    .rx_credit         (south_rx_credit),
    .head_valid        (head_valid[South]),
    .arrival_direct    (arrival_direct[South]),
    .arrival_data      (arrival_data[South]),
    .head_bank         (head_bank[South]),
    .head_addr         (head_addr[South]),
    .head_data         (head_data[South]),
    .head_grant        (head_grant[South]),
    .relay_north       (),
    .relay_south       (),
    .relay_data        (),
    .relay_north_ready (1'b0),
    .relay_south_ready (1'b0),
    .marker_received   (marker_received[South])
  );

  dog_link_rx #(
    .RELAY (1'b1)
  ) u_cross_rx (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .start             (start),
    .rx_valid          (cross_rx_valid),
    .rx_data           (cross_rx_data),
    .rx_credit         (cross_rx_credit),
    .head_valid        (head_valid[Cross]),
    .arrival_direct    (arrival_direct[Cross]),
    .arrival_data      (arrival_data[Cross]),
    .head_bank         (head_bank[Cross]),
    .head_addr         (head_addr[Cross]),
    .head_data         (head_data[Cross]),
    .head_grant        (head_grant[Cross]),
    .relay_north       (relay_north),
    .relay_south       (relay_south),
    .relay_data        (relay_data),
    .relay_north_ready (relay_ready[North]),
    .relay_south_ready (relay_ready[South]),
    .marker_received   (marker_received[Cross])
  );

  assign relay_valid = {1'b0, relay_south, relay_north};

  dog_link_tx u_north_tx (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (start),
    .relay_valid    (relay_valid[North]),
    .relay_data     (relay_data),
    .relay_ready    (relay_ready[North]),
    .own_valid      (fragment_valid[North]),
    .own_data       (fragment_data),
    .own_ready      (fragment_ready[North]),
    .marker_request (marker_request[North]),
    .bypass_ready   (bypass_ready[North]),
    .tx_valid       (north_tx_valid),
    .tx_data        (north_tx_data),
    .tx_credit      (north_tx_credit)
  );

  dog_link_tx u_south_tx (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (start),
    .relay_valid    (relay_valid[South]),
    .relay_data     (relay_data),
    .relay_ready    (relay_ready[South]),
    .own_valid      (fragment_valid[South]),
    .own_data       (fragment_data),
    .own_ready      (fragment_ready[South]),
    .marker_request (marker_request[South]),
    .bypass_ready   (bypass_ready[South]),
    .tx_valid       (south_tx_valid),
    .tx_data        (south_tx_data),
    .tx_credit      (south_tx_credit)
  );

  dog_link_tx u_cross_tx (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (start),
    .relay_valid    (relay_valid[Cross]),
    .relay_data     (relay_data),
    .relay_ready    (relay_ready[Cross]),
    .own_valid      (fragment_valid[Cross]),
    .own_data       (fragment_data),
    .own_ready      (fragment_ready[Cross]),
    .marker_request (marker_request[Cross]),
    .bypass_ready   (bypass_ready[Cross]),
    .tx_valid       (cross_tx_valid),
    .tx_data        (cross_tx_data),
    .tx_credit      (cross_tx_credit)
  );

  // measurement queue, ten beats for the ten credits
  dog_fifo #(
    .WIDTH (90),
    .DEPTH (10)
  ) u_meas_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (meas_valid_q),
    .push_data (meas_data_q),
    .pop       (lane_issue),
    .head      (meas_head),
    .empty     (meas_empty),
    .full      ()
  );

  assign meas_available = !meas_empty;

  // issue one cell to each lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_cell_valid <= 1'b0;
    end else begin
      lane_cell_valid <= lane_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_issue) begin
      lane_row_odd <= lane_position[4];
      lane_cell_addr <= {lane_position[8:5], lane_position[3:0]};
      lane_meas <= {meas_head[89:45], meas_head[44:0]};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dog_update_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .cfg_q        (cfg_q_q),
      .cfg_r        (cfg_r_q),
      .cfg_gate     (cfg_gate_q),
      .cfg_p_init   (cfg_p_init_q),
      .cell_valid   (lane_cell_valid),
      .cell_row_odd (lane_row_odd),
      .cell_addr    (lane_cell_addr),
      .cell_meas    ({19'd0, lane_meas[lane]}),
      .acc_ce       (lane_acc_ce[lane]),
      .acc_we       (lane_acc_we[lane]),
      .acc_addr     (lane_acc_addr[lane]),
      .acc_rdata0   (accumulator_rdata[lane]),
      .acc_rdata1   (accumulator_rdata[lane + 2]),
      .st_ce        (lane_st_ce[lane]),
      .st_addr      (lane_st_addr[lane]),
      .st_wdata     (lane_st_wdata[lane]),
      .out_valid    (lane_out_valid[lane]),
      .out_cell     (lane_out_cell[lane])
    );
  end

  // Hold posteriors until the top has credit. Ten entries cover every
  // beat that the measurement credits let into the tile.
  dog_fifo #(
    .WIDTH (128),
    .DEPTH (10)
  ) u_post_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (lane_out_valid[0]),
    .push_data ({lane_out_cell[1], lane_out_cell[0]}),
    .pop       (post_send),
    .head      (post_head),
    .empty     (post_empty),
    .full      ()
  );

  assign post_available = !post_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      post_valid <= 1'b0;
      meas_credit <= 1'b0;
    end else begin
      post_valid <= post_send;
      meas_credit <= post_send;
    end
  end

  always_ff @(posedge clk) begin
    if (post_send) begin
      post_data <= post_head;
    end
  end

  // An edge fragment that arrives in a write cycle to an empty queue, with
  // no fragment of higher priority for its bank, must be read next cycle.
  // Arrivals seen while the tile is in reset are left out, because a random
  // start state can show one before the reset reaches the bank units.
  always_comb begin
    edge_arrival = '0;
    edge_addr = '0;
    for (int link = 0; link < 3; link++) begin
      arrival_deliver[link] = arrival_direct[link] && arrival_data[link][95:94] == 2'b00;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int link = 2; link >= 0; link--) begin
        if (arrival_deliver[link] && {arrival_data[link][89], arrival_data[link][84]} == 2'(bank)
            && (bank_request[bank] & 4'((1 << link) - 1)) == 4'd0) begin
          edge_arrival[bank] = reset_n && write_phase && !sweep;
          edge_addr[bank] = {arrival_data[link][93:90], arrival_data[link][88:85]};
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_edge_latency
    edge_fragment_reaches_bank: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !$past(edge_arrival[bank])
      || bank_ce[bank] && !bank_we[bank] && bank_addr[bank] == $past(edge_addr[bank]));
  end

  // A relayed fragment that arrives to an empty cross queue leaves on its
  // vertical link next cycle when that queue is empty and holds a credit.
  relayed_north_leaves: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !$past(reset_n && arrival_direct[Cross] && arrival_data[Cross][95:94] == 2'b01 && bypass_ready[North])
    || north_tx_valid && north_tx_data == {2'b00, $past(arrival_data[Cross][93:0])});

  relayed_south_leaves: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !$past(reset_n && arrival_direct[Cross] && arrival_data[Cross][95:94] == 2'b10 && bypass_ready[South])
    || south_tx_valid && south_tx_data == {2'b00, $past(arrival_data[Cross][93:0])});

  // lane pacing and pairing
  lane_spacing: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !lane_cell_valid || !$past(lane_cell_valid, 1) && !$past(lane_cell_valid, 2) && !$past(lane_cell_valid, 3));

  lanes_paired: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    lane_out_valid[0] == lane_out_valid[1]);

endmodule
