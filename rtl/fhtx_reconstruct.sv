// Rebuild of one next-slot row: w = sat12(beam + (delta << exp)) for I and Q of four layers
module fhtx_reconstruct (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [95:0] in_beam,
  input  logic [47:0] in_delta,
  input  logic [3:0]  in_exp,
  input  logic [7:0]  in_addr,
  input  logic        in_odd,
  output logic        row_valid,
  output logic [95:0] row_data,
  output logic [7:0]  row_addr,
  output logic        row_odd
);

  logic        xo_row_valid;
  logic [95:0] xo_row_data;
  logic [7:0]  xo_row_addr;
  logic        xo_row_odd;
  logic [95:0] rebuilt;

  // A shifted difference beyond 13 bits saturates whatever the beam weight, so it is
  // clipped to 13 bits before the add.
  function automatic logic [11:0] rebuild(input logic [11:0] beam, input logic [5:0] delta, input logic [3:0] exponent);
    logic signed [20:0] shifted;
    logic signed [12:0] clipped;
    logic signed [13:0] sum;
    shifted = signed'({{15{delta[5]}}, delta}) <<< exponent;
    if (shifted > 21'sd4095) begin
      clipped = 13'sd4095;
    end else if (shifted < -21'sd4096) begin
      clipped = -13'sd4096;
    end else begin
      clipped = shifted[12:0];
    end
    sum = 14'(signed'(beam)) + 14'(clipped);
    if (sum > 14'sd2047) begin
      return 12'h7FF;
    end else if (sum < -14'sd2048) begin
      return 12'h800;
    end
    return sum[11:0];
  endfunction

  // Layer l: I at [24l+11:24l] and Q at [24l+23:24l+12]; dI at [12l+5:12l], dQ at [12l+11:12l+6]
  for (genvar l = 0; l < 4; l++) begin : g_layer
    assign rebuilt[24*l +: 12]      = rebuild(in_beam[24*l +: 12], in_delta[12*l +: 6], in_exp);
    assign rebuilt[24*l + 12 +: 12] = rebuild(in_beam[24*l + 12 +: 12], in_delta[12*l + 6 +: 6], in_exp);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_row_valid <= 1'b0;
    end else begin
      xo_row_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      xo_row_data <= rebuilt;
      xo_row_addr <= in_addr;
      xo_row_odd  <= in_odd;
    end
  end

  assign row_valid = xo_row_valid;
  assign row_data  = xo_row_data;
  assign row_addr  = xo_row_addr;
  assign row_odd   = xo_row_odd;

endmodule
