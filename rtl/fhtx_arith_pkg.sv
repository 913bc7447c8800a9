// Booth recoding and adder functions of the interpolator and the lanes
package fhtx_arith_pkg;

  // The functions work on rows as wide as the lane's, 31 bits. The interpolator's
  // 20-bit rows are cast down at each call, and synthesis drops the unused upper
  // bits.
  localparam int ROW_BITS = 31;

  function automatic logic [ROW_BITS-1:0] csa_sum(input logic [ROW_BITS-1:0] a, input logic [ROW_BITS-1:0] b, input logic [ROW_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ROW_BITS-1:0] csa_carry(input logic [ROW_BITS-1:0] a, input logic [ROW_BITS-1:0] b, input logic [ROW_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Ripple-carry sum, which is far smaller than a parallel-prefix adder and fits
  // the stage at these widths
  function automatic logic [ROW_BITS-1:0] ripple_sum(input logic [ROW_BITS-1:0] a, input logic [ROW_BITS-1:0] b, input logic carry_in);
    logic [ROW_BITS:0] carry;
    carry[0] = carry_in;
    for (int i = 0; i < ROW_BITS; i++) begin
      carry[i+1] = (a[i] & b[i]) | ((a[i] ^ b[i]) & carry[i]);
    end
    return a ^ b ^ carry[ROW_BITS-1:0];
  endfunction

  // Booth digit {neg, two, one} of a bit triplet
  function automatic logic [2:0] booth_digit(input logic [2:0] triplet);
    logic one;
    logic two;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & !triplet[1] & !triplet[0]) | (!triplet[2] & triplet[1] & triplet[0]);
    return {triplet[2], two, one};
  endfunction

  // Digit times x, width + 2 bits with the sign inverted, placed at its weight
  // The operand x holds a signed value of width bits (at most 16), sign-extended.
  function automatic logic [ROW_BITS-1:0] booth_row(input logic [15:0] x, input logic [2:0] digit, input int width, input int position);
    logic [16:0]         single;
    logic [16:0]         double;
    logic [16:0]         magnitude;
    logic [16:0]         multiple;
    logic [ROW_BITS-1:0] row;
    single         = {x[15], x};
    double         = {x, 1'b0};
    magnitude      = (single & {17{digit[0]}}) | (double & {17{digit[1]}});
    multiple       = magnitude ^ {17{digit[2]}};
    row            = ROW_BITS'(multiple) & ~({ROW_BITS{1'b1}} << (width + 1));
    row[width + 1] = !multiple[width];
    return row << position;
  endfunction

endpackage
