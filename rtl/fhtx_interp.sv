// Weight interpolator
//
// The even and odd bank rows of one port arrive together, once per port and tone
// group, and are ordered into the lower subband s and the upper subband s + 1 by the
// parity of s. Layers 1 to 3 of that pair are delayed by one to three cycles, so lane
// k finds the layer it works on at a fixed tap, exactly as in the lane array. Each
// lane has its own three-stage channel that forms ws + ((w(s+1) - ws) * frac + 128)
// >>> 8 for I and Q and hands the weight register straight to the lane multiplier.
module fhtx_interp #(
  parameter int N_CMUL = 4
) (
  input  logic                    clk,
  input  logic [1:0]              lane_phase,
  input  logic                    row_load,    // pair read data are in the bank registers
  input  logic                    row_parity,  // s is odd: the lower subband is in the odd bank
  input  logic [95:0]             even_row,
  input  logic [95:0]             odd_row,
  input  logic [7:0]              frac,        // fraction of the sample starting its channel
  output logic [N_CMUL-1:0][23:0] weights
);

  // Pair register, lower subband in [23:0] and upper in [47:24] of each layer
  logic [95:0] lower_row;
  logic [95:0] upper_row;

  always_ff @(posedge clk) begin
    if (row_load) begin
      lower_row <= row_parity ? odd_row : even_row;
      upper_row <= row_parity ? even_row : odd_row;
    end
  end

  // Layer delays
  logic [47:0] layer1_delay;
  logic [47:0] layer2_delay [2];
  logic [47:0] layer3_delay [3];

  always_ff @(posedge clk) begin
    layer1_delay    <= {upper_row[47:24], lower_row[47:24]};
    layer2_delay[0] <= {upper_row[71:48], lower_row[71:48]};
    layer2_delay[1] <= layer2_delay[0];
    layer3_delay[0] <= {upper_row[95:72], lower_row[95:72]};
    layer3_delay[1] <= layer3_delay[0];
    layer3_delay[2] <= layer3_delay[1];
  end

  logic [3:0][47:0] layer_tap;

  assign layer_tap[0] = {upper_row[23:0], lower_row[23:0]};
  assign layer_tap[1] = layer1_delay;
  assign layer_tap[2] = layer2_delay[1];
  assign layer_tap[3] = layer3_delay[2];

  // Channels
  // The pair of lane k's sample sits in the pair register when lane_phase is k.
  for (genvar k = 0; k < N_CMUL; k++) begin : channel
    logic [1:0] layer;

    assign layer = lane_phase - 2'(k);

    // Layer pair and fraction
    logic [47:0] pair;
    logic [7:0]  frac_start;

    always_ff @(posedge clk) begin
      pair <= layer_tap[layer];
      if (lane_phase == 2'(k)) begin
        frac_start <= frac;
      end
    end

    logic signed [11:0] lower_i;
    logic signed [11:0] lower_q;
    logic signed [11:0] upper_i;
    logic signed [11:0] upper_q;

    assign lower_i = pair[11:0];
    assign lower_q = pair[23:12];
    assign upper_i = pair[35:24];
    assign upper_q = pair[47:36];

    // Difference
    logic signed [12:0] diff_i;
    logic signed [12:0] diff_q;
    logic [23:0]        base_diff;
    logic [7:0]         frac_diff;

    always_ff @(posedge clk) begin
      diff_i    <= 13'(upper_i) - 13'(lower_i);
      diff_q    <= 13'(upper_q) - 13'(lower_q);
      base_diff <= pair[23:0];
      frac_diff <= frac_start;
    end

    // Scaled difference in two halves of the fraction
    logic signed [17:0] scaled_low_i;
    logic signed [17:0] scaled_low_q;
    logic signed [17:0] scaled_high_i;
    logic signed [17:0] scaled_high_q;
    logic [23:0]        base_scaled;

    always_ff @(posedge clk) begin
      scaled_low_i  <= diff_i * $signed({1'b0, frac_diff[3:0]});
      scaled_low_q  <= diff_q * $signed({1'b0, frac_diff[3:0]});
      scaled_high_i <= diff_i * $signed({1'b0, frac_diff[7:4]});
      scaled_high_q <= diff_q * $signed({1'b0, frac_diff[7:4]});
      base_scaled   <= base_diff;
    end

    // Sum, round and drop the fraction bits
    // The result lies between the two subband weights, so 20 bits of the sum are enough.
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;

    assign sum_i = $signed({base_scaled[11:0], 8'd0}) + (20'(scaled_high_i) <<< 4) + 20'(scaled_low_i) + 20'sd128;
    assign sum_q = $signed({base_scaled[23:12], 8'd0}) + (20'(scaled_high_q) <<< 4) + 20'(scaled_low_q) + 20'sd128;

    always_ff @(posedge clk) begin
      weights[k] <= {12'(sum_q >>> 8), 12'(sum_i >>> 8)};
    end
  end

endmodule
