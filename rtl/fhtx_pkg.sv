// Block constants and register map
package fhtx_pkg;

  // Reset timing, in core cycles
  localparam int RESET_RELEASE_CYCLES = 16;
  localparam int SOFT_RESET_CYCLES    = 32;

  // Register addresses
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_SWAP       = 12'h008;
  localparam logic [11:0] ADDR_SOFT_RESET = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_SYMBOLS    = 12'h020;
  localparam logic [11:0] ADDR_ERR_SWAP   = 12'h024;
  localparam logic [11:0] ADDR_ERR_GRID   = 12'h028;
  localparam logic [11:0] ADDR_ERR_DROP   = 12'h02C;
  localparam logic [11:0] ADDR_ERR_WT     = 12'h030;
  localparam logic [11:0] ADDR_ERR_STOP   = 12'h034;
  localparam logic [11:0] ADDR_ERR_ABORT  = 12'h038;
  localparam logic [11:0] ADDR_ERR_SAT    = 12'h03C;

  // Register contents
  localparam logic [15:0] ID_MAGIC       = 16'h4658;
  localparam logic [3:0]  ID_VERSION     = 4'd3;
  localparam logic [8:0]  NPRB_RESET     = 9'd273;
  localparam logic [8:0]  NPRB_MAX       = 9'd288;
  localparam logic [3:0]  SHIFT_RESET    = 4'd11;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
