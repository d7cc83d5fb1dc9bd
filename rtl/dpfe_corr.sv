// Correlation unit

module dpfe_corr
  import dpfe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  cfg_t               cfg_active,
  input  logic               frame_start,

  input  logic               ph_valid,
  input  logic [7:0]         ph_left,
  input  logic [7:0]         ph_right,
  input  logic [COL_W-1:0]   ph_col,
  input  logic               ph_first,
  input  logic               ph_last,
  input  logic [PROW_W-1:0]  ph_row,
  input  logic               ph_frame_last,

  output logic               win_valid,
  output logic [95:0]        win_data,
  output logic               corr_frame_done,
  output logic               corr_idle
);

  localparam int HALF = SHIFTS / 2;
  localparam int LEFT_COPIES = (SHIFTS + 7) / 8;
  localparam int LANE_W = $clog2(SHIFTS);
  localparam int FLUSH_W = $clog2(HALF);
  localparam int BAND_W = PROW_W - 2;

  // band update schedule, in cycles after the update starts
  localparam int STEP_READ_BAND = 0;
  localparam int STEP_READ_PREVIOUS = 1;
  localparam int STEP_SUM = 2;
  localparam int STEP_WRITE = 3;
  localparam int STEP_WINDOW = 4;
  localparam int STEP_DIVIDE = 9 + LANE_W;
  localparam int STEP_RECORD = STEP_DIVIDE + 13;
  localparam int STEP_DONE = STEP_RECORD + 1;
  localparam int STEP_LAST = 30;
  localparam int SCHEDULE_W = STEP_DONE + 1;

  typedef struct packed {
    logic fill;
    logic sample;
  } line_control_t;

  typedef struct packed {
    logic take_sums;
    logic use_old;
    logic acc_load;
    logic previous_load;
  } adder_control_t;

  logic lane_clk;
  logic lane_enable;

  logic in_valid;
  logic in_first;
  logic in_last;
  logic in_block_first;
  logic in_block_last;
  logic in_frame_start;
  logic [7:0] in_right;
  logic [LEFT_COPIES-1:0][7:0] in_left;
  line_control_t [LEFT_COPIES-1:0] line_control;
  logic [LEFT_COPIES-1:0] line_fill;
  logic [LEFT_COPIES-1:0] line_sample;

  logic [PROW_W-1:0] row_number;
  logic row_frame_last;
  logic row_window_en;
  logic [BAND_W-1:0] row_band;
  logic [1:0] row_phase;

  logic [FLUSH_W-1:0] flush_count;
  logic flushing;
  logic step;
  logic flush;
  logic row_start;
  logic clear_tags;

  logic [SHIFTS-1:0][12:0] block_sum;
  logic token_valid;
  logic token_block_last;
  logic token_row_first;
  logic token_row_last;
  logic token_block_end;
  logic lanes_busy;
  logic busy;

  logic [6:0] block_count;
  logic pending;
  logic [6:0] pending_block;
  logic pending_final;
  logic start;
  logic [6:0] start_block;
  logic start_final;

  logic engine_busy;
  logic [4:0] engine_step;
  logic [SCHEDULE_W-1:0] schedule;
  adder_control_t [SHIFTS-1:0] adder_control;
  logic [6:0] op_block;
  logic op_parity;
  logic op_first_row;
  logic op_window;
  logic op_emit;
  logic op_frame_done;
  logic [BAND_W-1:0] op_wy;
  logic [6:0] op_wx;

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [1:0][255:0] ram_wdata;
  logic [1:0][255:0] ram_rdata;
  logic read_band;
  logic read_previous;
  logic write_band;

  logic [SHIFTS-1:0][15:0] band_old;
  logic [SHIFTS-1:0][15:0] addend;
  logic [SHIFTS-1:0][15:0] column_previous;
  logic [SHIFTS-1:0][16:0] band_acc;

  logic [LANE_W-1:0] min_lane;
  logic [16:0] min_value;
  logic edge_lane;
  logic [7:0] subpixel;
  logic [15:0] confidence;
  logic [5:0] disparity;

  // capture phase samples
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_frame_start <= 1'b0;
    end else begin
      in_valid <= ph_valid;
      in_frame_start <= frame_start;
    end
  end

  // Copies of the left sample and its delay line controls share the fill of the line at a row start. The keep attribute stops synthesis from merging them.
  for (genvar c = 0; c < LEFT_COPIES; c++) begin : g_left_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (ph_valid) begin
        in_left[c] <= ph_left;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        line_control[c] <= '0;
      end else begin
        line_control[c].fill <= ph_valid && ph_first;
        line_control[c].sample <= ph_valid && !ph_first;
      end
    end

    assign line_fill[c] = line_control[c].fill;
    assign line_sample[c] = line_control[c].sample;
  end

  always_ff @(posedge clk) begin
    if (ph_valid) begin
      in_right <= ph_right;
      in_first <= ph_first;
      in_last <= ph_last;
      in_block_first <= ph_col[4:0] == 5'd0;
      in_block_last <= ph_col[4:0] == 5'd31 || ph_last;
    end
  end

  // hold the row position
  always_ff @(posedge clk) begin
    if (rst) begin
      row_number <= '0;
      row_frame_last <= 1'b0;
      row_window_en <= 1'b0;
    end else if (ph_valid && ph_first) begin
      row_number <= ph_row;
      row_frame_last <= ph_frame_last;
      row_window_en <= cfg_active.window_en;
    end
  end

  assign row_band = row_number[PROW_W-1:2];
  assign row_phase = row_number[1:0];

  // gate the lane clock
  // The gate stays open while any sample, band update or window is in flight, so work left over at the end of a row finishes in blanking.
  assign busy = flushing | lanes_busy | pending | engine_busy;
  assign lane_enable = rst | in_valid | in_frame_start | busy;

  dpfe_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // flush the right delay after the last sample
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      flush_count <= '0;
      flushing <= 1'b0;
    end else if (in_valid && in_last) begin
      flush_count <= FLUSH_W'(HALF - 1);
      flushing <= 1'b1;
    end else if (flushing) begin
      flush_count <= flush_count - 1'b1;
      flushing <= flush_count != FLUSH_W'(1);
    end
  end

  // The flush step comes straight from its flop. A flush never meets a sample, because phase rows are hundreds of cycles apart.
  assign step = in_valid | flushing;
  assign flush = flushing;
  assign row_start = in_valid & in_first;
  assign clear_tags = in_frame_start & !flushing;

  dpfe_corr_lanes u_lanes (
    .clk                (lane_clk),
    .rst                (rst),
    .step               (step),
    .flush              (flush),
    .row_start          (row_start),
    .clear_tags         (clear_tags),
    .line_fill          (line_fill),
    .line_sample        (line_sample),
    .sample_left        (in_left),
    .sample_right       (in_right),
    .sample_block_first (in_block_first),
    .sample_block_last  (in_block_last),
    .sample_row_last    (in_last),
    .block_sum          (block_sum),
    .token_valid        (token_valid),
    .token_block_last   (token_block_last),
    .token_row_first    (token_row_first),
    .token_row_last     (token_row_last),
    .busy               (lanes_busy)
  );

  // count blocks along the row
  assign token_block_end = token_valid & token_block_last;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      block_count <= '0;
    end else if (token_valid && token_row_first) begin
      block_count <= '0;
    end else if (token_block_end) begin
      block_count <= block_count + 1'b1;
    end
  end

  // queue the last block of a row
  // Only a short last block can end before the previous update has finished. Its sums stay in the lanes until the update starts, since no sample follows it in the row.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (token_block_end && engine_busy) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (token_block_end && engine_busy) begin
      pending_block <= block_count;
      pending_final <= token_row_last;
    end
  end

  assign start = !engine_busy && (pending || token_block_end);
  assign start_block = pending ? pending_block : block_count;
  assign start_final = pending ? pending_final : token_row_last;

  // run one band update every 32 cycles at most
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_step <= '0;
    end else if (start) begin
      engine_busy <= 1'b1;
      engine_step <= '0;
    end else if (engine_busy) begin
      engine_step <= engine_step + 1'b1;
      if (engine_step == 5'(STEP_LAST)) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // step through the update one-hot
  // The schedule is kept like the lane controls, because the first lane control has the same function as its first bit.
  (* keep *)
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      schedule <= '0;
    end else begin
      schedule <= {schedule[SCHEDULE_W-2:0], start};
    end
  end

  // decode adder controls a cycle early
  // Each lane gets its own registered copy, so the controls reach the band adders from nearby flops without a decode. Synthesis keeps the copies only as separate cells, so each is a struct assigned field by field.
  for (genvar s = 0; s < SHIFTS; s++) begin : g_control
    (* keep *)
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        adder_control[s] <= '0;
      end else begin
        adder_control[s].take_sums <= start;
        adder_control[s].use_old <= !schedule[STEP_WINDOW-1] && !(schedule[STEP_SUM-1] && op_first_row);
        adder_control[s].acc_load <= schedule[STEP_SUM-1] || ((schedule[STEP_WRITE-1] || schedule[STEP_WINDOW-1]) && op_window);
        adder_control[s].previous_load <= schedule[STEP_WINDOW-1] && op_window;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      op_emit <= 1'b0;
      op_frame_done <= 1'b0;
      op_first_row <= 1'b0;
      op_window <= 1'b0;
    end else if (start) begin
      op_emit <= row_phase == 2'd3 && row_band != '0 && row_window_en && start_block != '0;
      op_frame_done <= start_final && row_frame_last;
      op_first_row <= row_phase == 2'd0;
      op_window <= row_phase == 2'd3 && row_band != '0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      op_block <= start_block;
      op_parity <= row_band[0];
      op_wy <= row_band - 1'b1;
      op_wx <= start_block - 1'b1;
    end
  end

  // band RAM accesses
  // The first row of a band writes without reading, so no clearing pass is needed.
  assign read_band = schedule[STEP_READ_BAND] && !op_first_row;
  assign read_previous = schedule[STEP_READ_PREVIOUS] && op_window;
  assign write_band = schedule[STEP_WRITE];
  assign ram_ce = read_band | read_previous | write_band;
  assign ram_we = write_band;
  assign ram_addr = {op_parity ^ read_previous, op_block};

  for (genvar s = 0; s < SHIFTS; s++) begin : g_ram_lane
    if (s < HALF) begin : g_ram_0
      assign ram_wdata[0][16*s +: 16] = band_acc[s][15:0];
      assign band_old[s] = ram_rdata[0][16*s +: 16];
    end else begin : g_ram_1
      assign ram_wdata[1][16*(s-HALF) +: 16] = band_acc[s][15:0];
      assign band_old[s] = ram_rdata[1][16*(s-HALF) +: 16];
    end
  end

  // fill the unused top of each word when SHIFTS is below 32
  if (HALF < 16) begin : g_ram_unused
    assign ram_wdata[0][255:16*HALF] = '0;
    assign ram_wdata[1][255:16*HALF] = '0;
  end

  dpfe_sram_256x256 u_band_ram_0 (
    .clk   (lane_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  dpfe_sram_256x256 u_band_ram_1 (
    .clk   (lane_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // share one adder per lane across the update
  // The update first takes the block sums, then adds the old band, the previous band and the previous column in turn. The register is free at every start, because the previous window sums were last read 20 cycles earlier. The block sums are taken a cycle after the start, when the lane sums hold the finished block even if the next block has begun.
  for (genvar s = 0; s < SHIFTS; s++) begin : g_band
    assign addend[s] = (column_previous[s] & {16{adder_control[s].previous_load}}) | (band_old[s] & {16{adder_control[s].use_old}});

    always_ff @(posedge lane_clk) begin
      if (adder_control[s].take_sums) begin
        band_acc[s] <= {4'd0, block_sum[s]};
      end else if (adder_control[s].acc_load) begin
        band_acc[s] <= {1'b0, addend[s]} + {1'b0, band_acc[s][15:0]};
      end
    end

    // keep the column sum for the next window
    always_ff @(posedge lane_clk) begin
      if (adder_control[s].previous_load) begin
        column_previous[s] <= band_acc[s][15:0];
      end
    end
  end

  dpfe_corr_window u_window (
    .clk         (lane_clk),
    .window_sum  (band_acc),
    .divide_load (schedule[STEP_DIVIDE]),
    .divide_step (|schedule[STEP_RECORD-1:STEP_DIVIDE+1]),
    .min_lane    (min_lane),
    .min_value   (min_value),
    .edge_lane   (edge_lane),
    .subpixel    (subpixel),
    .confidence  (confidence)
  );

  // window record
  assign disparity = 6'(min_lane) - 6'(HALF);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= schedule[STEP_RECORD] && op_emit;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (schedule[STEP_RECORD] && op_emit) begin
      win_data[31:0] <= {REC_WINDOW, 2'd2, 1'b0, 9'(op_wy), 9'd0, op_wx};
      win_data[63:32] <= {edge_lane, 1'b0, disparity, subpixel, confidence};
      win_data[95:64] <= {15'd0, min_value};
    end
  end

  // end of the frame's last phase row
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      corr_frame_done <= 1'b0;
    end else begin
      corr_frame_done <= schedule[STEP_DONE] && op_frame_done;
    end
  end

  // report idle on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_idle <= 1'b1;
    end else begin
      corr_idle <= !(ph_valid || in_valid || busy);
    end
  end

endmodule
