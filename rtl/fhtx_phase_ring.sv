// One-hot copies of the lane phase
module fhtx_phase_ring #(
  parameter int RINGS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            phase,  // for the checks only
  output logic [RINGS-1:0][3:0] ring
);

  // Each ring runs on its own feedback, so synthesis cannot merge the copies.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (rst) begin
        ring[r] <= 4'b0001;
      end else begin
        ring[r] <= {ring[r][2:0], ring[r][3]};
      end
    end
  end

  // The rings hold their one-hot state only once a reset has loaded them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : ring_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) ring[r] == (4'b0001 << phase));
  end

endmodule
