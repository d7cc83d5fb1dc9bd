// Gain FIFO

module dpfe_gain_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 64
)
(
  input  logic             clk,
  input  logic             flush,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  // DEPTH must be a power of two, because the pointers wrap with one extra bit.
  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;

  // read the head
  assign empty = write_ptr == read_ptr;
  assign head = entry[read_ptr[PTR_W-1:0]];

  // write the tail
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_ptr[PTR_W-1:0]] <= write_data;
    end
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

endmodule
