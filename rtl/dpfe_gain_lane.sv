// Gain lane

module dpfe_gain_lane (
  input  logic        clk,

  input  logic [15:0] r2,
  input  logic [15:0] launch_a,
  input  logic [15:0] launch_b,
  input  logic [7:0]  launch_fraction,

  input  logic [15:0] coefficient_a,
  input  logic [15:0] coefficient_b,

  output logic [15:0] gain
);

  // delay the grid gain to meet the radial gain
  localparam int GRID_DELAY = 7;
  localparam int TREE_ROWS = 16;
  localparam int TREE_W = 32;

  // Each product is summed as a carry-save tree in one stage and resolved by one adder in the next, so that no
  // stage holds a multiplier and a carry chain in series. Only the first used rows are summed.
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

  logic [15:0] local_a;
  logic [15:0] local_b;

  logic [15:0] grid_base;
  logic [16:0] grid_diff;
  logic [7:0] fraction;
  logic [TREE_ROWS-1:0][TREE_W-1:0] grid_rows;
  logic [1:0][TREE_W-1:0] grid_words;
  logic [TREE_W-1:0] grid_sum;
  logic [15:0] grid_gain [GRID_DELAY];

  logic [14:0] rate;
  logic [15:0] r2_late;
  logic [TREE_ROWS-1:0][TREE_W-1:0] a_rows;
  logic [TREE_ROWS-1:0][TREE_W-1:0] b_rows;
  logic [1:0][TREE_W-1:0] a_words;
  logic [1:0][TREE_W-1:0] b_words;
  logic [14:0] a_low;
  logic [14:0] b_low;
  logic [TREE_ROWS-1:0][TREE_W-1:0] radial_rows;
  logic [1:0][TREE_W-1:0] radial_words;
  logic [TREE_W-1:0] radial_sum;
  logic [15:0] radial;

  logic [TREE_ROWS-1:0][TREE_W-1:0] final_rows;
  logic [1:0][TREE_W-1:0] final_words;
  logic [TREE_W-1:0] final_sum;

  // hold the frame's coefficients beside the lane
  // The set changes only while the pipeline is flushed for priming, so the extra cycle is never seen.
  always_ff @(posedge clk) begin
    local_a <= coefficient_a;
    local_b <= coefficient_b;
  end

  // take the grid difference across the cell
  always_ff @(posedge clk) begin
    grid_base <= launch_a;
    grid_diff <= {1'b0, launch_b} - {1'b0, launch_a};
    fraction <= launch_fraction;
  end

  // interpolate horizontally, the signed difference extended to the word
  always_comb begin
    grid_rows = '0;
    for (int row = 0; row < 8; row++) begin
      grid_rows[row] = fraction[row] ? (TREE_W'($signed(grid_diff)) << row) : '0;
    end
    grid_rows[8] = TREE_W'({grid_base, 8'd0});
  end

  always_ff @(posedge clk) begin
    grid_words <= compress(grid_rows, 9);
  end

  // The interpolated value lies between the two gains, so the word sum is exact without the bits above bit 23.
  assign grid_sum = grid_words[0] + grid_words[1];

  always_ff @(posedge clk) begin
    grid_gain[0] <= grid_sum[23:8];
    for (int stage = 1; stage < GRID_DELAY; stage++) begin
      grid_gain[stage] <= grid_gain[stage-1];
    end
  end

  dpfe_gain_sqrt u_sqrt (
    .clk           (clk),
    .radicand      (r2),
    .root          (rate),
    .radicand_late (r2_late)
  );

  // multiply the A and B terms
  always_comb begin
    a_rows = '0;
    b_rows = '0;
    for (int row = 0; row < 16; row++) begin
      a_rows[row] = r2_late[row] ? (TREE_W'(local_a) << row) : '0;
    end
    for (int row = 0; row < 15; row++) begin
      b_rows[row] = rate[row] ? (TREE_W'(local_b) << row) : '0;
    end
  end

  always_ff @(posedge clk) begin
    a_words <= compress(a_rows, 16);
    b_words <= compress(b_rows, 15);
  end

  // add and saturate the radial gain
  // The upper halves of both products and the 1.0 term are summed at once, and the carries out of the lower 14 bits
  // enter the final adder. Rows of positive products never lose a carry out of the word, so the halves are exact.
  always_comb begin
    a_low = {1'b0, a_words[0][13:0]} + {1'b0, a_words[1][13:0]};
    b_low = {1'b0, b_words[0][13:0]} + {1'b0, b_words[1][13:0]};
    radial_rows = '0;
    radial_rows[0] = TREE_W'(a_words[0][31:14]);
    radial_rows[1] = TREE_W'(a_words[1][31:14]);
    radial_rows[2] = TREE_W'(b_words[0][30:14]);
    radial_rows[3] = TREE_W'(b_words[1][30:14]);
    radial_rows[4] = TREE_W'(17'h04000);
    radial_words = compress(radial_rows, 5);
  end

  // The carry word of a tree is shifted up, so its lowest bit is free for the second carry.
  assign radial_sum = radial_words[0] + {radial_words[1][TREE_W-1:1], b_low[14]} + TREE_W'(a_low[14]);

  always_ff @(posedge clk) begin
    radial <= (radial_sum[18:16] != 3'd0) ? 16'hFFFF : radial_sum[15:0];
  end

  // multiply the combined gain
  always_comb begin
    final_rows = '0;
    for (int row = 0; row < 16; row++) begin
      final_rows[row] = radial[row] ? (TREE_W'(grid_gain[GRID_DELAY-1]) << row) : '0;
    end
  end

  always_ff @(posedge clk) begin
    final_words <= compress(final_rows, 16);
  end

  // saturate the combined gain
  assign final_sum = final_words[0] + final_words[1];

  always_ff @(posedge clk) begin
    gain <= (final_sum[31:30] != 2'd0) ? 16'hFFFF : final_sum[29:14];
  end

endmodule
