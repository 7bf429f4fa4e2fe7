// Link receiver

module dog_link_rx #(
  parameter bit RELAY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        rx_valid,
  input  logic [95:0] rx_data,
  output logic        rx_credit,
  output logic        head_valid,
  output logic        arrival_direct,
  output logic [95:0] arrival_data,
  output logic [1:0]  head_bank,
  output logic [7:0]  head_addr,
  output logic [83:0] head_data,
  input  logic        head_grant,
  output logic        relay_north,
  output logic        relay_south,
  output logic [95:0] relay_data,
  input  logic        relay_north_ready,
  input  logic        relay_south_ready,
  output logic        marker_received
);

  // Arm assertions after the first reset
  // Only assertions read this flop, so synthesis removes it. Its initial
  // value keeps a random start state from arming them early.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [1:0] RouteDeliver = 2'b00;
  localparam logic [1:0] RouteNorth = 2'b01;
  localparam logic [1:0] RouteSouth = 2'b10;
  localparam logic [1:0] RouteMarker = 2'b11;

  logic        arrival_valid;
  logic        queue_clk;
  logic        queue_push;
  logic        queue_pop;
  logic [95:0] queue_head;
  logic        queue_empty;
  logic        present;
  logic [95:0] head;
  logic [1:0]  route;
  logic        marker;
  logic        pop;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      arrival_data <= rx_data;
    end
  end

  // queue on its own gated clock
  dog_clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (!rst_n || arrival_valid || !queue_empty),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  dog_fifo #(
    .WIDTH (96),
    .DEPTH (4)
  ) u_queue (
    .clk       (queue_clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (arrival_data),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      ()
  );

  // An empty queue passes the arriving fragment straight through.
  assign present = arrival_valid || !queue_empty;
  assign head = queue_empty ? arrival_data : queue_head;
  assign route = head[95:94];
  assign arrival_direct = arrival_valid && queue_empty;

  // decode the head
  assign marker = present && route == RouteMarker;
  assign head_valid = present && route == RouteDeliver;
  assign head_bank = {head[89], head[84]};
  assign head_addr = {head[93:90], head[88:85]};
  assign head_data = head[83:0];
  assign relay_north = RELAY && present && route == RouteNorth;
  assign relay_south = RELAY && present && route == RouteSouth;
  assign relay_data = {RouteDeliver, head[93:0]};

  // pop and return the credit
  assign pop = marker
            || (head_valid && head_grant)
            || (relay_north && relay_north_ready)
            || (relay_south && relay_south_ready);
  assign queue_push = arrival_valid && !(queue_empty && pop);
  assign queue_pop = pop && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
      marker_received <= 1'b0;
    end else begin
      rx_credit <= pop;
      if (start) begin
        marker_received <= 1'b0;
      end else if (marker) begin
        marker_received <= 1'b1;
      end
    end
  end

  if (!RELAY) begin : g_vertical
    not_relayed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !present || route == RouteDeliver || route == RouteMarker);
  end

endmodule
