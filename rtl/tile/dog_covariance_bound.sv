// Covariance bound
module dog_covariance_bound #(
  parameter int WIDTH = 9
) (
  input  logic [7:0]              pxx,
  input  logic [7:0]              pyy,
  input  logic signed [WIDTH-1:0] pxy_in,
  output logic signed [7:0]       pxy
);

  // hold the covariance to the smaller variance, within the 8-bit field
  logic [7:0]              limit;
  logic signed [WIDTH-1:0] upper;
  logic signed [WIDTH-1:0] lower;

  assign limit = (pxx < pyy) ? pxx : pyy;
  assign upper = (limit < 8'd127) ? WIDTH'(limit) : WIDTH'(127);
  assign lower = (limit < 8'd128) ? -WIDTH'(limit) : -WIDTH'(128);

  always_comb begin
    if (pxy_in < lower) begin
      pxy = 8'(lower);
    end else if (pxy_in > upper) begin
      pxy = 8'(upper);
    end else begin
      pxy = 8'(pxy_in);
    end
  end

endmodule
