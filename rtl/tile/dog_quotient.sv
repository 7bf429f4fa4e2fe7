// Rounded quotient by reciprocal
module dog_quotient (
  input  logic               clk,
  input  logic signed [21:0] dividend,
  input  logic [15:0]        recip,
  input  logic [5:0]         shift,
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
    shift_1 <= shift;
  end

  // add the middle byte and the rounding bit
  // The rounding term 2^(sh-1) is added here, not after the shift, so the last stage holds only
  // the shifter. It never falls into the low byte, because sh is at least 10 wherever the
  // quotient is used.
  logic [24:0]       rounding;
  logic [24:0]       product_2;
  logic [7:0]        low_2;
  logic signed [5:0] dividend_2;
  logic [15:0]       recip_2;
  logic [5:0]        shift_2;

  assign rounding = 25'(1) << (shift_1 - 6'd9);

  always_ff @(posedge clk) begin
    product_2 <= 25'(product_1[23:8]) + 25'(dividend_1[7:0] * recip_1) + rounding;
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

  // shift by sh
  logic signed [39:0] product;

  assign product = {product_3, low_3};

  always_ff @(posedge clk) begin
    quotient <= 24'(product >>> shift_3);
  end

endmodule
