// Gain unit

module dpfe_gain
  import dpfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [39:0]           beat_data,
  input  logic                  beat_sol,
  input  logic                  beat_eol,
  input  logic                  beat_sof,
  input  logic                  beat_eof,
  input  logic [COL_W-1:0]      beat_col,
  input  logic [ROW_W-1:0]      beat_row,

  input  cfg_t                  cfg_beat,
  input  cfg_t                  cfg_active,
  input  cfg_t                  cfg_pending,

  input  logic                  frame_start,
  input  logic                  frame_end,
  input  logic                  frame_abort,
  input  logic                  in_vblank,
  input  logic                  prime_start,

  input  logic                  grid_wr_valid,
  input  logic [7:0]            grid_wr_addr,
  input  logic [127:0]          grid_wr_data,

  output logic                  gc_valid,
  output logic [4*SAMPLE_W-1:0] gc_data,
  output logic                  gc_sol,
  output logic                  gc_eol,
  output logic                  gc_sof,
  output logic                  gc_eof,
  output logic [COL_W-1:0]      gc_col,
  output logic [ROW_W-1:0]      gc_row
);

  // A pop is refilled 14 cycles later, two ahead of its earliest use, and the first 16 beats of a row are computed
  // in the blanking before it.
  localparam int GAIN_DEPTH = 16;
  localparam int LAST_STAGE = 11;

  logic gclk;
  logic gate_enable;
  logic use_pending;
  cfg_t cfg_local;
  logic stop;
  logic flush;
  logic pop;
  logic fifo_empty;
  logic [63:0] fifo_head;
  wire [3:0][15:0] lane_gain;
  logic [3:0][15:0] coefficient_a;
  logic [3:0][15:0] coefficient_b;
  logic sequencer_busy;
  logic distance_busy;
  logic distance_ready;
  logic launch;
  logic col_last;
  logic [3:0][15:0] r2;

  logic ram_request;
  logic [7:0] ram_address;
  logic ram_grant;
  logic ram_enable;
  logic [7:0] ram_addr;
  logic [127:0] ram_data;

  logic launch_valid;
  logic [7:0] launch_fraction;
  logic [3:0][15:0] launch_a;
  logic [3:0][15:0] launch_b;

  logic [LAST_STAGE:1] stage_valid;

  logic sample_valid;
  logic [9:0] sample [4];
  logic [15:0] sample_gain [4];
  logic [9:0] black_even;
  logic [9:0] black_odd;
  logic sample_sol;
  logic sample_eol;
  logic sample_sof;
  logic sample_eof;
  logic [COL_W-1:0] sample_col;
  logic [ROW_W-1:0] sample_row;

  logic product_valid;
  logic [17:0] product_low [4];
  logic [17:0] product_high [4];
  logic product_sol;
  logic product_eol;
  logic product_sof;
  logic product_eof;
  logic [COL_W-1:0] product_col;
  logic [ROW_W-1:0] product_row;

  // gate the position pipeline, FIFO and grid RAM
  assign stop = frame_end || frame_abort;
  assign flush = rst || prime_start || stop;
  assign pop = beat_valid && !fifo_empty;
  assign gate_enable = rst || prime_start || frame_start || stop || grid_wr_valid || beat_valid || sequencer_busy || distance_busy || (stage_valid != '0);

  dpfe_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Row 0 is primed from the pending set, so switch to the active set only after the frame start, when it holds the same values.
  always_ff @(posedge gclk) begin
    if (rst || prime_start) begin
      use_pending <= 1'b1;
    end else if (frame_start) begin
      use_pending <= 1'b0;
    end
  end

  // Keep a local copy of the set, to take the wide select and the register bank's wires out of the arithmetic paths.
  always_ff @(posedge gclk) begin
    cfg_local <= use_pending ? cfg_pending : cfg_active;
  end

  // give grid writes priority at the RAM
  assign ram_enable = grid_wr_valid || ram_request;
  assign ram_addr = grid_wr_valid ? grid_wr_addr : ram_address;
  assign ram_grant = ram_request && !grid_wr_valid;

  dpfe_sram_256x128 u_grid_ram (
    .clk   (gclk),
    .ce    (ram_enable),
    .we    (grid_wr_valid),
    .addr  (ram_addr),
    .wdata (grid_wr_data),
    .rdata (ram_data)
  );

  dpfe_gain_sequencer #(
    .GAIN_DEPTH (GAIN_DEPTH)
  ) u_sequencer (
    .clk             (gclk),
    .rst             (rst),
    .prime_start     (prime_start),
    .stop            (stop),
    .width           (cfg_local.width),
    .height          (cfg_local.height),
    .step_x          (cfg_local.step_x),
    .step_y          (cfg_local.step_y),
    .pop             (pop),
    .distance_ready  (distance_ready),
    .ram_request     (ram_request),
    .ram_address     (ram_address),
    .ram_grant       (ram_grant),
    .ram_data        (ram_data),
    .launch          (launch),
    .col_last        (col_last),
    .launch_valid    (launch_valid),
    .launch_fraction (launch_fraction),
    .launch_a        (launch_a),
    .launch_b        (launch_b),
    .busy            (sequencer_busy)
  );

  // track valid beats down the position pipeline
  always_ff @(posedge gclk) begin
    if (flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], launch_valid};
    end
  end

  dpfe_gain_distance u_distance (
    .clk         (gclk),
    .rst         (rst),
    .prime_start (prime_start),
    .cx_left     (cfg_local.cx_left),
    .cy_left     (cfg_local.cy_left),
    .cx_right    (cfg_local.cx_right),
    .cy_right    (cfg_local.cy_right),
    .k_mant      (cfg_local.k_mant),
    .k_shift     (cfg_local.k_shift),
    .launch      (launch),
    .col_last    (col_last),
    .ready       (distance_ready),
    .busy        (distance_busy),
    .r2          (r2)
  );

  // build the lanes, left even, right even, left odd, right odd
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      coefficient_a[lane] = (lane % 2 == 0) ? cfg_local.a_left : cfg_local.a_right;
      coefficient_b[lane] = (lane % 2 == 0) ? cfg_local.b_left : cfg_local.b_right;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dpfe_gain_lane u_lane (
      .clk             (gclk),
      .r2              (r2[lane]),
      .launch_a        (launch_a[lane]),
      .launch_b        (launch_b[lane]),
      .launch_fraction (launch_fraction),
      .coefficient_a   (coefficient_a[lane]),
      .coefficient_b   (coefficient_b[lane]),
      .gain            (lane_gain[lane])
    );
  end

  dpfe_gain_fifo #(
    .DEPTH (GAIN_DEPTH),
    .WIDTH (64)
  ) u_fifo (
    .clk        (gclk),
    .flush      (flush),
    .write      (stage_valid[LAST_STAGE]),
    .write_data (lane_gain),
    .pop        (pop),
    .head       (fifo_head),
    .empty      (fifo_empty)
  );

  // subtract black level and pop the gain (stage 1)
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_sol <= 1'b0;
      sample_eol <= 1'b0;
      sample_sof <= 1'b0;
      sample_eof <= 1'b0;
      sample_col <= '0;
      sample_row <= '0;
    end else begin
      sample_valid <= beat_valid;
      sample_sol <= beat_sol;
      sample_eol <= beat_eol;
      sample_sof <= beat_sof;
      sample_eof <= beat_eof;
      sample_col <= beat_col;
      sample_row <= beat_row;
    end
  end

  assign black_even = beat_row[0] ? cfg_beat.black[2] : cfg_beat.black[0];
  assign black_odd = beat_row[0] ? cfg_beat.black[3] : cfg_beat.black[1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0] raw;
      logic [9:0] black;
      raw = beat_data[10*lane +: 10];
      black = (lane / 2 == 0) ? black_even : black_odd;
      sample[lane] <= (raw > black) ? raw - black : 10'd0;
      sample_gain[lane] <= fifo_head[16*lane +: 16];
    end
  end

  // form partial products (stage 2)
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_sol <= 1'b0;
      product_eol <= 1'b0;
      product_sof <= 1'b0;
      product_eof <= 1'b0;
      product_col <= '0;
      product_row <= '0;
    end else begin
      product_valid <= sample_valid;
      product_sol <= sample_sol;
      product_eol <= sample_eol;
      product_sof <= sample_sof;
      product_eof <= sample_eof;
      product_col <= sample_col;
      product_row <= sample_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product_low[lane] <= sample[lane] * sample_gain[lane][7:0];
      product_high[lane] <= sample[lane] * sample_gain[lane][15:8];
    end
  end

  // sum the corrected samples (stage 3)
  always_ff @(posedge clk) begin
    if (rst) begin
      gc_valid <= 1'b0;
      gc_sol <= 1'b0;
      gc_eol <= 1'b0;
      gc_sof <= 1'b0;
      gc_eof <= 1'b0;
      gc_col <= '0;
      gc_row <= '0;
    end else begin
      gc_valid <= product_valid;
      gc_sol <= product_sol;
      gc_eol <= product_eol;
      gc_sof <= product_sof;
      gc_eof <= product_eof;
      gc_col <= product_col;
      gc_row <= product_row;
    end
  end

  // 1023 * 65535 >> 14 is 4091, so the product never needs the clamp at 4095.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [25:0] product;
      product = {8'd0, product_low[lane]} + {product_high[lane], 8'd0};
      gc_data[SAMPLE_W*lane +: SAMPLE_W] <= product[25:14];
    end
  end

endmodule
