// Dynamic occupancy grid filter

module dog_filter #(
  parameter int N_TILES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  output logic                 in_ready,
  output logic                 out_valid,
  output logic [127:0]         out_data,
  input  logic                 out_ready,
  input  logic                 scan_en,
  // The top's own two chains are joined to scan_in by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*N_TILES+1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*N_TILES+1:0] scan_out
);

  localparam int N_ROWS = N_TILES / 2;

  logic               rst_q1;
  logic               rst_q2;
  logic               head_valid;
  logic [127:0]       head_data;
  logic               head_pop;
  logic               port_open;
  logic [N_TILES-1:0] credit_ok;
  logic [N_TILES-1:0] issue_tile;
  logic               header_valid;
  logic [127:0]       spine_data;
  logic               ctl_predict;
  logic [39:0]        cfg_active;
  logic [N_TILES-1:0] tile_ready;
  logic [N_TILES-1:0] tile_done;
  logic               frame_done;
  logic               header_out_valid;
  logic [127:0]       header_out_data;

  logic [N_TILES-1:0] tile_rst_n;
  logic [N_TILES-1:0] tile_ctl_predict;
  logic [39:0]        tile_cfg [N_TILES];
  logic [N_TILES-1:0] sts_ready;
  logic [N_TILES-1:0] sts_done;
  logic [N_TILES-1:0] meas_valid;
  logic [127:0]       meas_data [N_TILES];
  logic [N_TILES-1:0] meas_credit;
  logic [N_TILES-1:0] post_valid;
  logic [127:0]       post_data [N_TILES];
  logic [N_TILES-1:0] post_credit;

  // The transmit side of a link on the grid edge has no receiver and is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_TILES-1:0] north_tx_valid;
  logic [95:0]        north_tx_data [N_TILES];
  logic [N_TILES-1:0] north_tx_credit;
  logic [N_TILES-1:0] north_rx_valid;
  logic [95:0]        north_rx_data [N_TILES];
  logic [N_TILES-1:0] north_rx_credit;
  logic [N_TILES-1:0] south_tx_valid;
  logic [95:0]        south_tx_data [N_TILES];
  logic [N_TILES-1:0] south_tx_credit;
  logic [N_TILES-1:0] south_rx_valid;
  logic [95:0]        south_rx_data [N_TILES];
  logic [N_TILES-1:0] south_rx_credit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_TILES-1:0] cross_tx_valid;
  logic [95:0]        cross_tx_data [N_TILES];
  logic [N_TILES-1:0] cross_tx_credit;
  logic [N_TILES-1:0] cross_rx_valid;
  logic [95:0]        cross_rx_data [N_TILES];
  logic [N_TILES-1:0] cross_rx_credit;

  dog_reset #(
    .N_TILES (N_TILES)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_q1     (rst_q1),
    .rst_q2     (rst_q2),
    .tile_rst_n (tile_rst_n)
  );

  dog_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_q2),
    .port_rst_n (rst_q1),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .port_open  (port_open),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  dog_sequencer #(
    .N_TILES (N_TILES)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_q2),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .port_open    (port_open),
    .credit_ok    (credit_ok),
    .issue_tile   (issue_tile),
    .header_valid (header_valid),
    .spine_data   (spine_data),
    .ctl_predict  (ctl_predict),
    .cfg_active   (cfg_active),
    .tile_ready   (tile_ready),
    .tile_done    (tile_done),
    .frame_done   (frame_done)
  );

  dog_distribute #(
    .N_TILES (N_TILES)
  ) u_distribute (
    .clk              (clk),
    .rst_n            (rst_q2),
    .issue_tile       (issue_tile),
    .header_valid     (header_valid),
    .spine_data       (spine_data),
    .ctl_predict      (ctl_predict),
    .cfg_active       (cfg_active),
    .credit_ok        (credit_ok),
    .tile_ready       (tile_ready),
    .tile_done        (tile_done),
    .header_out_valid (header_out_valid),
    .header_out_data  (header_out_data),
    .meas_valid       (meas_valid),
    .meas_data        (meas_data),
    .tile_ctl_predict (tile_ctl_predict),
    .tile_cfg         (tile_cfg),
    .meas_credit      (meas_credit),
    .sts_ready        (sts_ready),
    .sts_done         (sts_done)
  );

  dog_collect #(
    .N_TILES (N_TILES)
  ) u_collect (
    .clk          (clk),
    .rst_n        (rst_q2),
    .port_rst_n   (rst_q1),
    .post_valid   (post_valid),
    .post_data    (post_data),
    .post_credit  (post_credit),
    .header_valid (header_out_valid),
    .header_data  (header_out_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .frame_done   (frame_done)
  );

  // Join each link to its neighbour and tie off the links on the grid edge
  for (genvar index = 0; index < N_TILES; index++) begin : g_link
    if (index / 2 < N_ROWS - 1) begin : g_north
      assign north_rx_valid[index] = south_tx_valid[index+2];
      assign north_rx_data[index] = south_tx_data[index+2];
      assign north_tx_credit[index] = south_rx_credit[index+2];
    end else begin : g_north_edge
      assign north_rx_valid[index] = 1'b0;
      assign north_rx_data[index] = '0;
      assign north_tx_credit[index] = 1'b0;
    end

    if (index / 2 > 0) begin : g_south
      assign south_rx_valid[index] = north_tx_valid[index-2];
      assign south_rx_data[index] = north_tx_data[index-2];
      assign south_tx_credit[index] = north_rx_credit[index-2];
    end else begin : g_south_edge
      assign south_rx_valid[index] = 1'b0;
      assign south_rx_data[index] = '0;
      assign south_tx_credit[index] = 1'b0;
    end

    assign cross_rx_valid[index] = cross_tx_valid[index^1];
    assign cross_rx_data[index] = cross_tx_data[index^1];
    assign cross_tx_credit[index] = cross_rx_credit[index^1];
  end

  // Tie off the top's own two chains until the flow stitches them
  assign scan_out[4*N_TILES+1:4*N_TILES] = '0;

  dog_tile u_tile_0_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .tile_col        (1'b0),
    .tile_north      (1'b1),
    .tile_south      (1'b0),
    .cfg_decay       (tile_cfg[0][7:0]),
    .cfg_q           (tile_cfg[0][15:8]),
    .cfg_r           (tile_cfg[0][23:16]),
    .cfg_gate        (tile_cfg[0][31:24]),
    .cfg_p_init      (tile_cfg[0][39:32]),
    .ctl_predict     (tile_ctl_predict[0]),
    .sts_ready       (sts_ready[0]),
    .sts_done        (sts_done[0]),
    .meas_valid      (meas_valid[0]),
    .meas_data       (meas_data[0]),
    .meas_credit     (meas_credit[0]),
    .post_valid      (post_valid[0]),
    .post_data       (post_data[0]),
    .post_credit     (post_credit[0]),
    .north_tx_valid  (north_tx_valid[0]),
    .north_tx_data   (north_tx_data[0]),
    .north_tx_credit (north_tx_credit[0]),
    .north_rx_valid  (north_rx_valid[0]),
    .north_rx_data   (north_rx_data[0]),
    .north_rx_credit (north_rx_credit[0]),
    .south_tx_valid  (south_tx_valid[0]),
    .south_tx_data   (south_tx_data[0]),
    .south_tx_credit (south_tx_credit[0]),
    .south_rx_valid  (south_rx_valid[0]),
    .south_rx_data   (south_rx_data[0]),
    .south_rx_credit (south_rx_credit[0]),
    .cross_tx_valid  (cross_tx_valid[0]),
    .cross_tx_data   (cross_tx_data[0]),
    .cross_tx_credit (cross_tx_credit[0]),
    .cross_rx_valid  (cross_rx_valid[0]),
    .cross_rx_data   (cross_rx_data[0]),
    .cross_rx_credit (cross_rx_credit[0])
  );

  dog_tile u_tile_0_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .tile_col        (1'b1),
    .tile_north      (1'b1),
    .tile_south      (1'b0),
    .cfg_decay       (tile_cfg[1][7:0]),
    .cfg_q           (tile_cfg[1][15:8]),
    .cfg_r           (tile_cfg[1][23:16]),
    .cfg_gate        (tile_cfg[1][31:24]),
    .cfg_p_init      (tile_cfg[1][39:32]),
    .ctl_predict     (tile_ctl_predict[1]),
    .sts_ready       (sts_ready[1]),
    .sts_done        (sts_done[1]),
    .meas_valid      (meas_valid[1]),
    .meas_data       (meas_data[1]),
    .meas_credit     (meas_credit[1]),
    .post_valid      (post_valid[1]),
    .post_data       (post_data[1]),
    .post_credit     (post_credit[1]),
    .north_tx_valid  (north_tx_valid[1]),
    .north_tx_data   (north_tx_data[1]),
    .north_tx_credit (north_tx_credit[1]),
    .north_rx_valid  (north_rx_valid[1]),
    .north_rx_data   (north_rx_data[1]),
    .north_rx_credit (north_rx_credit[1]),
    .south_tx_valid  (south_tx_valid[1]),
    .south_tx_data   (south_tx_data[1]),
    .south_tx_credit (south_tx_credit[1]),
    .south_rx_valid  (south_rx_valid[1]),
    .south_rx_data   (south_rx_data[1]),
    .south_rx_credit (south_rx_credit[1]),
    .cross_tx_valid  (cross_tx_valid[1]),
    .cross_tx_data   (cross_tx_data[1]),
    .cross_tx_credit (cross_tx_credit[1]),
    .cross_rx_valid  (cross_rx_valid[1]),
    .cross_rx_data   (cross_rx_data[1]),
    .cross_rx_credit (cross_rx_credit[1])
  );

  dog_tile u_tile_1_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .tile_col        (1'b0),
    .tile_north      (1'b1),
    .tile_south      (1'b1),
    .cfg_decay       (tile_cfg[2][7:0]),
    .cfg_q           (tile_cfg[2][15:8]),
    .cfg_r           (tile_cfg[2][23:16]),
    .cfg_gate        (tile_cfg[2][31:24]),
    .cfg_p_init      (tile_cfg[2][39:32]),
    .ctl_predict     (tile_ctl_predict[2]),
    .sts_ready       (sts_ready[2]),
    .sts_done        (sts_done[2]),
    .meas_valid      (meas_valid[2]),
    .meas_data       (meas_data[2]),
    .meas_credit     (meas_credit[2]),
    .post_valid      (post_valid[2]),
    .post_data       (post_data[2]),
    .post_credit     (post_credit[2]),
    .north_tx_valid  (north_tx_valid[2]),
    .north_tx_data   (north_tx_data[2]),
    .north_tx_credit (north_tx_credit[2]),
    .north_rx_valid  (north_rx_valid[2]),
    .north_rx_data   (north_rx_data[2]),
    .north_rx_credit (north_rx_credit[2]),
    .south_tx_valid  (south_tx_valid[2]),
    .south_tx_data   (south_tx_data[2]),
    .south_tx_credit (south_tx_credit[2]),
    .south_rx_valid  (south_rx_valid[2]),
    .south_rx_data   (south_rx_data[2]),
    .south_rx_credit (south_rx_credit[2]),
    .cross_tx_valid  (cross_tx_valid[2]),
    .cross_tx_data   (cross_tx_data[2]),
    .cross_tx_credit (cross_tx_credit[2]),
    .cross_rx_valid  (cross_rx_valid[2]),
    .cross_rx_data   (cross_rx_data[2]),
    .cross_rx_credit (cross_rx_credit[2])
  );

  dog_tile u_tile_1_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .tile_col        (1'b1),
    .tile_north      (1'b1),
    .tile_south      (1'b1),
    .cfg_decay       (tile_cfg[3][7:0]),
    .cfg_q           (tile_cfg[3][15:8]),
    .cfg_r           (tile_cfg[3][23:16]),
    .cfg_gate        (tile_cfg[3][31:24]),
    .cfg_p_init      (tile_cfg[3][39:32]),
    .ctl_predict     (tile_ctl_predict[3]),
    .sts_ready       (sts_ready[3]),
    .sts_done        (sts_done[3]),
    .meas_valid      (meas_valid[3]),
    .meas_data       (meas_data[3]),
    .meas_credit     (meas_credit[3]),
    .post_valid      (post_valid[3]),
    .post_data       (post_data[3]),
    .post_credit     (post_credit[3]),
    .north_tx_valid  (north_tx_valid[3]),
    .north_tx_data   (north_tx_data[3]),
    .north_tx_credit (north_tx_credit[3]),
    .north_rx_valid  (north_rx_valid[3]),
    .north_rx_data   (north_rx_data[3]),
    .north_rx_credit (north_rx_credit[3]),
    .south_tx_valid  (south_tx_valid[3]),
    .south_tx_data   (south_tx_data[3]),
    .south_tx_credit (south_tx_credit[3]),
    .south_rx_valid  (south_rx_valid[3]),
    .south_rx_data   (south_rx_data[3]),
    .south_rx_credit (south_rx_credit[3]),
    .cross_tx_valid  (cross_tx_valid[3]),
    .cross_tx_data   (cross_tx_data[3]),
    .cross_tx_credit (cross_tx_credit[3]),
    .cross_rx_valid  (cross_rx_valid[3]),
    .cross_rx_data   (cross_rx_data[3]),
    .cross_rx_credit (cross_rx_credit[3])
  );

  dog_tile u_tile_2_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .tile_col        (1'b0),
    .tile_north      (N_ROWS > 3),
    .tile_south      (1'b1),
    .cfg_decay       (tile_cfg[4][7:0]),
    .cfg_q           (tile_cfg[4][15:8]),
    .cfg_r           (tile_cfg[4][23:16]),
    .cfg_gate        (tile_cfg[4][31:24]),
    .cfg_p_init      (tile_cfg[4][39:32]),
    .ctl_predict     (tile_ctl_predict[4]),
    .sts_ready       (sts_ready[4]),
    .sts_done        (sts_done[4]),
    .meas_valid      (meas_valid[4]),
    .meas_data       (meas_data[4]),
    .meas_credit     (meas_credit[4]),
    .post_valid      (post_valid[4]),
    .post_data       (post_data[4]),
    .post_credit     (post_credit[4]),
    .north_tx_valid  (north_tx_valid[4]),
    .north_tx_data   (north_tx_data[4]),
    .north_tx_credit (north_tx_credit[4]),
    .north_rx_valid  (north_rx_valid[4]),
    .north_rx_data   (north_rx_data[4]),
    .north_rx_credit (north_rx_credit[4]),
    .south_tx_valid  (south_tx_valid[4]),
    .south_tx_data   (south_tx_data[4]),
    .south_tx_credit (south_tx_credit[4]),
    .south_rx_valid  (south_rx_valid[4]),
    .south_rx_data   (south_rx_data[4]),
    .south_rx_credit (south_rx_credit[4]),
    .cross_tx_valid  (cross_tx_valid[4]),
    .cross_tx_data   (cross_tx_data[4]),
    .cross_tx_credit (cross_tx_credit[4]),
    .cross_rx_valid  (cross_rx_valid[4]),
    .cross_rx_data   (cross_rx_data[4]),
    .cross_rx_credit (cross_rx_credit[4])
  );

  dog_tile u_tile_2_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .tile_col        (1'b1),
    .tile_north      (N_ROWS > 3),
    .tile_south      (1'b1),
    .cfg_decay       (tile_cfg[5][7:0]),
    .cfg_q           (tile_cfg[5][15:8]),
    .cfg_r           (tile_cfg[5][23:16]),
    .cfg_gate        (tile_cfg[5][31:24]),
    .cfg_p_init      (tile_cfg[5][39:32]),
    .ctl_predict     (tile_ctl_predict[5]),
    .sts_ready       (sts_ready[5]),
    .sts_done        (sts_done[5]),
    .meas_valid      (meas_valid[5]),
    .meas_data       (meas_data[5]),
    .meas_credit     (meas_credit[5]),
    .post_valid      (post_valid[5]),
    .post_data       (post_data[5]),
    .post_credit     (post_credit[5]),
    .north_tx_valid  (north_tx_valid[5]),
    .north_tx_data   (north_tx_data[5]),
    .north_tx_credit (north_tx_credit[5]),
    .north_rx_valid  (north_rx_valid[5]),
    .north_rx_data   (north_rx_data[5]),
    .north_rx_credit (north_rx_credit[5]),
    .south_tx_valid  (south_tx_valid[5]),
    .south_tx_data   (south_tx_data[5]),
    .south_tx_credit (south_tx_credit[5]),
    .south_rx_valid  (south_rx_valid[5]),
    .south_rx_data   (south_rx_data[5]),
    .south_rx_credit (south_rx_credit[5]),
    .cross_tx_valid  (cross_tx_valid[5]),
    .cross_tx_data   (cross_tx_data[5]),
    .cross_tx_credit (cross_tx_credit[5]),
    .cross_rx_valid  (cross_rx_valid[5]),
    .cross_rx_data   (cross_rx_data[5]),
    .cross_rx_credit (cross_rx_credit[5])
  );

  // Place the fourth tile row only in the eight-tile grid
  if (N_ROWS > 3) begin : g_row_3
    dog_tile u_tile_3_0 (
      .clk             (clk),
      .rst_n           (tile_rst_n[6]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[27:24]),
      .scan_out        (scan_out[27:24]),
      .tile_col        (1'b0),
      .tile_north      (1'b0),
      .tile_south      (1'b1),
      .cfg_decay       (tile_cfg[6][7:0]),
      .cfg_q           (tile_cfg[6][15:8]),
      .cfg_r           (tile_cfg[6][23:16]),
      .cfg_gate        (tile_cfg[6][31:24]),
      .cfg_p_init      (tile_cfg[6][39:32]),
      .ctl_predict     (tile_ctl_predict[6]),
      .sts_ready       (sts_ready[6]),
      .sts_done        (sts_done[6]),
      .meas_valid      (meas_valid[6]),
      .meas_data       (meas_data[6]),
      .meas_credit     (meas_credit[6]),
      .post_valid      (post_valid[6]),
      .post_data       (post_data[6]),
      .post_credit     (post_credit[6]),
      .north_tx_valid  (north_tx_valid[6]),
      .north_tx_data   (north_tx_data[6]),
      .north_tx_credit (north_tx_credit[6]),
      .north_rx_valid  (north_rx_valid[6]),
      .north_rx_data   (north_rx_data[6]),
      .north_rx_credit (north_rx_credit[6]),
      .south_tx_valid  (south_tx_valid[6]),
      .south_tx_data   (south_tx_data[6]),
      .south_tx_credit (south_tx_credit[6]),
      .south_rx_valid  (south_rx_valid[6]),
      .south_rx_data   (south_rx_data[6]),
      .south_rx_credit (south_rx_credit[6]),
      .cross_tx_valid  (cross_tx_valid[6]),
      .cross_tx_data   (cross_tx_data[6]),
      .cross_tx_credit (cross_tx_credit[6]),
      .cross_rx_valid  (cross_rx_valid[6]),
      .cross_rx_data   (cross_rx_data[6]),
      .cross_rx_credit (cross_rx_credit[6])
    );

    dog_tile u_tile_3_1 (
      .clk             (clk),
      .rst_n           (tile_rst_n[7]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[31:28]),
      .scan_out        (scan_out[31:28]),
      .tile_col        (1'b1),
      .tile_north      (1'b0),
      .tile_south      (1'b1),
      .cfg_decay       (tile_cfg[7][7:0]),
      .cfg_q           (tile_cfg[7][15:8]),
      .cfg_r           (tile_cfg[7][23:16]),
      .cfg_gate        (tile_cfg[7][31:24]),
      .cfg_p_init      (tile_cfg[7][39:32]),
      .ctl_predict     (tile_ctl_predict[7]),
      .sts_ready       (sts_ready[7]),
      .sts_done        (sts_done[7]),
      .meas_valid      (meas_valid[7]),
      .meas_data       (meas_data[7]),
      .meas_credit     (meas_credit[7]),
      .post_valid      (post_valid[7]),
      .post_data       (post_data[7]),
      .post_credit     (post_credit[7]),
      .north_tx_valid  (north_tx_valid[7]),
      .north_tx_data   (north_tx_data[7]),
      .north_tx_credit (north_tx_credit[7]),
      .north_rx_valid  (north_rx_valid[7]),
      .north_rx_data   (north_rx_data[7]),
      .north_rx_credit (north_rx_credit[7]),
      .south_tx_valid  (south_tx_valid[7]),
      .south_tx_data   (south_tx_data[7]),
      .south_tx_credit (south_tx_credit[7]),
      .south_rx_valid  (south_rx_valid[7]),
      .south_rx_data   (south_rx_data[7]),
      .south_rx_credit (south_rx_credit[7]),
      .cross_tx_valid  (cross_tx_valid[7]),
      .cross_tx_data   (cross_tx_data[7]),
      .cross_tx_credit (cross_tx_credit[7]),
      .cross_rx_valid  (cross_rx_valid[7]),
      .cross_rx_data   (cross_rx_data[7]),
      .cross_rx_credit (cross_rx_credit[7])
    );
  end

endmodule
