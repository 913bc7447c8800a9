// Egress banks and the egress stream master.
// A bank is written by the core until it reports the bank full; it then belongs to the
// read side here, which drains it port by port and hands it back with a toggle. Reads are
// issued against a credit of four words, go through a register beside each macro and
// queue in a four-word buffer whose head is the offered beat. A reset keeps a beat that is
// already offered and drops the rest; if a packet was left open, an abort beat closes it
// before any new section. The stream valid is masked from the edge on which a reset starts,
// so that the port enters it together with the grid port.
module fhtx_egress (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_por,
  // core write side and bank state
  input  logic               sect_we,
  input  logic               sect_bank,
  input  logic [7:0]         sect_addr,
  input  logic [127:0]       sect_data,
  input  logic [1:0]         fill_toggle,
  input  logic [1:0][4:0]    bank_words,
  input  logic [1:0][3:0]    bank_flags,
  output logic [1:0]         drain_toggle,
  // bank macros
  output logic [1:0]         bank_ce,
  output logic [1:0]         bank_we,
  output logic [1:0][7:0]    bank_addr,
  output logic [1:0][127:0]  bank_wdata,
  input  logic [1:0][127:0]  bank_rdata,
  // AXI4-Stream master
  output logic [127:0]       m_egress_tdata,
  output logic               m_egress_tvalid,
  input  logic               m_egress_tready,
  output logic               m_egress_tlast,
  output logic [7:0]         m_egress_tuser,
  // events
  output logic               err_abort_toggle,
  // clock stop
  input  logic               stop,
  output logic               quiet
);

  localparam int DEPTH = 4;

  logic               stop_q;
  logic               xo_quiet;

  // bank ownership
  logic [1:0]         fill_seen;
  logic [1:0]         bank_full;
  logic [1:0]         xo_drain_toggle;

  // read side
  logic               drain_bank;
  logic [2:0]         read_port;
  logic [4:0]         read_word;
  logic [7:0]         read_base;
  logic [7:0]         read_addr;
  logic [4:0]         words;
  logic               word_last;
  logic [2:0]         outstanding;
  logic               issue;
  logic               read_valid;
  logic               read_bank;
  logic [8:0]         read_tag;
  logic [1:0]         capture_valid;
  logic [1:0][127:0]  capture;
  logic [8:0]         capture_tag;
  logic               capture_bank;

  // beat buffer
  logic [127:0]       buffer_data [DEPTH];
  logic [8:0]         buffer_tag [DEPTH];
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic               push;
  logic [127:0]       push_data;
  logic [8:0]         push_tag;
  logic               pop;
  logic               valid_q;
  logic               valid;
  logic               kept;
  logic               offered;
  logic [8:0]         head_tag;

  // open packet and abort
  logic               packet_open;
  logic [2:0]         packet_port;
  logic               after_reset;
  logic               abort_push;

  logic               reset_seen = 1'b0;

  // Stop request and quiet report
  always_ff @(posedge clk) begin
    if (rst_por) begin
      stop_q   <= 1'b0;
      xo_quiet <= 1'b0;
    end else begin
      stop_q   <= stop;
      xo_quiet <= stop_q & ~valid_q;
    end
  end

  assign quiet = xo_quiet;

  // Bank ownership. The copies of the core's toggles follow it during reset.
  always_ff @(posedge clk) begin
    fill_seen <= fill_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full       <= 2'b00;
      xo_drain_toggle <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_seen[b] != fill_toggle[b]) begin
          bank_full[b] <= 1'b1;
        end else if (issue && word_last && (read_port == 3'd7) && (drain_bank == 1'(b))) begin
          bank_full[b]       <= 1'b0;
          xo_drain_toggle[b] <= ~xo_drain_toggle[b];
        end
      end
    end
  end

  assign drain_toggle = xo_drain_toggle;

  // Bank ports. The core's section registers reach a bank through this mux, whose select
  // stays put while the core writes that bank.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b]    = bank_full[b] ? (issue & (drain_bank == 1'(b))) : (sect_we & (sect_bank == 1'(b)));
    assign bank_we[b]    = ~bank_full[b];
    assign bank_addr[b]  = bank_full[b] ? read_addr : sect_addr;
    assign bank_wdata[b] = sect_data;
  end

  // Read side
  assign words       = bank_words[drain_bank];
  assign word_last   = (read_word == words - 5'd1);
  assign outstanding = {2'd0, read_valid} + {2'd0, capture_valid[0] | capture_valid[1]} + count;
  assign issue       = ~rst & ~stop_q & ~after_reset & bank_full[drain_bank] & (outstanding < 3'(DEPTH));
  assign read_addr   = read_base + {3'd0, read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_bank <= 1'b0;
      read_port  <= 3'd0;
      read_word  <= 5'd0;
      read_base  <= 8'd0;
      read_valid <= 1'b0;
      read_bank  <= 1'b0;
      read_tag   <= 9'd0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_bank <= drain_bank;
        read_tag  <= {word_last, 1'b0, bank_flags[drain_bank], read_port};
        if (word_last) begin
          read_word <= 5'd0;
          read_port <= read_port + 3'd1;
          if (read_port == 3'd7) begin
            read_base  <= 8'd0;
            drain_bank <= ~drain_bank;
          end else begin
            read_base <= read_base + 8'd24;
          end
        end else begin
          read_word <= read_word + 5'd1;
        end
      end
    end
  end

  // Registers beside the macros, loaded only in the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 2'b00;
      capture_tag   <= 9'd0;
      capture_bank  <= 1'b0;
    end else begin
      capture_valid[0] <= read_valid & ~read_bank;
      capture_valid[1] <= read_valid & read_bank;
      capture_tag      <= read_tag;
      capture_bank     <= read_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_valid && (read_bank == 1'(b))) begin
        capture[b] <= bank_rdata[b];
      end
    end
  end

  // Abort beat after a reset that left a packet open. It waits until the beat that was
  // offered during the reset has gone, since that beat may close the packet.
  assign abort_push = ~rst & after_reset & (count == 3'd0) & packet_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_reset <= 1'b1;
    end else if (count == 3'd0) begin
      after_reset <= 1'b0;
    end
  end

  // Beat buffer
  assign push      = ~rst & ((capture_valid[0] | capture_valid[1]) | abort_push);
  assign push_data = abort_push ? 128'd0 : capture[capture_bank];
  assign push_tag  = abort_push ? {1'b1, 1'b1, 4'd0, packet_port} : capture_tag;
  assign head_tag  = buffer_tag[read_ptr];
  assign offered   = valid & ~m_egress_tready;
  assign pop       = valid & m_egress_tready;

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst_por) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
      valid_q   <= 1'b0;
    end else if (rst) begin
      read_ptr  <= read_ptr + {1'b0, pop};
      write_ptr <= read_ptr + {1'b0, valid};
      count     <= {2'd0, offered};
      valid_q   <= offered;
    end else begin
      read_ptr  <= read_ptr + {1'b0, pop};
      write_ptr <= write_ptr + {1'b0, push};
      count     <= count_next;
      valid_q   <= offered | ((count_next != 3'd0) & ~stop_q);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_ptr] <= push_data;
      buffer_tag[write_ptr]  <= push_tag;
    end
  end

  // The edge on which a reset starts still runs the buffer, and a beat that it brings to
  // the head stays hidden. Only a beat that was offered before that edge shows in reset.
  always_ff @(posedge clk) begin
    if (rst_por) begin
      kept <= 1'b0;
    end else begin
      kept <= offered;
    end
  end

  assign valid = valid_q & (~rst | kept);

  // Offered beat: tag is {tlast, abort, slot, short, last section, first section, port}
  assign m_egress_tvalid = valid;
  assign m_egress_tdata  = buffer_data[read_ptr];
  assign m_egress_tlast  = head_tag[8];
  assign m_egress_tuser  = head_tag[7:0];

  // Open packet, kept through soft resets
  always_ff @(posedge clk) begin
    if (rst_por) begin
      packet_open      <= 1'b0;
      packet_port      <= 3'd0;
      err_abort_toggle <= 1'b0;
    end else if (pop) begin
      packet_open <= ~head_tag[8];
      packet_port <= head_tag[2:0];
      if (head_tag[7]) begin
        err_abort_toggle <= ~err_abort_toggle;
      end
    end
  end

  // Checks start once the chip reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  always_ff @(posedge clk) begin
    if (rst_por) begin
      reset_seen <= 1'b1;
    end
  end

  // Stream rules: an offered beat stays until taken, nothing new is offered in reset
  a_offer_held : assert property (@(posedge clk) disable iff (rst_por || !reset_seen)
    offered |=> (m_egress_tvalid && $stable(m_egress_tdata) && $stable(m_egress_tlast) && $stable(m_egress_tuser)));

  a_no_offer_in_reset : assert property (@(posedge clk) disable iff (rst_por || !reset_seen)
    (rst && !offered) |=> !m_egress_tvalid);

  a_buffer_bound : assert property (@(posedge clk) disable iff (rst_por || !reset_seen)
    (outstanding <= 3'(DEPTH)) && !(push && (count == 3'(DEPTH)) && !pop));

endmodule
