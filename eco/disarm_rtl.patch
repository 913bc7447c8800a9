diff -ru a/rtl/fhtx.sv b/rtl/fhtx.sv
--- a/rtl/fhtx.sv	2026-12-26 20:15:08.721845460 +0000
+++ b/rtl/fhtx.sv	2026-12-26 20:15:08.883117837 +0000
@@ -91,6 +91,7 @@
   logic [8:0] cfg_nprb;
   logic [3:0] cfg_shift;
   logic       arm_write;
+  logic       disarm_write;
   logic       swap_armed;
   logic       swap_pending;
   logic       swap_full;
@@ -232,6 +233,7 @@
     .cfg_nprb         (cfg_nprb),
     .cfg_shift        (cfg_shift),
     .arm_write        (arm_write),
+    .disarm_write     (disarm_write),
     .swap_armed       (swap_armed),
     .swap_pending     (swap_pending),
     .swap_full        (swap_full),
@@ -320,6 +322,7 @@
     .row_odd      (row_odd),
     .strobe       (strobe),
     .arm_write    (arm_write),
+    .disarm_write (disarm_write),
     .flip_toggle  (flip_toggle),
     .swap_armed   (swap_armed),
     .swap_pending (swap_pending),
diff -ru a/rtl/fhtx_pkg.sv b/rtl/fhtx_pkg.sv
--- a/rtl/fhtx_pkg.sv	2026-12-26 20:15:08.722492791 +0000
+++ b/rtl/fhtx_pkg.sv	2026-12-26 20:15:08.880191640 +0000
@@ -22,7 +22,7 @@
 
   // Register contents
   localparam logic [15:0] ID_MAGIC       = 16'h4658;
-  localparam logic [3:0]  ID_VERSION     = 4'd2;
+  localparam logic [3:0]  ID_VERSION     = 4'd3;
   localparam logic [8:0]  NPRB_RESET     = 9'd273;
   localparam logic [8:0]  NPRB_MAX       = 9'd288;
   localparam logic [3:0]  SHIFT_RESET    = 4'd11;
diff -ru a/rtl/fhtx_regfile.sv b/rtl/fhtx_regfile.sv
--- a/rtl/fhtx_regfile.sv	2026-12-26 20:15:08.722589282 +0000
+++ b/rtl/fhtx_regfile.sv	2026-12-26 20:15:08.880964857 +0000
@@ -35,6 +35,7 @@
   output logic [3:0]  cfg_shift,
   // swap
   output logic        arm_write,
+  output logic        disarm_write,
   input  logic        swap_armed,
   input  logic        swap_pending,
   input  logic        swap_full,
@@ -178,7 +179,8 @@
     endcase
   end
 
-  assign arm_write = write_fire && (write_addr == ADDR_SWAP) && write_data[0];
+  assign arm_write    = write_fire && (write_addr == ADDR_SWAP) && write_data[0];
+  assign disarm_write = write_fire && (write_addr == ADDR_SWAP) && write_data[1] && !write_data[0];
 
   // Configuration
   always_ff @(posedge clk) begin
diff -ru a/rtl/fhtx_wt_rx.sv b/rtl/fhtx_wt_rx.sv
--- a/rtl/fhtx_wt_rx.sv	2026-12-26 20:15:08.722822238 +0000
+++ b/rtl/fhtx_wt_rx.sv	2026-12-26 20:15:08.882029540 +0000
@@ -35,6 +35,7 @@
   // swap
   input  logic         strobe,
   input  logic         arm_write,
+  input  logic         disarm_write,
   input  logic         flip_toggle,
   output logic         swap_armed,
   output logic         swap_pending,
@@ -379,7 +380,9 @@
 
   assign strobe_take = strobe & armed_before;
 
-  // Arm, pending swap and refusal. An arm written on the strobe's own edge survives it.
+  // Arm, pending swap and refusal. An arm written on the strobe's own edge
+  // survives it. A disarm on that edge does not stop the strobe, which reads
+  // the arm from before the edge.
   always_ff @(posedge clk) begin
     if (rst_swap) begin
       armed    <= 1'b0;
@@ -389,6 +392,8 @@
       err_swap <= 1'b0;
       if (arm_write) begin
         armed <= 1'b1;
+      end else if (disarm_write) begin
+        armed <= 1'b0;
       end else if (strobe_take && !arm_write_before) begin
         armed <= 1'b0;
       end
