// Group scheduler
//
// The scheduler walks each frame in groups of four tones. A group is prepared as soon
// as its four entries are in the ring: its entry flags are read, its place in the frame
// is advanced (or restarted at tone 0, where the frame's configuration is taken), and
// the interpolation pair, fraction and section fields are worked out. The prepared
// group is taken when the previous one has issued its last sample, and, for the first
// group of a section, when the target egress bank is empty. Each group issues, port by
// port, its four tones into the lane slots, one pair read with tone 0 of every port.
module fhtx_scheduler #(
  parameter int N_CMUL = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_weights,
  input  logic            rst_slot,
  input  logic [1:0]      phase,
  // ring pointers, entry flags and the configuration of a frame's first entry
  input  logic [6:0]      ring_wptr,
  input  logic [3:0]      ring_wflags,
  input  logic [9:0]      ring_wcfg,
  output logic [6:0]      ring_fptr,
  input  logic            ring_freed,       // the last read of the oldest group is on this edge
  // egress banks
  input  logic [1:0]      drain_toggle,
  output logic [1:0][4:0] section_words,
  output logic [1:0][3:0] section_flags,
  // issue
  output logic [1:0]      lane_phase,       // lane of a sample in the issue register
  output logic            issue_valid,
  output logic            issue_row_read,
  output logic            issue_slot,
  output logic            issue_parity,
  output logic [7:0]      issue_even_addr,
  output logic [7:0]      issue_odd_addr,
  output logic [7:0]      issue_frac,
  output logic [5:0]      issue_ring_addr,
  output logic            issue_free,
  output logic            issue_mute,
  output logic [3:0]      issue_shift,
  output logic [1:0]      issue_tone,
  output logic [7:0]      issue_word_addr,
  output logic            issue_bank,
  output logic            issue_last_word,
  // slot state
  output logic            write_slot,
  output logic            active_slot,
  output logic            flip_toggle,
  // status
  output logic            ring_empty,
  output logic            banks_empty
);

  // Ring pointer and drain capture, clk_div4 to clk_core
  logic [6:0] xi_ring_wptr;
  logic [3:0] xi_ring_wflags;
  logic [9:0] xi_ring_wcfg;
  logic [1:0] xi_drain_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      xi_ring_wptr    <= 7'd0;
      xi_ring_wflags  <= 4'd0;
      xi_ring_wcfg    <= 10'd0;
      xi_drain_toggle <= 2'd0;
    end else if (phase == 2'd3) begin
      xi_ring_wptr    <= ring_wptr;
      xi_ring_wflags  <= ring_wflags;
      xi_ring_wcfg    <= ring_wcfg;
      xi_drain_toggle <= drain_toggle;
    end
  end

  // Entry flags {swap, eos, mute, sos}
  // The grid port writes at most one entry per clk_div4 cycle, so every captured
  // pointer is at most one ahead and its flags belong to that one entry.
  logic [6:0] written_ptr;
  logic [3:0] entry_flags [64];
  logic       entry_written;

  assign entry_written = (written_ptr != xi_ring_wptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_ptr <= 7'd0;
    end else if (entry_written) begin
      written_ptr <= written_ptr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_written) begin
      entry_flags[written_ptr[5:0]] <= xi_ring_wflags;
    end
  end

  // Frame configuration queue {last subband, shift}: one entry for each frame whose first
  // entry is in the ring and has not yet been located. A frame is at least 12 entries
  // long and the ring holds 64, so at most 6 are waiting.
  localparam int CFG_DEPTH = 8;

  logic [9:0] frame_cfg [CFG_DEPTH];
  logic [3:0] cfg_wr;
  logic [3:0] cfg_rd;
  logic       cfg_push;
  logic       cfg_pop;
  logic [9:0] cfg_head;

  assign cfg_push = entry_written && xi_ring_wflags[0];
  assign cfg_head = frame_cfg[cfg_rd[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wr <= 4'd0;
      cfg_rd <= 4'd0;
    end else begin
      if (cfg_push) begin
        cfg_wr <= cfg_wr + 4'd1;
      end
      if (cfg_pop) begin
        cfg_rd <= cfg_rd + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_push) begin
      frame_cfg[cfg_wr[2:0]] <= xi_ring_wcfg;
    end
  end

  // A weight-path reset cancels a pending swap, so it also clears every swap
  // tag that has already reached the ring.
  logic [63:0] entry_swap;

  always_ff @(posedge clk) begin
    if (rst || rst_weights) begin
      entry_swap <= '0;
    end else if (entry_written) begin
      entry_swap[written_ptr[5:0]] <= xi_ring_wflags[3];
    end
  end

  // Group preparation
  typedef enum logic [1:0] {
    PREP_WAIT,
    PREP_LOCATE,
    PREP_PLACE,
    PREP_READY
  } prep_state_t;

  prep_state_t prep_state;
  logic [6:0]  prep_ptr;
  logic [6:0]  ring_fill;
  logic        take;

  assign ring_fill = written_ptr - prep_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_state <= PREP_WAIT;
      prep_ptr   <= 7'd0;
    end else begin
      case (prep_state)
        PREP_WAIT: begin
          if (ring_fill >= 7'd4) begin
            prep_state <= PREP_LOCATE;
            prep_ptr   <= prep_ptr + 7'd4;
          end
        end
        PREP_LOCATE: begin
          prep_state <= PREP_PLACE;
        end
        PREP_PLACE: begin
          prep_state <= PREP_READY;
        end
        default: begin
          if (take) begin
            prep_state <= PREP_WAIT;
          end
        end
      endcase
    end
  end

  // Group flags
  logic [3:0] group_mute;
  logic       group_sos;
  logic       group_swap;
  logic       group_eos;
  logic [3:0] group_base;

  always_ff @(posedge clk) begin
    if (prep_state == PREP_WAIT) begin
      group_base <= prep_ptr[5:2];
      group_sos  <= entry_flags[{prep_ptr[5:2], 2'd0}][0];
      group_swap <= entry_swap[{prep_ptr[5:2], 2'd0}];
      group_eos  <= entry_flags[{prep_ptr[5:2], 2'd3}][2];
      for (int j = 0; j < 4; j++) begin
        group_mute[j] <= entry_flags[{prep_ptr[5:2], 2'(j)}][1];
      end
    end
  end

  assign cfg_pop = (prep_state == PREP_LOCATE) && group_sos;

  // Place in the frame: section, word within the section and the fraction of the
  // group's first tone, kept as quotient and remainder of k / 3 so that
  // (256 k + 48) div 96 = 8 (k div 3) + {0, 3, 5}[k mod 3] needs no divider.
  logic [5:0] section;
  logic [4:0] word;
  logic [4:0] next_word;
  logic [4:0] frac_quot;
  logic [1:0] frac_rem;
  logic [5:0] last_subband;
  logic [3:0] frame_shift;

  always_comb begin
    if (group_sos || (word == 5'd23)) begin
      next_word = 5'd0;
    end else begin
      next_word = word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      section      <= 6'd0;
      word         <= 5'd0;
      frac_quot    <= 5'd0;
      frac_rem     <= 2'd0;
      last_subband <= 6'd0;
      frame_shift  <= 4'd0;
    end else if (prep_state == PREP_LOCATE) begin
      word <= next_word;
      if (group_sos) begin
        section      <= 6'd0;
        last_subband <= cfg_head[9:4];
        frame_shift  <= cfg_head[3:0];
      end else if (word == 5'd23) begin
        section <= section + 6'd1;
      end

      // k restarts at each subband centre (word 12) and steps by 4 = 3 + 1
      if (next_word == 5'd12) begin
        frac_quot <= 5'd0;
        frac_rem  <= 2'd0;
      end else if (frac_rem == 2'd2) begin
        frac_quot <= frac_quot + 5'd2;
        frac_rem  <= 2'd0;
      end else begin
        frac_quot <= frac_quot + 5'd1;
        frac_rem  <= frac_rem + 2'd1;
      end
    end
  end

  // Interpolation pair and section fields
  logic       lead;
  logic [5:0] interval;
  logic       clamp;
  logic [5:0] lower_subband;

  assign lead          = (section == 6'd0) && (word < 5'd12);
  assign interval      = (word >= 5'd12) ? section : section - 6'd1;
  assign clamp         = (interval >= last_subband);
  assign lower_subband = lead ? 6'd0 : (clamp ? last_subband : interval);

  logic [3:0] prep_base;
  logic [3:0] prep_mute;
  logic       prep_flip;
  logic       prep_frac_zero;
  logic [4:0] prep_frac_quot;
  logic [1:0] prep_frac_rem;
  logic [4:0] prep_even_index;
  logic [4:0] prep_odd_index;
  logic       prep_parity;
  logic       prep_section_start;
  logic       prep_section_end;
  logic       prep_first;
  logic       prep_last;
  logic [4:0] prep_word;
  logic [3:0] prep_shift;

  always_ff @(posedge clk) begin
    if (prep_state == PREP_PLACE) begin
      prep_base          <= group_base;
      prep_mute          <= group_mute;
      prep_frac_zero     <= lead || clamp;
      prep_frac_quot     <= frac_quot;
      prep_frac_rem      <= frac_rem;
      prep_odd_index     <= lower_subband[5:1];
      prep_even_index    <= lower_subband[5:1] + 5'(lower_subband[0]);
      prep_parity        <= lower_subband[0];
      prep_section_start <= (word == 5'd0);
      prep_section_end   <= (word == 5'd23) || group_eos;
      prep_first         <= (section == 6'd0);
      prep_last          <= group_eos;
      prep_word          <= word;
      prep_shift         <= frame_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_weights) begin
      prep_flip <= 1'b0;
    end else if (prep_state == PREP_PLACE) begin
      prep_flip <= group_sos && group_swap;
    end
  end

  // Egress bank state: a bank is busy from the start of its section until it is drained
  logic       next_bank;
  logic [1:0] started;
  logic [1:0] bank_busy;

  assign bank_busy = started ^ xi_drain_toggle;

  // Take and issue
  logic [1:0] next_lane;
  logic       lane_open;
  logic       cur_valid;
  logic [2:0] port;
  logic [1:0] tone;
  logic       issue_fire;
  logic       group_done;
  logic       take_allowed;
  logic       slot;
  logic       group_slot;
  logic       group_bank;

  assign next_lane    = lane_phase + 2'd1;
  assign lane_open    = (int'(next_lane) < N_CMUL);
  assign issue_fire   = cur_valid && lane_open;
  assign group_done   = issue_fire && (port == 3'd7) && (tone == 2'd3);
  assign take_allowed = (prep_state == PREP_READY) && (!prep_section_start || !bank_busy[next_bank]);
  assign take         = take_allowed && (!cur_valid || group_done);
  assign group_slot   = prep_flip ? !slot : slot;

  logic [3:0] cur_base;
  logic [3:0] cur_mute;
  logic       cur_slot;
  logic       cur_frac_zero;
  logic [4:0] cur_frac_quot;
  logic [1:0] cur_frac_rem;
  logic [4:0] cur_even_index;
  logic [4:0] cur_odd_index;
  logic       cur_parity;
  logic       cur_section_end;
  logic [4:0] cur_word;
  logic [3:0] cur_shift;
  logic       cur_bank;

  assign group_bank = prep_section_start ? next_bank : cur_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_phase <= 2'd0;
      cur_valid  <= 1'b0;
      port       <= 3'd0;
      tone       <= 2'd0;
      next_bank  <= 1'b0;
      started    <= 2'd0;
      cur_bank   <= 1'b0;
    end else begin
      lane_phase <= lane_phase + 2'd1;

      if (take) begin
        cur_valid <= 1'b1;
      end else if (group_done) begin
        cur_valid <= 1'b0;
      end

      // The counters wrap to port 0, tone 0 on the group's last sample.
      if (issue_fire) begin
        tone <= tone + 2'd1;
        if (tone == 2'd3) begin
          port <= port + 3'd1;
        end
      end

      if (take && prep_section_start) begin
        next_bank          <= !next_bank;
        started[next_bank] <= !started[next_bank];
      end

      if (take) begin
        cur_bank <= group_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cur_base        <= prep_base;
      cur_mute        <= prep_mute;
      cur_slot        <= group_slot;
      cur_frac_zero   <= prep_frac_zero;
      cur_frac_quot   <= prep_frac_quot;
      cur_frac_rem    <= prep_frac_rem;
      cur_even_index  <= prep_even_index;
      cur_odd_index   <= prep_odd_index;
      cur_parity      <= prep_parity;
      cur_section_end <= prep_section_end;
      cur_word        <= prep_word;
      cur_shift       <= prep_shift;
    end
  end

  // Section length and flags {slot, short, last, first}, kept per bank for the corner turn
  always_ff @(posedge clk) begin
    if (rst) begin
      section_words <= '0;
      section_flags <= '0;
    end else if (take && prep_section_end) begin
      section_words[group_bank] <= prep_word + 5'd1;
      section_flags[group_bank] <= {group_slot, prep_word != 5'd23, prep_last, prep_first};
    end
  end

  // Fraction of the tone: k = 3 q + r advanced by the tone number
  logic [2:0] tone_rem;
  logic       rem_wrap;
  logic [4:0] tone_quot;
  logic [1:0] rem;
  logic [2:0] rem_frac;
  logic [7:0] tone_frac;

  assign tone_rem  = 3'(cur_frac_rem) + 3'(tone);
  assign rem_wrap  = (tone_rem >= 3'd3);
  assign tone_quot = cur_frac_quot + 5'(rem_wrap);
  assign rem       = rem_wrap ? 2'(tone_rem - 3'd3) : 2'(tone_rem);

  always_comb begin
    case (rem)
      2'd1:    rem_frac = 3'd3;
      2'd2:    rem_frac = 3'd5;
      default: rem_frac = 3'd0;
    endcase
  end

  assign tone_frac = cur_frac_zero ? 8'd0 : {tone_quot, rem_frac};

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid     <= 1'b0;
      issue_row_read  <= 1'b0;
      issue_free      <= 1'b0;
      issue_last_word <= 1'b0;
    end else begin
      issue_valid     <= issue_fire;
      issue_row_read  <= issue_fire && (tone == 2'd0);
      issue_free      <= group_done;
      issue_last_word <= group_done && cur_section_end;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_slot      <= cur_slot;
      issue_parity    <= cur_parity;
      issue_even_addr <= {cur_even_index, port};
      issue_odd_addr  <= {cur_odd_index, port};
      issue_frac      <= tone_frac;
      issue_ring_addr <= {cur_base, tone};
      issue_mute      <= cur_mute[tone];
      issue_shift     <= cur_shift;
      issue_tone      <= tone;
      issue_word_addr <= {port, 4'd0} + {1'b0, port, 3'd0} + 8'(cur_word);
      issue_bank      <= cur_bank;
    end
  end

  // Active slot: flips at the first group of the frame tagged with the swap
  logic flip_state;

  always_ff @(posedge clk) begin
    if (rst_slot) begin
      slot <= 1'b0;
    end else if (take && prep_flip) begin
      slot <= !slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_weights) begin
      flip_state <= 1'b0;
    end else if (take && prep_flip) begin
      flip_state <= !flip_state;
    end
  end

  assign write_slot = !slot;

  // Free pointer
  logic [6:0] free_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= 7'd0;
    end else if (ring_freed) begin
      free_ptr <= free_ptr + 7'd4;
    end
  end

  // Crossing out to clk_div4: changes on phase-2 edges only
  logic [6:0] xo_ring_fptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_ring_fptr <= 7'd0;
    end else if (phase == 2'd1) begin
      xo_ring_fptr <= free_ptr;
    end
  end

  assign ring_fptr = xo_ring_fptr;

  // Crossing out to clk_div2: changes on phase-1 and phase-3 edges only
  logic div2_launch;
  logic xo_active_slot;
  logic xo_flip_toggle;
  logic xo_ring_empty;
  logic xo_banks_empty;

  assign div2_launch = (phase == 2'd0) || (phase == 2'd2);

  always_ff @(posedge clk) begin
    if (rst_slot) begin
      xo_active_slot <= 1'b0;
    end else if (div2_launch) begin
      xo_active_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_weights) begin
      xo_flip_toggle <= 1'b0;
    end else if (div2_launch) begin
      xo_flip_toggle <= flip_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_ring_empty  <= 1'b1;
      xo_banks_empty <= 1'b1;
    end else if (div2_launch) begin
      xo_ring_empty  <= (free_ptr == xi_ring_wptr);
      xo_banks_empty <= (bank_busy == 2'd0);
    end
  end

  assign active_slot = xo_active_slot;
  assign flip_toggle = xo_flip_toggle;
  assign ring_empty  = xo_ring_empty;
  assign banks_empty = xo_banks_empty;

  // Checks start once a reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Crossing rules
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (phase != 2'd3) |=> $stable(xi_ring_wptr));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (phase != 2'd3) |=> $stable(xi_ring_wflags));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (phase != 2'd3) |=> $stable(xi_drain_toggle));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (phase != 2'd3) |=> $stable(xi_ring_wcfg));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (phase != 2'd1) |=> $stable(xo_ring_fptr));
  assert property (@(posedge clk) disable iff (rst_slot || !reset_seen) !div2_launch |=> $stable(xo_active_slot));
  assert property (@(posedge clk) disable iff (rst_weights || !reset_seen) !div2_launch |=> $stable(xo_flip_toggle));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !div2_launch |=> $stable(xo_ring_empty));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !div2_launch |=> $stable(xo_banks_empty));

  // Ring bookkeeping
  assert property (@(posedge clk) disable iff (rst || !reset_seen) 7'(xi_ring_wptr - written_ptr) <= 7'd1);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) 7'(written_ptr - free_ptr) <= 7'd64);

  // Frame configuration queue: never read empty, never written full
  assert property (@(posedge clk) disable iff (rst || !reset_seen) cfg_pop |-> (cfg_wr != cfg_rd));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) 4'(cfg_wr - cfg_rd) <= 4'(CFG_DEPTH));

endmodule
