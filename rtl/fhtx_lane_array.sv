// Multiply array of N_CMUL lanes
//
// Lane k takes the samples issued in slot k of every four-cycle issue frame, so the
// lanes start one cycle apart and the array makes N_CMUL / 4 samples a cycle. The
// ring read data go into one shared sample register, and layers 1 to 3 are delayed
// by one to three cycles so that each lane picks the layer it needs from a fixed
// tap. One output stage, shared by the lanes because they finish one a cycle, shifts,
// saturates and mutes the finished sums.
module fhtx_lane_array #(
  parameter int N_CMUL = 4
) (
  input  logic                    clk,
  input  logic [1:0]              lane_phase,
  input  logic [127:0]            ring_rdata,
  input  logic [N_CMUL-1:0][23:0] weights,
  input  logic [3:0]              round_shift,  // shift of the sample whose layer 0 enters an accumulator
  input  logic [3:0]              out_shift,    // shift of the sample in the output stage
  input  logic                    out_mute,
  output logic [31:0]             out_sample    // {Q, I}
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

  // Round constant for the accumulator start
  logic signed [30:0] round;

  assign round = (round_shift == 4'd0) ? 31'sd0 : $signed(31'd1 << (round_shift - 4'd1));

  // Lanes
  // The sample of lane k sits in the shared register when lane_phase is k + 3, and a
  // lane finishes and restarts its accumulator when lane_phase is k + 3 as well.
  logic [3:0][30:0] acc_i;
  logic [3:0][30:0] acc_q;

  for (genvar k = 0; k < N_CMUL; k++) begin : lane
    logic [1:0] layer;
    logic       first;

    assign layer = lane_phase - 2'(k) + 2'd1;
    assign first = (lane_phase == 2'(k + 3));

    fhtx_lane u_lane (
      .clk          (clk),
      .layer_sample (layer_tap[layer]),
      .weight       (weights[k]),
      .first        (first),
      .round        (round),
      .acc_i        (acc_i[k]),
      .acc_q        (acc_q[k])
    );
  end

  // Slot 3 has no lane at N_CMUL = 3 and never issues
  for (genvar k = N_CMUL; k < 4; k++) begin : idle_slot
    assign acc_i[k] = 31'sd0;
    assign acc_q[k] = 31'sd0;
  end

  // Output stage
  logic [1:0]         finished;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic signed [30:0] shifted_i;
  logic signed [30:0] shifted_q;

  // Lane that finishes in this cycle, lane_phase + 1, registered to keep the adder
  // off the select of the wide multiplexer
  always_ff @(posedge clk) begin
    finished <= lane_phase + 2'd2;
  end

  assign sum_i     = acc_i[finished];
  assign sum_q     = acc_q[finished];
  assign shifted_i = sum_i >>> out_shift;
  assign shifted_q = sum_q >>> out_shift;

  // A value fits in 16 bits when bits 30 to 15 are all copies of the sign.
  function automatic logic [15:0] saturate(input logic signed [30:0] value);
    if (value[30:15] == {16{value[30]}}) begin
      return value[15:0];
    end
    return value[30] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (out_mute) begin
      out_sample <= 32'd0;
    end else begin
      out_sample <= {saturate(shifted_q), saturate(shifted_i)};
    end
  end

endmodule
