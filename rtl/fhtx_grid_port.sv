// Grid stream slave: framing and the write side of the ingress ring.
// An accepted tone is first held in a beat register; on the next edge the framing logic
// decides whether it belongs to a frame, writes it into both register files and moves the
// write pointer, which crosses to the core together with the flags of that entry. Tones
// outside a frame are dropped. The first frame opened after a swap has become pending
// carries the swap flag on its first tone. The configuration that a frame uses (its
// subband count and shift) is taken on the edge that accepts its first tone, together
// with the frame length, and crosses to the core with the flags of that entry.
module fhtx_grid_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_por,
  // AXI4-Stream slave
  input  logic [127:0] s_grid_tdata,
  input  logic         s_grid_tvalid,
  output logic         s_grid_tready,
  input  logic         s_grid_tlast,
  input  logic [1:0]   s_grid_tuser,
  // configuration and swap state from clk_div2
  input  logic [8:0]   cfg_nprb,
  input  logic [3:0]   cfg_shift,
  input  logic         swap_pending,
  // ring write side
  output logic         ring_wen,
  output logic [5:0]   ring_waddr,
  output logic [127:0] ring_wdata,
  output logic [6:0]   ring_wptr,
  output logic [3:0]   ring_wflags,
  output logic [9:0]   ring_wcfg,
  input  logic [6:0]   ring_fptr,
  // status and events
  output logic         frame_open,
  output logic [1:0]   err_grid_toggle,
  output logic         err_drop_toggle,
  // clock stop
  input  logic         stop,
  output logic         quiet
);

  logic         stop_q;
  logic         xo_quiet;

  // beat register
  logic         accept;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_first;
  logic         beat_mute;
  logic         beat_last;
  logic         beat_swap;

  // framing
  logic [11:0]  length_m1;
  logic [5:0]   last_subband;
  logic [3:0]   shift_q;
  logic [11:0]  frame_last;
  logic [11:0]  tone;
  logic         open_q;
  logic         swap_tagged;
  logic         pending_q;
  logic         opens;
  logic         keep;
  logic         ends;
  logic         tag_swap;

  // ring pointers
  logic [6:0]   xo_ring_wptr;
  logic [3:0]   xo_ring_wflags;
  logic [9:0]   xo_ring_wcfg;
  logic [6:0]   fptr_q;
  logic [7:0]   ring_used;

  logic         reset_seen = 1'b0;

  // Stop request and quiet report
  always_ff @(posedge clk) begin
    if (rst_por) begin
      stop_q   <= 1'b0;
      xo_quiet <= 1'b0;
    end else begin
      stop_q   <= stop;
      xo_quiet <= stop_q;
    end
  end

  assign quiet = xo_quiet;

  // Ready while the ring, counting the tone in the beat register, has room
  assign ring_used = {1'b0, xo_ring_wptr - fptr_q} + {7'd0, beat_valid};

  assign s_grid_tready = ~rst & ~stop_q & (ring_used < 8'd64);
  assign accept        = s_grid_tvalid & s_grid_tready;

  // Beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_mute  <= 1'b0;
      beat_last  <= 1'b0;
      beat_swap  <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_first <= s_grid_tuser[0];
        beat_mute  <= s_grid_tuser[1];
        beat_last  <= s_grid_tlast;
        beat_swap  <= swap_pending;
      end
    end
  end

  // The tone data needs no reset, since it is written only with beat_valid.
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_grid_tdata;
    end
  end

  // Frame configuration: length, last subband and shift, sampled on every edge, so that
  // a frame opened from the beat register uses the values of its first tone's edge
  always_ff @(posedge clk) begin
    if (rst) begin
      length_m1    <= 12'd0;
      last_subband <= 6'd0;
      shift_q      <= 4'd0;
    end else begin
      length_m1    <= ({3'd0, cfg_nprb} << 3) + ({3'd0, cfg_nprb} << 2) - 12'd1;
      last_subband <= 6'((cfg_nprb - 9'd1) >> 3);
      shift_q      <= cfg_shift;
    end
  end

  // Framing
  assign opens    = beat_valid & ~open_q & beat_first;
  assign keep     = beat_valid & (open_q | beat_first);
  assign ends     = open_q ? (tone == frame_last) : (length_m1 == 12'd0);
  assign tag_swap = opens & beat_swap & ~swap_tagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q     <= 1'b0;
      tone       <= 12'd0;
      frame_last <= 12'd0;
    end else if (keep) begin
      if (opens) begin
        frame_last <= length_m1;
      end
      if (ends) begin
        open_q <= 1'b0;
        tone   <= 12'd0;
      end else begin
        open_q <= 1'b1;
        tone   <= tone + 12'd1;
      end
    end
  end

  assign frame_open = open_q;

  // Swap tag, once for each pending swap
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q   <= 1'b0;
      swap_tagged <= 1'b0;
    end else begin
      pending_q <= swap_pending;
      if (tag_swap) begin
        swap_tagged <= 1'b1;
      end else if (!pending_q) begin
        swap_tagged <= 1'b0;
      end
    end
  end

  // Ring write and pointer
  assign ring_wen   = keep & ~rst;
  assign ring_waddr = xo_ring_wptr[5:0];
  assign ring_wdata = beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_ring_wptr   <= 7'd0;
      xo_ring_wflags <= 4'd0;
    end else if (keep) begin
      xo_ring_wptr   <= xo_ring_wptr + 7'd1;
      xo_ring_wflags <= {tag_swap, ends, beat_mute, opens};
    end
  end

  // The frame's configuration goes with its first entry and is held until the next
  // frame opens; the core takes it only with an entry that opens a frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      xo_ring_wcfg <= 10'd0;
    end else if (opens) begin
      xo_ring_wcfg <= {last_subband, shift_q};
    end
  end

  assign ring_wptr   = xo_ring_wptr;
  assign ring_wflags = xo_ring_wflags;
  assign ring_wcfg   = xo_ring_wcfg;

  // The free pointer is a core register that changes on phase-2 edges only, so it is
  // taken directly. It follows the core during reset.
  always_ff @(posedge clk) begin
    fptr_q <= ring_fptr;
  end

  // Framing errors and dropped tones
  always_ff @(posedge clk) begin
    if (rst_por) begin
      err_grid_toggle <= 2'b00;
      err_drop_toggle <= 1'b0;
    end else if (!rst && beat_valid) begin
      if (open_q && beat_first) begin
        err_grid_toggle[0] <= ~err_grid_toggle[0];
      end
      if (keep && (beat_last != ends)) begin
        err_grid_toggle[1] <= ~err_grid_toggle[1];
      end
      if (!keep) begin
        err_drop_toggle <= ~err_drop_toggle;
      end
    end
  end

  // Checks start once a reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // No tone accepted in reset, and the ring never overflows
  a_no_accept_in_reset : assert property (@(posedge clk)
    rst |-> !s_grid_tready);

  a_ring_bound : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    ((xo_ring_wptr - fptr_q) <= 7'd64));

endmodule
