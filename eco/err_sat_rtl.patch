diff -ruN a/rtl/fhtx.sv b/rtl/fhtx.sv
--- a/rtl/fhtx.sv	2026-12-25 23:10:40.242065168 +0000
+++ b/rtl/fhtx.sv	2026-12-25 23:10:40.246190590 +0000
@@ -99,6 +99,7 @@
   logic [1:0] err_grid_toggle;
   logic       err_drop_toggle;
   logic       err_abort_toggle;
+  logic [1:0] sat_events;
   logic       frame_open;
 
   // Port handshakes ahead of the reset hold
@@ -246,6 +247,7 @@
     .err_grid_toggle  (err_grid_toggle),
     .err_drop_toggle  (err_drop_toggle),
     .err_abort_toggle (err_abort_toggle),
+    .sat_events       (sat_events),
     .stop             (stop_div2),
     .quiet            (quiet_regfile)
   );
@@ -374,7 +376,8 @@
     .bank_flags   (bank_flags),
     .drain_toggle (drain_toggle),
     .ring_empty   (ring_empty),
-    .banks_empty  (banks_empty)
+    .banks_empty  (banks_empty),
+    .sat_events   (sat_events)
   );
 
   // Weight banks: index 0 slot A even, 1 slot A odd, 2 slot B even, 3 slot B odd
diff -ruN a/rtl/fhtx_core.sv b/rtl/fhtx_core.sv
--- a/rtl/fhtx_core.sv	2026-12-25 23:10:40.242219506 +0000
+++ b/rtl/fhtx_core.sv	2026-12-25 23:10:40.246377099 +0000
@@ -49,7 +49,9 @@
   input  logic [1:0]        drain_toggle,
   // status
   output logic              ring_empty,
-  output logic              banks_empty
+  output logic              banks_empty,
+  // clipped samples
+  output logic [1:0]        sat_events
 );
 
   // Pipeline taps, in cycles after the issue register
@@ -263,6 +265,7 @@
 
   // Lanes
   logic [31:0] out_sample;
+  logic        out_clipped;
 
   fhtx_lane_array #(
     .N_CMUL (N_CMUL)
@@ -275,7 +278,8 @@
     .round_shift (shift_line[ROUND_TAP-1]),
     .next_shift  (shift_line[OUT_TAP-1]),
     .next_mute   (mute_line[OUT_TAP-1]),
-    .out_sample  (out_sample)
+    .out_sample  (out_sample),
+    .out_clipped (out_clipped)
   );
 
   // Corner turn
@@ -286,9 +290,11 @@
   fhtx_corner_turn u_corner_turn (
     .clk           (clk),
     .rst           (rst),
+    .rst_count     (rst_slot),
     .phase         (phase),
     .sample_valid  (turn_load),
     .sample        (out_sample),
+    .clipped       (out_clipped),
     .tone          (tone_line[TURN_TAP]),
     .word_addr     (word_addr_line[TURN_TAP]),
     .bank          (bank_line[TURN_TAP]),
@@ -301,7 +307,8 @@
     .sect_data     (sect_data),
     .fill_toggle   (fill_toggle),
     .bank_words    (bank_words),
-    .bank_flags    (bank_flags)
+    .bank_flags    (bank_flags),
+    .sat_events    (sat_events)
   );
 
   // Checks start once a reset has acted. This register feeds only the
diff -ruN a/rtl/fhtx_corner_turn.sv b/rtl/fhtx_corner_turn.sv
--- a/rtl/fhtx_corner_turn.sv	2026-12-25 23:10:40.242281433 +0000
+++ b/rtl/fhtx_corner_turn.sv	2026-12-25 23:10:40.246432643 +0000
@@ -5,14 +5,17 @@
 // The xo_sect holding register changes only on phase-2 edges, so the clk_div4 bank
 // takes each word two core cycles after it changes. One phase-2 edge after the
 // section's last word has been offered, the bank's length and flags are set and its
-// fill toggle changes.
+// fill toggle changes. Clipped samples are counted as they load, and the count leaves
+// for the register file once a clk_div2 period.
 module fhtx_corner_turn (
   input  logic            clk,
   input  logic            rst,
+  input  logic            rst_count,
   input  logic [1:0]      phase,
   // samples from the lane array
   input  logic            sample_valid,
   input  logic [31:0]     sample,
+  input  logic            clipped,
   input  logic [1:0]      tone,
   input  logic [7:0]      word_addr,
   input  logic            bank,
@@ -26,7 +29,9 @@
   output logic [127:0]    sect_data,
   output logic [1:0]      fill_toggle,
   output logic [1:0][4:0] bank_words,
-  output logic [1:0][3:0] bank_flags
+  output logic [1:0][3:0] bank_flags,
+  // clipped samples toward the register file
+  output logic [1:0]      sat_events
 );
 
   // Corner-turn register
@@ -135,6 +140,31 @@
   assign bank_words  = xo_bank_words;
   assign bank_flags  = xo_bank_flags;
 
+  // Clipped samples, clk_core to clk_div2
+  // These registers take only the chip reset, so that a soft reset loses no sample
+  // that has already loaded. xo_sat_events holds the clipped samples loaded on the
+  // two core edges up to its own phase-1 or phase-3 load edge.
+  logic       sat_load;
+  logic       sat_launch;
+  logic       sat_window;
+  logic [1:0] xo_sat_events;
+
+  assign sat_load   = sample_valid && clipped;
+  assign sat_launch = !phase[0];
+
+  always_ff @(posedge clk) begin
+    if (rst_count) begin
+      sat_window    <= 1'b0;
+      xo_sat_events <= 2'd0;
+    end else if (sat_launch) begin
+      xo_sat_events <= {1'b0, sat_window} + {1'b0, sat_load};
+    end else begin
+      sat_window <= sat_load;
+    end
+  end
+
+  assign sat_events = xo_sat_events;
+
   // Checks start once a reset has acted. This register feeds only the
   // assertions, and its start value holds them off after a random power-up.
   logic reset_seen = 1'b0;
@@ -157,4 +187,7 @@
   assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_bank_words));
   assert property (@(posedge clk) disable iff (rst || !reset_seen) !launch |=> $stable(xo_bank_flags));
 
+  // Crossing rule: the clipped sample count changes on phase-1 and phase-3 edges only
+  assert property (@(posedge clk) disable iff (rst_count || !reset_seen) phase[0] |=> $stable(xo_sat_events));
+
 endmodule
diff -ruN a/rtl/fhtx_lane_array.sv b/rtl/fhtx_lane_array.sv
--- a/rtl/fhtx_lane_array.sv	2026-12-25 23:10:40.242553161 +0000
+++ b/rtl/fhtx_lane_array.sv	2026-12-25 23:10:40.246683582 +0000
@@ -5,7 +5,7 @@
 // ring read data go into one shared sample register, and layers 1 to 3 are delayed
 // by one to three cycles so that each lane picks the layer it needs from a fixed
 // tap. The lanes finish one a cycle, so one output stage takes the sum of the
-// finishing lane and shifts, saturates and mutes it.
+// finishing lane and shifts, saturates and mutes it, and flags a clipped sample.
 module fhtx_lane_array #(
   parameter int N_CMUL = 4
 ) (
@@ -17,7 +17,8 @@
   input  logic [3:0]              round_shift,  // shift of the sample whose layer 0 enters an accumulator next
   input  logic [3:0]              next_shift,   // shift of the sample that reaches the output stage next
   input  logic                    next_mute,
-  output logic [31:0]             out_sample    // {Q, I}
+  output logic [31:0]             out_sample,   // {Q, I}
+  output logic                    out_clipped   // saturate clipped I, Q or both
 );
 
   // Phase rings
@@ -153,11 +154,20 @@
     return value[30] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  // Clip flag, from the same test as saturate
+  logic fits_i;
+  logic fits_q;
+
+  assign fits_i = (shifted_i[30:15] == {16{shifted_i[30]}});
+  assign fits_q = (shifted_q[30:15] == {16{shifted_q[30]}});
+
   always_ff @(posedge clk) begin
     if (mute) begin
-      out_sample <= 32'd0;
+      out_sample  <= 32'd0;
+      out_clipped <= 1'b0;
     end else begin
-      out_sample <= {saturate(shifted_q), saturate(shifted_i)};
+      out_sample  <= {saturate(shifted_q), saturate(shifted_i)};
+      out_clipped <= !(fits_i && fits_q);
     end
   end
 
diff -ruN a/rtl/fhtx_pkg.sv b/rtl/fhtx_pkg.sv
--- a/rtl/fhtx_pkg.sv	2026-12-25 23:10:40.242639162 +0000
+++ b/rtl/fhtx_pkg.sv	2026-12-25 23:10:40.246777177 +0000
@@ -18,10 +18,11 @@
   localparam logic [11:0] ADDR_ERR_WT     = 12'h030;
   localparam logic [11:0] ADDR_ERR_STOP   = 12'h034;
   localparam logic [11:0] ADDR_ERR_ABORT  = 12'h038;
+  localparam logic [11:0] ADDR_ERR_SAT    = 12'h03C;
 
   // Register contents
   localparam logic [15:0] ID_MAGIC       = 16'h4658;
-  localparam logic [3:0]  ID_VERSION     = 4'd1;
+  localparam logic [3:0]  ID_VERSION     = 4'd2;
   localparam logic [8:0]  NPRB_RESET     = 9'd273;
   localparam logic [8:0]  NPRB_MAX       = 9'd288;
   localparam logic [3:0]  SHIFT_RESET    = 4'd11;
diff -ruN a/rtl/fhtx_regfile.sv b/rtl/fhtx_regfile.sv
--- a/rtl/fhtx_regfile.sv	2026-12-25 23:10:40.242722999 +0000
+++ b/rtl/fhtx_regfile.sv	2026-12-25 23:10:40.246861626 +0000
@@ -53,6 +53,7 @@
   input  logic [1:0]  err_grid_toggle,
   input  logic        err_drop_toggle,
   input  logic        err_abort_toggle,
+  input  logic [1:0]  sat_events,
   // clock stop
   input  logic        stop,
   output logic        quiet
@@ -91,6 +92,7 @@
   logic [15:0] err_wt_count;
   logic [15:0] err_stop_count;
   logic [15:0] err_abort_count;
+  logic [15:0] err_sat_count;
 
   // event inputs
   logic        strobe_q;
@@ -169,7 +171,8 @@
       ADDR_ERR_DROP,
       ADDR_ERR_WT,
       ADDR_ERR_STOP,
-      ADDR_ERR_ABORT: write_error = 1'b0;
+      ADDR_ERR_ABORT,
+      ADDR_ERR_SAT:   write_error = 1'b0;
       ADDR_CONFIG:    write_error = !nprb_valid;
       default:        write_error = 1'b1;
     endcase
@@ -236,6 +239,7 @@
       err_wt_count    <= 16'd0;
       err_stop_count  <= 16'd0;
       err_abort_count <= 16'd0;
+      err_sat_count   <= 16'd0;
     end else begin
       if (write_fire && (write_addr == ADDR_SYMBOLS)) begin
         symbols <= 16'd0;
@@ -278,6 +282,12 @@
       end else begin
         err_abort_count <= count_up(err_abort_count, {1'b0, abort_seen ^ err_abort_toggle});
       end
+
+      if (write_fire && (write_addr == ADDR_ERR_SAT)) begin
+        err_sat_count <= 16'd0;
+      end else begin
+        err_sat_count <= count_up(err_sat_count, sat_events);
+      end
     end
   end
 
@@ -298,6 +308,7 @@
       ADDR_ERR_WT:     read_value = {16'd0, err_wt_count};
       ADDR_ERR_STOP:   read_value = {16'd0, err_stop_count};
       ADDR_ERR_ABORT:  read_value = {16'd0, err_abort_count};
+      ADDR_ERR_SAT:    read_value = {16'd0, err_sat_count};
       default:         read_known = 1'b0;
     endcase
   end
