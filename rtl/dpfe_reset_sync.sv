// Reset synchronizer

module dpfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage;

  // Sample both edges of the reset, so these flops have no reset of their own
  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n_in;
    stage[1] <= stage[0];
  end

  // Hold the domain out of reset in test mode
  assign rst = stage[1] & ~scan_mode;

endmodule
