// Wrapper of the 64x64 two-port register file macro
module rf_64x64_2p (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_mode
);

  // enables held off in scan shift
  logic macro_wen;
  logic macro_ren;

  assign macro_wen = wen & ~test_mode;
  assign macro_ren = ren & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .wclk      (wclk),
    .rclk      (rclk)
  );

endmodule
