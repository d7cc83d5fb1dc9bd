diff -ru a/rtl/dpfe.sv b/rtl/dpfe.sv
--- a/rtl/dpfe.sv
+++ b/rtl/dpfe.sv
@@ -45,6 +45,7 @@
   logic beat_eof;
   logic [COL_W-1:0] beat_col;
   logic [ROW_W-1:0] beat_row;
+  (* keep *) logic beat_swap;  // kept by name: the change on the routed database finds the select by it
 
   cfg_t cfg_beat;
   cfg_t cfg_active;
@@ -153,6 +154,7 @@
     .beat_eof         (beat_eof),
     .beat_col         (beat_col),
     .beat_row         (beat_row),
+    .beat_swap        (beat_swap),
     .cfg_beat         (cfg_beat),
     .cfg_active       (cfg_active),
     .cfg_pending      (cfg_pending),
@@ -190,6 +192,7 @@
     .beat_eof      (beat_eof),
     .beat_col      (beat_col),
     .beat_row      (beat_row),
+    .beat_swap     (beat_swap),
     .cfg_beat      (cfg_beat),
     .cfg_active    (cfg_active),
     .cfg_pending   (cfg_pending),
diff -ru a/rtl/dpfe_gain.sv b/rtl/dpfe_gain.sv
--- a/rtl/dpfe_gain.sv
+++ b/rtl/dpfe_gain.sv
@@ -15,6 +15,7 @@
   input  logic                  beat_eof,
   input  logic [COL_W-1:0]      beat_col,
   input  logic [ROW_W-1:0]      beat_row,
+  input  logic                  beat_swap,
 
   input  cfg_t                  cfg_beat,
   input  cfg_t                  cfg_active,
@@ -296,7 +297,8 @@
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       logic [9:0] raw;
-      raw = beat_data[10*lane +: 10];
+      // with the exchange, each side takes the other side's value of its photosite
+      raw = beat_swap ? beat_data[10*(lane ^ 1) +: 10] : beat_data[10*lane +: 10];
       for (int choice = 0; choice < 4; choice++) begin
         logic [9:0] black;
         black = black_level[2 * choice + lane / 2];
diff -ru a/rtl/dpfe_packet.sv b/rtl/dpfe_packet.sv
--- a/rtl/dpfe_packet.sv
+++ b/rtl/dpfe_packet.sv
@@ -21,6 +21,7 @@
   output logic              beat_eof,
   output logic [COL_W-1:0]  beat_col,
   output logic [ROW_W-1:0]  beat_row,
+  output logic              beat_swap,
 
   output cfg_t              cfg_beat,
   output cfg_t              cfg_active,
@@ -129,6 +130,8 @@
 
   cfg_t              pending;
   cfg_t              active;
+  logic              pending_swap;
+  logic              active_swap;
   logic [9:0]        status;
   logic [15:0]       drop_count;
   logic [31:0]       frame_count;
@@ -230,6 +233,12 @@
   assign beat_col = col;
   assign beat_row = row;
 
+  // Left and right exchange for the beat. Only the accepted sen_sof beat, taken in
+  // vertical blanking, and the line beats of the active frame reach the datapath, so
+  // selecting the pending copy throughout vertical blanking gives the accepted beat the
+  // copy that the active set takes at that beat, and every later beat the active copy.
+  assign beat_swap = (state == VBLANK) ? pending_swap : active_swap;
+
   assign frame_start = accept;
   assign frame_end = good & expect_eof;
   assign frame_abort = abort;
@@ -427,6 +436,23 @@
     end
   end
 
+  // left and right exchange, pending and active copies of CONTROL[26]
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pending_swap <= 1'b0;
+    end else if (write_beat & (reg_addr == ADDR_CONTROL)) begin
+      pending_swap <= reg_data[26];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      active_swap <= 1'b0;
+    end else if (accept) begin
+      active_swap <= pending_swap;
+    end
+  end
+
   // active register set
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -515,6 +541,7 @@
         read_value[19:16] = pending.phase_shift;
         read_value[24] = pending.window_en;
         read_value[25] = pending.zone_en;
+        read_value[26] = pending_swap;
       end
       ADDR_STEP_X: begin
         read_value[17:0] = pending.step_x;
