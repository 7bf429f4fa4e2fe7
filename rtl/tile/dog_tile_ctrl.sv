// Tile control

module dog_tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       tile_north,
  input  logic       tile_south,
  input  logic       predict_finished,
  input  logic [3:0] bank_busy,
  input  logic [2:0] marker_received,
  input  logic       meas_available,
  input  logic       post_available,
  input  logic       post_credit,
  output logic       write_phase,
  output logic       sweep,
  output logic [7:0] sweep_addr,
  output logic       lane_owns,
  output logic [2:0] marker_request,
  output logic       lane_issue,
  output logic [8:0] lane_position,
  output logic       post_send,
  output logic       sts_ready,
  output logic       sts_done
);

  logic       frame_seen;
  logic       predict_active;
  logic       inputs_ended;
  logic       done;
  logic [1:0] lane_wait;
  logic [2:0] post_credits;

  // alternate read and write cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // clear every bank after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_addr <= '0;
      sts_ready <= 1'b0;
    end else begin
      if (sweep) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
      if (sweep_addr == 8'd255) begin
        sweep <= 1'b0;
      end
      sts_ready <= !sweep;
    end
  end

  // track the prediction
  assign inputs_ended = (marker_received[0] || !tile_north)
                     && (marker_received[1] || !tile_south)
                     && marker_received[2];
  assign done = predict_active && predict_finished && bank_busy == '0 && inputs_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      predict_active <= 1'b0;
      sts_done <= 1'b0;
      lane_owns <= 1'b0;
    end else begin
      if (start) begin
        frame_seen <= 1'b1;
        predict_active <= 1'b1;
        sts_done <= 1'b0;
      end else if (done) begin
        predict_active <= 1'b0;
        sts_done <= 1'b1;
      end
      lane_owns <= !sweep && !predict_active && !start;
    end
  end

  // Send the vertical end markers only after the cross marker, so that
  // every relayed fragment goes ahead of them.
  assign marker_request[0] = frame_seen && predict_finished && marker_received[2] && tile_north;
  assign marker_request[1] = frame_seen && predict_finished && marker_received[2] && tile_south;
  assign marker_request[2] = frame_seen && predict_finished;

  // issue one beat to the lanes every four cycles at most
  assign lane_issue = lane_owns && meas_available && lane_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wait <= '0;
      lane_position <= '0;
    end else begin
      if (lane_issue) begin
        lane_wait <= 2'd3;
      end else if (lane_wait != 2'd0) begin
        lane_wait <= lane_wait - 2'd1;
      end
      if (start) begin
        lane_position <= '0;
      end else if (lane_issue) begin
        lane_position <= lane_position + 9'd1;
      end
    end
  end

  // count posterior credits
  assign post_send = post_available && post_credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_credits <= 3'd4;
    end else begin
      post_credits <= post_credits - 3'(post_send) + 3'(post_credit);
    end
  end

endmodule
