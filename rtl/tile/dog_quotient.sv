// Rounded quotient by reciprocal
module dog_quotient (
  input  logic               clk,
  input  logic signed [21:0] dividend,
  input  logic [15:0]        recip,
  input  logic [4:0]         shift,
  input  logic [3:0]         scale,
  output logic signed [23:0] quotient
);

  // multiply the low dividend byte
  logic [23:0]        product_1;
  logic signed [13:0] dividend_1;
  logic [15:0]        recip_1;
  logic [5:0]         shift_1;

  always_ff @(posedge clk) begin
    product_1 <= dividend[7:0] * recip;
    dividend_1 <= dividend[21:8];
    recip_1 <= recip;
    shift_1 <= 6'd15 + 6'(shift) - 6'(scale);
  end

  // add the middle byte
  logic [24:0]       product_2;
  logic [7:0]        low_2;
  logic signed [5:0] dividend_2;
  logic [15:0]       recip_2;
  logic [5:0]        shift_2;

  always_ff @(posedge clk) begin
    product_2 <= 25'(product_1[23:8]) + 25'(dividend_1[7:0] * recip_1);
    low_2 <= product_1[7:0];
    dividend_2 <= dividend_1[13:8];
    recip_2 <= recip_1;
    shift_2 <= shift_1;
  end

  // add the signed top digit
  logic signed [23:0] product_3;
  logic [15:0]        low_3;
  logic [5:0]         shift_3;

  always_ff @(posedge clk) begin
    product_3 <= $signed({7'd0, product_2[24:8]}) + 24'(dividend_2 * $signed({1'b0, recip_2}));
    low_3 <= {product_2[7:0], low_2};
    shift_3 <= shift_2;
  end

  // shift by sh - 1, then round the last bit
  // Adding one before the final shift equals adding 2^(sh-1) before a shift by sh.
  logic signed [39:0] product;
  logic signed [39:0] shifted;
  logic signed [24:0] rounded;

  assign product = {product_3, low_3};
  assign shifted = product >>> shift_3;
  assign rounded = shifted[24:0] + 25'sd1;

  always_ff @(posedge clk) begin
    quotient <= rounded[24:1];
  end

endmodule
