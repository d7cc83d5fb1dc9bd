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
  localparam int GRID_DELAY = 9;

  logic [15:0] grid_base;
  logic [16:0] grid_diff;
  logic [7:0] fraction;
  logic [15:0] grid_gain [GRID_DELAY];
  logic [14:0] rate;
  logic [15:0] r2_late;
  logic [23:0] a_low;
  logic [23:0] a_high;
  logic [23:0] b_low;
  logic [22:0] b_high;
  logic [17:0] a_term;
  logic [16:0] b_term;
  logic [15:0] radial;
  logic [23:0] final_low;
  logic [23:0] final_high;

  logic signed [25:0] grid_product;
  logic signed [25:0] grid_sum;
  logic [31:0] a_sum;
  logic [30:0] b_sum;
  logic [18:0] radial_sum;
  logic [31:0] final_sum;

  // take the grid difference across the cell
  always_ff @(posedge clk) begin
    grid_base <= launch_a;
    grid_diff <= {1'b0, launch_b} - {1'b0, launch_a};
    fraction <= launch_fraction;
  end

  // interpolate horizontally
  assign grid_product = $signed(grid_diff) * $signed({1'b0, fraction});
  assign grid_sum = $signed({2'b00, grid_base, 8'd0}) + grid_product;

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

  // multiply the A and B terms in halves
  always_ff @(posedge clk) begin
    a_low <= coefficient_a * r2_late[7:0];
    a_high <= coefficient_a * r2_late[15:8];
    b_low <= coefficient_b * rate[7:0];
    b_high <= coefficient_b * rate[14:8];
  end

  assign a_sum = {8'd0, a_low} + {a_high, 8'd0};
  assign b_sum = {7'd0, b_low} + {b_high, 8'd0};

  always_ff @(posedge clk) begin
    a_term <= a_sum[31:14];
    b_term <= b_sum[30:14];
  end

  // add and saturate the radial gain
  assign radial_sum = 19'h4000 + {1'b0, a_term} + {2'b00, b_term};

  always_ff @(posedge clk) begin
    radial <= (radial_sum[18:16] != 3'd0) ? 16'hFFFF : radial_sum[15:0];
  end

  // multiply the combined gain in halves
  always_ff @(posedge clk) begin
    final_low <= grid_gain[GRID_DELAY-1] * radial[7:0];
    final_high <= grid_gain[GRID_DELAY-1] * radial[15:8];
  end

  // saturate the combined gain
  assign final_sum = {8'd0, final_low} + {final_high, 8'd0};
  assign gain = (final_sum[31:30] != 2'd0) ? 16'hFFFF : final_sum[29:14];

endmodule
