// Simulation model of the fakeram_256x128 macro with the pin names of its LEF
// and Liberty views. A write stores the word, a read gives the word from before
// the edge, and a cycle without ce_in leaves rd_out unknown, as in the kit's
// model (whose write ORs into the old word, so it is not used here).
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
