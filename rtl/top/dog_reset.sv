// Reset pipeline

module dog_reset #(
  parameter int N_TILES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               rst_q1,
  output logic               rst_q2,
  output logic [N_TILES-1:0] tile_rst_n
);

  // Register the pin twice
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
  end

  // Give every tile its own copy, placed beside the tile
  for (genvar index = 0; index < N_TILES; index++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_rst_n[index] <= rst_q2;
    end
  end

endmodule
