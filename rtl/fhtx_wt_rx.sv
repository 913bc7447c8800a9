// Weight stream receiver: packet parser, beam bank, reconstruct and the swap state.
// Beam loads write one 96-bit beam bank word per port, and subband updates read that word
// for each port and rebuild the next-slot row in fhtx_reconstruct. Every beam bank access
// is issued on the edge after its beat, so accesses keep stream order. A mask records the
// subbands written since the last flip. The next slot is full while the mask holds every
// subband of the configured count, judged again whenever that count changes, except
// while a swap is pending; a full slot stops the stream until the core reports the flip.
// A strobe sampled on one edge acts on the next with the swap state as it stood before
// its own edge, so that a swap arm written on that edge is not seen, and makes the swap
// pending only if the slot is still full on the edge where it acts.
module fhtx_wt_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_por,
  input  logic         rst_swap,
  // AXI4-Stream slave; header bits that no field names are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  s_wt_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_wt_tvalid,
  output logic         s_wt_tready,
  input  logic         s_wt_tlast,
  // configuration
  input  logic [8:0]   cfg_nprb,
  // beam bank
  output logic         beam_ce,
  output logic         beam_we,
  output logic [7:0]   beam_addr,
  output logic [127:0] beam_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beam_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // rows toward the core
  output logic         row_valid,
  output logic [95:0]  row_data,
  output logic [7:0]   row_addr,
  output logic         row_odd,
  // swap
  input  logic         strobe,
  input  logic         arm_write,
  input  logic         disarm_write,
  input  logic         flip_toggle,
  output logic         swap_armed,
  output logic         swap_pending,
  output logic         swap_full,
  output logic         err_swap,
  output logic         err_wt,
  // clock stop
  input  logic         stop,
  output logic         quiet
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_BEAM,
    PARSE_UPDATE,
    PARSE_DROP
  } parse_state_t;

  localparam logic [3:0] TYPE_BEAM   = 4'd1;
  localparam logic [3:0] TYPE_UPDATE = 4'd2;

  logic         stop_q;
  logic         xo_quiet;

  // parser
  parse_state_t state;
  logic         take;
  logic [3:0]   beat;
  logic [4:0]   packet_beam;
  logic [5:0]   packet_subband;
  logic [3:0]   packet_exp;
  logic [47:0]  half_row;
  logic [5:0]   subbands;
  logic [35:0]  needed;
  logic [35:0]  written;
  logic [35:0]  written_next;
  logic         slot_full;
  logic         header_type_beam;
  logic         header_type_update;
  logic         header_subband_ok;
  logic         beam_beat_last;
  logic         update_beat_last;
  logic         completes;
  logic         covers;
  logic         between;
  logic         rows_quiet;
  logic         full_open;

  // beam bank port
  logic         bank_ce_q;
  logic         bank_we_q;
  logic [7:0]   bank_addr_q;
  logic [95:0]  bank_wdata_q;
  logic         bank_merge_q;
  logic [1:0]   merge_step;
  logic         beam_read_q;
  logic [95:0]  beam_q;

  // update beats: stage 0 after the beat, 1 while the bank is read, 2 with the beam word
  logic         update_valid [3];
  logic [47:0]  update_delta [3];
  logic [3:0]   update_exp [3];
  logic [7:0]   update_addr [3];
  logic         update_odd [3];

  // swap
  logic         armed;
  logic         pending;
  logic         full;
  logic         armed_before;
  logic         pending_before;
  logic         full_before;
  logic         arm_write_before;
  logic         flip_seen;
  logic         flip;
  logic         strobe_take;

  logic         reset_seen = 1'b0;

  // Stop request and quiet report, under the chip reset alone, so that a soft reset of
  // the weight path neither forgets a request nor withholds the report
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

  // Ready rule
  assign s_wt_tready = ~rst & ~stop_q & ~slot_full & (merge_step == 2'd0);
  assign take        = s_wt_tvalid & s_wt_tready;

  // Configured subband count and its mask. These follow the register file through a
  // reset, so that a header on the first edge after it is checked against the right count.
  always_ff @(posedge clk) begin
    subbands <= 6'((10'(cfg_nprb) + 10'd7) >> 3);
    needed   <= ~(36'hF_FFFF_FFFF << subbands);
  end

  // Header fields
  assign header_type_beam   = (s_wt_tdata[63:60] == TYPE_BEAM);
  assign header_type_update = (s_wt_tdata[63:60] == TYPE_UPDATE);
  assign header_subband_ok  = (s_wt_tdata[5:0] < subbands);
  assign beam_beat_last     = (beat == 4'd15);
  assign update_beat_last   = (beat == 4'd7);

  // Mask after the completing beat of an update
  assign written_next = written | (36'd1 << packet_subband);
  assign completes    = (state == PARSE_UPDATE) & take & update_beat_last & ((written_next & needed) == needed);

  // Parser
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= PARSE_HEADER;
      beat           <= 4'd0;
      packet_beam    <= 5'd0;
      packet_subband <= 6'd0;
      packet_exp     <= 4'd0;
      err_wt         <= 1'b0;
    end else begin
      err_wt <= 1'b0;
      if (take) begin
        case (state)
          PARSE_HEADER: begin
            beat           <= 4'd0;
            packet_beam    <= header_type_beam ? s_wt_tdata[4:0] : s_wt_tdata[12:8];
            packet_subband <= s_wt_tdata[5:0];
            packet_exp     <= s_wt_tdata[19:16];
            if (header_type_beam && !s_wt_tlast) begin
              state <= PARSE_BEAM;
            end else if (header_type_update && header_subband_ok && !s_wt_tlast) begin
              state <= PARSE_UPDATE;
            end else begin
              err_wt <= 1'b1;
              if (!s_wt_tlast && !header_type_beam && !(header_type_update && header_subband_ok)) begin
                state <= PARSE_DROP;
              end
            end
          end
          PARSE_BEAM: begin
            beat <= beat + 4'd1;
            if (beam_beat_last) begin
              err_wt <= !s_wt_tlast;
              state  <= s_wt_tlast ? PARSE_HEADER : PARSE_DROP;
            end else if (s_wt_tlast) begin
              err_wt <= 1'b1;
              state  <= PARSE_HEADER;
            end
          end
          PARSE_UPDATE: begin
            beat <= beat + 4'd1;
            if (update_beat_last) begin
              err_wt <= !s_wt_tlast;
              state  <= s_wt_tlast ? PARSE_HEADER : PARSE_DROP;
            end else if (s_wt_tlast) begin
              err_wt <= 1'b1;
              state  <= PARSE_HEADER;
            end
          end
          default: begin
            if (s_wt_tlast) begin
              state <= PARSE_HEADER;
            end
          end
        endcase
      end
    end
  end

  // First half of a beam-load row
  always_ff @(posedge clk) begin
    if (rst) begin
      half_row <= 48'd0;
    end else if (take && (state == PARSE_BEAM) && !beat[0]) begin
      half_row <= s_wt_tdata[47:0];
    end
  end

  // Written mask and the stream hold. The mask counts an update at its last beat, which
  // is also the beat that can complete the slot and raise the hold. Otherwise the hold
  // follows the mask against the configured count, so that a change of NPRB judges the
  // slot again: it falls on any edge where the mask stops covering the count, and rises
  // only between packets, on the edge that takes a packet's last beat or on one that
  // takes no beat in the header state, so that no packet is cut in two by a flip. A
  // pending swap keeps it until the flip.
  assign covers  = ((written & needed) == needed);
  assign between = take ? s_wt_tlast : (state == PARSE_HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      written   <= 36'd0;
      slot_full <= 1'b0;
    end else if (flip) begin
      written   <= 36'd0;
      slot_full <= 1'b0;
    end else begin
      if ((state == PARSE_UPDATE) && take && update_beat_last) begin
        written <= written_next;
      end
      if (completes) begin
        slot_full <= 1'b1;
      end else if (!pending) begin
        if (!covers) begin
          slot_full <= 1'b0;
        end else if (between) begin
          slot_full <= 1'b1;
        end
      end
    end
  end

  // Beam bank port. Each access is registered on the edge of its beat. A beam load cut
  // short after the first half of a row reads the old word and writes it back with the
  // new half in the low layers, holding the stream for two cycles, since the macro has no
  // write mask.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q    <= 1'b0;
      bank_we_q    <= 1'b0;
      bank_addr_q  <= 8'd0;
      bank_wdata_q <= 96'd0;
      bank_merge_q <= 1'b0;
      merge_step   <= 2'd0;
    end else begin
      bank_ce_q    <= 1'b0;
      bank_we_q    <= 1'b0;
      bank_merge_q <= 1'b0;
      if (merge_step == 2'd1) begin
        merge_step <= 2'd2;
      end else if (merge_step == 2'd2) begin
        merge_step   <= 2'd0;
        bank_ce_q    <= 1'b1;
        bank_we_q    <= 1'b1;
        bank_merge_q <= 1'b1;
      end else if (take && (state == PARSE_BEAM)) begin
        bank_addr_q  <= {packet_beam, beat[3:1]};
        bank_wdata_q <= {s_wt_tdata[47:0], half_row};
        if (beat[0]) begin
          bank_ce_q <= 1'b1;
          bank_we_q <= 1'b1;
        end else if (s_wt_tlast) begin
          bank_ce_q  <= 1'b1;
          merge_step <= 2'd1;
        end
      end else if (take && (state == PARSE_UPDATE)) begin
        bank_addr_q <= {packet_beam, beat[2:0]};
        bank_ce_q   <= 1'b1;
      end
    end
  end

  assign beam_ce    = bank_ce_q;
  assign beam_we    = bank_we_q;
  assign beam_addr  = bank_addr_q;
  assign beam_wdata = {32'd0, bank_merge_q ? {beam_q[95:48], bank_wdata_q[95:48]} : bank_wdata_q};

  // Beam word register beside the macro, loaded in the cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      beam_read_q <= 1'b0;
    end else begin
      beam_read_q <= bank_ce_q & ~bank_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_read_q) begin
      beam_q <= beam_rdata[95:0];
    end
  end

  // Update beats in step with the bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid[0] <= 1'b0;
      update_valid[1] <= 1'b0;
      update_valid[2] <= 1'b0;
    end else begin
      update_valid[0] <= take & (state == PARSE_UPDATE);
      update_valid[1] <= update_valid[0];
      update_valid[2] <= update_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take && (state == PARSE_UPDATE)) begin
      update_delta[0] <= s_wt_tdata[47:0];
      update_exp[0]   <= packet_exp;
      update_addr[0]  <= {packet_subband[5:1], beat[2:0]};
      update_odd[0]   <= packet_subband[0];
    end
    for (int i = 1; i < 3; i++) begin
      update_delta[i] <= update_delta[i-1];
      update_exp[i]   <= update_exp[i-1];
      update_addr[i]  <= update_addr[i-1];
      update_odd[i]   <= update_odd[i-1];
    end
  end

  // Row register toward the core
  fhtx_reconstruct u_reconstruct (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (update_valid[2]),
    .in_beam       (beam_q),
    .in_delta      (update_delta[2]),
    .in_exp        (update_exp[2]),
    .in_addr       (update_addr[2]),
    .in_odd        (update_odd[2]),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_addr      (row_addr),
    .row_odd       (row_odd)
  );

  // Flip report from the core. The copy follows the core's toggle during reset.
  always_ff @(posedge clk) begin
    flip_seen <= flip_toggle;
  end

  assign flip = ~rst & (flip_seen ^ flip_toggle);

  // Next slot full: the hold is up, the mask covers the configured count and no update
  // row is left before reconstruct. For the completing update that is the fourth edge
  // after its last beat, one cycle after its last row has been sent. A pending swap keeps
  // the value until the flip.
  assign rows_quiet = ~update_valid[0] & ~update_valid[1] & ~update_valid[2];
  assign full_open  = slot_full & covers & rows_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
    end else if (flip) begin
      full <= 1'b0;
    end else if (!pending) begin
      full <= full_open;
    end
  end

  // Swap state as it stood before the strobe's edge
  always_ff @(posedge clk) begin
    if (rst_swap) begin
      armed_before     <= 1'b0;
      pending_before   <= 1'b0;
      full_before      <= 1'b0;
      arm_write_before <= 1'b0;
    end else begin
      armed_before     <= armed;
      pending_before   <= pending;
      full_before      <= full;
      arm_write_before <= arm_write;
    end
  end

  assign strobe_take = strobe & armed_before;

  // Arm, pending swap and refusal. An arm written on the strobe's own edge
  // survives it. A disarm on that edge does not stop the strobe, which reads
  // the arm from before the edge. The swap becomes pending only if FULL was 1
  // before the sampling edge and the slot is still full on the acting edge, so
  // that FULL and the hold are 1 whenever a swap is pending. A strobe acting on
  // the flip edge was sampled while the swap was pending and is refused.
  always_ff @(posedge clk) begin
    if (rst_swap) begin
      armed    <= 1'b0;
      pending  <= 1'b0;
      err_swap <= 1'b0;
    end else begin
      err_swap <= 1'b0;
      if (arm_write) begin
        armed <= 1'b1;
      end else if (disarm_write) begin
        armed <= 1'b0;
      end else if (strobe_take && !arm_write_before) begin
        armed <= 1'b0;
      end
      if (flip) begin
        pending <= 1'b0;
        if (strobe_take) begin
          err_swap <= 1'b1;
        end
      end else if (strobe_take) begin
        if (full_before && !pending_before && full_open) begin
          pending <= 1'b1;
        end else begin
          err_swap <= 1'b1;
        end
      end
    end
  end

  assign swap_armed   = armed;
  assign swap_pending = pending;
  assign swap_full    = full;

  // Checks start once a reset has acted. These registers feed only the
  // assertions, and the start value holds them off after a random power-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic packet_open;
  logic completes_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open    <= 1'b0;
      completes_seen <= 1'b0;
    end else begin
      completes_seen <= completes;
      if (take) begin
        packet_open <= ~s_wt_tlast;
      end
    end
  end

  // No beat accepted in reset or while the next slot is full
  a_no_accept_in_reset : assert property (@(posedge clk)
    (rst || slot_full) |-> !s_wt_tready);

  a_full_after_complete : assert property (@(posedge clk) disable iff (rst || flip || !reset_seen)
    ($past(completes_seen, 4) && ($past(needed, 1) == $past(needed, 5)) && ($past(needed, 2) == $past(needed, 5))
     && ($past(needed, 3) == $past(needed, 5)) && ($past(needed, 4) == $past(needed, 5)))
    |-> (full && !$past(full)));

  a_full_needs_mask : assert property (@(posedge clk) disable iff (!reset_seen)
    (!pending && !covers) |=> !full);

  a_full_needs_hold : assert property (@(posedge clk) disable iff (!reset_seen)
    full |-> slot_full);

  a_pending_full : assert property (@(posedge clk) disable iff (!reset_seen)
    pending |-> (full && slot_full));

  a_hold_between_packets : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $rose(slot_full) |-> (!packet_open || completes_seen));

  a_beam_port_order : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (merge_step == 2'd2) |-> !take);

endmodule
