// Reciprocal seed and Newton step
module dog_reciprocal (
  input  logic        clk,
  input  logic [16:0] operand,
  output logic [15:0] recip_early,
  output logic [4:0]  shift_early,
  output logic [15:0] recip,
  output logic [4:0]  shift
);

  // Each entry is a constant division, folded at elaboration.
  function automatic logic [15:0] seed_entry(input logic [5:0] index);
    seed_entry = 16'd0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        seed_entry = 16'((64'd1 << 31) / (64'd33024 + 64'd512 * 64'(entry)));
      end
    end
  endfunction

  // The residual 2^31 - m * T[i] splits into a table part for the top of m and a product with the
  // low nine bits of m, so the wide product m * T[i] is never formed.
  function automatic logic [23:0] base_entry(input logic [5:0] index);
    base_entry = 24'd0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        base_entry = 24'((64'd1 << 31) - (64'd32768 + 64'd512 * 64'(entry))
                         * ((64'd1 << 31) / (64'd33024 + 64'd512 * 64'(entry))));
      end
    end
  endfunction

  // find the leading one
  logic [4:0] lead;

  always_comb begin
    lead = 5'd0;
    for (int index = 0; index < 17; index++) begin
      if (operand[index]) begin
        lead = 5'(index);
      end
    end
  end

  // normalise to 2^15 <= m < 2^16
  logic [14:0] normal;
  logic [14:0] mantissa_1;
  logic [4:0]  shift_1;

  assign normal = 15'({operand, 15'd0} >> lead);

  always_ff @(posedge clk) begin
    mantissa_1 <= normal;
    shift_1 <= lead;
  end

  // look up seed and residual base
  logic [15:0] seed_2;
  logic [23:0] base_2;
  logic [8:0]  low_2;
  logic [4:0]  shift_2;

  always_ff @(posedge clk) begin
    seed_2 <= seed_entry(mantissa_1[14:9]);
    base_2 <= base_entry(mantissa_1[14:9]);
    low_2 <= mantissa_1[8:0];
    shift_2 <= shift_1;
  end

  // multiply the low byte of m by the seed
  logic [23:0] part_3;
  logic [15:0] seed_3;
  logic [23:0] base_3;
  logic        low_top_3;
  logic [4:0]  shift_3;

  logic [23:0] part;

  dog_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (24)
  ) u_part (
    .a      (seed_2),
    .b      (low_2[7:0]),
    .addend ('0),
    .sum    (part)
  );

  always_ff @(posedge clk) begin
    part_3 <= part;
    seed_3 <= seed_2;
    base_3 <= base_2;
    low_top_3 <= low_2[8];
    shift_3 <= shift_2;
  end

  // form the residual d >> 9
  // Over every interval of the table d stays within +-2^24, so bits [24:9] hold d >> 9 exactly.
  logic signed [25:0] residual;
  logic signed [15:0] scaled_4;
  logic [15:0]        seed_4;
  logic [4:0]         shift_4;

  assign residual = $signed({2'b00, base_3}) - $signed({2'b00, part_3})
                  - $signed({2'b00, low_top_3 ? seed_3 : 16'd0, 8'd0});

  always_ff @(posedge clk) begin
    scaled_4 <= 16'(residual >>> 9);
    seed_4 <= seed_3;
    shift_4 <= shift_3;
  end

  // multiply seed by the low byte of d >> 9
  logic [23:0]       step_low_5;
  logic signed [7:0] scaled_high_5;
  logic [15:0]       seed_5;
  logic [4:0]        shift_5;

  logic [23:0] step_low;

  dog_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (24)
  ) u_step_low (
    .a      (seed_4),
    .b      (scaled_4[7:0]),
    .addend ('0),
    .sum    (step_low)
  );

  always_ff @(posedge clk) begin
    step_low_5 <= step_low;
    scaled_high_5 <= scaled_4[15:8];
    seed_5 <= seed_4;
    shift_5 <= shift_4;
  end

  // add the high byte product, keep bits 22 and up
  // The low eight bits of the low byte product cannot carry into the sum, so they are left out.
  logic [24:0]        step;
  logic signed [10:0] correction_6;
  logic [15:0]        seed_6;
  logic [4:0]         shift_6;

  dog_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .A_SIGNED (1'b0),
    .WIDTH    (25)
  ) u_step (
    .a      (seed_5),
    .b      (scaled_high_5),
    .addend ({9'd0, step_low_5[23:8]}),
    .sum    (step)
  );

  always_ff @(posedge clk) begin
    correction_6 <= step[24:14];
    seed_6 <= seed_5;
    shift_6 <= shift_5;
  end

  // apply the Newton step
  assign recip_early = seed_6 + 16'(correction_6);
  assign shift_early = shift_6;

  always_ff @(posedge clk) begin
    recip <= recip_early;
    shift <= shift_early;
  end

endmodule
