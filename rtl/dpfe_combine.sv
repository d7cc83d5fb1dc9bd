// DPFE combine unit

module dpfe_combine
  import dpfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  cfg_t                  cfg_active,

  input  logic                  gc_valid,
  input  logic [4*SAMPLE_W-1:0] gc_data,
  input  logic                  gc_sol,
  input  logic                  gc_eol,
  input  logic                  gc_sof,
  input  logic                  gc_eof,
  input  logic [COL_W-1:0]      gc_col,
  input  logic [ROW_W-1:0]      gc_row,

  output logic                  img_valid,
  output logic [23:0]           img_data,
  output logic                  img_sof,
  output logic                  img_eof,
  output logic                  img_sol,
  output logic                  img_eol,

  output logic                  ph_valid,
  output logic [7:0]            ph_left,
  output logic [7:0]            ph_right,
  output logic [COL_W-1:0]      ph_col,
  output logic                  ph_first,
  output logic                  ph_last,
  output logic [PROW_W-1:0]     ph_row,
  output logic                  ph_frame_last
);

  localparam int BIN_W = 16;
  localparam int PAIR_W = 13;

  // image path
  logic [14:0]   pedestal_wide;
  logic [14:0]   even_sum;
  logic [14:0]   odd_sum;
  logic [11:0]   even_pixel;
  logic [11:0]   odd_pixel;

  logic          pixel_valid;
  logic [23:0]   pixel_data;
  logic [3:0]    pixel_marks;
  logic          transport_valid;
  logic [23:0]   transport_data;
  logic [3:0]    transport_marks;

  // phase plane input
  logic [11:0]   phase_rows;
  logic          binned;
  logic [1:0]    group_row;
  logic          word_first;
  logic          word_last;

  // column delay line, stages 1 to 4
  logic [3:0]              lane_valid;
  logic [PAIR_W-1:0]       lane_left [4];
  logic [PAIR_W-1:0]       lane_right [4];
  logic [COL_W-1:0]        lane_col [4];
  logic [3:0]              lane_word_last;
  logic [3:0]              lane_eol;

  // row of the columns in the delay line
  logic [1:0]              bin_group_row;
  logic [PROW_W-1:0]       bin_phase_row;
  logic                    bin_frame_last;

  // phase RAM ports
  logic [3:0]              read_enable;
  logic [7:0]              read_addr;
  logic [3:0]              write_enable;
  logic [7:0]              write_addr;
  logic [127:0]            write_word;
  logic [3:0]              ram_ce;
  logic [3:0]              ram_we;
  logic [7:0]              ram_addr [4];
  logic [127:0]            ram_rdata [4];

  // read return
  logic                    read_sent;
  logic                    read_arrives;
  logic [1:0]              read_ram;
  logic [1:0]              arrive_ram;
  logic [127:0]            partial_word;

  // column sums
  logic [1:0]              slot;
  logic [31:0]             slot_word;
  logic [BIN_W-1:0]        partial_left;
  logic [BIN_W-1:0]        partial_right;
  logic [BIN_W-1:0]        sum_left;
  logic [BIN_W-1:0]        sum_right;

  // completed bins
  logic                    bin_valid;
  logic [BIN_W-1:0]        bin_left;
  logic [BIN_W-1:0]        bin_right;
  logic [COL_W-1:0]        bin_col;
  logic                    bin_last;
  logic [PROW_W-1:0]       bin_row;
  logic                    bin_row_last;
  logic [BIN_W-1:0]        shifted_left;
  logic [BIN_W-1:0]        shifted_right;

  // sum both sides with pedestal and clip
  assign pedestal_wide = {{2{cfg_active.pedestal[12]}}, cfg_active.pedestal};
  assign even_sum = {3'd0, gc_data[11:0]} + {3'd0, gc_data[23:12]} + pedestal_wide;
  assign odd_sum = {3'd0, gc_data[35:24]} + {3'd0, gc_data[47:36]} + pedestal_wide;
  assign even_pixel = even_sum[14] ? 12'd0 : ((even_sum[13:12] != 2'd0) ? 12'hFFF : even_sum[11:0]);
  assign odd_pixel = odd_sum[14] ? 12'd0 : ((odd_sum[13:12] != 2'd0) ? 12'hFFF : odd_sum[11:0]);

  // stage 4
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      pixel_marks <= '0;
    end else begin
      pixel_valid <= gc_valid;
      pixel_marks <= gc_valid ? {gc_eof, gc_sof, gc_eol, gc_sol} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= {odd_pixel, even_pixel};
  end

  // stage 5, transport
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      transport_marks <= '0;
    end else begin
      transport_valid <= pixel_valid;
      transport_marks <= pixel_marks;
    end
  end

  always_ff @(posedge clk) begin
    transport_data <= pixel_data;
  end

  // stage 6, output port register
  always_ff @(posedge clk) begin
    if (rst) begin
      img_valid <= 1'b0;
      img_sol <= 1'b0;
      img_eol <= 1'b0;
      img_sof <= 1'b0;
      img_eof <= 1'b0;
    end else begin
      img_valid <= transport_valid;
      img_sol <= transport_marks[0];
      img_eol <= transport_marks[1];
      img_sof <= transport_marks[2];
      img_eof <= transport_marks[3];
    end
  end

  always_ff @(posedge clk) begin
    img_data <= transport_data;
  end

  // rows below the last whole group of four are not binned
  assign phase_rows = cfg_active.height[13:2];
  assign binned = gc_valid & ({1'b0, gc_row[12:2]} < phase_rows);
  assign group_row = gc_row[1:0];
  assign word_first = (gc_col[1:0] == 2'd0);
  assign word_last = (gc_col[1:0] == 2'd3) | gc_eol;

  // Word k/4 of the partial sums lives in RAM (k/4) mod 4, so the four
  // RAMs take turns and a read never meets a write on one RAM.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      read_enable <= '0;
      read_enable[gc_col[3:2]] <= binned & word_first & (group_row != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= gc_col[11:4];
  end

  // track the read through the RAM and its output register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent <= 1'b0;
      read_arrives <= 1'b0;
    end else begin
      read_sent <= read_enable != 4'd0;
      read_arrives <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    read_ram <= lane_col[0][3:2];
    arrive_ram <= read_ram;
  end

  // capture the partial word
  always_ff @(posedge clk) begin
    if (read_arrives) begin
      partial_word <= ram_rdata[arrive_ram];
    end
  end

  // delay the columns until their partial word is in
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[2:0], binned};
    end
  end

  always_ff @(posedge clk) begin
    lane_left[0] <= {1'b0, gc_data[11:0]} + {1'b0, gc_data[35:24]};
    lane_right[0] <= {1'b0, gc_data[23:12]} + {1'b0, gc_data[47:36]};
    lane_col[0] <= gc_col;
    lane_word_last[0] <= word_last;
    lane_eol[0] <= gc_eol;
    for (int stage = 1; stage < 4; stage++) begin
      lane_left[stage] <= lane_left[stage-1];
      lane_right[stage] <= lane_right[stage-1];
      lane_col[stage] <= lane_col[stage-1];
      lane_word_last[stage] <= lane_word_last[stage-1];
      lane_eol[stage] <= lane_eol[stage-1];
    end
  end

  // A row lasts far longer than the delay line, so one copy of the row
  // position serves every column in it.
  always_ff @(posedge clk) begin
    if (binned) begin
      bin_group_row <= group_row;
      bin_phase_row <= gc_row[12:2];
      bin_frame_last <= (gc_row[12:2] == phase_rows[10:0] - 11'd1);
    end
  end

  // pick the column's partial sums from the word
  assign slot = lane_col[3][1:0];

  always_comb begin
    case (slot)
      2'd0: slot_word = partial_word[31:0];
      2'd1: slot_word = partial_word[63:32];
      2'd2: slot_word = partial_word[95:64];
      default: slot_word = partial_word[127:96];
    endcase
  end

  // add the new column to its partial sum
  assign partial_left = (bin_group_row == 2'd0) ? 16'd0 : slot_word[15:0];
  assign partial_right = (bin_group_row == 2'd0) ? 16'd0 : slot_word[31:16];
  assign sum_left = partial_left + {3'd0, lane_left[3]};
  assign sum_right = partial_right + {3'd0, lane_right[3]};

  // Gather the word and write it back after rows 0 to 2. The slot is
  // written through constant slices, because a variable part-select write
  // becomes a shift that Verilator evaluates wrongly in the Yosys netlist.
  always_ff @(posedge clk) begin
    if (lane_valid[3]) begin
      case (slot)
        2'd0: write_word[31:0] <= {sum_right, sum_left};
        2'd1: write_word[63:32] <= {sum_right, sum_left};
        2'd2: write_word[95:64] <= {sum_right, sum_left};
        default: write_word[127:96] <= {sum_right, sum_left};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      write_enable[lane_col[3][3:2]] <= lane_valid[3] & lane_word_last[3] & (bin_group_row != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= lane_col[3][11:4];
  end

  // phase RAMs
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ram_ce[ram] = read_enable[ram] | write_enable[ram];
      ram_we[ram] = write_enable[ram];
      ram_addr[ram] = write_enable[ram] ? write_addr : read_addr;
    end
  end

  dpfe_sram_256x128 u_phase_ram_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (write_word),
    .rdata (ram_rdata[0])
  );

  dpfe_sram_256x128 u_phase_ram_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (write_word),
    .rdata (ram_rdata[1])
  );

  dpfe_sram_256x128 u_phase_ram_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (write_word),
    .rdata (ram_rdata[2])
  );

  dpfe_sram_256x128 u_phase_ram_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (write_word),
    .rdata (ram_rdata[3])
  );

  // completed bins of row 3
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= lane_valid[3] & (bin_group_row == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    bin_left <= sum_left;
    bin_right <= sum_right;
    bin_col <= lane_col[3];
    bin_last <= lane_eol[3];
    bin_row <= bin_phase_row;
    bin_row_last <= bin_frame_last;
  end

  // shift and saturate to 8 bits
  assign shifted_left = bin_left >> cfg_active.phase_shift;
  assign shifted_right = bin_right >> cfg_active.phase_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      ph_valid <= 1'b0;
    end else begin
      ph_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    ph_left <= (shifted_left[15:8] != 8'd0) ? 8'hFF : shifted_left[7:0];
    ph_right <= (shifted_right[15:8] != 8'd0) ? 8'hFF : shifted_right[7:0];
    ph_col <= bin_col;
    ph_first <= (bin_col == '0);
    ph_last <= bin_last;
    ph_row <= bin_row;
    ph_frame_last <= bin_row_last;
  end

endmodule
