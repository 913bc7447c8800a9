// AXI4-Lite register file: configuration, swap arm, soft resets, status and counters.
// A write is taken when address and data are both valid: the ready pair rises in the next
// cycle, the register changes on the handshake edge and the response follows. A read
// likewise raises arready in the cycle after arvalid and returns the register as it stood
// before the handshake edge. Events from the clk_div4 ports arrive as toggles.
module fhtx_regfile
  import fhtx_pkg::*;
#(
  parameter int N_CMUL = 4
) (
  input  logic        clk,
  input  logic        rst,
  // AXI4-Lite
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  // strobe input register, shared with the swap logic
  input  logic        symbol_strobe,
  output logic        strobe,
  // configuration toward the core, grid port and weight receiver
  output logic [8:0]  cfg_nprb,
  output logic [3:0]  cfg_shift,
  // swap
  output logic        arm_write,
  output logic        disarm_write,
  input  logic        swap_armed,
  input  logic        swap_pending,
  input  logic        swap_full,
  input  logic        active_slot,
  // soft resets
  output logic [2:0]  soft_req,
  input  logic [2:0]  soft_done,
  // status
  input  logic        ring_empty,
  input  logic        frame_open,
  input  logic        banks_empty,
  // events
  input  logic        err_swap,
  input  logic        err_wt,
  input  logic        stop_event,
  input  logic [1:0]  err_grid_toggle,
  input  logic        err_drop_toggle,
  input  logic        err_abort_toggle,
  input  logic [1:0]  sat_events,
  // clock stop
  input  logic        stop,
  output logic        quiet
);

  logic        stop_q;
  logic        xo_quiet;

  // write channel
  logic        write_ready;
  logic        write_fire;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic        write_error;
  logic        bvalid;
  logic [1:0]  bresp;

  // read channel
  logic        read_ready;
  logic        read_fire;
  logic [11:0] read_addr;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic [31:0] read_value;
  logic        read_known;

  // registers
  logic [8:0]  xo_cfg_nprb;
  logic [3:0]  xo_cfg_shift;
  logic [2:0]  xo_soft_req;
  logic [15:0] symbols;
  logic [15:0] err_swap_count;
  logic [15:0] err_grid_count;
  logic [15:0] err_drop_count;
  logic [15:0] err_wt_count;
  logic [15:0] err_stop_count;
  logic [15:0] err_abort_count;
  logic [15:0] err_sat_count;

  // event inputs
  logic        strobe_q;
  logic [1:0]  grid_seen;
  logic        drop_seen;
  logic        abort_seen;
  logic [1:0]  symbol_events;
  logic [1:0]  grid_events;
  logic        nprb_valid;

  logic        reset_seen = 1'b0;

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Stop request and quiet report
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_q   <= 1'b0;
      xo_quiet <= 1'b0;
    end else begin
      stop_q   <= stop;
      xo_quiet <= stop_q & ~write_ready & ~bvalid & ~read_ready & ~rvalid;
    end
  end

  assign quiet = xo_quiet;

  // Write channel
  assign write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      write_addr  <= 12'd0;
      write_data  <= 32'd0;
      bvalid      <= 1'b0;
      bresp       <= RESP_OKAY;
    end else begin
      if (write_ready) begin
        write_ready <= 1'b0;
      end else if (s_axil_awvalid && s_axil_wvalid && (!bvalid || s_axil_bready) && !stop_q) begin
        write_ready <= 1'b1;
        write_addr  <= s_axil_awaddr;
        write_data  <= s_axil_wdata;
      end
      if (write_fire) begin
        bvalid <= 1'b1;
        bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready & ~rst;
  assign s_axil_wready  = write_ready & ~rst;
  assign s_axil_bvalid  = bvalid;
  assign s_axil_bresp   = bresp;

  // Write decode
  assign nprb_valid = (write_data[8:0] != 9'd0) && (write_data[8:0] <= NPRB_MAX);

  always_comb begin
    case (write_addr)
      ADDR_ID,
      ADDR_SWAP,
      ADDR_SOFT_RESET,
      ADDR_STATUS,
      ADDR_SYMBOLS,
      ADDR_ERR_SWAP,
      ADDR_ERR_GRID,
      ADDR_ERR_DROP,
      ADDR_ERR_WT,
      ADDR_ERR_STOP,
      ADDR_ERR_ABORT,
      ADDR_ERR_SAT:   write_error = 1'b0;
      ADDR_CONFIG:    write_error = !nprb_valid;
      default:        write_error = 1'b1;
    endcase
  end

  assign arm_write    = write_fire && (write_addr == ADDR_SWAP) && write_data[0];
  assign disarm_write = write_fire && (write_addr == ADDR_SWAP) && write_data[1] && !write_data[0];

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      xo_cfg_nprb  <= NPRB_RESET;
      xo_cfg_shift <= SHIFT_RESET;
    end else if (write_fire && (write_addr == ADDR_CONFIG) && nprb_valid) begin
      xo_cfg_nprb  <= write_data[8:0];
      xo_cfg_shift <= write_data[19:16];
    end
  end

  assign cfg_nprb  = xo_cfg_nprb;
  assign cfg_shift = xo_cfg_shift;

  // Soft resets. A bit stays set from the write until the sequencer reports the end.
  always_ff @(posedge clk) begin
    if (rst) begin
      xo_soft_req <= 3'b000;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (write_fire && (write_addr == ADDR_SOFT_RESET) && write_data[i]) begin
          xo_soft_req[i] <= 1'b1;
        end else if (soft_done[i]) begin
          xo_soft_req[i] <= 1'b0;
        end
      end
    end
  end

  assign soft_req = xo_soft_req;

  // Event inputs. The toggle copies follow their sources during reset, so that a source
  // reset never reads as an event.
  always_ff @(posedge clk) begin
    grid_seen  <= err_grid_toggle;
    drop_seen  <= err_drop_toggle;
    abort_seen <= err_abort_toggle;
    if (rst) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= symbol_strobe;
    end
  end

  assign strobe = strobe_q;

  assign symbol_events = {1'b0, strobe_q} + {1'b0, stop_event};
  assign grid_events   = {1'b0, grid_seen[0] ^ err_grid_toggle[0]} + {1'b0, grid_seen[1] ^ err_grid_toggle[1]};

  // Counters. A write clears a counter and wins over an event on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols         <= 16'd0;
      err_swap_count  <= 16'd0;
      err_grid_count  <= 16'd0;
      err_drop_count  <= 16'd0;
      err_wt_count    <= 16'd0;
      err_stop_count  <= 16'd0;
      err_abort_count <= 16'd0;
      err_sat_count   <= 16'd0;
    end else begin
      if (write_fire && (write_addr == ADDR_SYMBOLS)) begin
        symbols <= 16'd0;
      end else begin
        symbols <= symbols + {14'd0, symbol_events};
      end

      if (write_fire && (write_addr == ADDR_ERR_SWAP)) begin
        err_swap_count <= 16'd0;
      end else begin
        err_swap_count <= count_up(err_swap_count, {1'b0, err_swap});
      end

      if (write_fire && (write_addr == ADDR_ERR_GRID)) begin
        err_grid_count <= 16'd0;
      end else begin
        err_grid_count <= count_up(err_grid_count, grid_events);
      end

      if (write_fire && (write_addr == ADDR_ERR_DROP)) begin
        err_drop_count <= 16'd0;
      end else begin
        err_drop_count <= count_up(err_drop_count, {1'b0, drop_seen ^ err_drop_toggle});
      end

      if (write_fire && (write_addr == ADDR_ERR_WT)) begin
        err_wt_count <= 16'd0;
      end else begin
        err_wt_count <= count_up(err_wt_count, {1'b0, err_wt});
      end

      if (write_fire && (write_addr == ADDR_ERR_STOP)) begin
        err_stop_count <= 16'd0;
      end else begin
        err_stop_count <= count_up(err_stop_count, {1'b0, stop_event});
      end

      if (write_fire && (write_addr == ADDR_ERR_ABORT)) begin
        err_abort_count <= 16'd0;
      end else begin
        err_abort_count <= count_up(err_abort_count, {1'b0, abort_seen ^ err_abort_toggle});
      end

      if (write_fire && (write_addr == ADDR_ERR_SAT)) begin
        err_sat_count <= 16'd0;
      end else begin
        err_sat_count <= count_up(err_sat_count, sat_events);
      end
    end
  end

  // Read decode
  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (read_addr)
      ADDR_ID:         read_value = {ID_MAGIC, 8'd0, 4'(N_CMUL), ID_VERSION};
      ADDR_CONFIG:     read_value = {12'd0, xo_cfg_shift, 7'd0, xo_cfg_nprb};
      ADDR_SWAP:       read_value = {28'd0, swap_full, active_slot, swap_pending, swap_armed};
      ADDR_SOFT_RESET: read_value = {29'd0, xo_soft_req};
      ADDR_STATUS:     read_value = {29'd0, banks_empty, frame_open, ring_empty};
      ADDR_SYMBOLS:    read_value = {16'd0, symbols};
      ADDR_ERR_SWAP:   read_value = {16'd0, err_swap_count};
      ADDR_ERR_GRID:   read_value = {16'd0, err_grid_count};
      ADDR_ERR_DROP:   read_value = {16'd0, err_drop_count};
      ADDR_ERR_WT:     read_value = {16'd0, err_wt_count};
      ADDR_ERR_STOP:   read_value = {16'd0, err_stop_count};
      ADDR_ERR_ABORT:  read_value = {16'd0, err_abort_count};
      ADDR_ERR_SAT:    read_value = {16'd0, err_sat_count};
      default:         read_known = 1'b0;
    endcase
  end

  // Read channel
  assign read_fire = s_axil_arready & s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
      read_addr  <= 12'd0;
      rvalid     <= 1'b0;
      rresp      <= RESP_OKAY;
      rdata      <= 32'd0;
    end else begin
      if (read_ready) begin
        read_ready <= 1'b0;
      end else if (s_axil_arvalid && (!rvalid || s_axil_rready) && !stop_q) begin
        read_ready <= 1'b1;
        read_addr  <= s_axil_araddr;
      end
      if (read_fire) begin
        rvalid <= 1'b1;
        rresp  <= read_known ? RESP_OKAY : RESP_SLVERR;
        rdata  <= read_value;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready & ~rst;
  assign s_axil_rvalid  = rvalid;
  assign s_axil_rresp   = rresp;
  assign s_axil_rdata   = rdata;

  // Checks start once a reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // No transfer while in reset, one response outstanding
  a_no_accept_in_reset : assert property (@(posedge clk)
    rst |-> !(s_axil_awready || s_axil_wready || s_axil_arready));

  a_bvalid_held : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (bvalid && !s_axil_bready) |=> (bvalid && $stable(bresp)));

  a_rvalid_held : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (rvalid && !s_axil_rready) |=> (rvalid && $stable(rdata) && $stable(rresp)));

endmodule
