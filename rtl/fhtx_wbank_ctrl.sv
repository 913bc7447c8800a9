// Weight bank control
//
// Weight rows cross from clk_div2 into the xi_row registers on the core edge that
// coincides with the next clk_div2 edge, and are written from there into the next
// slot's even or odd bank. Pair reads of the active slot come from the scheduler. The
// macro inputs are registered here, and the macro outputs go straight into one
// register per bank, from which the read slot's even and odd rows are selected.
module fhtx_wbank_ctrl (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_weights,
  input  logic [1:0]        phase,
  // weight crossing
  input  logic              row_valid,
  input  logic [95:0]       row_data,
  input  logic [7:0]        row_addr,
  input  logic              row_odd,
  input  logic              write_slot,
  // pair read
  input  logic              read_valid,
  input  logic              read_slot,
  input  logic [7:0]        read_even_addr,
  input  logic [7:0]        read_odd_addr,
  input  logic              select_slot,   // slot of the read whose data are in the bank registers
  // macros, index 0 a_even, 1 a_odd, 2 b_even, 3 b_odd
  output logic [3:0]        wbank_ce,
  output logic [3:0]        wbank_we,
  output logic [3:0][7:0]   wbank_addr,
  output logic [127:0]      wbank_wdata,
  input  logic [3:0][127:0] wbank_rdata,
  output logic [95:0]       even_row,
  output logic [95:0]       odd_row
);

  // Row capture, clk_div2 to clk_core
  logic        xi_row_valid;
  logic [95:0] xi_row_data;
  logic [7:0]  xi_row_addr;
  logic        xi_row_odd;
  logic        capture;

  assign capture = (phase == 2'd1) || (phase == 2'd3);

  always_ff @(posedge clk) begin
    if (rst_weights) begin
      xi_row_valid <= 1'b0;
      xi_row_addr  <= 8'd0;
      xi_row_odd   <= 1'b0;
    end else if (capture) begin
      xi_row_valid <= row_valid;
      xi_row_addr  <= row_addr;
      xi_row_odd   <= row_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      xi_row_data <= row_data;
    end
  end

  // A captured row stays in xi_row for two core cycles and is written once, in the first.
  logic write_request;

  assign write_request = xi_row_valid && !capture;

  // Macro inputs
  logic [3:0] read_enable;
  logic [3:0] write_enable;

  // Checks start once a reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : bank
    localparam logic SLOT = 1'(b / 2);
    localparam logic ODD  = 1'(b % 2);

    logic read_hit;
    logic write_hit;

    assign read_hit  = read_valid && (read_slot == SLOT);
    assign write_hit = write_request && (write_slot == SLOT) && (xi_row_odd == ODD);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable[b] <= 1'b0;
      end else begin
        read_enable[b] <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_weights) begin
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit) begin
        wbank_addr[b] <= ODD ? read_odd_addr : read_even_addr;
      end else begin
        wbank_addr[b] <= xi_row_addr;
      end
    end

    // Reads and writes never meet on one bank, because a pair read only goes to the
    // active slot and a row only to the next slot.
    assert property (@(posedge clk) disable iff (rst || rst_weights || !reset_seen) !(read_hit && write_hit));
  end

  assign wbank_ce    = read_enable | write_enable;
  assign wbank_we    = write_enable;
  assign wbank_wdata = {32'd0, xi_row_data};

  // Bank registers beside the macros
  logic [3:0][95:0] bank_row;
  logic [3:0][31:0] unused_rdata;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b] <= wbank_rdata[b][95:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : unused_bits
    assign unused_rdata[b] = wbank_rdata[b][127:96];
  end

  assign even_row = select_slot ? bank_row[2] : bank_row[0];
  assign odd_row  = select_slot ? bank_row[3] : bank_row[1];

  // Crossing rule: xi_row loads only on the edges that coincide with clk_div2
  assert property (@(posedge clk) disable iff (rst_weights || !reset_seen) !capture |=> $stable(xi_row_valid));
  assert property (@(posedge clk) disable iff (rst_weights || !reset_seen) !capture |=> $stable(xi_row_data));
  assert property (@(posedge clk) disable iff (rst_weights || !reset_seen) !capture |=> $stable(xi_row_addr));
  assert property (@(posedge clk) disable iff (rst_weights || !reset_seen) !capture |=> $stable(xi_row_odd));

endmodule
