// DPFE top-level testbench
`timescale 1ns/1ps

module dpfe_tb;

  // File sizes and run limits
  localparam int StimulusDepth = 1 << 21;
  localparam int ImageDepth = 1 << 20;
  localparam int RecordDepth = 1 << 18;
  localparam logic [63:0] EndMarker = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam longint LatencyLimit = 7;
  localparam longint WatchdogCycles = 60_000;
  localparam longint QuietCycles = 6_000;
  localparam longint TailCycles = 2_000;

  // The autofocus clock starts at an odd offset so that its edges drift against pix_clk.
  localparam real AfHalfPeriodNs = 1.25;
  localparam real AfOffsetNs = 0.377;

  // Record types
  localparam int Window = 1;
  localparam int Zone = 2;
  localparam int Readback = 3;
  localparam int FrameEnd = 4;

  // Register addresses read back with drop-dependent values
  localparam logic [3:0] StatusAddress = 4'h1;
  localparam logic [3:0] DropCountAddress = 4'hE;

  // STATUS bits that depend on the record FIFO and the clock crossing: RB_DROP, WINDOW_DROP, AF_RESET_DROP, FEND_DROP
  localparam logic [31:0] CrossingStatusBits = 32'h0000_03C0;
  localparam int FendDropBit = 9;

  // Event and observation states in the drop checks
  localparam int Absent = 0;
  localparam int Present = 1;
  localparam int Unknown = -1;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] first;
    logic [31:0] second;
    int          group;
    int          line;
  } record_t;

  // Ports
  logic        pix_clk = 1'b0;
  logic        af_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        af_rst_n = 1'b0;
  logic        sen_valid = 1'b0;
  logic [39:0] sen_data = '0;
  logic        sen_sof = 1'b0;
  logic        sen_eof = 1'b0;
  logic        sen_sol = 1'b0;
  logic        sen_eol = 1'b0;
  logic        img_valid;
  logic [23:0] img_data;
  logic        img_sof;
  logic        img_eof;
  logic        img_sol;
  logic        img_eol;
  logic        af_rec_valid;
  logic        af_rec_ready = 1'b0;
  logic [31:0] af_rec_data;
  logic [15:0] scan_out;

  dpfe dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .af_clk       (af_clk),
    .af_rst_n     (af_rst_n),
    .sen_valid    (sen_valid),
    .sen_data     (sen_data),
    .sen_sof      (sen_sof),
    .sen_eof      (sen_eof),
    .sen_sol      (sen_sol),
    .sen_eol      (sen_eol),
    .img_valid    (img_valid),
    .img_data     (img_data),
    .img_sof      (img_sof),
    .img_eof      (img_eof),
    .img_sol      (img_sol),
    .img_eol      (img_eol),
    .af_rec_valid (af_rec_valid),
    .af_rec_ready (af_rec_ready),
    .af_rec_data  (af_rec_data),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Vectors
  logic [63:0] stimulus [StimulusDepth];
  logic [63:0] image_expected [ImageDepth];
  logic [63:0] record_words [RecordDepth];
  int          stimulus_count = 0;
  int          image_count = 0;
  int          record_word_count = 0;
  record_t     window_records [$];
  record_t     zone_records [$];
  record_t     readback_records [$];
  record_t     frame_end_records [$];
  int          window_position [$];
  int          frame_end_position [$];
  int          frame_end_dropped [$];
  bit          frame_end_drop_bit [$];
  longint      readback_value [$];
  longint      request_cycles [$];
  logic [3:0]  request_addresses [$];
  longint      clear_cycles [$];
  longint      status_clear_cycles [$];
  int          drop_clear_lower [$];
  int          drop_clear_upper [$];
  int          status_clear_lower [$];
  int          status_clear_upper [$];
  int          group_count = 0;
  int          received_records = 0;

  // Run settings
  string       test_name;
  string       case_folder;
  real         period_ns = 0;
  bit          drops_allowed = 0;
  bit [4:0]    missing_allowed = '0;
  bit          midrun_pixel_reset = 0;
  bit          midrun_af_reset = 0;
  bit          readbacks_mapped = 0;
  longint      line_beat_count = 0;
  bit          loaded = 1'b0;
  bit          finished = 1'b0;

  // Pixel-side state
  longint      cycle = -2;
  int          command_index = 0;
  longint      idle_left = 0;
  bit          stimulus_done = 0;
  longint      stimulus_end_cycle = 0;
  bit          pixel_sync_first = 0;
  bit          pixel_sync_second = 0;
  bit          pixel_in_reset = 0;
  bit          pixel_judged = 0;
  int          image_next = 0;
  longint      latency = 0;
  int          image_frames = 0;
  int          frame_beats = 0;
  bit          settling = 0;
  longint      settle_until = 0;

  // Autofocus-side state
  bit          af_sync_first = 0;
  bit          af_sync_second = 0;
  bit          af_in_reset = 0;
  bit          af_judged = 0;
  bit          pixel_af_sync_first = 0;
  bit          pixel_af_sync_second = 0;
  bit          pixel_seen_in_reset = 0;
  int          headers_in_pixel_reset = 0;
  bit          hold_pending = 0;
  logic [31:0] held_data = 0;
  bit          record_open = 0;
  int          record_words_left = 0;
  int          record_words_taken = 0;
  logic [31:0] record_received [3] = '{default: 0};
  int          next_expected [5] = '{default: 0};
  int          received_count [5] = '{default: 0};
  int          missing_count [5] = '{default: 0};
  int          cut_records = 0;
  longint      last_record_activity = 0;
  int          reported_drops = 0;
  int          drop_counts_checked = 0;
  int          drop_counts_unchecked = 0;
  int          drop_bits_checked = 0;
  int          drop_bits_unchecked = 0;

  function automatic string type_name(int kind);
    case (kind)
      Window:   return "window";
      Zone:     return "zone";
      Readback: return "readback";
      FrameEnd: return "frame-end";
      default:  return "unknown";
    endcase
  endfunction

  function automatic int payload_length(int kind);
    case (kind)
      Window, Zone:       return 2;
      Readback, FrameEnd: return 1;
      default:            return -1;
    endcase
  endfunction

  // Expected records by type. Verilator mixes up unpacked arrays of queues of structures, so each type has its own queue.
  function automatic int expected_size(int kind);
    case (kind)
      Window:   return window_records.size();
      Zone:     return zone_records.size();
      Readback: return readback_records.size();
      default:  return frame_end_records.size();
    endcase
  endfunction

  function automatic record_t expected_record(int kind, int index);
    case (kind)
      Window:   return window_records[index];
      Zone:     return zone_records[index];
      Readback: return readback_records[index];
      default:  return frame_end_records[index];
    endcase
  endfunction

  task automatic add_expected(int kind, record_t record);
    case (kind)
      Window:   window_records.push_back(record);
      Zone:     zone_records.push_back(record);
      Readback: readback_records.push_back(record);
      default:  frame_end_records.push_back(record);
    endcase
  endtask

  function automatic string record_text(record_t record);
    if (payload_length(int'(record.header[31:28])) == 2)
      return $sformatf("%08h %08h %08h", record.header, record.first, record.second);
    return $sformatf("%08h %08h", record.header, record.first);
  endfunction

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      if (cycle < 0)
        $display("BENCH FAIL before the first cycle: %s", message);
      else
        $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
      $finish;
    end
  endtask

  // Clocks
  initial begin
    longint period_ps;
    longint high_ps;

    #1;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      pix_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      pix_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  // Valid outputs move only on their own clock edge
  realtime pix_edge_time = 0;
  realtime af_edge_time = 0;

  always @(posedge pix_clk)
    pix_edge_time = $realtime;

  always @(posedge af_clk)
    af_edge_time = $realtime;

  always @(img_valid)
    if (loaded && $realtime != pix_edge_time)
      fail($sformatf("img_valid changed at %0.3f ns, away from a pix_clk edge", $realtime));

  always @(af_rec_valid)
    if (loaded && $realtime != af_edge_time)
      fail($sformatf("af_rec_valid changed at %0.3f ns, away from an af_clk edge", $realtime));

  initial begin
    #(AfOffsetNs);
    forever begin
      af_clk = 1'b1;
      #(AfHalfPeriodNs);
      af_clk = 1'b0;
      #(AfHalfPeriodNs);
    end
  end

  // Vector loading
  task automatic read_vectors(string name, output int count, input int depth, input int which);
    string path;

    path = {case_folder, "/", test_name, "/", name};
    count = -1;
    case (which)
      0: begin
        for (int i = 0; i < depth; i++)
          stimulus[i] = '0;
        $readmemh(path, stimulus);
        for (int i = 0; i < depth && count < 0; i++)
          if (stimulus[i] === EndMarker)
            count = i;
      end
      1: begin
        for (int i = 0; i < depth; i++)
          image_expected[i] = '0;
        $readmemh(path, image_expected);
        for (int i = 0; i < depth && count < 0; i++)
          if (image_expected[i] === EndMarker)
            count = i;
      end
      default: begin
        for (int i = 0; i < depth; i++)
          record_words[i] = '0;
        $readmemh(path, record_words);
        for (int i = 0; i < depth && count < 0; i++)
          if (record_words[i] === EndMarker)
            count = i;
      end
    endcase
    if (count < 0)
      fail($sformatf("%s is missing or has no end marker within %0d lines", path, depth));
  endtask

  // Decode the stimulus for line beats, resets, readback requests, DROP_COUNT writes and FEND_DROP clears
  task automatic scan_stimulus();
    logic [63:0] command;
    longint      at;
    bit          reset_held;
    longint      ignored_from;
    longint      taken_from;
    bit          stream_line;
    bit          packet_line;
    bit          sync;
    bit          beat_seen;
    bit          line_beat;
    int          grid_left;

    at = 0;
    reset_held = 1'b1;
    ignored_from = -2;
    taken_from = 0;
    stream_line = 1'b0;
    packet_line = 1'b0;
    sync = 1'b1;
    beat_seen = 1'b0;
    grid_left = 0;
    for (int i = 0; i < stimulus_count && !finished; i++) begin
      command = stimulus[i];
      case (command[63:60])
        4'h1: begin
          line_beat = command[40] || stream_line;
          if (line_beat) begin
            line_beat_count++;
            stream_line = !command[41];
          end
          beat_seen = 1'b1;

          // Beats from two cycles after the reset level falls to two cycles after it rises are not taken
          if (!(reset_held && at >= ignored_from) && at >= taken_from) begin
            if (sync) begin
              if (command[41])
                sync = 1'b0;
            end
            else if (command[40] || packet_line) begin
              packet_line = !command[41];
              grid_left = 0;
            end
            else if (grid_left > 0) begin
              grid_left--;
            end
            else begin
              case (command[39:36])
                4'h1: begin
                  if (command[35:32] == DropCountAddress)
                    clear_cycles.push_back(at);
                  if (command[35:32] == StatusAddress && command[FendDropBit])
                    status_clear_cycles.push_back(at);
                end
                4'h2: grid_left = 4;
                4'h3: begin
                  request_cycles.push_back(at);
                  request_addresses.push_back(command[35:32]);
                end
                default: ;
              endcase
            end
          end
          at++;
        end
        4'h2: at += longint'(command[31:0]);
        4'h3: begin
          if (!command[0] && !reset_held) begin
            midrun_pixel_reset = midrun_pixel_reset || beat_seen;
            reset_held = 1'b1;
            ignored_from = at + 2;
          end
          else if (command[0] && reset_held) begin
            reset_held = 1'b0;
            taken_from = at + 2;
            sync = 1'b1;
            packet_line = 1'b0;
            grid_left = 0;
          end
        end
        4'h4: begin
          if (!command[0] && beat_seen)
            midrun_af_reset = 1'b1;
        end
        4'h5: ;
        default: fail($sformatf("stim.hex line %0d: unknown command %016h", i + 1, command));
      endcase
    end
  endtask

  // Place a DROP_COUNT or STATUS clear between the lines of the readbacks requested around it
  task automatic place_clear(longint at, output int lower, output int upper);
    int requests_before;

    requests_before = 0;
    while (requests_before < request_cycles.size() && request_cycles[requests_before] < at)
      requests_before++;
    lower = (requests_before > 0) ? readback_records[requests_before - 1].line : 0;
    upper = (requests_before < readback_records.size()) ? readback_records[requests_before].line : record_word_count + 1;
  endtask

  task automatic place_clears();
    int lower;
    int upper;

    readbacks_mapped = request_cycles.size() == readback_records.size();
    for (int k = 0; k < readback_records.size() && readbacks_mapped; k++)
      if (readback_records[k].header[3:0] != request_addresses[k])
        readbacks_mapped = 1'b0;
    if (!readbacks_mapped) begin
      $display("dpfe_tb: %0d readback requests decoded from stim.hex, %0d readback records in rec.hex, so DROP_COUNT and FEND_DROP readbacks are not compared with the drops",
               request_cycles.size(), readback_records.size());
      return;
    end
    foreach (clear_cycles[c]) begin
      place_clear(clear_cycles[c], lower, upper);
      drop_clear_lower.push_back(lower);
      drop_clear_upper.push_back(upper);
    end
    foreach (status_clear_cycles[c]) begin
      place_clear(status_clear_cycles[c], lower, upper);
      status_clear_lower.push_back(lower);
      status_clear_upper.push_back(upper);
    end
  endtask

  // Split the expected records and group them by frame
  task automatic parse_records();
    int          index;
    int          kind;
    int          length;
    int          position;
    int          last_window;
    int          last_zone;
    bit          zone_seen;
    int          restarts;
    record_t     record;

    index = 0;
    group_count = 0;
    last_window = -1;
    last_zone = -1;
    zone_seen = 1'b0;
    restarts = 0;
    while (index < record_word_count && !finished) begin
      if (record_words[index][63:32] != 32'h0)
        fail($sformatf("rec.hex line %0d: bits 63:32 are not zero", index + 1));
      kind = int'(record_words[index][31:28]);
      length = payload_length(kind);
      if (length < 0 || int'(record_words[index][27:26]) != length) begin
        fail($sformatf("rec.hex line %0d: %08h is not a record header", index + 1, record_words[index][31:0]));
        return;
      end
      if (index + length >= record_word_count) begin
        fail($sformatf("rec.hex line %0d: record cut by the end marker", index + 1));
        return;
      end

      record.header = record_words[index][31:0];
      record.first = record_words[index + 1][31:0];
      record.second = (length == 2) ? record_words[index + 2][31:0] : 32'h0;
      record.line = index + 1;

      // A raster restart or a window after zone records begins another frame
      case (kind)
        Window: begin
          position = int'(record.header[24:16]) * 128 + int'(record.header[6:0]);
          if (position <= last_window || zone_seen) begin
            if (last_window >= 0 || zone_seen)
              restarts++;
            group_count++;
            last_zone = -1;
            zone_seen = 1'b0;
          end
          last_window = position;
        end
        Zone: begin
          if (int'(record.header[7:0]) <= last_zone) begin
            restarts++;
            group_count++;
            last_window = -1;
          end
          last_zone = int'(record.header[7:0]);
          zone_seen = 1'b1;
        end
        default: ;
      endcase
      record.group = group_count;
      add_expected(kind, record);
      if (kind == FrameEnd) begin
        group_count++;
        last_window = -1;
        last_zone = -1;
        zone_seen = 1'b0;
      end
      index += length + 1;
    end
    group_count++;
    foreach (window_records[i])
      window_position.push_back(-1);
    foreach (frame_end_records[i]) begin
      frame_end_position.push_back(-1);
      frame_end_dropped.push_back(0);
      frame_end_drop_bit.push_back(1'b0);
    end
    foreach (readback_records[i])
      readback_value.push_back(-1);
    if (restarts > 0)
      $display("dpfe_tb: %0d expected frame(s) end without a frame-end record", restarts);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (period_ns < 0.1 || period_ns > 100.0)
      fail($sformatf("+period_ns=%0f is out of range", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";

    // Runs that allow missing records, and of which types
    if (test_name == "pix_reset" || test_name == "af_reset" || test_name == "readback_queue" || $test$plusargs("drops"))
      missing_allowed = 5'b11110;
    if (test_name == "ready_gap")
      missing_allowed = 5'b10010;
    drops_allowed = missing_allowed != '0;

    read_vectors("stim.hex", stimulus_count, StimulusDepth, 0);
    read_vectors("img.hex", image_count, ImageDepth, 1);
    read_vectors("rec.hex", record_word_count, RecordDepth, 2);
    if (!finished) begin
      scan_stimulus();
      parse_records();
      place_clears();
    end
    for (int i = 1; i < image_count; i++)
      if (image_expected[i][63:32] <= image_expected[i - 1][63:32])
        fail($sformatf("img.hex line %0d: line beat cycle does not increase", i + 1));

    if (!finished) begin
      $display("dpfe_tb: test %s, pix_clk %0.3f ns, af_clk %0.3f ns", test_name, period_ns, 2.0 * AfHalfPeriodNs);
      $display("dpfe_tb: %0d commands, %0d line beats, %0d image beats, records %0d window %0d zone %0d readback %0d frame-end",
               stimulus_count, line_beat_count, image_count, expected_size(Window),
               expected_size(Zone), expected_size(Readback), expected_size(FrameEnd));
      $display("dpfe_tb: missing records allowed for types %05b (frame-end zone readback window), mid-run resets: pixel %0d autofocus %0d",
               missing_allowed[4:0], midrun_pixel_reset, midrun_af_reset);
      loaded = 1'b1;
    end
  end

  // Image port check
  task automatic check_image();
    logic [63:0] expected;
    logic [3:0]  markers;
    longint      beat_latency;

    if (!pixel_judged)
      return;
    if (pixel_in_reset && img_valid) begin
      fail("img_valid high while the pixel logic is in reset");
      return;
    end

    if (img_valid) begin
      markers = {img_eof, img_sof, img_eol, img_sol};
      if (image_next >= image_count) begin
        fail($sformatf("unexpected image beat, data %06h markers %04b (eof sof eol sol), all %0d expected beats received",
                       img_data, markers, image_count));
        return;
      end
      expected = image_expected[image_next];
      if (img_data !== expected[23:0] || markers !== expected[27:24]) begin
        fail($sformatf("image beat %0d of line beat cycle %0d: expected data %06h markers %04b, received data %06h markers %04b",
                       image_next, expected[63:32], expected[23:0], expected[27:24], img_data, markers));
        return;
      end
      beat_latency = cycle - longint'(expected[63:32]);
      if (image_next == 0) begin
        latency = beat_latency;
        if (latency != LatencyLimit)
          fail($sformatf("image latency %0d cycles, specified %0d", latency, LatencyLimit));
      end
      else if (beat_latency != latency) begin
        fail($sformatf("image beat %0d has latency %0d cycles, earlier beats %0d", image_next, beat_latency, latency));
      end
      image_next++;
      frame_beats++;
      if (img_eof) begin
        image_frames++;
        $display("dpfe_tb: cycle %0d: image frame %0d complete, %0d beats, latency %0d", cycle, image_frames, frame_beats, latency);
        frame_beats = 0;
      end
    end

    if (image_next < image_count && cycle > longint'(image_expected[image_next][63:32]) + LatencyLimit)
      fail($sformatf("image beat %0d of line beat cycle %0d missing, data %06h markers %04b expected",
                     image_next, image_expected[image_next][63:32], image_expected[image_next][23:0],
                     image_expected[image_next][27:24]));
  endtask

  // Pixel reset seen through a two-stage synchronizer, registers reset two edges after the low level is sampled
  task automatic track_pixel_reset();
    bit taken;

    taken = pixel_sync_second;
    pixel_sync_second = pixel_sync_first;
    pixel_sync_first = !pix_rst_n;
    if (taken && !pixel_in_reset)
      $display("dpfe_tb: cycle %0d: pixel logic in reset", cycle);
    if (!taken && pixel_in_reset)
      $display("dpfe_tb: cycle %0d: pixel logic out of reset", cycle);
    pixel_in_reset = taken;
    if (taken)
      pixel_judged = 1'b1;
  endtask

  // Stimulus driver
  always @(posedge pix_clk) begin
    logic [63:0] command;
    bit          driven;

    if (loaded && !finished) begin
      cycle++;
      check_image();
      track_pixel_reset();

      // Drive the values of the next cycle
      driven = 1'b0;
      if (!stimulus_done && idle_left > 0) begin
        idle_left--;
        sen_valid <= 1'b0;
        driven = 1'b1;
      end
      while (!driven && !stimulus_done && !finished) begin
        command = stimulus[command_index];
        if (command === EndMarker || command_index >= stimulus_count) begin
          stimulus_done = 1'b1;
          stimulus_end_cycle = cycle + 1;
          sen_valid <= 1'b0;
          $display("dpfe_tb: cycle %0d: stimulus finished", cycle + 1);
        end
        else begin
          command_index++;
          case (command[63:60])
            4'h1: begin
              sen_valid <= 1'b1;
              sen_data <= command[39:0];
              sen_sol <= command[40];
              sen_eol <= command[41];
              sen_sof <= command[42];
              sen_eof <= command[43];
              driven = 1'b1;
            end
            4'h2: begin
              if (command[31:0] != 32'h0) begin
                idle_left = longint'(command[31:0]) - 1;
                sen_valid <= 1'b0;
                driven = 1'b1;
              end
            end
            4'h3: begin
              pix_rst_n <= command[0];
              $display("dpfe_tb: cycle %0d: pix_rst_n %0d", cycle + 1, command[0]);
            end
            4'h4: begin
              af_rst_n <= command[0];
              $display("dpfe_tb: cycle %0d: af_rst_n %0d", cycle + 1, command[0]);
            end
            4'h5: af_rec_ready <= command[0];
            default: fail($sformatf("stim.hex line %0d: unknown command %016h", command_index, command));
          endcase
        end
      end

      check_progress();
    end
  end

  // Record matching
  function automatic bit same_record(int kind, record_t expected, record_t received, bit masked);
    logic [31:0] keep;

    if (expected.header != received.header)
      return 1'b0;
    keep = 32'hFFFF_FFFF;
    if (masked && kind == FrameEnd)
      keep = 32'h0000_FFFF & ~CrossingStatusBits;
    if (masked && kind == Readback && received.header[3:0] == StatusAddress)
      keep = ~CrossingStatusBits;
    if (masked && kind == Readback && received.header[3:0] == DropCountAddress)
      keep = 32'hFFFF_0000;
    if ((expected.first & keep) != (received.first & keep))
      return 1'b0;
    return expected.second == received.second;
  endfunction

  task automatic note_missing(int kind, int index, string reason);
    record_t record;

    record = expected_record(kind, index);
    if (!missing_allowed[kind]) begin
      fail($sformatf("expected %s record %s (rec.hex line %0d) missing%s", type_name(kind), record_text(record), record.line, reason));
      return;
    end
    missing_count[kind]++;
  endtask

  // Close the window or zone records of every frame up to a group
  task automatic close_records(int kind, int group, record_t later);
    while (next_expected[kind] < expected_size(kind) && expected_record(kind, next_expected[kind]).group <= group && !finished) begin
      note_missing(kind, next_expected[kind], $sformatf(" before %s record %s of its frame", type_name(int'(later.header[31:28])), record_text(later)));
      next_expected[kind]++;
    end
  endtask

  task automatic complete_record();
    int      kind;
    int      found;
    int      start;
    int      count;
    int      dropped;
    record_t received;
    record_t expected;

    kind = int'(record_received[0][31:28]);
    received.header = record_received[0];
    received.first = record_received[1];
    received.second = (payload_length(kind) == 2) ? record_received[2] : 32'h0;
    received.group = 0;
    received.line = 0;
    start = next_expected[kind];
    count = expected_size(kind);

    found = -1;
    if (drops_allowed) begin
      for (int i = start; i < count && found < 0; i++)
        if (same_record(kind, expected_record(kind, i), received, 1'b1))
          found = i;
      if (found < 0) begin
        fail($sformatf("received %s record %s is not among the %0d remaining expected ones (next expected %s)",
                       type_name(kind), record_text(received), count - start,
                       start < count ? record_text(expected_record(kind, start)) : "none"));
        return;
      end
      for (int i = start; i < found; i++)
        note_missing(kind, i, "");
    end
    else begin
      if (start >= count) begin
        fail($sformatf("unexpected %s record %s, all %0d expected ones received", type_name(kind), record_text(received), count));
        return;
      end
      if (!same_record(kind, expected_record(kind, start), received, 1'b0)) begin
        fail($sformatf("%s record %0d: expected %s (rec.hex line %0d), received %s", type_name(kind), start,
                       record_text(expected_record(kind, start)), expected_record(kind, start).line, record_text(received)));
        return;
      end
      found = start;
    end
    next_expected[kind] = found + 1;
    received_count[kind]++;
    expected = expected_record(kind, found);

    // Zone records follow the frame's last window record, frame-end records its last zone record
    case (kind)
      Window: window_position[found] = received_records;
      Zone: close_records(Window, expected.group, received);
      FrameEnd: begin
        close_records(Window, expected.group, received);
        close_records(Zone, expected.group, received);
        dropped = int'(received.first[31:16]);
        reported_drops += dropped;
        frame_end_position[found] = received_records;
        frame_end_dropped[found] = dropped;
        frame_end_drop_bit[found] = received.first[FendDropBit];
        $display("dpfe_tb: cycle %0d: frame-end record, frame %0d, aborted %0d, status %04h, %0d window records dropped",
                 cycle, received.header[15:0], received.header[16], received.first[15:0], dropped);
      end
      Readback: readback_value[found] = longint'(received.first);
      default: ;
    endcase
    received_records++;
  endtask

  // Which of the missing window records each frame-end record counts. A missing window record was
  // dropped after the window record received before it and before the one received after it, and
  // before the frame-end record of its own frame or a later one. Each frame-end record counts the
  // drops since the previous frame-end record was taken, so the counts share out the missing window
  // records in order. Records lost at a reset are counted by none.
  task automatic check_window_counts(bit exact);
    int missing [$];
    int lower [$];
    int upper [$];
    int received_ends [$];
    int position;
    int bound;
    int cursor;

    foreach (frame_end_position[k])
      if (frame_end_position[k] >= 0)
        received_ends.push_back(k);

    // earliest frame-end record that can count each missing window record
    position = -1;
    foreach (window_records[i]) begin
      if (window_position[i] >= 0) begin
        position = window_position[i];
      end
      else begin
        bound = 0;
        while (bound < received_ends.size() && frame_end_position[received_ends[bound]] < position)
          bound++;
        missing.push_back(i);
        lower.push_back(bound);
      end
    end

    // latest one
    position = received_records;
    for (int i = window_records.size() - 1; i >= 0; i--) begin
      if (window_position[i] >= 0) begin
        position = window_position[i];
      end
      else begin
        bound = 0;
        while (bound < received_ends.size() && frame_end_position[received_ends[bound]] < position
               && frame_end_records[received_ends[bound]].group < window_records[i].group)
          bound++;
        upper.push_front(bound);
      end
    end

    cursor = 0;
    foreach (received_ends[r]) begin
      while (cursor < missing.size() && upper[cursor] < r) begin
        if (exact) begin
          fail($sformatf("window record %s (rec.hex line %0d) is missing, and the frame-end record after it does not count it",
                         record_text(window_records[missing[cursor]]), window_records[missing[cursor]].line));
          return;
        end
        cursor++;
      end
      for (int n = 0; n < frame_end_dropped[received_ends[r]]; n++) begin
        if (cursor >= missing.size() || lower[cursor] > r) begin
          fail($sformatf("frame-end record %s (rec.hex line %0d) reports %0d dropped window records, only %0d missing ones can fall after the previous frame-end record",
                         record_text(frame_end_records[received_ends[r]]), frame_end_records[received_ends[r]].line,
                         frame_end_dropped[received_ends[r]], n));
          return;
        end
        cursor++;
      end
    end
    if (exact && cursor < missing.size()) begin
      fail($sformatf("%0d missing window records are counted by no frame-end record, the first %s (rec.hex line %0d)",
                     missing.size() - cursor, record_text(window_records[missing[cursor]]), window_records[missing[cursor]].line));
      return;
    end
    $display("dpfe_tb: %0d missing window records against the counts of %0d frame-end records, %0d lost to resets",
             missing.size(), received_ends.size(), missing.size() - cursor);
  endtask

  // Whether a drop between rec.hex lines low and high still shows at an observation between lines
  // first and last, given the clears placed between their lower and upper lines
  function automatic int drop_state(int low, int high, int first, int last, bit status_clears);
    int state;
    int count;
    int lower;
    int upper;

    if (low > last)
      return Absent;
    if (high > first)
      return Unknown;
    state = Present;
    count = status_clears ? status_clear_lower.size() : drop_clear_lower.size();
    for (int c = 0; c < count; c++) begin
      lower = status_clears ? status_clear_lower[c] : drop_clear_lower[c];
      upper = status_clears ? status_clear_upper[c] : drop_clear_upper[c];
      if (lower >= last || upper < low)
        continue;
      if (upper <= first && lower > high)
        return Absent;
      state = Unknown;
    end
    return state;
  endfunction

  // Lines between which a missing frame-end record was dropped, from its own line to the line of the
  // record of the frame whose end dropped it
  function automatic int drop_line_after(int k);
    return (k + 1 < frame_end_records.size()) ? frame_end_records[k + 1].line : record_word_count + 1;
  endfunction

  // DROP_COUNT readbacks and the FEND_DROP bit against the missing records
  task automatic check_drop_readbacks();
    int      expected_count;
    int      unknown;
    int      state;
    int      bit_state;
    record_t record;

    // a frame-end record is dropped only by the end of a later frame
    foreach (frame_end_position[k])
      if (frame_end_position[k] < 0 && k + 1 >= frame_end_records.size()) begin
        fail($sformatf("the last frame-end record %s (rec.hex line %0d) is missing, and no later frame ended to drop it",
                       record_text(frame_end_records[k]), frame_end_records[k].line));
        return;
      end
    if (!readbacks_mapped) begin
      fail("the readback requests of stim.hex do not match the readback records of rec.hex, so DROP_COUNT and FEND_DROP cannot be compared");
      return;
    end

    foreach (readback_records[r]) begin
      record = readback_records[r];
      if (readback_value[r] < 0 || (record.header[3:0] != DropCountAddress && record.header[3:0] != StatusAddress))
        continue;

      // DROP_COUNT adds the missing window and frame-end records since its last clear
      if (record.header[3:0] == DropCountAddress) begin
        expected_count = 0;
        unknown = 0;
        foreach (window_records[i])
          if (window_position[i] < 0) begin
            state = drop_state(window_records[i].line, window_records[i].line, record.line, record.line, 1'b0);
            expected_count += (state == Present) ? 1 : 0;
            unknown += (state == Unknown) ? 1 : 0;
          end
        foreach (frame_end_records[k])
          if (frame_end_position[k] < 0) begin
            state = drop_state(frame_end_records[k].line, drop_line_after(k), record.line, record.line, 1'b0);
            expected_count += (state == Present) ? 1 : 0;
            unknown += (state == Unknown) ? 1 : 0;
          end
        if (unknown > 0) begin
          drop_counts_unchecked++;
          continue;
        end
        if (expected_count > 65535)
          expected_count = 65535;
        if (readback_value[r] != longint'(expected_count)) begin
          fail($sformatf("DROP_COUNT readback (rec.hex line %0d) reads %0d, %0d records made since its last clear are missing",
                         record.line, readback_value[r], expected_count));
          return;
        end
        drop_counts_checked++;
        continue;
      end

      // FEND_DROP is set by every frame-end record missing since its last clear
      bit_state = Absent;
      foreach (frame_end_records[k])
        if (frame_end_position[k] < 0) begin
          state = drop_state(frame_end_records[k].line, drop_line_after(k), record.line, record.line, 1'b1);
          if (state == Present || (state == Unknown && bit_state == Absent))
            bit_state = state;
        end
      if (bit_state == Unknown) begin
        drop_bits_unchecked++;
        continue;
      end
      if (readback_value[r][FendDropBit] != (bit_state == Present)) begin
        fail($sformatf("STATUS readback (rec.hex line %0d) reads %08h, FEND_DROP should be %0d from the missing frame-end records",
                       record.line, readback_value[r], bit_state == Present));
        return;
      end
      drop_bits_checked++;
    end

    // A frame-end record carries STATUS after its frame's last beat, which holds the drop that the end
    // of its own frame causes
    foreach (frame_end_records[j]) begin
      if (frame_end_position[j] < 0)
        continue;
      bit_state = Absent;
      for (int k = 0; k < j; k++)
        if (frame_end_position[k] < 0) begin
          if (k == j - 1)
            state = Present;
          else
            state = drop_state(frame_end_records[k].line, drop_line_after(k), frame_end_records[j - 1].line,
                               frame_end_records[j].line, 1'b1);
          if (state == Present || (state == Unknown && bit_state == Absent))
            bit_state = state;
        end
      if (bit_state == Unknown) begin
        drop_bits_unchecked++;
        continue;
      end
      if (frame_end_drop_bit[j] != (bit_state == Present)) begin
        fail($sformatf("frame-end record %s (rec.hex line %0d) has FEND_DROP %0d, %0d expected from the missing frame-end records",
                       record_text(frame_end_records[j]), frame_end_records[j].line, frame_end_drop_bit[j], bit_state == Present));
        return;
      end
      drop_bits_checked++;
    end
  endtask

  task automatic take_word(logic [31:0] word);
    int kind;

    if (!record_open) begin
      kind = int'(word[31:28]);
      if (payload_length(kind) < 0 || int'(word[27:26]) != payload_length(kind)) begin
        fail($sformatf("af_rec_data %08h where a record header is due", word));
        return;
      end
      if (pixel_seen_in_reset) begin
        headers_in_pixel_reset++;
        if (headers_in_pixel_reset > 1)
          fail($sformatf("record header %08h started while the pixel logic is in reset, after the one in the output buffer", word));
      end
      record_open = 1'b1;
      record_received[0] = word;
      record_words_taken = 1;
      record_words_left = payload_length(kind);
    end
    else begin
      record_received[record_words_taken] = word;
      record_words_taken++;
      record_words_left--;
      if (record_words_left == 0) begin
        record_open = 1'b0;
        complete_record();
      end
    end
  endtask

  // Autofocus port check
  always @(posedge af_clk) begin
    bit taken;

    if (loaded && !finished) begin
      if (af_judged) begin
        if (af_in_reset && af_rec_valid)
          fail("af_rec_valid high while the autofocus logic is in reset");
        if (hold_pending && !af_rec_valid)
          fail($sformatf("af_rec_valid fell before %08h was accepted", held_data));
        if (hold_pending && af_rec_valid && af_rec_data !== held_data)
          fail($sformatf("af_rec_data changed from %08h to %08h while waiting for af_rec_ready", held_data, af_rec_data));
        if (af_rec_valid && af_rec_ready)
          take_word(af_rec_data);
        hold_pending = af_rec_valid && !af_rec_ready;
        held_data = af_rec_data;
        if (af_rec_valid)
          last_record_activity = cycle;
      end

      // Autofocus reset through its synchronizer, which cuts the record on the port
      taken = af_sync_second;
      af_sync_second = af_sync_first;
      af_sync_first = !af_rst_n;
      if (taken) begin
        af_judged = 1'b1;
        hold_pending = 1'b0;
        if (record_open) begin
          cut_records++;
          record_open = 1'b0;
          $display("dpfe_tb: cycle %0d: record %08h cut by the autofocus reset after %0d words",
                   cycle, record_received[0], record_words_taken);
        end
      end
      af_in_reset = taken;

      // Pixel reset as seen by the autofocus side
      taken = pixel_af_sync_second;
      pixel_af_sync_second = pixel_af_sync_first;
      pixel_af_sync_first = !pix_rst_n;
      if (taken && !pixel_seen_in_reset)
        headers_in_pixel_reset = 0;
      pixel_seen_in_reset = taken;
    end
  end

  // Completion and watchdog
  task automatic finish_run();
    if (record_open) begin
      fail($sformatf("record %08h incomplete at the end, %0d words received", record_received[0], record_words_taken));
      return;
    end
    for (int kind = 1; kind <= 4; kind++) begin
      while (next_expected[kind] < expected_size(kind) && !finished) begin
        note_missing(kind, next_expected[kind], " at the end of the run");
        next_expected[kind]++;
      end
    end
    if (finished)
      return;

    for (int kind = 1; kind <= 4; kind++)
      $display("dpfe_tb: %s records: %0d expected, %0d received, %0d missing", type_name(kind),
               expected_size(kind), received_count[kind], missing_count[kind]);
    if (cut_records > 0)
      $display("dpfe_tb: %0d record(s) cut by an autofocus reset", cut_records);

    // Window records lost without a reset must all be reported. Records lost to a reset are left
    // out of DROP_COUNT and FEND_DROP, so those are compared only in runs without one.
    check_window_counts(!midrun_pixel_reset && !midrun_af_reset);
    if (finished)
      return;
    if (drops_allowed && (midrun_pixel_reset || midrun_af_reset)) begin
      $display("dpfe_tb: %0d window records reported dropped, DROP_COUNT and FEND_DROP not compared after a mid-run reset",
               reported_drops);
    end
    else if (drops_allowed) begin
      check_drop_readbacks();
      if (finished)
        return;
      $display("dpfe_tb: DROP_COUNT readbacks compared with the missing records %0d, not compared %0d",
               drop_counts_checked, drop_counts_unchecked);
      $display("dpfe_tb: FEND_DROP bits compared with the missing frame-end records %0d, not compared %0d",
               drop_bits_checked, drop_bits_unchecked);
    end

    if (image_next > 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (test_name == "workload") begin
      if (line_beat_count == 0) begin
        fail("workload carries no line beats");
        return;
      end
      $display("FIGURE photosites_per_cycle %0.3f", 2.0 * real'(image_next) / real'(line_beat_count));
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic check_progress();
    bit records_done;
    bit quiet;

    if (!stimulus_done || finished)
      return;
    records_done = !record_open;
    for (int kind = 1; kind <= 4; kind++)
      if (next_expected[kind] < expected_size(kind))
        records_done = 1'b0;
    quiet = drops_allowed && cycle - last_record_activity > QuietCycles && cycle - stimulus_end_cycle > QuietCycles;
    if (!settling && image_next == image_count && (records_done || quiet)) begin
      settling = 1'b1;
      settle_until = cycle + TailCycles;
    end
    if (settling && cycle >= settle_until) begin
      finish_run();
      return;
    end
    if (cycle > stimulus_end_cycle + WatchdogCycles) begin
      fail($sformatf("watchdog: %0d cycles after the stimulus, image beats %0d of %0d, records received window %0d/%0d zone %0d/%0d readback %0d/%0d frame-end %0d/%0d",
                     WatchdogCycles, image_next, image_count,
                     next_expected[Window], expected_size(Window), next_expected[Zone], expected_size(Zone),
                     next_expected[Readback], expected_size(Readback),
                     next_expected[FrameEnd], expected_size(FrameEnd)));
    end
  endtask

endmodule
