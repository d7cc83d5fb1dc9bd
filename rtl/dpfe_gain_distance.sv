// Gain radial distance

module dpfe_gain_distance (
  input  logic             clk,
  input  logic             rst,

  input  logic             prime_start,
  input  logic [13:0]      cx_left,
  input  logic [13:0]      cy_left,
  input  logic [13:0]      cx_right,
  input  logic [13:0]      cy_right,
  input  logic [15:0]      k_mant,
  input  logic [4:0]       k_shift,

  input  logic             launch,
  input  logic             col_last,

  output logic             ready,
  output logic             busy,
  output logic [3:0][15:0] r2
);

  // P = d2 * K is kept exactly by running sums in place of multipliers, because x steps by 2 along a row and y by 1
  // down the frame. Each beat adds D = (4dx + 4)K to P and 8K to D. Each row end adds E = (2dy + 1)K to the row start
  // P and 2K to E. Lane order is left even, right even, left odd, right odd.
  localparam int LAST_STEP = 28;
  localparam int TREE_ROWS = 16;
  localparam int TREE_W = 32;

  // name the accumulate shifts
  localparam logic [1:0] SHIFT_0 = 2'd0;
  localparam logic [1:0] SHIFT_1 = 2'd1;
  localparam logic [1:0] SHIFT_2 = 2'd2;
  localparam logic [1:0] SHIFT_16 = 2'd3;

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

  logic [4:0] step;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [2:0][3:0] operation;
  logic [TREE_ROWS-1:0][TREE_W-1:0] product_rows;
  logic [1:0][TREE_W-1:0] product_words;
  logic [TREE_W-1:0] product;
  logic [45:0] term;
  logic term_carry;
  logic [45:0] accumulator;

  logic [44:0] p_beat [4];
  logic [44:0] p_row [4];
  logic [33:0] d_beat [4];
  logic [33:0] d_row [4];
  logic [32:0] e_row [2];

  logic [15:0] next_a;
  logic [15:0] next_b;
  logic next_clear;
  logic next_negate;
  logic [1:0] next_shift;
  logic row_end;
  logic [45:0] shifted_product;
  logic [45:0] accumulator_base;
  logic [23:0] row_low [4];
  logic [44:0] row_start [4];
  logic [17:0] e_low [2];
  logic [32:0] e_next [2];
  logic [15:0] beat_k [4];
  logic [15:0] row_k;
  logic [44:0] beat_next [4];
  logic [44:0] shifted [4];

  // sequence the init
  // Step 0 lets the registered set settle. Steps 1-22 start one operation each, and each result is stored four steps
  // later. Steps 1-4 give cx^2 + cy^2 per side, 5-8 give E, 9-14 give the row start D, 15-22 scale the sums of squares
  // by K for the even photosites and add (1 - 2cx)K for the odd ones. Step 27 loads row 0.
  always_ff @(posedge clk) begin
    if (rst || prime_start) begin
      step <= '0;
    end else if (step != 5'(LAST_STEP)) begin
      step <= step + 5'd1;
    end
  end

  assign ready = step == 5'(LAST_STEP);
  assign busy = !ready;

  always_comb begin
    next_a = 16'd1;
    next_b = k_mant;
    next_clear = 1'b0;
    next_negate = 1'b0;
    next_shift = SHIFT_0;
    case (step)
      5'd1: begin
        next_a = {2'd0, cx_left};
        next_b = {2'd0, cx_left};
        next_clear = 1'b1;
      end
      5'd2: begin
        next_a = {2'd0, cy_left};
        next_b = {2'd0, cy_left};
      end
      5'd3: begin
        next_a = {2'd0, cx_right};
        next_b = {2'd0, cx_right};
        next_clear = 1'b1;
      end
      5'd4: begin
        next_a = {2'd0, cy_right};
        next_b = {2'd0, cy_right};
      end
      5'd5, 5'd7: begin
        next_clear = 1'b1;
      end
      5'd6: begin
        next_a = {2'd0, cy_left};
        next_negate = 1'b1;
        next_shift = SHIFT_1;
      end
      5'd8: begin
        next_a = {2'd0, cy_right};
        next_negate = 1'b1;
        next_shift = SHIFT_1;
      end
      5'd9, 5'd12: begin
        next_clear = 1'b1;
        next_shift = SHIFT_2;
      end
      5'd10: begin
        next_a = {2'd0, cx_left};
        next_negate = 1'b1;
        next_shift = SHIFT_2;
      end
      5'd13: begin
        next_a = {2'd0, cx_right};
        next_negate = 1'b1;
        next_shift = SHIFT_2;
      end
      5'd11, 5'd14: begin
        next_shift = SHIFT_2;
      end
      5'd15: begin
        next_a = p_beat[0][15:0];
        next_clear = 1'b1;
      end
      5'd16: begin
        next_a = {3'd0, p_beat[0][28:16]};
        next_shift = SHIFT_16;
      end
      5'd18: begin
        next_a = {2'd0, cx_left};
        next_negate = 1'b1;
        next_shift = SHIFT_1;
      end
      5'd19: begin
        next_a = p_beat[1][15:0];
        next_clear = 1'b1;
      end
      5'd20: begin
        next_a = {3'd0, p_beat[1][28:16]};
        next_shift = SHIFT_16;
      end
      5'd22: begin
        next_a = {2'd0, cx_right};
        next_negate = 1'b1;
        next_shift = SHIFT_1;
      end
      default: begin
      end
    endcase
  end

  // multiply and accumulate in four stages
  always_ff @(posedge clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operation[0] <= {next_clear, next_negate, next_shift};
    operation[1] <= operation[0];
    operation[2] <= operation[1];
  end

  // sum the partial products as a carry-save tree
  always_comb begin
    for (int row = 0; row < TREE_ROWS; row++) begin
      product_rows[row] = operand_b[row] ? (TREE_W'(operand_a) << row) : '0;
    end
  end

  always_ff @(posedge clk) begin
    product_words <= compress(product_rows, 16);
  end

  // resolve, shift and invert the product for the accumulator
  // A subtraction adds the inverted term with a carry in.
  assign product = product_words[0] + product_words[1];

  always_comb begin
    case (operation[1][1:0])
      SHIFT_1: shifted_product = {13'd0, product, 1'b0};
      SHIFT_2: shifted_product = {12'd0, product, 2'd0};
      SHIFT_16: shifted_product = {product[29:0], 16'd0};
      default: shifted_product = {14'd0, product};
    endcase
  end

  always_ff @(posedge clk) begin
    term <= operation[1][2] ? ~shifted_product : shifted_product;
    term_carry <= operation[1][2];
  end

  assign accumulator_base = operation[2][3] ? '0 : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= accumulator_base + term + 46'(term_carry);
  end

  // add for the next beat or the next row
  // The next row start is summed ahead over two cycles, because P and E change only at a row end and rows are at
  // least 32 beats apart. The last column then only selects between two finished sums.
  assign row_end = launch && col_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [44:0] e_wide;
      e_wide = 45'($signed(e_row[lane%2]));
      row_low[lane] <= {1'b0, p_row[lane][22:0]} + {1'b0, e_wide[22:0]};
      row_start[lane] <= {p_row[lane][44:23] + e_wide[44:23] + 22'(row_low[lane][23]), row_low[lane][22:0]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_next[lane] = p_beat[lane] + 45'($signed(d_beat[lane]));
    end
  end

  // keep the steps of D and E beside their sums
  // Each lane gets its own copy of K, kept apart from the others, so that no shared register drives all four adders.
  (* keep *) always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_k[lane] <= k_mant;
    end
  end

  always_ff @(posedge clk) begin
    row_k <= k_mant;
  end

  // step P and D along the row
  // During the init the even lanes hold the sums of squares.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (step == 5'd27) begin
        p_beat[lane] <= p_row[lane];
        d_beat[lane] <= d_row[lane];
      end else if (ready && row_end) begin
        p_beat[lane] <= row_start[lane];
        d_beat[lane] <= d_row[lane];
      end else if (ready && launch) begin
        p_beat[lane] <= beat_next[lane];
        d_beat[lane] <= d_beat[lane] + {15'd0, beat_k[lane], 3'd0};
      end else if (lane < 2 && step == 5'(6 + 2 * lane)) begin
        p_beat[lane] <= accumulator[44:0];
      end
    end
  end

  // step the row start P and E down the frame
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ready && row_end) begin
        p_row[lane] <= row_start[lane];
      end else if (step == 5'(20 + 4 * (lane % 2) + 2 * (lane / 2))) begin
        p_row[lane] <= accumulator[44:0];
      end
    end
  end

  // The next E is summed ahead over two cycles, like the row start.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      e_low[side] <= {1'b0, e_row[side][16:0]} + {1'b0, row_k, 1'b0};
      e_next[side] <= {e_row[side][32:17] + 16'(e_low[side][17]), e_low[side][16:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (ready && row_end) begin
        e_row[side] <= e_next[side];
      end else if (step == 5'(10 + 2 * side)) begin
        e_row[side] <= accumulator[32:0];
      end
    end
  end

  // store the row start D
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (step == 5'(14 + 3 * (lane % 2) + lane / 2)) begin
        d_row[lane] <= accumulator[33:0];
      end
    end
  end

  // shift and saturate r2 for the next beat
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      shifted[lane] = p_beat[lane] >> k_shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      r2[lane] <= (|shifted[lane][44:16]) ? 16'hFFFF : shifted[lane][15:0];
    end
  end

endmodule
