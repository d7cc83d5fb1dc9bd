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

  // name the accumulate shifts
  localparam logic [1:0] SHIFT_0 = 2'd0;
  localparam logic [1:0] SHIFT_1 = 2'd1;
  localparam logic [1:0] SHIFT_2 = 2'd2;
  localparam logic [1:0] SHIFT_16 = 2'd3;

  logic [4:0] step;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [2:0][3:0] operation;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] product;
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
  logic [45:0] term;
  logic [45:0] accumulator_base;
  logic [44:0] sum_base [4];
  logic [44:0] sum_step [4];
  logic [44:0] sum_next [4];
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
    product_low <= operand_a * operand_b[7:0];
    product_high <= operand_a * operand_b[15:8];
    product <= {8'd0, product_low} + {product_high, 8'd0};
  end

  always_comb begin
    case (operation[2][1:0])
      SHIFT_1: term = {13'd0, product, 1'b0};
      SHIFT_2: term = {12'd0, product, 2'd0};
      SHIFT_16: term = {product[29:0], 16'd0};
      default: term = {14'd0, product};
    endcase
  end

  assign accumulator_base = operation[2][3] ? '0 : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= operation[2][2] ? accumulator_base - term : accumulator_base + term;
  end

  // add for the next beat or the next row
  // The operands are chosen by the last column alone, which is known early in the cycle, and a launch only enables the load.
  assign row_end = launch && col_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_base[lane] = col_last ? p_row[lane] : p_beat[lane];
      sum_step[lane] = col_last ? 45'($signed(e_row[lane%2])) : 45'($signed(d_beat[lane]));
      sum_next[lane] = sum_base[lane] + sum_step[lane];
    end
  end

  // step P and D along the row
  // During the init the even lanes hold the sums of squares.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (step == 5'd27) begin
        p_beat[lane] <= p_row[lane];
        d_beat[lane] <= d_row[lane];
      end else if (ready && row_end) begin
        p_beat[lane] <= sum_next[lane];
        d_beat[lane] <= d_row[lane];
      end else if (ready && launch) begin
        p_beat[lane] <= sum_next[lane];
        d_beat[lane] <= d_beat[lane] + {15'd0, k_mant, 3'd0};
      end else if (lane < 2 && step == 5'(6 + 2 * lane)) begin
        p_beat[lane] <= accumulator[44:0];
      end
    end
  end

  // step the row start P and E down the frame
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ready && row_end) begin
        p_row[lane] <= sum_next[lane];
      end else if (step == 5'(20 + 4 * (lane % 2) + 2 * (lane / 2))) begin
        p_row[lane] <= accumulator[44:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (ready && row_end) begin
        e_row[side] <= e_row[side] + {16'd0, k_mant, 1'b0};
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
