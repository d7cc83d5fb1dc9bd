// Gain position sequencer

module dpfe_gain_sequencer #(
  parameter int GAIN_DEPTH = 16
)
(
  input  logic             clk,
  input  logic             rst,

  input  logic             prime_start,
  input  logic             stop,
  input  logic [13:0]      width,
  input  logic [13:0]      height,
  input  logic [17:0]      step_x,
  input  logic [17:0]      step_y,
  input  logic             pop,
  input  logic             distance_ready,

  output logic             ram_request,
  output logic [7:0]       ram_address,
  input  logic             ram_grant,
  input  logic [127:0]     ram_data,

  output logic             launch,
  output logic             col_last,
  output logic             launch_valid,
  output logic [7:0]       launch_fraction,
  output logic [3:0][15:0] launch_a,
  output logic [3:0][15:0] launch_b,
  output logic             busy
);

  // Eight columns hold the two of the current cell and six fetched ahead. The columns ahead cover every crossing after
  // the first 16 beats of a row, and those beats are computed in the blanking before it.
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [21:0] COL_LIMIT = 22'h3FFFFF;
  localparam logic [21:0] ROW_LIMIT = 22'h2FFFFF;
  localparam int CREDIT_W = $clog2(GAIN_DEPTH + 1);
  localparam int TREE_ROWS = 9;
  localparam int TREE_W = 24;

  // reduce the rows to a sum word and a carry word
  function automatic logic [1:0][TREE_W-1:0] compress(input logic [TREE_ROWS-1:0][TREE_W-1:0] rows, input int used);
    logic [TREE_ROWS-1:0][TREE_W-1:0] level;
    logic [TREE_W-1:0] first;
    logic [TREE_W-1:0] second;
    logic [TREE_W-1:0] third;
    int count;
    int groups;
    level = rows;
    count = used;
    for (int pass = 0; pass < TREE_ROWS; pass++) begin
      if (count > 2) begin
        groups = count / 3;
        for (int group = 0; group < TREE_ROWS / 3; group++) begin
          if (group < groups) begin
            first = level[3 * group];
            second = level[3 * group + 1];
            third = level[3 * group + 2];
            level[2 * group] = first ^ second ^ third;
            level[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count % 3) begin
            level[2 * groups + rest] = level[3 * groups + rest];
          end
        end
        count = 2 * groups + count % 3;
      end
    end
    compress = {level[1], level[0]};
  endfunction

  logic run;
  logic [12:0] row;
  logic [21:0] row_position;
  logic [11:0] col;
  logic [21:0] col_position;
  logic [3:0] grid_col;
  logic [CREDIT_W-1:0] used;

  logic [4:0] fetch_col;
  logic fetch_second;
  logic [QUEUE_W-1:0] allocated;
  logic [QUEUE_W-1:0] stored;
  logic read1_valid;
  logic read1_second;
  logic read2_valid;
  logic read2_second;
  logic [3:0][15:0] upper_word;
  logic column_valid;
  logic [15:0] column_base [4];
  logic [16:0] column_diff [4];
  logic pair_valid;
  logic blend_valid;
  logic [1:0][TREE_W-1:0] blend_words [2];
  logic [1:0][15:0] pair_low;
  logic push;
  logic [3:0][15:0] push_data;
  logic [3:0][15:0] queue [QUEUE_DEPTH];

  logic [3:0] grid_row;
  logic [7:0] fraction_y;
  logic [7:0] row_base;
  logic [11:0] row_low;
  logic [22:0] row_sum;
  logic [21:0] row_position_next;
  logic [22:0] col_sum;
  logic [21:0] col_position_next;
  logic [3:0] grid_col_next;
  logic crossing;
  logic columns_ready;
  logic credit;
  logic row_end;
  logic row_last;
  logic shift;
  logic pipe_flush;
  logic fetch_flush;
  logic fetch_open;
  logic fetch_begin;
  logic [3:0][15:0] ram_fields;
  logic [1:0][15:0] blend_base;
  logic [1:0][16:0] blend_diff;
  logic [TREE_ROWS-1:0][TREE_W-1:0] blend_rows [2];
  logic [TREE_W-1:0] blend_sum [2];
  logic [1:0][15:0] blend;

  // advance the row position
  assign grid_row = row_position[21:18];
  assign fraction_y = row_position[17:10];
  assign row_base = {grid_row, 4'd0} + {4'd0, grid_row};
  assign row_last = ({1'b0, row} + 14'd1) == height;

  // advance the column position
  assign col_sum = {1'b0, col_position} + {5'd0, step_x};
  assign col_position_next = col_sum[22] ? COL_LIMIT : col_sum[21:0];

  // launch a beat
  // The cell index grows by at most one per beat, because a step is below one grid cell.
  assign grid_col_next = col_position[21:18];
  assign crossing = grid_col_next != grid_col;
  assign columns_ready = crossing ? (stored >= QUEUE_W'(3)) : (stored >= QUEUE_W'(2));
  assign credit = used < CREDIT_W'(GAIN_DEPTH);
  assign launch = run && distance_ready && credit && columns_ready;
  assign row_end = launch && col_last;
  assign shift = launch && crossing;

  assign pipe_flush = rst || prime_start || stop;
  assign fetch_flush = pipe_flush || row_end;

  // fetch grid words
  assign fetch_open = run && (fetch_col <= 5'd16) && (allocated < QUEUE_W'(QUEUE_DEPTH));
  assign ram_request = run && (fetch_second || fetch_open);
  assign ram_address = row_base + {3'd0, fetch_col} + (fetch_second ? 8'd17 : 8'd0);
  assign fetch_begin = ram_grant && !fetch_second;

  // pick this row's Bayer fields
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ram_fields[lane] = ram_data[16 * (4 * (lane % 2) + 2 * row[0] + lane / 2) +: 16];
    end
  end

  // blend two lanes vertically per cycle, the signed difference extended to the word
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      blend_rows[pair] = '0;
      blend_base[pair] = pair_valid ? column_base[pair+2] : column_base[pair];
      blend_diff[pair] = pair_valid ? column_diff[pair+2] : column_diff[pair];
      for (int position = 0; position < 8; position++) begin
        blend_rows[pair][position] = fraction_y[position] ? (TREE_W'($signed(blend_diff[pair])) << position) : '0;
      end
      blend_rows[pair][8] = {blend_base[pair], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      blend_words[pair] <= compress(blend_rows[pair], 9);
    end
  end

  // The blended value lies between the two gains, so the word sum is exact without the bits above bit 23.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      blend_sum[pair] = blend_words[pair][0] + blend_words[pair][1];
      blend[pair] = blend_sum[pair][23:8];
    end
  end

  // run from a prime to the last beat or a stop
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (prime_start) begin
      run <= 1'b1;
    end else if (stop || (row_end && row_last)) begin
      run <= 1'b0;
    end
  end

  // step down the rows
  // The next position is summed in two halves and clamped over three cycles ahead of its use, because it changes
  // only at a row end.
  always_ff @(posedge clk) begin
    row_low <= {1'b0, row_position[10:0]} + {1'b0, step_y[10:0]};
    row_sum <= {{1'b0, row_position[21:11]} + {5'd0, step_y[17:11]} + 12'(row_low[11]), row_low[10:0]};
    row_position_next <= (row_sum > {1'b0, ROW_LIMIT}) ? ROW_LIMIT : row_sum[21:0];
  end

  always_ff @(posedge clk) begin
    if (rst || prime_start) begin
      row <= '0;
      row_position <= '0;
    end else if (row_end) begin
      row <= row + 13'd1;
      row_position <= row_position_next;
    end
  end

  // step along the row
  // A row has at least 32 beats, so its first beat is never its last.
  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      col <= '0;
      col_position <= '0;
      grid_col <= '0;
      col_last <= 1'b0;
    end else if (launch) begin
      col <= col + 12'd1;
      col_position <= col_position_next;
      grid_col <= grid_col_next;
      col_last <= ({1'b0, col} + 13'd2) == width[13:1];
    end
  end

  // count FIFO entries and beats in flight
  always_ff @(posedge clk) begin
    if (pipe_flush) begin
      used <= '0;
    end else begin
      used <= used + CREDIT_W'(launch) - CREDIT_W'(pop);
    end
  end

  // step through the two words of each column
  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      fetch_col <= '0;
      fetch_second <= 1'b0;
    end else if (ram_grant) begin
      fetch_second <= !fetch_second;
      if (fetch_second) begin
        fetch_col <= fetch_col + 5'd1;
      end
    end
  end

  // count queue columns, allocated and stored
  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      allocated <= '0;
      stored <= '0;
    end else begin
      allocated <= allocated + QUEUE_W'(fetch_begin) - QUEUE_W'(shift);
      stored <= stored + QUEUE_W'(push) - QUEUE_W'(shift);
    end
  end

  // follow each read through the RAM
  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      column_valid <= 1'b0;
      pair_valid <= 1'b0;
      blend_valid <= 1'b0;
      push <= 1'b0;
    end else begin
      read1_valid <= ram_grant;
      read2_valid <= read1_valid;
      column_valid <= read2_valid && read2_second;
      pair_valid <= column_valid;
      blend_valid <= pair_valid;
      push <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_second <= fetch_second;
    read2_second <= read1_second;
  end

  // hold the upper word until the lower one arrives
  always_ff @(posedge clk) begin
    if (read2_valid && !read2_second) begin
      upper_word <= ram_fields;
    end
  end

  // The lower word and the difference stay for two cycles, while both lane pairs are blended.
  always_ff @(posedge clk) begin
    if (read2_valid && read2_second) begin
      for (int lane = 0; lane < 4; lane++) begin
        column_base[lane] <= upper_word[lane];
        column_diff[lane] <= {1'b0, ram_fields[lane]} - {1'b0, upper_word[lane]};
      end
    end
  end

  // collect both pairs for the queue
  always_ff @(posedge clk) begin
    pair_low <= blend;
    push_data <= {blend, pair_low};
  end

  // shift and fill the column queue, oldest first
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (shift) begin
        if (push && (QUEUE_W'(slot) == stored - QUEUE_W'(1))) begin
          queue[slot] <= push_data;
        end else if (slot < QUEUE_DEPTH - 1) begin
          queue[slot] <= queue[slot+1];
        end
      end else if (push && (QUEUE_W'(slot) == stored)) begin
        queue[slot] <= push_data;
      end
    end
  end

  // load the launch register
  always_ff @(posedge clk) begin
    if (pipe_flush) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    launch_fraction <= col_position[17:10];
    launch_a <= crossing ? queue[1] : queue[0];
    launch_b <= crossing ? queue[2] : queue[1];
  end

  // report work in progress to the clock gate
  assign busy = (run && (credit || ram_request)) || read1_valid || read2_valid || column_valid || pair_valid || blend_valid || push || launch_valid;

endmodule
