// Slot delay line
module dog_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    if (enable) begin
      stages[0] <= in_data;
      for (int index = 1; index < DEPTH; index++) begin
        stages[index] <= stages[index-1];
      end
    end
  end

  assign out_data = stages[DEPTH-1];

endmodule
