// Pipelined square root

module dpfe_gain_sqrt (
  input  logic        clk,
  input  logic [15:0] radicand,
  output logic [14:0] root,
  output logic [15:0] radicand_late
);

  // Each step brings down two bits of radicand * 2^14 and keeps the root bit when 4 * root + 1 fits.
  function automatic logic [30:0] root_step(input logic [15:0] rest, input logic [14:0] part, input logic [1:0] pair);
    logic [17:0] trial_rest;
    logic [17:0] trial;
    logic [17:0] difference;
    trial_rest = {rest, pair};
    trial = {1'b0, part, 2'b01};
    difference = trial_rest - trial;
    if (trial_rest >= trial) begin
      root_step = {difference[15:0], part[13:0], 1'b1};
    end else begin
      root_step = {trial_rest[15:0], part[13:0], 1'b0};
    end
  endfunction

  logic [3:0] rest1;
  logic [2:0] part1;
  logic [15:0] radicand1;
  logic [5:0] rest2;
  logic [4:0] part2;
  logic [15:0] radicand2;
  logic [7:0] rest3;
  logic [6:0] part3;
  logic [15:0] radicand3;
  logic [9:0] rest4;
  logic [8:0] part4;
  logic [15:0] radicand4;
  logic [11:0] rest5;
  logic [10:0] part5;
  logic [15:0] radicand5;
  logic [13:0] rest6;
  logic [12:0] part6;
  logic [15:0] radicand6;

  logic [30:0] step1a;
  logic [30:0] step1b;
  logic [30:0] step1c;
  logic [30:0] step2a;
  logic [30:0] step2b;
  logic [30:0] step3a;
  logic [30:0] step3b;
  logic [30:0] step4a;
  logic [30:0] step4b;
  logic [30:0] step5a;
  logic [30:0] step5b;
  logic [30:0] step6a;
  logic [30:0] step6b;
  logic [30:0] step7a;
  logic [30:0] step7b;

  // take three root bits from the top six radicand bits
  assign step1a = root_step(16'd0, 15'd0, radicand[15:14]);
  assign step1b = root_step(step1a[30:15], step1a[14:0], radicand[13:12]);
  assign step1c = root_step(step1b[30:15], step1b[14:0], radicand[11:10]);

  always_ff @(posedge clk) begin
    rest1 <= step1c[18:15];
    part1 <= step1c[2:0];
    radicand1 <= radicand;
  end

  // take two root bits per stage
  assign step2a = root_step({12'd0, rest1}, {12'd0, part1}, radicand1[9:8]);
  assign step2b = root_step(step2a[30:15], step2a[14:0], radicand1[7:6]);

  always_ff @(posedge clk) begin
    rest2 <= step2b[20:15];
    part2 <= step2b[4:0];
    radicand2 <= radicand1;
  end

  assign step3a = root_step({10'd0, rest2}, {10'd0, part2}, radicand2[5:4]);
  assign step3b = root_step(step3a[30:15], step3a[14:0], radicand2[3:2]);

  always_ff @(posedge clk) begin
    rest3 <= step3b[22:15];
    part3 <= step3b[6:0];
    radicand3 <= radicand2;
  end

  // bring down the last radicand bits, then zeros
  assign step4a = root_step({8'd0, rest3}, {8'd0, part3}, radicand3[1:0]);
  assign step4b = root_step(step4a[30:15], step4a[14:0], 2'b00);

  always_ff @(posedge clk) begin
    rest4 <= step4b[24:15];
    part4 <= step4b[8:0];
    radicand4 <= radicand3;
  end

  assign step5a = root_step({6'd0, rest4}, {6'd0, part4}, 2'b00);
  assign step5b = root_step(step5a[30:15], step5a[14:0], 2'b00);

  always_ff @(posedge clk) begin
    rest5 <= step5b[26:15];
    part5 <= step5b[10:0];
    radicand5 <= radicand4;
  end

  assign step6a = root_step({4'd0, rest5}, {4'd0, part5}, 2'b00);
  assign step6b = root_step(step6a[30:15], step6a[14:0], 2'b00);

  always_ff @(posedge clk) begin
    rest6 <= step6b[28:15];
    part6 <= step6b[12:0];
    radicand6 <= radicand5;
  end

  assign step7a = root_step({2'd0, rest6}, {2'd0, part6}, 2'b00);
  assign step7b = root_step(step7a[30:15], step7a[14:0], 2'b00);

  always_ff @(posedge clk) begin
    root <= step7b[14:0];
    radicand_late <= radicand6;
  end

endmodule
