// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 96;

  // Read the flops on 32 consecutive cycles, so that each position holds its own 32-bit
  // window of the LFSR sequence and two flops in the wrong order differ in some cycle.
  localparam int SAMPLES = 32;

  logic        pix_clk;
  logic        af_clk;
  logic        pix_rst_n = 1'b1;
  logic        af_rst_n = 1'b1;
  logic        sen_valid = 1'b0;
  logic [39:0] sen_data = '0;
  logic        sen_sof = 1'b0;
  logic        sen_eof = 1'b0;
  logic        sen_sol = 1'b0;
  logic        sen_eol = 1'b0;
  logic        img_valid;
  logic [23:0] img_data;
  logic        img_sof;
  logic        img_eof;
  logic        img_sol;
  logic        img_eol;
  logic        af_rec_valid;
  logic        af_rec_ready = 1'b0;
  logic [31:0] af_rec_data;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dpfe dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .af_clk       (af_clk),
    .af_rst_n     (af_rst_n),
    .sen_valid    (sen_valid),
    .sen_data     (sen_data),
    .sen_sof      (sen_sof),
    .sen_eof      (sen_eof),
    .sen_sol      (sen_sol),
    .sen_eol      (sen_eol),
    .img_valid    (img_valid),
    .img_data     (img_data),
    .img_sof      (img_sof),
    .img_eof      (img_eof),
    .img_sol      (img_sol),
    .img_eol      (img_eol),
    .af_rec_valid (af_rec_valid),
    .af_rec_ready (af_rec_ready),
    .af_rec_data  (af_rec_data),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run one clock at a time, so that a chain with a flop of the other domain fails
  logic tick = 1'b0;
  int running = 0;

  always #(PERIOD_NS / 2) tick = ~tick;
  assign pix_clk = tick & (running == 0);
  assign af_clk = tick & (running == 1);

  localparam int CYCLES = LONGEST_CHAIN + EXTRA_BITS;

  logic pattern [CHAIN_COUNT][CYCLES];
  int checked [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int states_checked [CHAIN_COUNT];
  int flops_mismatched [CHAIN_COUNT];
  logic reported [CHAIN_COUNT][LONGEST_CHAIN];
  int shifted;

  // Compare one flop's QN with the bit its recorded position predicts
  task automatic check_flop(input int chain, input int position, input logic state, input string name);
    logic expected;
    if (chain_clock(chain) != running) begin
      return;
    end
    expected = pattern[chain][shifted - 1 - position] ^ (position % 2 == 0);
    states_checked[chain]++;
    if (state !== expected && !reported[chain][position]) begin
      if (flops_mismatched[chain] < 8) begin
        $display("scan_shift: chain %0d position %0d %s after %0d shifts: QN %b, expected %b",
                 chain, position, name, shifted, state, expected);
      end
      reported[chain][position] = 1'b1;
      flops_mismatched[chain]++;
    end
  endtask

  initial begin
    int total_errors;

    total_errors = 0;
    $display("scan_shift: %0d chains, %0d shift cycles, flops read after %0d to %0d shifts",
             CHAIN_COUNT, CYCLES, LONGEST_CHAIN, LONGEST_CHAIN + SAMPLES - 1);

    // Fill the patterns from a 32-bit LFSR seeded per chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [31:0] state;
      state = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      errors[chain] = 0;
      states_checked[chain] = 0;
      flops_mismatched[chain] = 0;
      for (int position = 0; position < LONGEST_CHAIN; position++) begin
        reported[chain][position] = 1'b0;
      end
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end

    // Drive each bit after a falling edge and read the outputs just before it
    for (int clock = 0; clock < 2; clock++) begin
      @(negedge tick);
      running = clock;
      $display("scan_shift: shifting the %s chains", clock == 0 ? "pix_clk" : "af_clk");
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge tick);
        if (cycle >= LONGEST_CHAIN && cycle < LONGEST_CHAIN + SAMPLES) begin
          shifted = cycle;
          check_flops();
        end
        if (cycle == LONGEST_CHAIN + SAMPLES - 1) begin
          $display("scan_shift: %s flops read on %0d cycles", clock == 0 ? "pix_clk" : "af_clk", SAMPLES);
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          if (chain_clock(chain) != clock) begin
            continue;
          end
          if (cycle >= chain_length(chain)) begin
            logic expected;
            expected = pattern[chain][cycle - chain_length(chain)] ^ chain_inverted(chain);
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              if (errors[chain] < 4) begin
                $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                         chain, cycle, scan_out[chain], expected);
              end
              errors[chain]++;
            end
          end
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: chain %0d on %s, %0d flops, %0d bits checked, %0d errors, %0d flop states checked, %0d flops mismatched",
               chain, chain_clock(chain) == 0 ? "pix_clk" : "af_clk", chain_length(chain),
               checked[chain], errors[chain], states_checked[chain], flops_mismatched[chain]);
      total_errors += errors[chain] + flops_mismatched[chain];
      if (checked[chain] < EXTRA_BITS) begin
        total_errors++;
      end

      // A flop missing from the generated reads would go unchecked
      if (states_checked[chain] != chain_length(chain) * SAMPLES) begin
        $display("scan_shift: chain %0d: %0d flop states checked, expected %0d",
                 chain, states_checked[chain], chain_length(chain) * SAMPLES);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
