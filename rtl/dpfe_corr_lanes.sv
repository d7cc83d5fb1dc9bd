// Correlation lanes

module dpfe_corr_lanes
  import dpfe_pkg::*;
#(
  parameter int LEFT_COPIES = (SHIFTS + 7) / 8
)
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          step,
  input  logic                          flush,
  input  logic                          row_start,
  input  logic                          clear_tags,
  input  logic [LEFT_COPIES-1:0]        line_fill,
  input  logic [LEFT_COPIES-1:0]        line_sample,
  input  logic [LEFT_COPIES-1:0][7:0]   sample_left,
  input  logic [7:0]                    sample_right,
  input  logic                          sample_block_first,
  input  logic                          sample_block_last,
  input  logic                          sample_row_last,

  output logic [SHIFTS-1:0][12:0]       block_sum,

  output logic                          token_valid,
  output logic                          token_block_last,
  output logic                          token_row_first,
  output logic                          token_row_last,
  output logic                          busy
);

  localparam int HALF = SHIFTS / 2;
  localparam int GROUPS = (SHIFTS + 3) / 4;

  typedef struct packed {
    logic valid;
    logic block_first;
    logic block_last;
    logic row_first;
    logic row_last;
  } tag_t;

  logic [HALF-2:0][7:0] right_chain;
  tag_t [HALF-2:0] tag_chain;
  logic [GROUPS-1:0][7:0] right_leaf;
  tag_t [GROUPS-1:0] tag_leaf;
  tag_t token_tag;
  logic [SHIFTS-1:0][7:0] left_line;
  logic [SHIFTS-1:0][12:0] lane_sum;

  tag_t sample_tag;

  assign sample_tag.valid = 1'b1;
  assign sample_tag.block_first = sample_block_first;
  assign sample_tag.block_last = sample_block_last;
  assign sample_tag.row_first = row_start;
  assign sample_tag.row_last = sample_row_last;

  // right sample delay
  always_ff @(posedge clk) begin
    if (step) begin
      right_chain <= {right_chain[HALF-3:0], sample_right};
    end
  end

  // A row start drops the tags left behind by a row that was cut short.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_chain <= '0;
    end else if (step && row_start) begin
      tag_chain <= {{(HALF-2){5'd0}}, sample_tag};
    end else if (step && flush) begin
      tag_chain <= {tag_chain[HALF-3:0], 5'd0};
    end else if (step) begin
      tag_chain <= {tag_chain[HALF-3:0], sample_tag};
    end else if (clear_tags) begin
      tag_chain <= '0;
    end
  end

  // fan right sample out to lane groups
  // Each copy feeds four lanes, so no single net carries the sample to every lane. The keep attribute stops synthesis from merging the copies.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (step) begin
        right_leaf[g] <= right_chain[HALF-2];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_leaf[g] <= '0;
      end else if (step && !row_start) begin
        tag_leaf[g] <= tag_chain[HALF-2];
      end else begin
        tag_leaf[g] <= '0;
      end
    end
  end

  // follow the first group to the block sums
  always_ff @(posedge clk) begin
    if (rst) begin
      token_tag <= '0;
    end else begin
      token_tag <= tag_leaf[0];
    end
  end

  // left sample delay line
  // The first sample of a row fills the whole line, which clamps columns left of the row. A flush step repeats the last sample, which clamps the right edge. Each group of eight entries takes its fill and shift controls from its own input copy.
  always_ff @(posedge clk) begin
    if (line_fill[0] || line_sample[0]) begin
      left_line[0] <= sample_left[0];
    end
  end

  for (genvar i = 1; i < SHIFTS; i++) begin : g_line
    always_ff @(posedge clk) begin
      if (line_fill[i/8]) begin
        left_line[i] <= sample_left[i/8];
      end else if (line_sample[i/8] || flush) begin
        left_line[i] <= left_line[i-1];
      end
    end
  end

  // lanes
  for (genvar s = 0; s < SHIFTS; s++) begin : g_lane
    logic [8:0] delta;
    logic [7:0] diff;
    logic carry;
    logic restart;
    logic [12:0] sum_next;

    // absolute difference
    // A negative difference is kept inverted with a carry of one, which the block sum adds, so each lane needs one subtractor.
    assign delta = {1'b0, right_leaf[s/4]} - {1'b0, left_line[SHIFTS-1-s]};

    always_ff @(posedge clk) begin
      if (tag_leaf[s/4].valid) begin
        diff <= delta[7:0] ^ {8{delta[8]}};
        carry <= delta[8];
      end else begin
        diff <= '0;
        carry <= 1'b0;
      end
    end

    // block sum
    // Each lane keeps its own copy of the block start, so the clear reaches its sum without a buffer tree.
    (* keep *)
    always_ff @(posedge clk) begin
      restart <= tag_leaf[s/4].block_first;
    end

    assign sum_next = (restart ? 13'd0 : lane_sum[s]) + {5'd0, diff} + 13'(carry);

    always_ff @(posedge clk) begin
      lane_sum[s] <= sum_next;
    end
  end

  assign block_sum = lane_sum;
  assign token_valid = token_tag.valid;
  assign token_block_last = token_tag.block_last;
  assign token_row_first = token_tag.row_first;
  assign token_row_last = token_tag.row_last;
  assign busy = tag_leaf[0].valid | token_tag.valid;

endmodule
