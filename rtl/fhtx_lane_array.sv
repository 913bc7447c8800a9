// Multiply array of N_CMUL lanes
//
// Lane k takes the samples issued in slot k of every four-cycle issue frame, so the
// lanes start one cycle apart and the array makes N_CMUL / 4 samples a cycle. The
// ring read data go into one shared sample register, and layers 1 to 3 are delayed
// by one to three cycles so that each lane picks the layer it needs from a fixed
// tap. The lanes finish one a cycle, so one output stage takes the sum of the
// finishing lane and shifts, saturates and mutes it, and flags a clipped sample.
module fhtx_lane_array #(
  parameter int N_CMUL = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              lane_phase,
  input  logic [127:0]            ring_rdata,
  input  logic [N_CMUL-1:0][23:0] weights,
  input  logic [3:0]              round_shift,  // shift of the sample whose layer 0 enters an accumulator next
  input  logic [3:0]              next_shift,   // shift of the sample that reaches the output stage next
  input  logic                    next_mute,
  output logic [31:0]             out_sample,   // {Q, I}
  output logic                    out_clipped   // saturate clipped I, Q or both
);

  // Phase rings
  // Every select below comes from a one-hot copy of lane_phase, so that no select
  // register drives more than about 32 loads. The rings reset with the scheduler's
  // counter.
  localparam int OPERAND_RING = 0;
  localparam int FIRST_RING   = N_CMUL;
  localparam int FINISH_RING  = N_CMUL + 2;
  localparam int RINGS        = N_CMUL + 4;

  logic [RINGS-1:0][3:0] ring;

  fhtx_phase_ring #(
    .RINGS (RINGS)
  ) u_ring (
    .clk   (clk),
    .rst   (rst),
    .phase (lane_phase),
    .ring  (ring)
  );

  // Sample register and layer delays
  logic [127:0] sample;
  logic [31:0]  layer1_delay;
  logic [31:0]  layer2_delay [2];
  logic [31:0]  layer3_delay [3];

  always_ff @(posedge clk) begin
    sample          <= ring_rdata;
    layer1_delay    <= sample[63:32];
    layer2_delay[0] <= sample[95:64];
    layer2_delay[1] <= layer2_delay[0];
    layer3_delay[0] <= sample[127:96];
    layer3_delay[1] <= layer3_delay[0];
    layer3_delay[2] <= layer3_delay[1];
  end

  logic [3:0][31:0] layer_tap;

  assign layer_tap[0] = sample[31:0];
  assign layer_tap[1] = layer1_delay;
  assign layer_tap[2] = layer2_delay[1];
  assign layer_tap[3] = layer3_delay[2];

  // Round constant for the accumulator start, registered to keep the decoder out of
  // the accumulator loop
  logic [30:0] round;

  always_ff @(posedge clk) begin
    round <= (round_shift == 4'd0) ? 31'd0 : (31'd1 << (round_shift - 4'd1));
  end

  // Lanes
  // The sample of lane k sits in the shared register when lane_phase is k + 1, its
  // layer 0 product enters the accumulator when lane_phase is k + 3, and the lane
  // finishes four cycles later, in the same phase.
  logic [3:0][30:0] acc_i;
  logic [3:0][30:0] acc_q;

  for (genvar k = 0; k < N_CMUL; k++) begin : lane
    logic [3:0][31:0] picked;
    logic [31:0]      layer_sample;
    logic [1:0]       first;

    for (genvar l = 0; l < 4; l++) begin : layer
      assign picked[l] = layer_tap[l] & {32{ring[OPERAND_RING + k][(k + 1 + l) % 4]}};
    end

    assign layer_sample = picked[0] | picked[1] | picked[2] | picked[3];

    for (genvar c = 0; c < 2; c++) begin : copy
      assign first[c] = ring[FIRST_RING + c][(k + 3) % 4];
    end

    fhtx_lane u_lane (
      .clk          (clk),
      .layer_sample (layer_sample),
      .weight       (weights[k]),
      .first        (first),
      .round        (round),
      .acc_i        (acc_i[k]),
      .acc_q        (acc_q[k])
    );
  end

  // Slot 3 has no lane at N_CMUL = 3 and never issues
  for (genvar k = N_CMUL; k < 4; k++) begin : idle_slot
    assign acc_i[k] = 31'd0;
    assign acc_q[k] = 31'd0;
  end

  // Finishing lane
  logic [3:0][30:0] finish_i;
  logic [3:0][30:0] finish_q;

  for (genvar k = 0; k < 4; k++) begin : finish
    assign finish_i[k] = acc_i[k] & {31{ring[FINISH_RING][(k + 3) % 4]}};
    assign finish_q[k] = acc_q[k] & {31{ring[FINISH_RING + 1][(k + 3) % 4]}};
  end

  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;

  assign sum_i = finish_i[0] | finish_i[1] | finish_i[2] | finish_i[3];
  assign sum_q = finish_q[0] | finish_q[1] | finish_q[2] | finish_q[3];

  // Shift and mute of the output stage
  // The shift is kept in two copies, one inverted so that synthesis keeps both, and
  // each drives the shifter of one part.
  logic [3:0] shift_i;
  logic [3:0] shift_q_n;
  logic       mute;

  always_ff @(posedge clk) begin
    shift_i   <= next_shift;
    shift_q_n <= ~next_shift;
    mute      <= next_mute;
  end

  // Shift, saturate and mute
  logic signed [30:0] shifted_i;
  logic signed [30:0] shifted_q;

  assign shifted_i = sum_i >>> shift_i;
  assign shifted_q = sum_q >>> ~shift_q_n;

  // A value fits in 16 bits when bits 30 to 15 are all copies of the sign.
  function automatic logic [15:0] saturate(input logic signed [30:0] value);
    if (value[30:15] == {16{value[30]}}) begin
      return value[15:0];
    end
    return value[30] ? 16'h8000 : 16'h7fff;
  endfunction

  // Clip flag, from the same test as saturate
  logic fits_i;
  logic fits_q;

  assign fits_i = (shifted_i[30:15] == {16{shifted_i[30]}});
  assign fits_q = (shifted_q[30:15] == {16{shifted_q[30]}});

  always_ff @(posedge clk) begin
    if (mute) begin
      out_sample  <= 32'd0;
      out_clipped <= 1'b0;
    end else begin
      out_sample  <= {saturate(shifted_q), saturate(shifted_i)};
      out_clipped <= !(fits_i && fits_q);
    end
  end

endmodule
