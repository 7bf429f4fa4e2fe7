// Rounded quotient by reciprocal
module dog_quotient (
  input  logic               clk,
  input  logic signed [21:0] dividend,
  input  logic [15:0]        recip,
  input  logic [5:0]         shift,
  output logic signed [23:0] quotient
);

  // multiply the low dividend byte, decode the rounding bit
  // The rounding term 2^(sh-1) is added in the next stage, not after the shift, so the last stage
  // holds only the shifter. It never falls into the low byte, because sh is at least 10 wherever
  // the quotient is used.
  logic [23:0]        product;
  logic [23:0]        product_1;
  logic signed [13:0] dividend_1;
  logic [15:0]        recip_1;
  logic [5:0]         shift_1;
  logic [24:0]        rounding_1;

  dog_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (24)
  ) u_low (
    .a      (recip),
    .b      (dividend[7:0]),
    .addend ('0),
    .sum    (product)
  );

  always_ff @(posedge clk) begin
    product_1 <= product;
    dividend_1 <= dividend[21:8];
    recip_1 <= recip;
    shift_1 <= shift;
    rounding_1 <= 25'(1) << (shift - 6'd9);
  end

  // add the middle byte and the rounding bit
  logic [24:0]       middle;
  logic [24:0]       product_2;
  logic [7:0]        low_2;
  logic signed [5:0] dividend_2;
  logic [15:0]       recip_2;
  logic [5:0]        shift_2;

  dog_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .ADDENDS  (2),
    .WIDTH    (25)
  ) u_middle (
    .a      (recip_1),
    .b      (dividend_1[7:0]),
    .addend ({rounding_1, 25'(product_1[23:8])}),
    .sum    (middle)
  );

  always_ff @(posedge clk) begin
    product_2 <= middle;
    low_2 <= product_1[7:0];
    dividend_2 <= dividend_1[13:8];
    recip_2 <= recip_1;
    shift_2 <= shift_1;
  end

  // add the signed top digit
  logic signed [23:0] product_3;
  logic [15:0]        low_3;
  logic [5:0]         shift_3;

  logic [23:0] high;

  dog_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (6),
    .A_SIGNED (1'b0),
    .WIDTH    (24)
  ) u_high (
    .a      (recip_2),
    .b      (dividend_2),
    .addend ({7'd0, product_2[24:8]}),
    .sum    (high)
  );

  always_ff @(posedge clk) begin
    product_3 <= high;
    low_3 <= {product_2[7:0], low_2};
    shift_3 <= shift_2;
  end

  // shift by sh
  logic signed [39:0] rounded;

  assign rounded = {product_3, low_3};

  always_ff @(posedge clk) begin
    quotient <= 24'(rounded >>> shift_3);
  end

endmodule
