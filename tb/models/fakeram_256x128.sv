// Calibration grid and phase RAM model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic read_last;

  // Write the whole word, since the macro has no write mask
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Invert the output at the first edge after a read, so that data taken a cycle
  // late shows up as wrong
  always_ff @(posedge clk) begin
    read_last <= ce_in && !we_in;
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else if (read_last) begin
      rd_out <= ~rd_out;
    end
  end

endmodule
