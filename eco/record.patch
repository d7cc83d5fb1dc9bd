--- a/rtl/dpfe.sv
+++ b/rtl/dpfe.sv
@@ -64,6 +64,8 @@
   logic rb_valid;
   logic [3:0] rb_addr;
   logic [31:0] rb_data;
+  logic rb_next;
+  logic rb_hold;
 
   logic gc_valid;
   logic [4*SAMPLE_W-1:0] gc_data;
@@ -166,6 +168,8 @@
     .rb_valid         (rb_valid),
     .rb_addr          (rb_addr),
     .rb_data          (rb_data),
+    .rb_next          (rb_next),
+    .rb_hold          (rb_hold),
     .ev_zone_overrun  (ev_zone_overrun),
     .ev_fend_drop     (ev_fend_drop),
     .ev_rb_drop       (ev_rb_drop),
@@ -300,6 +304,8 @@
     .rb_valid         (rb_valid),
     .rb_addr          (rb_addr),
     .rb_data          (rb_data),
+    .rb_next          (rb_next),
+    .rb_hold          (rb_hold),
     .ev_rb_drop       (ev_rb_drop),
     .ev_window_drop   (ev_window_drop),
     .ev_af_reset_drop (ev_af_reset_drop),
--- a/rtl/dpfe_afout.sv
+++ b/rtl/dpfe_afout.sv
@@ -21,6 +21,8 @@
   input  logic        rb_valid,
   input  logic [3:0]  rb_addr,
   input  logic [31:0] rb_data,
+  input  logic        rb_next,
+  output logic        rb_hold,
 
   output logic        ev_rb_drop,
   output logic        ev_window_drop,
@@ -35,6 +37,7 @@
   logic [63:0][31:0] fifo_words;
   logic [5:0] record_gray;
   logic [6:0] read_gray;
+  logic read_ready;
 
   // Pixel side
   dpfe_afout_write u_write (
@@ -52,13 +55,16 @@
     .rb_valid         (rb_valid),
     .rb_addr          (rb_addr),
     .rb_data          (rb_data),
+    .rb_next          (rb_next),
+    .rb_hold          (rb_hold),
     .ev_rb_drop       (ev_rb_drop),
     .ev_window_drop   (ev_window_drop),
     .ev_af_reset_drop (ev_af_reset_drop),
     .ev_drop_count    (ev_drop_count),
     .fifo_words       (fifo_words),
     .record_gray      (record_gray),
-    .read_gray        (read_gray)
+    .read_gray        (read_gray),
+    .read_ready       (read_ready)
   );
 
   // Autofocus side
@@ -69,6 +75,7 @@
     .fifo_words   (fifo_words),
     .record_gray  (record_gray),
     .read_gray    (read_gray),
+    .read_ready   (read_ready),
     .af_rec_valid (af_rec_valid),
     .af_rec_ready (af_rec_ready),
     .af_rec_data  (af_rec_data)
--- a/rtl/dpfe_afout_read.sv
+++ b/rtl/dpfe_afout_read.sv
@@ -8,6 +8,7 @@
   input  logic [63:0][31:0] fifo_words,
   input  logic [5:0]        record_gray,
   output logic [6:0]        read_gray,
+  output logic              read_ready,
 
   output logic              af_rec_valid,
   input  logic              af_rec_ready,
@@ -122,6 +123,15 @@
     end
   end
 
+  // Register af_rec_ready for the pixel side, which has its own synchronizer
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_ready <= 1'b0;
+    end else begin
+      read_ready <= af_rec_ready;
+    end
+  end
+
   // Send the staged record word by word from the port register
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/dpfe_afout_write.sv
+++ b/rtl/dpfe_afout_write.sv
@@ -18,6 +18,8 @@
   input  logic              rb_valid,
   input  logic [3:0]        rb_addr,
   input  logic [31:0]       rb_data,
+  input  logic              rb_next,
+  output logic              rb_hold,
 
   output logic              ev_rb_drop,
   output logic              ev_window_drop,
@@ -26,7 +28,8 @@
 
   output logic [63:0][31:0] fifo_words,
   output logic [5:0]        record_gray,
-  input  logic [6:0]        read_gray
+  input  logic [6:0]        read_gray,
+  input  logic              read_ready
 );
 
   logic flush;
@@ -49,6 +52,15 @@
   logic fits_long;
   logic fits_short;
   logic zone_room;
+  logic ready_seen;
+  logic readback_room;
+  logic [1:0][2:0] rb_age;
+  logic [1:0] rb_high;
+  logic [1:0] rb_gap;
+  logic [1:0] rb_stale;
+  logic held_high;
+  logic drop_tail;
+  logic drop_head;
 
   logic grant_window;
   logic grant_readback;
@@ -124,6 +136,8 @@
       rb_count <= rb_count + 2'd1;
     end else if (take_readback && !rb_push) begin
       rb_count <= rb_count - 2'd1;
+    end else if (drop_tail || drop_head) begin
+      rb_count <= rb_count - 2'd1;
     end
   end
 
@@ -168,12 +182,82 @@
   assign fits_short = drop_mode | (used <= 7'd62);
   assign zone_room = drop_mode | (used <= 7'd56);
 
+  // Bring af_rec_ready across
+  dpfe_sync #(
+    .WIDTH (1)
+  ) u_ready_sync (
+    .clk      (clk),
+    .rst      (flush),
+    .data_in  (read_ready),
+    .data_out (ready_seen)
+  );
+
+  // Age each waiting request, and note whether af_rec_ready was seen high in its first 7 cycles.
+  // ready_seen follows af_rec_ready by at most one af_clk and three pix_clk cycles, so a request
+  // made while af_rec_ready is high always sees it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rb_age <= '0;
+      rb_high <= '0;
+    end else begin
+      if (rb_push && !rb_slot) begin
+        rb_age[0] <= 3'd0;
+        rb_high[0] <= ready_seen | held_high;
+      end else if (take_readback) begin
+        rb_age[0] <= rb_age[1] + {2'd0, rb_age[1] != 3'd6};
+        rb_high[0] <= rb_high[1] | (ready_seen & (rb_age[1] != 3'd6));
+      end else begin
+        rb_age[0] <= rb_age[0] + {2'd0, rb_age[0] != 3'd6};
+        rb_high[0] <= rb_high[0] | (ready_seen & (rb_age[0] != 3'd6));
+      end
+      if (rb_push && rb_slot) begin
+        rb_age[1] <= 3'd0;
+        rb_high[1] <= ready_seen | held_high;
+      end else begin
+        rb_age[1] <= rb_age[1] + {2'd0, rb_age[1] != 3'd6};
+        rb_high[1] <= rb_high[1] | (ready_seen & (rb_age[1] != 3'd6));
+      end
+    end
+  end
+
+  assign rb_gap[0] = (rb_age[0] == 3'd6) & ~rb_high[0];
+  assign rb_gap[1] = (rb_age[1] == 3'd6) & ~rb_high[1];
+
+  // Drop a request made while af_rec_ready was low once it is known as such, 7 cycles after it
+  // came, so that a request made after the rise finds room. Drop one that saw af_rec_ready high in
+  // those cycles if the pixel side sees it low after them while the FIFO is too full for its
+  // record, so that it does not wait through a ready gap. The tail goes first. The head goes only
+  // when nothing else moves the queue in that cycle.
+  assign rb_stale[0] = (rb_age[0] == 3'd6) & rb_high[0] & ~ready_seen & ~fits_short;
+  assign rb_stale[1] = (rb_age[1] == 3'd6) & rb_high[1] & ~ready_seen & ~fits_short;
+  assign drop_tail = (rb_count == 2'd2) & (rb_gap[1] | rb_stale[1]) & ~take_readback;
+  assign drop_head = (rb_count == 2'd1) & (rb_gap[0] | rb_stale[0]) & ~take_readback & ~rb_valid & ~grant_readback_next;
+
+  // A request that finds two waiting is held ahead of the queue until a place frees, and dropped
+  // only when the next request comes first. It enters the queue as having seen af_rec_ready high if
+  // the pixel side saw it high while the request was held.
+  assign rb_hold = rb_valid & ~rb_push & ~rb_next;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_high <= 1'b0;
+    end else begin
+      held_high <= rb_hold & (ready_seen | held_high);
+    end
+  end
+
+  // Let a readback record in while af_rec_ready is seen high, when its request has seen it high,
+  // or while the FIFO holds at most two words. A request made while af_rec_ready is high, or in the
+  // cycles before the pixel side sees it fall, thus waits only for a window record, the request
+  // ahead of it and room.
+  assign readback_room = drop_mode | ready_seen | rb_high[0] | (used <= 7'd2);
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
@@ -303,7 +387,7 @@
     end else begin
       take_drop_late <= take_drop;
       window_take_drop_late <= take_window & drop_mode;
-      ev_rb_drop <= rb_valid & ~rb_push;
+      ev_rb_drop <= (rb_valid & ~rb_push & ~rb_hold) | drop_tail | drop_head;
       ev_window_drop <= window_full;
       ev_af_reset_drop <= abort | take_drop_late;
       ev_drop_count <= drop_now;
--- a/rtl/dpfe_packet.sv
+++ b/rtl/dpfe_packet.sv
@@ -40,6 +40,8 @@
   output logic              rb_valid,
   output logic [3:0]        rb_addr,
   output logic [31:0]       rb_data,
+  output logic              rb_next,
+  input  logic              rb_hold,
 
   input  logic              ev_zone_overrun,
   input  logic              ev_fend_drop,
@@ -555,15 +557,17 @@
     endcase
   end
 
-  // readback request with its value
+  // readback request with its value, held while the record output asks for it
   always_ff @(posedge clk) begin
     if (rst) begin
       rb_valid <= 1'b0;
     end else begin
-      rb_valid <= read_beat;
+      rb_valid <= read_beat | (rb_valid & rb_hold);
     end
   end
 
+  assign rb_next = read_beat;
+
   always_ff @(posedge clk) begin
     if (read_beat) begin
       rb_addr <= reg_addr;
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
 
