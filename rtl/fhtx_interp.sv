// Weight interpolator
//
// The even and odd bank rows of one port arrive together, once per port and tone
// group. One shared stage keeps the even weight and the difference odd - even of every
// layer, and delays layers 1 to 3 by one to three cycles, so that lane k finds the
// layer it works on at a fixed tap. The subband parity is folded into the fraction
// (frac, or 256 - frac when s is odd), so each lane's channel forms
// even + ((odd - even) * fraction + 128) >>> 8 for I and Q with one Booth tree each,
// which equals the interpolation from ws toward w(s+1) bit for bit.
module fhtx_interp
  import fhtx_arith_pkg::*;
#(
  parameter int N_CMUL = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              lane_phase,
  input  logic [3:0]              row_load,   // copies, one per layer: pair read data are in the bank registers
  input  logic [95:0]             even_row,
  input  logic [95:0]             odd_row,
  input  logic [8:0]              fraction,   // 0 to 256, of the sample whose channel starts next cycle
  output logic [N_CMUL-1:0][23:0] weights
);

  // The channel sums are taken modulo 2^20, which holds the 20-bit result. Each
  // Booth row has its sign bit inverted, and this constant adds the -2^14 that the
  // inversion leaves for each of the four rows, and the rounding 128.
  localparam logic [19:0] ROW_OFFSET = 20'(-(64'd85 << 14) + 128);

  // Phase rings
  // The layer selects come from one-hot copies of lane_phase, two for each channel and
  // one for the fraction loads, so that no select register drives more than about 32
  // loads.
  localparam int FRACTION_RING = 2 * N_CMUL;
  localparam int RINGS         = 2 * N_CMUL + 1;

  logic [RINGS-1:0][3:0] ring;

  fhtx_phase_ring #(
    .RINGS (RINGS)
  ) u_ring (
    .clk   (clk),
    .rst   (rst),
    .phase (lane_phase),
    .ring  (ring)
  );

  // The fraction holds a valid value only once a reset has acted. This register
  // feeds only the check, and its start value holds it off after a random power-up.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) fraction <= 9'd256);

  // Pair register, per layer {odd_q - even_q, odd_i - even_i, even_q, even_i}
  logic [3:0][49:0] pair;

  for (genvar l = 0; l < 4; l++) begin : pair_layer
    logic [11:0] even_i;
    logic [11:0] even_q;
    logic [11:0] odd_i;
    logic [11:0] odd_q;
    logic [12:0] difference_i;
    logic [12:0] difference_q;

    assign even_i       = even_row[24*l +: 12];
    assign even_q       = even_row[24*l+12 +: 12];
    assign odd_i        = odd_row[24*l +: 12];
    assign odd_q        = odd_row[24*l+12 +: 12];
    assign difference_i = 13'(ripple_sum(ROW_BITS'($signed(odd_i)), ~ROW_BITS'($signed(even_i)), 1'b1));
    assign difference_q = 13'(ripple_sum(ROW_BITS'($signed(odd_q)), ~ROW_BITS'($signed(even_q)), 1'b1));

    always_ff @(posedge clk) begin
      if (row_load[l]) begin
        pair[l] <= {difference_q, difference_i, even_q, even_i};
      end
    end
  end

  // Layer delays
  logic [49:0] layer1_delay;
  logic [49:0] layer2_delay [2];
  logic [49:0] layer3_delay [3];

  always_ff @(posedge clk) begin
    layer1_delay    <= pair[1];
    layer2_delay[0] <= pair[2];
    layer2_delay[1] <= layer2_delay[0];
    layer3_delay[0] <= pair[3];
    layer3_delay[1] <= layer3_delay[0];
    layer3_delay[2] <= layer3_delay[1];
  end

  logic [3:0][49:0] layer_tap;

  assign layer_tap[0] = pair[0];
  assign layer_tap[1] = layer1_delay;
  assign layer_tap[2] = layer2_delay[1];
  assign layer_tap[3] = layer3_delay[2];

  // Booth digits of the fraction, shared by the channels
  // Four digits cover bits 7 to 0 as a signed byte, and the top row adds 256 times
  // bit 7 or bit 8, which are never both set.
  logic [8:0]      fraction_bits;
  logic [3:0][2:0] fraction_digit;
  logic            fraction_top;

  assign fraction_bits = {fraction[7:0], 1'b0};
  assign fraction_top  = fraction[8] | fraction[7];

  for (genvar d = 0; d < 4; d++) begin : fraction_recode
    assign fraction_digit[d] = booth_digit(fraction_bits[2*d +: 3]);
  end

  // Channels
  // The pair of lane k's sample sits in the pair register when lane_phase is k, and
  // its fraction is loaded one cycle earlier.
  for (genvar k = 0; k < N_CMUL; k++) begin : channel
    logic [3:0][2:0] digit;
    logic            top;

    always_ff @(posedge clk) begin
      if (ring[FRACTION_RING][(k + 3) % 4]) begin
        digit <= fraction_digit;
        top   <= fraction_top;
      end
    end

    // Parts I and Q, each with its own layer select ring
    logic [1:0][19:0] tree_sum;
    logic [1:0][19:0] tree_carry;

    for (genvar p = 0; p < 2; p++) begin : part
      logic [3:0][24:0] picked;
      logic [24:0]      tap;
      logic [11:0]      base;
      logic [12:0]      difference;

      for (genvar l = 0; l < 4; l++) begin : layer
        assign picked[l] = {layer_tap[l][24+13*p +: 13], layer_tap[l][12*p +: 12]} & {25{ring[2*k+p][(k + l) % 4]}};
      end

      assign tap        = picked[0] | picked[1] | picked[2] | picked[3];
      assign base       = tap[11:0];
      assign difference = tap[24:12];

      // The negate bit of each row goes into a free column of the next row.
      logic [15:0]      operand;
      logic [6:0][19:0] row;

      assign operand = 16'($signed(difference));
      assign row[0]  = 20'(booth_row(operand, digit[0], $bits(difference), 0));

      for (genvar d = 1; d < 4; d++) begin : booth
        assign row[d] = 20'(booth_row(operand, digit[d], $bits(difference), 2 * d)) | (20'(digit[d-1][2]) << (2 * d - 2));
      end

      // The sign of the difference lands in column 20 of the top row, which is
      // outside the modulus.
      assign row[4] = (20'(difference[11:0] & {12{top}}) << 8) | (20'(digit[3][2]) << 6);
      assign row[5] = 20'(base) << 8;
      assign row[6] = ROW_OFFSET;

      // Seven rows to five, four, three and two
      logic [19:0] sum1 [2];
      logic [19:0] carry1 [2];
      logic [19:0] sum2;
      logic [19:0] carry2;
      logic [19:0] sum3;
      logic [19:0] carry3;

      assign sum1[0]   = 20'(csa_sum(row[0], row[1], row[2]));
      assign carry1[0] = 20'(csa_carry(row[0], row[1], row[2]));
      assign sum1[1]   = 20'(csa_sum(row[3], row[4], row[5]));
      assign carry1[1] = 20'(csa_carry(row[3], row[4], row[5]));
      assign sum2      = 20'(csa_sum(sum1[0], carry1[0], sum1[1]));
      assign carry2    = 20'(csa_carry(sum1[0], carry1[0], sum1[1]));
      assign sum3      = 20'(csa_sum(sum2, carry2, carry1[1]));
      assign carry3    = 20'(csa_carry(sum2, carry2, carry1[1]));

      always_ff @(posedge clk) begin
        tree_sum[p]   <= 20'(csa_sum(sum3, carry3, row[6]));
        tree_carry[p] <= 20'(csa_carry(sum3, carry3, row[6]));
      end
    end

    // Resolve and drop the fraction bits
    logic [11:0] weight_i;
    logic [11:0] weight_q;

    assign weight_i = 12'(20'(ripple_sum(tree_sum[0], tree_carry[0], 1'b0)) >> 8);
    assign weight_q = 12'(20'(ripple_sum(tree_sum[1], tree_carry[1], 1'b0)) >> 8);

    always_ff @(posedge clk) begin
      weights[k] <= {weight_q, weight_i};
    end
  end

endmodule
