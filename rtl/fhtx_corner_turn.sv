// Corner turn toward the egress banks
//
// Tones 0 to 2 of a port wait in the corner-turn register, and tone 3 completes the
// 128-bit section word, which waits in a word register for the next phase-2 edge.
// The xo_sect holding register changes only on phase-2 edges, so the clk_div4 bank
// takes each word two core cycles after it changes. One phase-2 edge after the
// section's last word has been offered, the bank's length and flags are set and its
// fill toggle changes. Clipped samples are counted as they load, and the count leaves
// for the register file once a clk_div2 period.
module fhtx_corner_turn (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_count,
  input  logic [1:0]      phase,
  // samples from the lane array
  input  logic            sample_valid,
  input  logic [31:0]     sample,
  input  logic            clipped,
  input  logic [1:0]      tone,
  input  logic [7:0]      word_addr,
  input  logic            bank,
  input  logic            last_word,
  input  logic [1:0][4:0] section_words,
  input  logic [1:0][3:0] section_flags,
  // egress banks
  output logic            sect_we,
  output logic            sect_bank,
  output logic [7:0]      sect_addr,
  output logic [127:0]    sect_data,
  output logic [1:0]      fill_toggle,
  output logic [1:0][4:0] bank_words,
  output logic [1:0][3:0] bank_flags,
  // clipped samples toward the register file
  output logic [1:0]      sat_events
);

  // Corner-turn register
  logic [31:0]  turn [3];
  logic [127:0] word;
  logic [7:0]   word_address;
  logic         word_bank;
  logic         word_last;
  logic         word_pending;
  logic         word_done;
  logic         launch;

  assign word_done = sample_valid && (tone == 2'd3);
  assign launch    = (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      case (tone)
        2'd0: turn[0] <= sample;
        2'd1: turn[1] <= sample;
        2'd2: turn[2] <= sample;
        default: ;
      endcase
    end
    if (word_done) begin
      word         <= {sample, turn[2], turn[1], turn[0]};
      word_address <= word_addr;
      word_bank    <= bank;
      word_last    <= last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_pending <= 1'b0;
    end else if (word_done) begin
      word_pending <= 1'b1;
    end else if (launch) begin
      word_pending <= 1'b0;
    end
  end

  // Holding register, clk_core to clk_div4
  logic         xo_sect_we;
  logic         xo_sect_bank;
  logic [7:0]   xo_sect_addr;
  logic [127:0] xo_sect_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_sect_we <= 1'b0;
    end else if (launch) begin
      xo_sect_we <= word_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xo_sect_bank <= 1'b0;
      xo_sect_addr <= 8'd0;
    end else if (launch && word_pending) begin
      xo_sect_bank <= word_bank;
      xo_sect_addr <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && word_pending) begin
      xo_sect_data <= word;
    end
  end

  assign sect_we   = xo_sect_we;
  assign sect_bank = xo_sect_bank;
  assign sect_addr = xo_sect_addr;
  assign sect_data = xo_sect_data;

  // Section complete
  logic            fill_wait;
  logic            fill_bank;
  logic [1:0]      xo_fill_toggle;
  logic [1:0][4:0] xo_bank_words;
  logic [1:0][3:0] xo_bank_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_wait      <= 1'b0;
      fill_bank      <= 1'b0;
      xo_fill_toggle <= 2'd0;
      xo_bank_words  <= '0;
      xo_bank_flags  <= '0;
    end else if (launch) begin
      fill_wait <= word_pending && word_last;
      if (word_pending && word_last) begin
        fill_bank <= word_bank;
      end
      if (fill_wait) begin
        xo_fill_toggle[fill_bank] <= !xo_fill_toggle[fill_bank];
        xo_bank_words[fill_bank]  <= section_words[fill_bank];
        xo_bank_flags[fill_bank]  <= section_flags[fill_bank];
      end
    end
  end

  assign fill_toggle = xo_fill_toggle;
  assign bank_words  = xo_bank_words;
  assign bank_flags  = xo_bank_flags;

  // Clipped samples, clk_core to clk_div2
  // These registers take only the chip reset, so that a soft reset loses no sample
  // that has already loaded. xo_sat_events holds the clipped samples loaded on the
  // two core edges up to its own phase-1 or phase-3 load edge.
  logic       sat_load;
  logic       sat_launch;
  logic       sat_window;
  logic [1:0] xo_sat_events;

  assign sat_load   = sample_valid && clipped;
  assign sat_launch = !phase[0];

  always_ff @(posedge clk) begin
    if (rst_count) begin
      sat_window    <= 1'b0;
      xo_sat_events <= 2'd0;
    end else if (sat_launch) begin
      xo_sat_events <= {1'b0, sat_window} + {1'b0, sat_load};
    end else begin
      sat_window <= sat_load;
    end
  end

  assign sat_events = xo_sat_events;

  // Checks start once a reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A word is launched before the next one completes
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(word_done && word_pending && !launch));

  // Crossing rule: the holding register and the bank state change on phase-2 edges only
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_sect_we));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_sect_bank));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_sect_addr));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_sect_data));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_fill_toggle));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_bank_words));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_bank_flags));

  // Crossing rule: the clipped sample count changes on phase-1 and phase-3 edges only
  assert property (@(posedge clk) disable iff (rst_count || !reset_seen) phase[0] |=> $stable(xo_sat_events));

endmodule
