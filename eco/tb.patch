diff -ruN a/tb/dpfe_tb.sv b/tb/dpfe_tb.sv
--- a/tb/dpfe_tb.sv
+++ b/tb/dpfe_tb.sv
@@ -30,6 +30,9 @@
   // STATUS bits that depend on the record FIFO and the clock crossing: RB_DROP, WINDOW_DROP, AF_RESET_DROP, FEND_DROP
   localparam logic [31:0] CrossingStatusBits = 32'h0000_03C0;
   localparam int FendDropBit = 9;
+  localparam int ZoneOverrunBit = 5;
+  localparam int ReadbackDropBit = 6;
+  localparam int LateDropCycles = 10;
 
   // Event and observation states in the drop checks
   localparam int Absent = 0;
@@ -63,6 +66,8 @@
   logic        img_eol;
   logic        af_rec_valid;
   logic        af_rec_ready = 1'b0;
+  logic        ready_level = 1'b0;
+  bit          ready_on_af = 1'b0;
   logic [31:0] af_rec_data;
   logic [15:0] scan_out;
 
@@ -110,6 +115,10 @@
   longint      readback_value [$];
   longint      request_cycles [$];
   logic [3:0]  request_addresses [$];
+  bit          request_ready [$];
+  longint      request_ready_since [$];
+  longint      request_fall [$];
+  longint      readback_drop_clears [$];
   longint      clear_cycles [$];
   longint      status_clear_cycles [$];
   int          drop_clear_lower [$];
@@ -119,12 +128,22 @@
   int          group_count = 0;
   int          received_records = 0;
 
-  // Run settings
+  // Run settings. A run holds one case, or more with +then=NAME,NAME, each from its own reset.
   string       test_name;
   string       case_folder;
+  string       later_cases [$];
+  bit          next_case_due = 0;
+  int          cases_passed = 0;
+  bit          latency_measured = 0;
+  real         throughput = -1.0;
   real         period_ns = 0;
   bit          drops_allowed = 0;
   bit [4:0]    missing_allowed = '0;
+  bit          overrun_judged = 0;
+  bit          gap_readback = 0;
+  real         af_half_ns = AfHalfPeriodNs;
+  longint      overrun_clear_cycles [$];
+  bit          zone_arrived [$];
   bit          midrun_pixel_reset = 0;
   bit          midrun_af_reset = 0;
   bit          readbacks_mapped = 0;
@@ -264,6 +283,12 @@
   always @(posedge af_clk)
     af_edge_time = $realtime;
 
+  // With +ready_af_NAME, case NAME changes af_rec_ready on the af_clk edge after the cycle that the
+  // stimulus names, so that the pixel side sees each change as late as it can
+  always @(posedge af_clk)
+    if (ready_on_af)
+      af_rec_ready <= ready_level;
+
   always @(img_valid)
     if (loaded && $realtime != pix_edge_time)
       fail($sformatf("img_valid changed at %0.3f ns, away from a pix_clk edge", $realtime));
@@ -276,9 +301,9 @@
     #(AfOffsetNs);
     forever begin
       af_clk = 1'b1;
-      #(AfHalfPeriodNs);
+      #(af_half_ns);
       af_clk = 1'b0;
-      #(AfHalfPeriodNs);
+      #(af_half_ns);
     end
   end
 
@@ -331,6 +356,10 @@
     bit          beat_seen;
     bit          line_beat;
     int          grid_left;
+    bit          ready;
+    longint      ready_since;
+    longint      falls [$];
+    int          next_fall;
 
     at = 0;
     reset_held = 1'b1;
@@ -341,6 +370,8 @@
     sync = 1'b1;
     beat_seen = 1'b0;
     grid_left = 0;
+    ready = 1'b0;
+    ready_since = 0;
     for (int i = 0; i < stimulus_count && !finished; i++) begin
       command = stimulus[i];
       case (command[63:60])
@@ -372,11 +403,19 @@
                     clear_cycles.push_back(at);
                   if (command[35:32] == StatusAddress && command[FendDropBit])
                     status_clear_cycles.push_back(at);
+                  if (command[35:32] == StatusAddress && command[ZoneOverrunBit])
+                    overrun_clear_cycles.push_back(at);
+                  if (command[35:32] == StatusAddress && command[ReadbackDropBit])
+                    readback_drop_clears.push_back(at);
                 end
                 4'h2: grid_left = 4;
                 4'h3: begin
                   request_cycles.push_back(at);
                   request_addresses.push_back(command[35:32]);
+                  // With +ready_af_NAME the port follows a rise at the next af_clk edge, so a
+                  // request in the first 3 cycles after it counts as made with af_rec_ready low
+                  request_ready.push_back(ready && !(ready_on_af && at < ready_since + 3));
+                  request_ready_since.push_back(ready_since);
                 end
                 default: ;
               endcase
@@ -403,10 +442,24 @@
           if (!command[0] && beat_seen)
             midrun_af_reset = 1'b1;
         end
-        4'h5: ;
+        4'h5: begin
+          if (command[0] != ready)
+            ready_since = at;
+          if (!command[0] && ready)
+            falls.push_back(at);
+          ready = command[0];
+        end
         default: fail($sformatf("stim.hex line %0d: unknown command %016h", i + 1, command));
       endcase
     end
+
+    // The first fall of af_rec_ready after each request, or -1
+    next_fall = 0;
+    for (int r = 0; r < request_cycles.size(); r++) begin
+      while (next_fall < falls.size() && falls[next_fall] <= request_cycles[r])
+        next_fall++;
+      request_fall.push_back((next_fall < falls.size()) ? falls[next_fall] : -1);
+    end
   endtask
 
   // Place a DROP_COUNT or STATUS clear between the lines of the readbacks requested around it
@@ -526,27 +579,38 @@
     end
     foreach (readback_records[i])
       readback_value.push_back(-1);
+    foreach (zone_records[i])
+      zone_arrived.push_back(1'b0);
     if (restarts > 0)
       $display("dpfe_tb: %0d expected frame(s) end without a frame-end record", restarts);
   endtask
 
-  initial begin
-    if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 0.909;
-    if (period_ns < 0.1 || period_ns > 100.0)
-      fail($sformatf("+period_ns=%0f is out of range", period_ns));
-    if (!$value$plusargs("test=%s", test_name)) begin
-      fail("no +test=NAME given");
-    end
-    if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "tests/cases";
+  // Which record types a case may lose, its af_clk period and its vectors
+  task automatic load_case();
+    real af_period;
 
-    // Runs that allow missing records, and of which types
+    missing_allowed = '0;
     if (test_name == "pix_reset" || test_name == "af_reset" || test_name == "readback_queue" || $test$plusargs("drops"))
       missing_allowed = 5'b11110;
     if (test_name == "ready_gap")
       missing_allowed = 5'b10010;
+    if (test_name == "swap_af_reset")
+      missing_allowed = 5'b00010;
+    overrun_judged = 1'b0;
+    gap_readback = 1'b0;
+    read_missing_types();
     drops_allowed = missing_allowed != '0;
+    ready_on_af = $test$plusargs({"ready_af_", test_name});
+    if (ready_on_af)
+      $display("dpfe_tb: case %s changes af_rec_ready on af_clk edges (+ready_af_%s)", test_name, test_name);
+
+    // Set the case's af_clk period, which the clock takes from its next edge
+    af_half_ns = AfHalfPeriodNs;
+    if ($value$plusargs({"af_period_ns_", test_name, "=%f"}, af_period)) begin
+      if (af_period < 1.0 || af_period > 100.0)
+        fail($sformatf("+af_period_ns_%s=%0f is out of range", test_name, af_period));
+      af_half_ns = af_period / 2.0;
+    end
 
     read_vectors("stim.hex", stimulus_count, StimulusDepth, 0);
     read_vectors("img.hex", image_count, ImageDepth, 1);
@@ -556,12 +620,14 @@
       parse_records();
       place_clears();
     end
+    if (!finished && gap_readback && !readbacks_mapped)
+      fail("the readback requests of stim.hex do not match the readback records of rec.hex, so gap-readback cannot be judged");
     for (int i = 1; i < image_count; i++)
       if (image_expected[i][63:32] <= image_expected[i - 1][63:32])
         fail($sformatf("img.hex line %0d: line beat cycle does not increase", i + 1));
 
     if (!finished) begin
-      $display("dpfe_tb: test %s, pix_clk %0.3f ns, af_clk %0.3f ns", test_name, period_ns, 2.0 * AfHalfPeriodNs);
+      $display("dpfe_tb: test %s, pix_clk %0.3f ns, af_clk %0.3f ns", test_name, period_ns, 2.0 * af_half_ns);
       $display("dpfe_tb: %0d commands, %0d line beats, %0d image beats, records %0d window %0d zone %0d readback %0d frame-end",
                stimulus_count, line_beat_count, image_count, expected_size(Window),
                expected_size(Zone), expected_size(Readback), expected_size(FrameEnd));
@@ -569,6 +635,155 @@
                missing_allowed[4:0], midrun_pixel_reset, midrun_af_reset);
       loaded = 1'b1;
     end
+  endtask
+
+  // Record types that +missing_NAME=TYPE,TYPE allows case NAME to lose. The type overrun allows
+  // zone records to be missing where a STATUS readback shows ZONE_OVERRUN, and only there. The type
+  // gap-readback allows a readback record to be missing only where af_rec_ready was low at its request.
+  task automatic read_missing_types();
+    string types;
+    string name;
+    int    start;
+
+    if (!$value$plusargs({"missing_", test_name, "=%s"}, types))
+      return;
+    start = 0;
+    for (int i = 0; i <= types.len(); i++)
+      if (i == types.len() || types[i] == ",") begin
+        name = types.substr(start, i - 1);
+        start = i + 1;
+        case (name)
+          "window":    missing_allowed[Window] = 1'b1;
+          "zone":      missing_allowed[Zone] = 1'b1;
+          "readback":  missing_allowed[Readback] = 1'b1;
+          "frame-end": missing_allowed[FrameEnd] = 1'b1;
+          "overrun": begin
+            missing_allowed[Zone] = 1'b1;
+            overrun_judged = 1'b1;
+          end
+          "gap-readback": begin
+            missing_allowed[Readback] = 1'b1;
+            gap_readback = 1'b1;
+          end
+          default: fail($sformatf("+missing_%s=%s names an unknown record type %s", test_name, types, name));
+        endcase
+      end
+    $display("dpfe_tb: case %s allows missing records by +missing_%s=%s", test_name, test_name, types);
+  endtask
+
+  // Return every per-case variable to its starting value
+  task automatic clear_case();
+    window_records.delete();
+    zone_records.delete();
+    readback_records.delete();
+    frame_end_records.delete();
+    window_position.delete();
+    frame_end_position.delete();
+    frame_end_dropped.delete();
+    frame_end_drop_bit.delete();
+    readback_value.delete();
+    request_cycles.delete();
+    request_addresses.delete();
+    request_ready.delete();
+    request_ready_since.delete();
+    request_fall.delete();
+    readback_drop_clears.delete();
+    clear_cycles.delete();
+    status_clear_cycles.delete();
+    drop_clear_lower.delete();
+    drop_clear_upper.delete();
+    status_clear_lower.delete();
+    status_clear_upper.delete();
+    overrun_clear_cycles.delete();
+    zone_arrived.delete();
+    group_count = 0;
+    received_records = 0;
+    midrun_pixel_reset = 1'b0;
+    midrun_af_reset = 1'b0;
+    readbacks_mapped = 1'b0;
+    line_beat_count = 0;
+
+    cycle = -2;
+    command_index = 0;
+    idle_left = 0;
+    stimulus_done = 1'b0;
+    stimulus_end_cycle = 0;
+    pixel_sync_first = 1'b0;
+    pixel_sync_second = 1'b0;
+    pixel_in_reset = 1'b0;
+    pixel_judged = 1'b0;
+    image_next = 0;
+    image_frames = 0;
+    frame_beats = 0;
+    settling = 1'b0;
+    settle_until = 0;
+
+    af_sync_first = 1'b0;
+    af_sync_second = 1'b0;
+    af_in_reset = 1'b0;
+    af_judged = 1'b0;
+    pixel_af_sync_first = 1'b0;
+    pixel_af_sync_second = 1'b0;
+    pixel_seen_in_reset = 1'b0;
+    headers_in_pixel_reset = 0;
+    hold_pending = 1'b0;
+    held_data = '0;
+    record_open = 1'b0;
+    record_words_left = 0;
+    record_words_taken = 0;
+    record_received = '{default: 0};
+    next_expected = '{default: 0};
+    received_count = '{default: 0};
+    missing_count = '{default: 0};
+    cut_records = 0;
+    last_record_activity = 0;
+    reported_drops = 0;
+    drop_counts_checked = 0;
+    drop_counts_unchecked = 0;
+    drop_bits_checked = 0;
+    drop_bits_unchecked = 0;
+  endtask
+
+  initial begin
+    string later;
+    int    start;
+
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.909;
+    if (period_ns < 0.1 || period_ns > 100.0)
+      fail($sformatf("+period_ns=%0f is out of range", period_ns));
+    if (!$value$plusargs("test=%s", test_name)) begin
+      fail("no +test=NAME given");
+    end
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "build/eco/src/tests/cases";
+
+    // Split the later cases at commas
+    if ($value$plusargs("then=%s", later)) begin
+      start = 0;
+      for (int i = 0; i <= later.len(); i++)
+        if (i == later.len() || later[i] == ",") begin
+          if (i == start)
+            fail($sformatf("+then=%s has an empty case name", later));
+          later_cases.push_back(later.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
+
+    load_case();
+  end
+
+  // Start each later case of the run between two pix_clk edges, once the case before it has passed
+  initial begin
+    forever begin
+      wait (next_case_due);
+      @(negedge pix_clk);
+      next_case_due = 1'b0;
+      clear_case();
+      test_name = later_cases.pop_front();
+      $display("dpfe_tb: next case %s", test_name);
+      load_case();
+    end
   end
 
   // Image port check
@@ -689,7 +904,11 @@
               af_rst_n <= command[0];
               $display("dpfe_tb: cycle %0d: af_rst_n %0d", cycle + 1, command[0]);
             end
-            4'h5: af_rec_ready <= command[0];
+            4'h5: begin
+              ready_level = command[0];
+              if (!ready_on_af)
+                af_rec_ready <= command[0];
+            end
             default: fail($sformatf("stim.hex line %0d: unknown command %016h", command_index, command));
           endcase
         end
@@ -710,6 +929,8 @@
       keep = 32'h0000_FFFF & ~CrossingStatusBits;
     if (masked && kind == Readback && received.header[3:0] == StatusAddress)
       keep = ~CrossingStatusBits;
+    if (masked && kind == Readback && received.header[3:0] == StatusAddress && overrun_judged)
+      keep[ZoneOverrunBit] = 1'b0;
     if (masked && kind == Readback && received.header[3:0] == DropCountAddress)
       keep = 32'hFFFF_0000;
     if ((expected.first & keep) != (received.first & keep))
@@ -717,6 +938,17 @@
     return expected.second == received.second;
   endfunction
 
+  function automatic string request_text(int index);
+    string level;
+
+    level = "low";
+    if (request_ready[index])
+      level = "high";
+    return $sformatf("readback request of cycle %0d (register %0h, af_rec_ready %s since cycle %0d, %0d cycles before it)",
+                     request_cycles[index], request_addresses[index], level, request_ready_since[index],
+                     request_cycles[index] - request_ready_since[index]);
+  endfunction
+
   task automatic note_missing(int kind, int index, string reason);
     record_t record;
 
@@ -725,9 +957,31 @@
       fail($sformatf("expected %s record %s (rec.hex line %0d) missing%s", type_name(kind), record_text(record), record.line, reason));
       return;
     end
+
+    // Under gap-readback, a request made with af_rec_ready high may lose its record only where
+    // af_rec_ready falls after it, before the later record that shows the loss
+    if (kind == Readback && readbacks_mapped && request_ready[index]) begin
+      if (gap_readback && !(request_fall[index] >= 0 && request_fall[index] < cycle)) begin
+        fail($sformatf("%s returned no record, and af_rec_ready did not fall after it, expected %s (rec.hex line %0d)%s",
+                       request_text(index), record_text(record), record.line, reason));
+        return;
+      end
+      $display("dpfe_tb: cycle %0d: %s returned no record, af_rec_ready fell in cycle %0d", cycle, request_text(index),
+               request_fall[index]);
+    end
     missing_count[kind]++;
   endtask
 
+  // A readback record that equals both a request made in a ready gap and a later one made with
+  // af_rec_ready high, with only gap requests between, is taken as the later one's, because the gap's
+  // requests may be dropped and the later one may not. The later request must come before the record.
+  function automatic int later_readback(int first, record_t received);
+    for (int i = first + 1; i < readback_records.size() && request_cycles[i] < cycle; i++)
+      if (request_ready[i])
+        return same_record(Readback, readback_records[i], received, 1'b1) ? i : first;
+    return first;
+  endfunction
+
   // Close the window or zone records of every frame up to a group
   task automatic close_records(int kind, int group, record_t later);
     while (next_expected[kind] < expected_size(kind) && expected_record(kind, next_expected[kind]).group <= group && !finished) begin
@@ -759,6 +1013,8 @@
       for (int i = start; i < count && found < 0; i++)
         if (same_record(kind, expected_record(kind, i), received, 1'b1))
           found = i;
+      if (found >= 0 && kind == Readback && gap_readback && !request_ready[found])
+        found = later_readback(found, received);
       if (found < 0) begin
         fail($sformatf("received %s record %s is not among the %0d remaining expected ones (next expected %s)",
                        type_name(kind), record_text(received), count - start,
@@ -787,7 +1043,10 @@
     // Zone records follow the frame's last window record, frame-end records its last zone record
     case (kind)
       Window: window_position[found] = received_records;
-      Zone: close_records(Window, expected.group, received);
+      Zone: begin
+        close_records(Window, expected.group, received);
+        zone_arrived[found] = 1'b1;
+      end
       FrameEnd: begin
         close_records(Window, expected.group, received);
         close_records(Zone, expected.group, received);
@@ -1019,6 +1278,140 @@
     end
   endtask
 
+  // ZONE_OVERRUN of each STATUS readback against the zone records listed between it and the STATUS
+  // readback before it, which must have a write that clears the bit between their requests
+  task automatic check_overrun_readbacks();
+    int     previous_line;
+    longint previous_request;
+    bit     cleared;
+    int     lost;
+    int     set_count;
+    int     clear_count;
+
+    if (!readbacks_mapped) begin
+      fail("the readback requests of stim.hex do not match the readback records of rec.hex, so ZONE_OVERRUN cannot be judged");
+      return;
+    end
+    previous_line = 0;
+    previous_request = -1;
+    set_count = 0;
+    clear_count = 0;
+    foreach (readback_records[r]) begin
+      if (readback_records[r].header[3:0] != StatusAddress)
+        continue;
+      if (previous_request >= 0) begin
+        cleared = 1'b0;
+        foreach (overrun_clear_cycles[c])
+          if (overrun_clear_cycles[c] > previous_request && overrun_clear_cycles[c] < request_cycles[r])
+            cleared = 1'b1;
+        if (!cleared) begin
+          fail($sformatf("no write clears ZONE_OVERRUN between the STATUS readbacks of rec.hex lines %0d and %0d",
+                         previous_line, readback_records[r].line));
+          return;
+        end
+      end
+      if (readback_value[r] < 0) begin
+        fail($sformatf("STATUS readback (rec.hex line %0d) is missing, so ZONE_OVERRUN cannot be judged", readback_records[r].line));
+        return;
+      end
+
+      lost = -1;
+      foreach (zone_records[z])
+        if (lost < 0 && zone_records[z].line > previous_line && zone_records[z].line < readback_records[r].line && !zone_arrived[z])
+          lost = z;
+      if (readback_value[r][ZoneOverrunBit] && lost < 0) begin
+        fail($sformatf("STATUS readback (rec.hex line %0d) reads %08h with ZONE_OVERRUN set, but every zone record listed since rec.hex line %0d arrived",
+                       readback_records[r].line, readback_value[r], previous_line));
+        return;
+      end
+      if (!readback_value[r][ZoneOverrunBit] && lost >= 0) begin
+        fail($sformatf("STATUS readback (rec.hex line %0d) reads %08h with ZONE_OVERRUN clear, but zone record %s (rec.hex line %0d) is missing",
+                       readback_records[r].line, readback_value[r], record_text(zone_records[lost]), zone_records[lost].line));
+        return;
+      end
+      set_count += readback_value[r][ReadbackDropBit] ? 1 : 0;
+      clear_count += readback_value[r][ReadbackDropBit] ? 0 : 1;
+      previous_line = readback_records[r].line;
+      previous_request = request_cycles[r];
+    end
+
+    // a zone record lost after the last STATUS readback cannot be judged
+    foreach (zone_records[z])
+      if (zone_records[z].line > previous_line && !zone_arrived[z]) begin
+        fail($sformatf("zone record %s (rec.hex line %0d) is missing, and no STATUS readback follows it",
+                       record_text(zone_records[z]), zone_records[z].line));
+        return;
+      end
+    $display("dpfe_tb: ZONE_OVERRUN of %0d STATUS readbacks matches the missing zone records, %0d set and %0d clear",
+             set_count + clear_count, set_count, clear_count);
+  endtask
+
+  // RB_DROP of each STATUS readback against the readback records missing between the last write
+  // that clears the bit and the STATUS request. A request made during a ready gap is dropped
+  // after it has waited, so its drop need not show in a STATUS readback requested fewer than
+  // LateDropCycles cycles after it, and may show after a clear that came in that time.
+  task automatic check_readback_drops();
+    longint cleared;
+    int     lost;
+    int     set_count;
+    int     clear_count;
+    int     unjudged;
+    longint next_status;
+    bit     shown;
+
+    if (midrun_pixel_reset || midrun_af_reset) begin
+      $display("dpfe_tb: RB_DROP not compared after a mid-run reset");
+      return;
+    end
+    set_count = 0;
+    clear_count = 0;
+    foreach (readback_records[r]) begin
+      if (readback_records[r].header[3:0] != StatusAddress || readback_value[r] < 0)
+        continue;
+      cleared = -1;
+      foreach (readback_drop_clears[c])
+        if (readback_drop_clears[c] < request_cycles[r])
+          cleared = readback_drop_clears[c];
+      lost = -1;
+      for (int i = 0; i < r && lost < 0; i++)
+        if (request_cycles[i] > cleared - LateDropCycles && readback_value[i] < 0)
+          lost = i;
+      if (readback_value[r][ReadbackDropBit] && lost < 0) begin
+        fail($sformatf("STATUS readback of cycle %0d (rec.hex line %0d) reads %08h with RB_DROP set, but every readback record requested since cycle %0d arrived",
+                       request_cycles[r], readback_records[r].line, readback_value[r], cleared + 1));
+        return;
+      end
+      lost = -1;
+      for (int i = 0; i < r && lost < 0; i++)
+        if (request_cycles[i] > cleared && request_cycles[i] <= request_cycles[r] - LateDropCycles && readback_value[i] < 0)
+          lost = i;
+      if (!readback_value[r][ReadbackDropBit] && lost >= 0) begin
+        fail($sformatf("STATUS readback of cycle %0d (rec.hex line %0d) reads %08h with RB_DROP clear, but the %s returned no record",
+                       request_cycles[r], readback_records[r].line, readback_value[r], request_text(lost)));
+        return;
+      end
+      set_count += readback_value[r][ReadbackDropBit] ? 1 : 0;
+      clear_count += readback_value[r][ReadbackDropBit] ? 0 : 1;
+    end
+
+    // Count the missing records that no later STATUS readback shows
+    unjudged = 0;
+    next_status = -1;
+    for (int i = readback_records.size() - 1; i >= 0; i--) begin
+      if (readback_value[i] < 0) begin
+        shown = next_status >= 0;
+        foreach (readback_drop_clears[c])
+          if (readback_drop_clears[c] > request_cycles[i] && readback_drop_clears[c] < next_status)
+            shown = 1'b0;
+        unjudged += shown ? 0 : 1;
+      end
+      if (readback_records[i].header[3:0] == StatusAddress && readback_value[i] >= 0)
+        next_status = request_cycles[i];
+    end
+    $display("dpfe_tb: RB_DROP of %0d STATUS readbacks matches the missing readback records, %0d set and %0d clear, %0d missing records shown by none",
+             set_count + clear_count, set_count, clear_count, unjudged);
+  endtask
+
   task automatic take_word(logic [31:0] word);
     int kind;
 
@@ -1135,15 +1528,40 @@
                drop_bits_checked, drop_bits_unchecked);
     end
 
-    if (image_next > 0)
-      $display("FIGURE latency_cycles %0d", latency);
-    if (test_name == "workload") begin
+    if (overrun_judged) begin
+      check_overrun_readbacks();
+      if (finished)
+        return;
+    end
+    if (gap_readback) begin
+      check_readback_drops();
+      if (finished)
+        return;
+    end
+
+    // Throughput of the sustained workloads, the lowest of the run
+    latency_measured = latency_measured || image_next > 0;
+    if (test_name == "workload" || test_name == "swap_workload") begin
       if (line_beat_count == 0) begin
-        fail("workload carries no line beats");
+        fail($sformatf("%s carries no line beats", test_name));
         return;
       end
-      $display("FIGURE photosites_per_cycle %0.3f", 2.0 * real'(image_next) / real'(line_beat_count));
+      $display("dpfe_tb: %s: %0.3f photosites per cycle", test_name, 2.0 * real'(image_next) / real'(line_beat_count));
+      if (throughput < 0.0 || 2.0 * real'(image_next) / real'(line_beat_count) < throughput)
+        throughput = 2.0 * real'(image_next) / real'(line_beat_count);
+    end
+    cases_passed++;
+    if (later_cases.size() > 0) begin
+      $display("dpfe_tb: case %s passed, %0d of %0d", test_name, cases_passed, cases_passed + later_cases.size());
+      loaded = 1'b0;
+      next_case_due = 1'b1;
+      return;
     end
+
+    if (latency_measured)
+      $display("FIGURE latency_cycles %0d", latency);
+    if (throughput >= 0.0)
+      $display("FIGURE photosites_per_cycle %0.3f", throughput);
     finished = 1'b1;
     $display("BENCH PASS");
     $finish;
