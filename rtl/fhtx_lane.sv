// Complex multiply-accumulate lane
//
// A lane takes one antenna sample's four layers over four cycles and sums the four
// complex products. The first stage recodes the weight into six radix-4 Booth digits
// per part and reduces the two products of each complex part, xI wI - xQ wQ and
// xI wQ + xQ wI, in one carry-save tree to a sum and a carry row. The second stage
// adds both rows to the accumulator with one more carry-save level and a
// carry-select adder, so each lane has two trees and two carry-propagate adders.
module fhtx_lane
  import fhtx_arith_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] layer_sample,  // {Q, I}, layer selected by the lane array
  input  logic [23:0] weight,        // {Q, I}, registered in the interpolator
  input  logic [1:0]  first,         // copies for I and Q: layer 0 enters the accumulator
  input  logic [30:0] round,
  output logic [30:0] acc_i,
  output logic [30:0] acc_q
);

  // Every row is taken modulo 2^31, which holds any sum of four products and the
  // rounding constant. Each Booth row has its sign bit inverted, and this constant
  // adds the -2^17 that the inversion leaves for each of the twelve rows of a tree.
  localparam logic [30:0] SIGN_OFFSET = 31'(-(64'd1365 << 18));

  // Ripple-carry sum of one block, whose carry out is bit 8 of the zero-extended sum
  function automatic logic [8:0] block_sum(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    return 9'(ripple_sum(ROW_BITS'(a), ROW_BITS'(b), carry_in));
  endfunction

  // Carry-select sum in blocks of eight bits, each upper block formed for both carries
  // The top block is seven bits wide, so its eighth bit and carry fall outside the
  // modulus.
  function automatic logic [30:0] select_sum(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] a_wide;
    logic [31:0] b_wide;
    logic [30:0] sum;
    logic        carry;
    logic [8:0]  low;
    logic [8:0]  high;
    a_wide   = {1'b0, a};
    b_wide   = {1'b0, b};
    low      = block_sum(a_wide[7:0], b_wide[7:0], 1'b0);
    sum[7:0] = low[7:0];
    carry    = low[8];
    for (int block = 1; block < 3; block++) begin
      low               = block_sum(a_wide[8*block +: 8], b_wide[8*block +: 8], 1'b0);
      high              = block_sum(a_wide[8*block +: 8], b_wide[8*block +: 8], 1'b1);
      sum[8*block +: 8] = carry ? high[7:0] : low[7:0];
      carry             = low[8] | (high[8] & carry);
    end
    low        = block_sum(a_wide[31:24], b_wide[31:24], 1'b0);
    high       = block_sum(a_wide[31:24], b_wide[31:24], 1'b1);
    sum[30:24] = carry ? high[6:0] : low[6:0];
    return sum;
  endfunction

  // Operand register
  logic [31:0] operand;

  always_ff @(posedge clk) begin
    operand <= layer_sample;
  end

  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [12:0] w_i;
  logic [12:0] w_q;

  assign x_i = operand[15:0];
  assign x_q = operand[31:16];
  assign w_i = {weight[11:0], 1'b0};
  assign w_q = {weight[23:12], 1'b0};

  // Booth digits of the weight
  logic [5:0][2:0] digit_i;
  logic [5:0][2:0] digit_q;

  for (genvar d = 0; d < 6; d++) begin : digit
    assign digit_i[d] = booth_digit(w_i[2*d +: 3]);
    assign digit_q[d] = booth_digit(w_q[2*d +: 3]);
  end

  // Carry-save trees, part 0 real and part 1 imaginary
  // Rows a take xI, rows b take xQ. The real part negates the wQ digits, which gives
  // -xQ wQ exactly, also for wQ = -2048.
  logic [1:0][30:0] tree_sum;
  logic [1:0][30:0] tree_carry;

  for (genvar p = 0; p < 2; p++) begin : part
    logic [5:0][2:0] digit_a;
    logic [5:0][2:0] digit_b;
    logic [5:0][30:0] row_a;
    logic [5:0][30:0] row_b;
    logic [30:0]      row_sign;

    for (genvar d = 0; d < 6; d++) begin : digit
      assign digit_a[d] = (p == 0) ? digit_i[d] : digit_q[d];
      assign digit_b[d] = (p == 0) ? {!digit_q[d][2], digit_q[d][1:0]} : digit_i[d];
    end

    // The negate bit of each row goes into a free column of the next row.
    assign row_a[0] = booth_row(x_i, digit_a[0], $bits(x_i), 0);
    assign row_b[0] = booth_row(x_q, digit_b[0], $bits(x_q), 0);

    for (genvar d = 1; d < 6; d++) begin : row
      assign row_a[d] = booth_row(x_i, digit_a[d], $bits(x_i), 2 * d) | (31'(digit_a[d-1][2]) << (2 * d - 2));
      assign row_b[d] = booth_row(x_q, digit_b[d], $bits(x_q), 2 * d) | (31'(digit_b[d-1][2]) << (2 * d - 2));
    end

    // Both negate bits of the last digit meet in column 10 of the constant row
    assign row_sign = SIGN_OFFSET | (31'(digit_a[5][2] & digit_b[5][2]) << 11) | (31'(digit_a[5][2] ^ digit_b[5][2]) << 10);

    // Thirteen rows to nine
    logic [30:0] sum1 [4];
    logic [30:0] carry1 [4];

    assign sum1[0]   = csa_sum(row_a[0], row_b[0], row_a[1]);
    assign carry1[0] = csa_carry(row_a[0], row_b[0], row_a[1]);
    assign sum1[1]   = csa_sum(row_b[1], row_a[2], row_b[2]);
    assign carry1[1] = csa_carry(row_b[1], row_a[2], row_b[2]);
    assign sum1[2]   = csa_sum(row_a[3], row_b[3], row_a[4]);
    assign carry1[2] = csa_carry(row_a[3], row_b[3], row_a[4]);
    assign sum1[3]   = csa_sum(row_b[4], row_a[5], row_b[5]);
    assign carry1[3] = csa_carry(row_b[4], row_a[5], row_b[5]);

    // Nine to six
    logic [30:0] sum2 [3];
    logic [30:0] carry2 [3];

    assign sum2[0]   = csa_sum(sum1[0], carry1[0], sum1[1]);
    assign carry2[0] = csa_carry(sum1[0], carry1[0], sum1[1]);
    assign sum2[1]   = csa_sum(carry1[1], sum1[2], carry1[2]);
    assign carry2[1] = csa_carry(carry1[1], sum1[2], carry1[2]);
    assign sum2[2]   = csa_sum(sum1[3], carry1[3], row_sign);
    assign carry2[2] = csa_carry(sum1[3], carry1[3], row_sign);

    // Six to four
    logic [30:0] sum3 [2];
    logic [30:0] carry3 [2];

    assign sum3[0]   = csa_sum(sum2[0], carry2[0], sum2[1]);
    assign carry3[0] = csa_carry(sum2[0], carry2[0], sum2[1]);
    assign sum3[1]   = csa_sum(carry2[1], sum2[2], carry2[2]);
    assign carry3[1] = csa_carry(carry2[1], sum2[2], carry2[2]);

    // Four to three, then two
    logic [30:0] sum4;
    logic [30:0] carry4;

    assign sum4   = csa_sum(sum3[0], carry3[0], sum3[1]);
    assign carry4 = csa_carry(sum3[0], carry3[0], sum3[1]);

    always_ff @(posedge clk) begin
      tree_sum[p]   <= csa_sum(sum4, carry4, carry3[1]);
      tree_carry[p] <= csa_carry(sum4, carry4, carry3[1]);
    end
  end

  // Accumulate
  // The accumulator restarts from the rounding constant on layer 0.
  logic [30:0] start_i;
  logic [30:0] start_q;
  logic [30:0] partial_sum_i;
  logic [30:0] partial_carry_i;
  logic [30:0] partial_sum_q;
  logic [30:0] partial_carry_q;

  assign start_i = first[0] ? round : acc_i;
  assign start_q = first[1] ? round : acc_q;

  assign partial_sum_i   = csa_sum(tree_sum[0], tree_carry[0], start_i);
  assign partial_carry_i = csa_carry(tree_sum[0], tree_carry[0], start_i);
  assign partial_sum_q   = csa_sum(tree_sum[1], tree_carry[1], start_q);
  assign partial_carry_q = csa_carry(tree_sum[1], tree_carry[1], start_q);

  always_ff @(posedge clk) begin
    acc_i <= select_sum(partial_sum_i, partial_carry_i);
    acc_q <= select_sum(partial_sum_q, partial_carry_q);
  end

endmodule
