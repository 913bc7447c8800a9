// Complex multiply-accumulate lane
//
// A lane takes one antenna sample's four layers over four cycles, one layer sample
// and one interpolated weight a cycle, and sums the four complex products. The
// multiply is spread over three stages: partial products of the sample with the
// three nibbles of the 12-bit weight, the four real products, and the real and
// imaginary sums. The accumulator starts from the rounding constant on layer 0, so
// the lane array only needs to shift and saturate the result.
module fhtx_lane (
  input  logic               clk,
  input  logic [31:0]        layer_sample,  // {Q, I}, layer selected by the lane array
  input  logic [23:0]        weight,        // {Q, I}, registered in the interpolator
  input  logic               first,         // layer 0 product reaches the accumulator
  input  logic signed [30:0] round,
  output logic signed [30:0] acc_i,
  output logic signed [30:0] acc_q
);

  // Operand register
  logic [31:0] operand;

  always_ff @(posedge clk) begin
    operand <= layer_sample;
  end

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [11:0] w_i;
  logic signed [11:0] w_q;

  assign x_i = operand[15:0];
  assign x_q = operand[31:16];
  assign w_i = weight[11:0];
  assign w_q = weight[23:12];

  // Partial products: the weight splits into a signed upper and two unsigned lower
  // nibbles, which keeps each multiplier to four rows
  logic signed [20:0] part0_ii;
  logic signed [20:0] part0_qq;
  logic signed [20:0] part0_iq;
  logic signed [20:0] part0_qi;
  logic signed [20:0] part1_ii;
  logic signed [20:0] part1_qq;
  logic signed [20:0] part1_iq;
  logic signed [20:0] part1_qi;
  logic signed [19:0] part2_ii;
  logic signed [19:0] part2_qq;
  logic signed [19:0] part2_iq;
  logic signed [19:0] part2_qi;

  always_ff @(posedge clk) begin
    part0_ii <= x_i * $signed({1'b0, w_i[3:0]});
    part0_qq <= x_q * $signed({1'b0, w_q[3:0]});
    part0_iq <= x_i * $signed({1'b0, w_q[3:0]});
    part0_qi <= x_q * $signed({1'b0, w_i[3:0]});
    part1_ii <= x_i * $signed({1'b0, w_i[7:4]});
    part1_qq <= x_q * $signed({1'b0, w_q[7:4]});
    part1_iq <= x_i * $signed({1'b0, w_q[7:4]});
    part1_qi <= x_q * $signed({1'b0, w_i[7:4]});
    part2_ii <= x_i * $signed(w_i[11:8]);
    part2_qq <= x_q * $signed(w_q[11:8]);
    part2_iq <= x_i * $signed(w_q[11:8]);
    part2_qi <= x_q * $signed(w_i[11:8]);
  end

  // Real products
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= (28'(part2_ii) <<< 8) + (28'(part1_ii) <<< 4) + 28'(part0_ii);
    product_qq <= (28'(part2_qq) <<< 8) + (28'(part1_qq) <<< 4) + 28'(part0_qq);
    product_iq <= (28'(part2_iq) <<< 8) + (28'(part1_iq) <<< 4) + 28'(part0_iq);
    product_qi <= (28'(part2_qi) <<< 8) + (28'(part1_qi) <<< 4) + 28'(part0_qi);
  end

  // Complex product
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= 29'(product_ii) - 29'(product_qq);
    product_im <= 29'(product_iq) + 29'(product_qi);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    acc_i <= (first ? round : acc_i) + 31'(product_re);
    acc_q <= (first ? round : acc_q) + 31'(product_im);
  end

endmodule
