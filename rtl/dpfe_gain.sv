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
  localparam int TREE_ROWS = 10;
  localparam int TREE_W = 26;

  // reduce the rows to a sum word and a carry word
  function automatic logic [1:0][TREE_W-1:0] compress(input logic [TREE_ROWS-1:0][TREE_W-1:0] rows, input int used);
    logic [TREE_ROWS-1:0][TREE_W-1:0] level;
    logic [TREE_W-1:0] first;
    logic [TREE_W-1:0] second;
    logic [TREE_W-1:0] third;
    int count;
    int groups;
    level = rows;
    count = used;
    for (int pass = 0; pass < TREE_ROWS; pass++) begin
      if (count > 2) begin
        groups = count / 3;
        for (int group = 0; group < TREE_ROWS / 3; group++) begin
          if (group < groups) begin
            first = level[3 * group];
            second = level[3 * group + 1];
            third = level[3 * group + 2];
            level[2 * group] = first ^ second ^ third;
            level[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count % 3) begin
            level[2 * groups + rest] = level[3 * groups + rest];
          end
        end
        count = 2 * groups + count % 3;
      end
    end
    compress = {level[1], level[0]};
  endfunction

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
  logic [9:0] black_level [8];
  logic [3:0][9:0] black_free [4];
  logic sample_sol;
  logic sample_eol;
  logic sample_sof;
  logic sample_eof;
  logic [COL_W-1:0] sample_col;
  logic [ROW_W-1:0] sample_row;

  logic product_valid;
  logic [TREE_ROWS-1:0][TREE_W-1:0] product_rows [4];
  logic [1:0][TREE_W-1:0] product_words [4];
  logic [8:0] product_low [4];
  logic [1:0][17:0] product_high [4];
  logic product_carry [4];
  logic [17:0] product [4];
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

  // The accepted start beat takes the pending set and every other beat the active set, which is the set selection
  // of the stage 0 register set. The four differences for both sets and both row parities are formed from registers,
  // so the late frame start and row parity only pick one.
  assign black_level = '{cfg_active.black[0], cfg_active.black[1], cfg_active.black[2], cfg_active.black[3],
                         cfg_pending.black[0], cfg_pending.black[1], cfg_pending.black[2], cfg_pending.black[3]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0] raw;
      raw = beat_data[10*lane +: 10];
      for (int choice = 0; choice < 4; choice++) begin
        logic [9:0] black;
        black = black_level[2 * choice + lane / 2];
        black_free[lane][choice] = (raw > black) ? raw - black : 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sample[lane] <= black_free[lane][{frame_start, beat_row[0]}];
      sample_gain[lane] <= fifo_head[16*lane +: 16];
    end
  end

  // sum the partial products as a carry-save tree (stage 2)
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

  // Stage 2 also takes the carry out of the low byte, so that stage 3 holds only an 18-bit add and its register can
  // sit near u_combine.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 0; row < TREE_ROWS; row++) begin
        product_rows[lane][row] = sample[lane][row] ? (TREE_W'(sample_gain[lane]) << row) : '0;
      end
      product_words[lane] = compress(product_rows[lane], 10);
      product_low[lane] = {1'b0, product_words[lane][0][7:0]} + {1'b0, product_words[lane][1][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product_high[lane] <= {product_words[lane][1][25:8], product_words[lane][0][25:8]};
      product_carry[lane] <= product_low[lane][8];
    end
  end

  // resolve the corrected samples (stage 3)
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
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] = product_high[lane][0] + product_high[lane][1] + 18'(product_carry[lane]);
    end
  end

  always_ff @(posedge clk) begin
    gc_data <= {product[3][17:6], product[2][17:6], product[1][17:6], product[0][17:6]};
  end

endmodule
