// DPFE statistics unit

module dpfe_stats
  import dpfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  cfg_t                  cfg_active,

  input  logic                  gc_valid,
  input  logic [4*SAMPLE_W-1:0] gc_data,
  input  logic                  gc_eol,
  input  logic                  gc_eof,
  input  logic [COL_W-1:0]      gc_col,
  input  logic [ROW_W-1:0]      gc_row,

  input  logic                  frame_start,
  input  logic                  frame_end,
  input  logic                  frame_abort,
  input  frame_info_t           frame_info,
  input  logic                  corr_frame_done,
  input  logic                  corr_idle,

  output logic                  zone_valid,
  output logic [95:0]           zone_data,
  input  logic                  zone_ready,
  output logic                  fend_valid,
  output logic [63:0]           fend_data,
  input  logic                  fend_ready,

  output logic                  ev_zone_overrun,
  output logic                  ev_fend_drop
);

  localparam int SUM_W = 25;
  localparam int QUEUE_DEPTH = 8;
  localparam logic [7:0] LAST_ZONE = 8'd191;
  localparam logic [4:0] ABORT_SETTLE = 5'd16;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FLUSH = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] ABORT_WAIT = 3'd3;
  localparam logic [2:0] FEND = 3'd4;

  logic               gclk;
  logic               clock_enable;
  logic               busy;

  // zone position of the incoming beat
  logic               row_start;
  logic               frame_top;
  logic [3:0]         zone_x;
  logic [11:0]        zone_step;
  logic [3:0]         zone_y;
  logic [11:0]        zone_line;
  logic               zone_top;
  logic               zone_end;
  logic [11:0]        width_last;
  logic [11:0]        height_last;
  logic [3:0]         next_zone_x;
  logic [11:0]        next_zone_step;
  logic [3:0]         next_zone_y;
  logic [11:0]        next_zone_line;
  logic               next_zone_top;

  // beat sums
  logic               beat_valid;
  logic               beat_start;
  logic               beat_end;
  logic               beat_top;
  logic [7:0]         beat_zone;
  logic [12:0]        beat_left;
  logic [12:0]        beat_right;
  logic [SUM_W-1:0]   run_left;
  logic [SUM_W-1:0]   run_right;
  logic               run_carry_left;
  logic               run_carry_right;
  logic [13:0]        low_left;
  logic [13:0]        low_right;
  logic [11:0]        high_left;
  logic [11:0]        high_right;
  logic [SUM_W:0]     part_left;
  logic [SUM_W:0]     part_right;

  // zone update queue
  logic [7:0]         queue_zone [QUEUE_DEPTH];
  logic               queue_top [QUEUE_DEPTH];
  logic [SUM_W:0]     queue_left [QUEUE_DEPTH];
  logic [SUM_W:0]     queue_right [QUEUE_DEPTH];
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic               push;
  logic               pop;
  logic               phase;

  // read-modify-write pipeline
  logic [2:0]         update_valid;
  logic [7:0]         update_zone [3];
  logic               update_top [3];
  logic [SUM_W:0]     update_part_left;
  logic [SUM_W:0]     update_part_right;
  logic [SUM_W-1:0]   resolved_left [2];
  logic [SUM_W-1:0]   resolved_right [2];
  logic [31:0]        updated_left;
  logic [31:0]        updated_right;

  // zone RAM port
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic [63:0]        ram_wdata;
  logic [63:0]        ram_rdata;

  // frame tracking
  logic               last_seen;
  logic               rows_binned;
  logic               corr_done;
  logic [ROW_W-1:0]   last_binned_row;
  logic [3:0]         reach_x;
  logic [3:0]         reach_y;
  logic               writes_done;

  // record sequencing
  logic [2:0]         record_state;
  logic               frame_zone_en;
  logic [4:0]         settle_count;
  logic [7:0]         drain_zone;
  logic [2:0]         drain_read;
  logic               drain_reached;
  logic               fend_aborted;
  logic [15:0]        fend_number;
  logic [15:0]        fend_status;
  logic               waiting;
  logic               waiting_aborted;
  logic               waiting_zone_en;
  logic               waiting_stale;
  logic               drain_begin;
  logic               drain_next;
  logic               overrun;
  logic               fend_from_start;
  logic               fend_taken;
  logic               frame_over;
  logic               hold_frame;
  logic               fend_drop;
  logic               next_frame;
  logic               next_aborted;
  logic               next_stale;
  logic               next_zone_en;

  // The whole unit runs behind the gate, so its enable holds every source of
  // work (beats, frame events, the done pulse) and anything still in flight.
  assign busy = beat_valid | (queue_count != 4'd0) | (update_valid != 3'd0) | ram_ce | (record_state != IDLE) | waiting | ev_zone_overrun;
  assign clock_enable = rst | busy | gc_valid | frame_start | frame_end | frame_abort | corr_frame_done;

  dpfe_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // locate the beat in its zone
  assign width_last = cfg_active.zone_w - 12'd1;
  assign height_last = cfg_active.zone_h - 12'd1;
  assign row_start = (gc_col == '0);
  assign frame_top = (gc_row == '0);
  assign zone_x = row_start ? 4'd0 : next_zone_x;
  assign zone_step = row_start ? 12'd0 : next_zone_step;
  assign zone_y = frame_top ? 4'd0 : next_zone_y;
  assign zone_line = frame_top ? 12'd0 : next_zone_line;
  assign zone_top = frame_top | next_zone_top;
  assign zone_end = gc_eol | ((zone_step == width_last) & (zone_x != 4'd15));

  // advance across the row
  always_ff @(posedge gclk) begin
    if (rst) begin
      next_zone_x <= '0;
      next_zone_step <= '0;
    end else if (gc_valid & zone_end) begin
      next_zone_x <= zone_x + 4'd1;
      next_zone_step <= '0;
    end else if (gc_valid) begin
      next_zone_x <= zone_x;
      next_zone_step <= zone_step + 12'd1;
    end
  end

  // advance down the frame at each row end
  always_ff @(posedge gclk) begin
    if (rst) begin
      next_zone_y <= '0;
      next_zone_line <= '0;
      next_zone_top <= 1'b0;
    end else if (gc_valid & gc_eol & (zone_line == height_last) & (zone_y != 4'd11)) begin
      next_zone_y <= zone_y + 4'd1;
      next_zone_line <= '0;
      next_zone_top <= 1'b1;
    end else if (gc_valid & gc_eol) begin
      next_zone_y <= zone_y;
      next_zone_line <= zone_line + 12'd1;
      next_zone_top <= 1'b0;
    end
  end

  // register the beat sums
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= gc_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (gc_valid) begin
      beat_start <= (zone_step == 12'd0);
      beat_end <= zone_end;
      beat_top <= zone_top;
      beat_zone <= {zone_y, zone_x};
      beat_left <= {1'b0, gc_data[11:0]} + {1'b0, gc_data[35:24]};
      beat_right <= {1'b0, gc_data[23:12]} + {1'b0, gc_data[47:36]};
    end
  end

  // Sum the row's beats of the zone. The carry out of the low 13 bits
  // reaches the upper bits one beat later, so the per-beat carry chain stays
  // 13 bits long. A queued sum keeps its last carry in the top bit.
  assign low_left = {1'b0, beat_start ? 13'd0 : run_left[12:0]} + {1'b0, beat_left};
  assign low_right = {1'b0, beat_start ? 13'd0 : run_right[12:0]} + {1'b0, beat_right};
  assign high_left = beat_start ? 12'd0 : run_left[24:13] + {11'd0, run_carry_left};
  assign high_right = beat_start ? 12'd0 : run_right[24:13] + {11'd0, run_carry_right};
  assign part_left = {low_left[13], high_left, low_left[12:0]};
  assign part_right = {low_right[13], high_right, low_right[12:0]};

  always_ff @(posedge gclk) begin
    if (beat_valid) begin
      run_left <= part_left[SUM_W-1:0];
      run_right <= part_right[SUM_W-1:0];
      run_carry_left <= part_left[SUM_W];
      run_carry_right <= part_right[SUM_W];
    end
  end

  // queue the row sum at the zone end
  assign push = beat_valid & beat_end;

  // One update enters the RAM every second cycle: reads go out on one phase
  // and the writes they cause three cycles later on the other.
  assign pop = (queue_count != 4'd0) & !phase;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Eight entries hold the worst burst, fifteen one-beat zones at the start
  // of a row arriving one a cycle while the RAM takes one every second cycle.
  always_ff @(posedge gclk) begin
    if (push) begin
      queue_zone[queue_tail] <= beat_zone;
      queue_top[queue_tail] <= beat_top;
      queue_left[queue_tail] <= part_left;
      queue_right[queue_tail] <= part_right;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (push & !pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (pop & !push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // carry the update to its write
  always_ff @(posedge gclk) begin
    if (rst) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[1:0], pop};
    end
  end

  always_ff @(posedge gclk) begin
    update_zone[0] <= queue_zone[queue_head];
    update_top[0] <= queue_top[queue_head];
    update_part_left <= queue_left[queue_head];
    update_part_right <= queue_right[queue_head];
    for (int stage = 1; stage < 3; stage++) begin
      update_zone[stage] <= update_zone[stage-1];
      update_top[stage] <= update_top[stage-1];
    end
  end

  // add the last carry of the row sum
  always_ff @(posedge gclk) begin
    resolved_left[0] <= {update_part_left[24:13] + {11'd0, update_part_left[SUM_W]}, update_part_left[12:0]};
    resolved_right[0] <= {update_part_right[24:13] + {11'd0, update_part_right[SUM_W]}, update_part_right[12:0]};
    resolved_left[1] <= resolved_left[0];
    resolved_right[1] <= resolved_right[0];
  end

  // Add a row sum to a stored zone sum. The upper half is summed for both
  // carries and chosen by the lower half's, so the carry chain is 16 bits.
  function automatic logic [31:0] zone_add(input logic [31:0] stored, input logic [SUM_W-1:0] row);
    logic [16:0] low;
    logic [15:0] high;
    logic [15:0] high_carry;
    low = {1'b0, stored[15:0]} + {1'b0, row[15:0]};
    high = stored[31:16] + {7'd0, row[24:16]};
    high_carry = stored[31:16] + {7'd0, row[24:16]} + 16'd1;
    zone_add = {low[16] ? high_carry : high, low[15:0]};
  endfunction

  // the first row of a zone row writes without adding
  assign updated_left = update_top[2] ? {7'd0, resolved_left[1]} : zone_add(ram_rdata[31:0], resolved_left[1]);
  assign updated_right = update_top[2] ? {7'd0, resolved_right[1]} : zone_add(ram_rdata[63:32], resolved_right[1]);

  // drive the zone RAM from registers
  assign drain_begin = (record_state == FLUSH) & writes_done & corr_done & frame_zone_en & !frame_start;
  assign drain_next = (record_state == DRAIN) & zone_valid & zone_ready & (drain_zone != LAST_ZONE) & !frame_start;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (update_valid[2]) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
    end else if (pop) begin
      ram_ce <= !queue_top[queue_head];
      ram_we <= 1'b0;
    end else begin
      ram_ce <= drain_begin | drain_next;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (update_valid[2]) begin
      ram_addr <= update_zone[2];
      ram_wdata <= {updated_right, updated_left};
    end else if (pop) begin
      ram_addr <= queue_zone[queue_head];
    end else if (drain_begin) begin
      ram_addr <= 8'd0;
    end else if (drain_next) begin
      ram_addr <= drain_zone + 8'd1;
    end
  end

  dpfe_sram_256x64 u_zone_ram (
    .clk   (gclk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // the frame's last beat has entered
  always_ff @(posedge gclk) begin
    if (rst) begin
      last_seen <= 1'b0;
    end else if (frame_start) begin
      last_seen <= 1'b0;
    end else if (gc_valid & gc_eof) begin
      last_seen <= 1'b1;
    end
  end

  assign writes_done = last_seen & !beat_valid & (queue_count == 4'd0) & (update_valid == 3'd0) & !ram_ce;

  // A done pulse counts only after the last binned row has passed, so a
  // late pulse of the previous frame is never taken for this one.
  assign last_binned_row = {cfg_active.height[12:2], 2'd0} - 13'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rows_binned <= 1'b0;
      corr_done <= 1'b0;
    end else if (frame_start) begin
      rows_binned <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      if (gc_valid & gc_eol & (gc_row == last_binned_row)) begin
        rows_binned <= 1'b1;
      end
      if (corr_frame_done & rows_binned) begin
        corr_done <= 1'b1;
      end
    end
  end

  // zones the frame reached
  always_ff @(posedge gclk) begin
    if (gc_valid) begin
      reach_x <= zone_x;
      reach_y <= zone_y;
    end
  end

  // follow the read of a drained zone
  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_read <= '0;
    end else if (frame_start) begin
      drain_read <= '0;
    end else begin
      drain_read <= {drain_read[1:0], drain_begin | drain_next};
    end
  end

  // Zones past the frame's edge were never written this frame and hold
  // older sums, so they are sent as zero.
  assign drain_reached = (drain_zone[7:4] <= reach_y) & (drain_zone[3:0] <= reach_x);

  always_ff @(posedge gclk) begin
    if (rst) begin
      zone_valid <= 1'b0;
    end else if (frame_start) begin
      zone_valid <= 1'b0;
    end else if (drain_read[2]) begin
      zone_valid <= 1'b1;
    end else if (zone_ready) begin
      zone_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (drain_read[2]) begin
      zone_data[63:32] <= drain_reached ? ram_rdata[31:0] : 32'd0;
      zone_data[95:64] <= drain_reached ? ram_rdata[63:32] : 32'd0;
    end
  end

  assign zone_data[31:0] = {REC_ZONE, 2'd2, 18'd0, drain_zone};

  always_ff @(posedge gclk) begin
    if (drain_begin) begin
      drain_zone <= 8'd0;
    end else if (drain_next) begin
      drain_zone <= drain_zone + 8'd1;
    end
  end

  // frame start cuts short the work left from the previous frame
  assign overrun = frame_start & (((record_state == FLUSH) & frame_zone_en) | (record_state == DRAIN) | ((record_state == FEND) & waiting & !waiting_aborted & waiting_zone_en & !waiting_stale));
  assign fend_from_start = frame_start & ((record_state == FLUSH) | (record_state == DRAIN) | (record_state == ABORT_WAIT));
  assign fend_taken = (record_state == FEND) & fend_ready;

  // Hold a frame that ends while a record is offered, unless that record
  // leaves in the same cycle with no frame held. Only one frame can be held,
  // so a frame already held is dropped.
  assign frame_over = frame_end | frame_abort;
  assign hold_frame = frame_over & (fend_from_start | ((record_state == FEND) & (waiting | !fend_ready)));
  assign fend_drop = frame_over & (record_state == FEND) & waiting & !fend_ready;

  // frame that follows the offered record
  assign next_frame = waiting | frame_over;
  assign next_aborted = (waiting & waiting_aborted) | (!waiting & frame_abort);
  assign next_stale = waiting & (waiting_stale | frame_start);
  assign next_zone_en = (waiting & waiting_zone_en) | (!waiting & cfg_active.zone_en);

  always_ff @(posedge gclk) begin
    if (rst) begin
      ev_zone_overrun <= 1'b0;
      ev_fend_drop <= 1'b0;
    end else begin
      ev_zone_overrun <= overrun;
      ev_fend_drop <= fend_drop;
    end
  end

  // record sequence of a finished frame
  always_ff @(posedge gclk) begin
    if (rst) begin
      record_state <= IDLE;
    end else if (fend_from_start) begin
      record_state <= FEND;
    end else begin
      case (record_state)
        IDLE: begin
          if (frame_abort) begin
            record_state <= ABORT_WAIT;
          end else if (frame_end) begin
            record_state <= FLUSH;
          end
        end
        FLUSH: begin
          if (writes_done & corr_done) begin
            record_state <= frame_zone_en ? DRAIN : FEND;
          end
        end
        DRAIN: begin
          if (zone_valid & zone_ready & (drain_zone == LAST_ZONE)) begin
            record_state <= FEND;
          end
        end
        ABORT_WAIT: begin
          if ((settle_count == ABORT_SETTLE) & corr_idle) begin
            record_state <= FEND;
          end
        end
        FEND: begin
          if (fend_ready & next_stale) begin
            record_state <= FEND;
          end else if (fend_ready & next_frame & next_aborted) begin
            record_state <= ABORT_WAIT;
          end else if (fend_ready & next_frame) begin
            record_state <= FLUSH;
          end else if (fend_ready) begin
            record_state <= IDLE;
          end
        end
        default: begin
          record_state <= IDLE;
        end
      endcase
    end
  end

  // zone records of the frame being finished
  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_zone_en <= 1'b0;
    end else if ((record_state == IDLE) & frame_end) begin
      frame_zone_en <= cfg_active.zone_en;
    end else if (fend_taken & next_frame) begin
      frame_zone_en <= next_zone_en;
    end
  end

  // cycles since the abort
  always_ff @(posedge gclk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (record_state != ABORT_WAIT) begin
      settle_count <= 5'd1;
    end else if (settle_count != ABORT_SETTLE) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // frame held behind the offered record
  always_ff @(posedge gclk) begin
    if (rst) begin
      waiting <= 1'b0;
      waiting_aborted <= 1'b0;
      waiting_zone_en <= 1'b0;
      waiting_stale <= 1'b0;
    end else if (hold_frame) begin
      waiting <= 1'b1;
      waiting_aborted <= frame_abort;
      waiting_zone_en <= cfg_active.zone_en;
      waiting_stale <= 1'b0;
    end else if (fend_taken) begin
      waiting <= 1'b0;
      waiting_stale <= 1'b0;
    end else if (frame_start & waiting) begin
      waiting_stale <= 1'b1;
    end
  end

  // frame-end record
  always_ff @(posedge gclk) begin
    if (rst) begin
      fend_valid <= 1'b0;
    end else if (fend_from_start | (fend_taken & next_stale)) begin
      fend_valid <= 1'b1;
    end else if (fend_taken) begin
      fend_valid <= 1'b0;
    end else if ((record_state == FLUSH) & writes_done & corr_done & !frame_zone_en) begin
      fend_valid <= 1'b1;
    end else if ((record_state == DRAIN) & zone_valid & zone_ready & (drain_zone == LAST_ZONE)) begin
      fend_valid <= 1'b1;
    end else if ((record_state == ABORT_WAIT) & (settle_count == ABORT_SETTLE) & corr_idle) begin
      fend_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!fend_valid | fend_ready) begin
      fend_aborted <= frame_info.aborted;
      fend_number <= frame_info.number;
      fend_status <= frame_info.status;
    end
  end

  assign fend_data = {16'd0, fend_status, REC_FRAME_END, 2'd1, 9'd0, fend_aborted, fend_number};

endmodule
