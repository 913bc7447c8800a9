// Core datapath: scheduler, weight banks, interpolator, lanes and corner turn
//
// Every sample moves through a fixed pipeline from the scheduler's issue register, so
// the fields each unit needs travel in delay lines here and are tapped at the cycle
// where that unit uses them. The pair read of the weight banks is issued with the
// sample, the ring read two cycles later, so that the interpolated weights and the
// layer samples meet in the lanes. From its ring read edge a sample reaches the
// corner-turn register in TURN_LATENCY core cycles.
module fhtx_core #(
  parameter int N_CMUL = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_weights,
  input  logic              rst_slot,
  input  logic [1:0]        phase,
  // ingress ring, read side
  output logic              ring_ren,
  output logic [5:0]        ring_raddr,
  input  logic [127:0]      ring_rdata,
  input  logic [6:0]        ring_wptr,
  input  logic [3:0]        ring_wflags,
  input  logic [9:0]        ring_wcfg,
  output logic [6:0]        ring_fptr,
  // weight rows
  input  logic              row_valid,
  input  logic [95:0]       row_data,
  input  logic [7:0]        row_addr,
  input  logic              row_odd,
  // weight bank macros, index 0 a_even, 1 a_odd, 2 b_even, 3 b_odd
  output logic [3:0]        wbank_ce,
  output logic [3:0]        wbank_we,
  output logic [3:0][7:0]   wbank_addr,
  output logic [127:0]      wbank_wdata,
  input  logic [3:0][127:0] wbank_rdata,
  // slot state
  output logic              active_slot,
  output logic              flip_toggle,
  // egress banks
  output logic              sect_we,
  output logic              sect_bank,
  output logic [7:0]        sect_addr,
  output logic [127:0]      sect_data,
  output logic [1:0]        fill_toggle,
  output logic [1:0][4:0]   bank_words,
  output logic [1:0][3:0]   bank_flags,
  input  logic [1:0]        drain_toggle,
  // status
  output logic              ring_empty,
  output logic              banks_empty,
  // clipped samples
  output logic [1:0]        sat_events
);

  // Pipeline taps, in cycles after the issue register
  localparam int ROW_TAP      = 3;   // pair read data in the bank registers
  localparam int FRACTION_TAP = 3;   // channel takes its fraction
  localparam int RING_TAP     = 2;   // ring read register loads
  localparam int ROUND_TAP    = 7;   // layer 0 product enters the accumulator
  localparam int OUT_TAP      = 11;  // shift, saturate and mute
  localparam int TURN_TAP     = 12;  // corner-turn register loads

  // Ring read edge to corner-turn register, against the specification's 12
  localparam int TURN_LATENCY = TURN_TAP - RING_TAP - 1;

  if ((N_CMUL < 3) || (N_CMUL > 4)) begin : n_cmul_check
    $error("N_CMUL must be 3 or 4");
  end

  if (TURN_LATENCY > 12) begin : latency_check
    $error("ring read to corner turn exceeds 12 cycles");
  end

  // Scheduler
  logic [1:0]      lane_phase;
  logic            issue_valid;
  logic            issue_row_read;
  logic            issue_slot;
  logic            issue_parity;
  logic [7:0]      issue_even_addr;
  logic [7:0]      issue_odd_addr;
  logic [7:0]      issue_frac;
  logic [5:0]      issue_ring_addr;
  logic            issue_free;
  logic            issue_mute;
  logic [3:0]      issue_shift;
  logic [1:0]      issue_tone;
  logic [7:0]      issue_word_addr;
  logic            issue_bank;
  logic            issue_last_word;
  logic            write_slot;
  logic            ring_freed;
  logic [1:0][4:0] section_words;
  logic [1:0][3:0] section_flags;

  fhtx_scheduler #(
    .N_CMUL (N_CMUL)
  ) u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .rst_weights     (rst_weights),
    .rst_slot        (rst_slot),
    .phase           (phase),
    .ring_wptr       (ring_wptr),
    .ring_wflags     (ring_wflags),
    .ring_wcfg       (ring_wcfg),
    .ring_fptr       (ring_fptr),
    .ring_freed      (ring_freed),
    .drain_toggle    (drain_toggle),
    .section_words   (section_words),
    .section_flags   (section_flags),
    .lane_phase      (lane_phase),
    .issue_valid     (issue_valid),
    .issue_row_read  (issue_row_read),
    .issue_slot      (issue_slot),
    .issue_parity    (issue_parity),
    .issue_even_addr (issue_even_addr),
    .issue_odd_addr  (issue_odd_addr),
    .issue_frac      (issue_frac),
    .issue_ring_addr (issue_ring_addr),
    .issue_free      (issue_free),
    .issue_mute      (issue_mute),
    .issue_shift     (issue_shift),
    .issue_tone      (issue_tone),
    .issue_word_addr (issue_word_addr),
    .issue_bank      (issue_bank),
    .issue_last_word (issue_last_word),
    .write_slot      (write_slot),
    .active_slot     (active_slot),
    .flip_toggle     (flip_toggle),
    .ring_empty      (ring_empty),
    .banks_empty     (banks_empty)
  );

  // Delay lines, stage d holds the fields of the sample issued d cycles ago
  logic [TURN_TAP:1]           valid_line;
  logic [ROW_TAP-1:1]          row_read_line;
  logic [ROW_TAP:1]            slot_line;
  logic [FRACTION_TAP:1][8:0]  fraction_line;
  logic [RING_TAP:1][5:0]      ring_addr_line;
  logic [RING_TAP:1]           free_line;
  logic [OUT_TAP-1:1]          mute_line;
  logic [OUT_TAP-1:1][3:0]     shift_line;
  logic [TURN_TAP:1][1:0]      tone_line;
  logic [TURN_TAP:1][7:0]      word_addr_line;
  logic [TURN_TAP:1]           bank_line;
  logic [TURN_TAP:1]           last_word_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line     <= '0;
      row_read_line  <= '0;
      free_line      <= '0;
      last_word_line <= '0;
    end else begin
      valid_line     <= {valid_line[TURN_TAP-1:1], issue_valid};
      row_read_line  <= {row_read_line[ROW_TAP-2:1], issue_row_read};
      free_line      <= {free_line[RING_TAP-1:1], issue_free};
      last_word_line <= {last_word_line[TURN_TAP-1:1], issue_last_word};
    end
  end

  // The interpolator takes 256 - frac when the lower subband is in the odd bank, so
  // that its pair register needs no parity select.
  logic [8:0] issue_fraction;

  assign issue_fraction = issue_parity ? (9'd256 - 9'(issue_frac)) : 9'(issue_frac);

  always_ff @(posedge clk) begin
    slot_line      <= {slot_line[ROW_TAP-1:1], issue_slot};
    fraction_line  <= {fraction_line[FRACTION_TAP-1:1], issue_fraction};
    ring_addr_line <= {ring_addr_line[RING_TAP-1:1], issue_ring_addr};
    mute_line      <= {mute_line[OUT_TAP-2:1], issue_mute};
    shift_line     <= {shift_line[OUT_TAP-2:1], issue_shift};
    tone_line      <= {tone_line[TURN_TAP-1:1], issue_tone};
    word_addr_line <= {word_addr_line[TURN_TAP-1:1], issue_word_addr};
    bank_line      <= {bank_line[TURN_TAP-1:1], issue_bank};
  end

  // Pair register load, one copy per layer
  // The copies differ in polarity and reset, so that synthesis does not merge them
  // into one register with 200 loads.
  logic [1:0] row_load_copy;
  logic [1:0] row_hold_copy;
  logic [3:0] row_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_load_copy[0] <= 1'b0;
      row_hold_copy[0] <= 1'b1;
    end else begin
      row_load_copy[0] <= row_read_line[ROW_TAP-1];
      row_hold_copy[0] <= !row_read_line[ROW_TAP-1];
    end
  end

  always_ff @(posedge clk) begin
    row_load_copy[1] <= row_read_line[ROW_TAP-1];
    row_hold_copy[1] <= !row_read_line[ROW_TAP-1];
  end

  assign row_load = {!row_hold_copy[1], !row_hold_copy[0], row_load_copy[1], row_load_copy[0]};

  // Ring read
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ren   <= 1'b0;
      ring_freed <= 1'b0;
    end else begin
      ring_ren   <= valid_line[RING_TAP];
      ring_freed <= valid_line[RING_TAP] && free_line[RING_TAP];
    end
  end

  always_ff @(posedge clk) begin
    ring_raddr <= ring_addr_line[RING_TAP];
  end

  // Weight banks
  logic [95:0] even_row;
  logic [95:0] odd_row;

  fhtx_wbank_ctrl u_wbank_ctrl (
    .clk            (clk),
    .rst            (rst),
    .rst_weights    (rst_weights),
    .phase          (phase),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_addr       (row_addr),
    .row_odd        (row_odd),
    .write_slot     (write_slot),
    .read_valid     (issue_row_read),
    .read_slot      (issue_slot),
    .read_even_addr (issue_even_addr),
    .read_odd_addr  (issue_odd_addr),
    .select_slot    (slot_line[ROW_TAP]),
    .wbank_ce       (wbank_ce),
    .wbank_we       (wbank_we),
    .wbank_addr     (wbank_addr),
    .wbank_wdata    (wbank_wdata),
    .wbank_rdata    (wbank_rdata),
    .even_row       (even_row),
    .odd_row        (odd_row)
  );

  // Interpolator
  logic [N_CMUL-1:0][23:0] weights;

  fhtx_interp #(
    .N_CMUL (N_CMUL)
  ) u_interp (
    .clk        (clk),
    .rst        (rst),
    .lane_phase (lane_phase),
    .row_load   (row_load),
    .even_row   (even_row),
    .odd_row    (odd_row),
    .fraction   (fraction_line[FRACTION_TAP]),
    .weights    (weights)
  );

  // Lanes
  logic [31:0] out_sample;
  logic        out_clipped;

  fhtx_lane_array #(
    .N_CMUL (N_CMUL)
  ) u_lane_array (
    .clk         (clk),
    .rst         (rst),
    .lane_phase  (lane_phase),
    .ring_rdata  (ring_rdata),
    .weights     (weights),
    .round_shift (shift_line[ROUND_TAP-1]),
    .next_shift  (shift_line[OUT_TAP-1]),
    .next_mute   (mute_line[OUT_TAP-1]),
    .out_sample  (out_sample),
    .out_clipped (out_clipped)
  );

  // Corner turn
  logic turn_load;

  assign turn_load = valid_line[TURN_TAP];

  fhtx_corner_turn u_corner_turn (
    .clk           (clk),
    .rst           (rst),
    .rst_count     (rst_slot),
    .phase         (phase),
    .sample_valid  (turn_load),
    .sample        (out_sample),
    .clipped       (out_clipped),
    .tone          (tone_line[TURN_TAP]),
    .word_addr     (word_addr_line[TURN_TAP]),
    .bank          (bank_line[TURN_TAP]),
    .last_word     (last_word_line[TURN_TAP]),
    .section_words (section_words),
    .section_flags (section_flags),
    .sect_we       (sect_we),
    .sect_bank     (sect_bank),
    .sect_addr     (sect_addr),
    .sect_data     (sect_data),
    .fill_toggle   (fill_toggle),
    .bank_words    (bank_words),
    .bank_flags    (bank_flags),
    .sat_events    (sat_events)
  );

  // Checks start once a reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Latency: every ring read is followed by a corner-turn load exactly TURN_LATENCY
  // cycles later and every corner-turn load has its ring read, so with both streams
  // in order no sample takes longer.
  // The look-back is split in two to keep each $past short.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) $past($past(ring_ren, TURN_LATENCY - 6), 6) |-> turn_load);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) turn_load |-> $past($past(ring_ren, TURN_LATENCY - 6), 6));

endmodule
