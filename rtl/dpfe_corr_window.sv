// Window minimum and subpixel fit

module dpfe_corr_window
  import dpfe_pkg::*;
#(
  parameter int LANE_W = $clog2(SHIFTS)
)
(
  input  logic                     clk,

  input  logic [SHIFTS-1:0][16:0]  window_sum,
  input  logic                     divide_load,
  input  logic                     divide_step,

  output logic [LANE_W-1:0]        min_lane,
  output logic [16:0]              min_value,
  output logic                     edge_lane,
  output logic [7:0]               subpixel,
  output logic [15:0]              confidence
);

  localparam int LEAVES = 1 << LANE_W;
  localparam int PARTS = (SHIFTS + 7) / 8;

  logic [LEAVES-1:0][16:0] leaf_value;
  logic [LEAVES-1:1][16:0] node_value;
  logic [LEAVES-1:1][LANE_W-1:0] node_lane;

  logic [8*PARTS-1:0][16:0] left_neighbour;
  logic [8*PARTS-1:0][16:0] right_neighbour;
  logic [PARTS-1:0][LANE_W-1:0] part_lane;
  logic [PARTS-1:0][16:0] part_left;
  logic [PARTS-1:0][16:0] part_right;
  logic [LANE_W-4:0] part_index;

  logic [16:0] select_left;
  logic [16:0] select_right;
  logic [16:0] select_min;
  logic [LANE_W-1:0] select_lane;
  logic select_edge;

  logic [17:0] fit_den;
  logic [17:0] fit_num;
  logic fit_negative;
  logic fit_whole;
  logic fit_edge;
  logic [LANE_W-1:0] fit_lane;
  logic [16:0] fit_min;

  logic [17:0] divisor;
  logic divisor_wide;
  logic [17:0] remainder;
  logic [6:0] quotient;
  logic divide_phase;
  logic [19:0] difference;
  logic trial_negative;
  logic [17:0] trial;
  logic result_negative;
  logic result_edge;
  logic [LANE_W-1:0] result_lane;
  logic [16:0] result_min;

  // pad the leaves to a power of two
  // Padding takes the largest code, which no window sum reaches, and sits above every lane, so it never wins.
  for (genvar s = 0; s < LEAVES; s++) begin : g_leaf
    if (s < SHIFTS) begin : g_lane
      assign leaf_value[s] = window_sum[s];
    end else begin : g_pad
      assign leaf_value[s] = '1;
    end
  end

  // minimum tree, one level per stage
  // Node n has children 2n and 2n+1, and indices from LEAVES up name the leaves. The lower child wins ties, so the lowest lane with the minimum is found.
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    logic [16:0] low_value;
    logic [16:0] high_value;
    logic [LANE_W-1:0] low_lane;
    logic [LANE_W-1:0] high_lane;

    if (2 * node >= LEAVES) begin : g_leaves
      assign low_value = leaf_value[2*node-LEAVES];
      assign high_value = leaf_value[2*node+1-LEAVES];
      assign low_lane = LANE_W'(2 * node - LEAVES);
      assign high_lane = LANE_W'(2 * node + 1 - LEAVES);
    end else begin : g_inner
      assign low_value = node_value[2*node];
      assign high_value = node_value[2*node+1];
      assign low_lane = node_lane[2*node];
      assign high_lane = node_lane[2*node+1];
    end

    always_ff @(posedge clk) begin
      if (high_value < low_value) begin
        node_value[node] <= high_value;
        node_lane[node] <= high_lane;
      end else begin
        node_value[node] <= low_value;
        node_lane[node] <= low_lane;
      end
    end
  end

  // neighbours of every lane
  for (genvar s = 0; s < 8 * PARTS; s++) begin : g_neighbour
    if (s == 0 || s > SHIFTS) begin : g_no_left
      assign left_neighbour[s] = '0;
    end else begin : g_left
      assign left_neighbour[s] = window_sum[s-1];
    end
    if (s >= SHIFTS - 1) begin : g_no_right
      assign right_neighbour[s] = '0;
    end else begin : g_right
      assign right_neighbour[s] = window_sum[s+1];
    end
  end

  // pick the neighbours of the minimum in two steps
  // Each group of eight lanes gets its own copy of the minimum's lane and selects within the group, so the wide multiplexers stay local to their lanes. The keep attribute stops synthesis from merging the copies.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [2:0] offset;

    (* keep *)
    always_ff @(posedge clk) begin
      part_lane[p] <= node_lane[1];
    end

    assign offset = part_lane[p][2:0];

    always_ff @(posedge clk) begin
      part_left[p] <= left_neighbour[8*p+offset];
      part_right[p] <= right_neighbour[8*p+offset];
    end
  end

  assign part_index = part_lane[0][LANE_W-1:3];

  always_ff @(posedge clk) begin
    select_left <= part_left[part_index];
    select_right <= part_right[part_index];
    select_min <= node_value[1];
    select_lane <= node_lane[1];
    select_edge <= node_lane[1] == '0 || node_lane[1] == LANE_W'(SHIFTS - 1);
  end

  // parabola terms
  // The lowest lane with the minimum wins, so the left neighbour is always above the minimum and the denominator is never zero. The quotient reaches 64 only when the right neighbour equals the minimum, and an equality test gives that top bit.
  always_ff @(posedge clk) begin
    fit_den <= {1'b0, select_left} + {1'b0, select_right} - {select_min, 1'b0};
    if (select_left < select_right) begin
      fit_negative <= 1'b1;
      fit_num <= {1'b0, select_right - select_left};
    end else begin
      fit_negative <= 1'b0;
      fit_num <= {1'b0, select_left - select_right};
    end
    fit_whole <= select_right == select_min;
    fit_edge <= select_edge;
    fit_lane <= select_lane;
    fit_min <= select_min;
  end

  // divide the other six bits, two cycles per bit
  // The subtraction and the choice of remainder take a cycle each to keep the stage short. A difference that is not negative is below the divisor and fits the remainder.
  assign difference = {1'b0, remainder, 1'b0} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (divide_load) begin
      divisor <= fit_den;
      remainder <= fit_whole ? '0 : fit_num;
      quotient <= {6'd0, fit_whole};
      divide_phase <= 1'b0;
      result_negative <= fit_negative;
      result_edge <= fit_edge;
      result_lane <= fit_lane;
      result_min <= fit_min;
    end else if (divide_step) begin
      divide_phase <= !divide_phase;
      if (!divide_phase) begin
        trial_negative <= difference[19];
        trial <= difference[17:0];
      end else if (!trial_negative) begin
        remainder <= trial;
        quotient <= {quotient[5:0], 1'b1};
      end else begin
        remainder <= {remainder[16:0], 1'b0};
        quotient <= {quotient[5:0], 1'b0};
      end
    end
  end

  // window results
  assign divisor_wide = divisor[17:16] != 2'd0;
  assign subpixel = result_edge ? 8'd0 : result_negative ? 8'd0 - {1'b0, quotient} : {1'b0, quotient};
  assign confidence = result_edge ? 16'd0 : divisor_wide ? 16'hFFFF : divisor[15:0];

  assign min_lane = result_lane;
  assign min_value = result_min;
  assign edge_lane = result_edge;

endmodule
