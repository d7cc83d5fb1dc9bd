--- a/rtl/dpfe_afout_write.sv
+++ b/rtl/dpfe_afout_write.sv
@@ -49,6 +49,8 @@
   logic fits_long;
   logic fits_short;
   logic zone_room;
+  logic [1:0] moved_words;
+  logic readback_room;
 
   logic grant_window;
   logic grant_readback;
@@ -168,12 +170,27 @@
   assign fits_short = drop_mode | (used <= 7'd62);
   assign zone_room = drop_mode | (used <= 7'd56);
 
+  // Let a readback record in only while the FIFO holds at most two words, or once the af side has
+  // taken two words since the last readback record went in. With af_rec_ready low, at most two
+  // readback records then wait in the FIFO, and the window records of the gap keep their room.
+  always_ff @(posedge clk) begin
+    if (flush) begin
+      moved_words <= 2'd0;
+    end else if (grant_readback_next) begin
+      moved_words <= 2'd0;
+    end else if ((read_decoded != read_ptr) && (moved_words != 2'd2)) begin
+      moved_words <= moved_words + 2'd1;
+    end
+  end
+
+  assign readback_room = drop_mode | (moved_words == 2'd2) | (used <= 7'd2);
+
   // Arbitrate one cycle ahead of the take, while the writer is on its last two words
   assign decide = ~granted & (write_left != 2'd3);
   assign window_full = decide & win_held & ~fits_long;
 
   assign grant_window_next = decide & win_held & fits_long;
-  assign grant_readback_next = decide & ~win_held & (rb_count != 2'd0) & fits_short;
+  assign grant_readback_next = decide & ~win_held & (rb_count != 2'd0) & fits_short & readback_room;
   assign grant_fend_next = decide & ~win_held & (rb_count == 2'd0) & fend_valid & fits_short;
   assign grant_zone_next = decide & ~win_held & (rb_count == 2'd0) & ~fend_valid & zone_valid
                            & zone_room;
--- a/rtl/dpfe_stats.sv
+++ b/rtl/dpfe_stats.sv
@@ -140,6 +140,7 @@
   logic               drain_begin;
   logic               drain_next;
   logic               overrun;
+  logic               drain_last;
   logic               fend_from_start;
   logic               fend_taken;
   logic               frame_over;
@@ -462,8 +463,11 @@
     end
   end
 
+  // The take of the last zone record ends the drain, also in the cycle of a frame start
+  assign drain_last = zone_valid & zone_ready & (drain_zone == LAST_ZONE);
+
   // frame start cuts short the work left from the previous frame
-  assign overrun = frame_start & (((record_state == FLUSH) & frame_zone_en) | (record_state == DRAIN) | ((record_state == FEND) & waiting & !waiting_aborted & waiting_zone_en & !waiting_stale));
+  assign overrun = frame_start & (((record_state == FLUSH) & frame_zone_en) | ((record_state == DRAIN) & !drain_last) | ((record_state == FEND) & waiting & !waiting_aborted & waiting_zone_en & !waiting_stale));
   assign fend_from_start = frame_start & ((record_state == FLUSH) | (record_state == DRAIN) | (record_state == ABORT_WAIT));
   assign fend_taken = (record_state == FEND) & fend_ready;
 
