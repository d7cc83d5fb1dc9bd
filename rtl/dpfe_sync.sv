// Two-stage bus synchronizer

module dpfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  // Sample the foreign bus, whose bits change one at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      data_out <= '0;
    end else begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule
