// Record arbiter and FIFO write side

module dpfe_afout_write
  import dpfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_af,

  input  logic              win_valid,
  input  logic [95:0]       win_data,
  input  logic              zone_valid,
  input  logic [95:0]       zone_data,
  output logic              zone_ready,
  input  logic              fend_valid,
  input  logic [63:0]       fend_data,
  output logic              fend_ready,
  input  logic              rb_valid,
  input  logic [3:0]        rb_addr,
  input  logic [31:0]       rb_data,

  output logic              ev_rb_drop,
  output logic              ev_window_drop,
  output logic              ev_af_reset_drop,
  output logic              ev_drop_count,

  output logic [63:0][31:0] fifo_words,
  output logic [5:0]        record_gray,
  input  logic [6:0]        read_gray
);

  logic flush;
  logic drop_mode;

  logic win_held;
  logic [95:0] win_word;

  logic [1:0] rb_count;
  logic [1:0][3:0] rb_queue_addr;
  logic [1:0][31:0] rb_queue_data;
  logic rb_push;
  logic rb_slot;

  logic [6:0] read_sync;
  logic [6:0] read_decoded;
  logic [6:0] read_ptr;
  logic [6:0] alloc_ptr;
  logic [6:0] used;
  logic fits_long;
  logic fits_short;
  logic zone_room;

  logic grant_window;
  logic grant_readback;
  logic grant_fend;
  logic grant_zone;
  logic grant_window_next;
  logic grant_readback_next;
  logic grant_fend_next;
  logic grant_zone_next;
  logic granted;
  logic decide;
  logic window_full;

  logic take_window;
  logic take_readback;
  logic take_fend;
  logic take_zone;
  logic take_any;
  logic take_long;
  logic take_drop;
  logic load;
  logic [31:0] readback_header;
  logic [95:0] record_words;

  logic [1:0] write_left;
  logic [1:0] write_left_next;
  logic [2:0][31:0] write_words;
  logic [5:0] write_ptr;
  logic [5:0] write_ptr_next;
  logic [63:0] write_strobe;
  logic write_window;
  logic publish;
  logic abort;
  logic abort_window;
  logic [5:0] record_count;
  logic [5:0] record_next;

  logic take_drop_late;
  logic window_take_drop_late;
  logic drop_now;
  logic window_drop_now;
  logic [15:0] window_drops;

  // Flush the FIFO on either reset, and drop records while only the af side is in reset
  assign flush = rst | rst_af;
  assign drop_mode = rst_af & ~rst;

  // Hold window record
  always_ff @(posedge clk) begin
    if (rst) begin
      win_held <= 1'b0;
    end else if (win_valid) begin
      win_held <= 1'b1;
    end else if (take_window || window_full) begin
      win_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      win_word <= win_data;
    end
  end

  // Queue readback requests two deep
  assign rb_push = rb_valid & ((rb_count != 2'd2) | take_readback);
  assign rb_slot = (rb_count == 2'd2) | ((rb_count == 2'd1) & ~take_readback);

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_count <= 2'd0;
    end else if (rb_push && !take_readback) begin
      rb_count <= rb_count + 2'd1;
    end else if (take_readback && !rb_push) begin
      rb_count <= rb_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_readback) begin
      rb_queue_addr[0] <= rb_queue_addr[1];
      rb_queue_data[0] <= rb_queue_data[1];
    end
    if (rb_push) begin
      rb_queue_addr[rb_slot] <= rb_addr;
      rb_queue_data[rb_slot] <= rb_data;
    end
  end

  // Bring the af read pointer across
  dpfe_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk      (clk),
    .rst      (flush),
    .data_in  (read_gray),
    .data_out (read_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      read_decoded[bit_index] = ^(read_sync >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      read_ptr <= 7'd0;
    end else begin
      read_ptr <= read_decoded;
    end
  end

  // Count free words against every word granted so far
  assign used = alloc_ptr - read_ptr;
  assign fits_long = drop_mode | (used <= 7'd61);
  assign fits_short = drop_mode | (used <= 7'd62);
  assign zone_room = drop_mode | (used <= 7'd56);

  // Arbitrate one cycle ahead of the take, while the writer is on its last two words
  assign decide = ~granted & (write_left != 2'd3);
  assign window_full = decide & win_held & ~fits_long;

  assign grant_window_next = decide & win_held & fits_long;
  assign grant_readback_next = decide & ~win_held & (rb_count != 2'd0) & fits_short;
  assign grant_fend_next = decide & ~win_held & (rb_count == 2'd0) & fend_valid & fits_short;
  assign grant_zone_next = decide & ~win_held & (rb_count == 2'd0) & ~fend_valid & zone_valid
                           & zone_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_window <= 1'b0;
      grant_readback <= 1'b0;
      grant_fend <= 1'b0;
      grant_zone <= 1'b0;
      granted <= 1'b0;
    end else begin
      grant_window <= grant_window_next;
      grant_readback <= grant_readback_next;
      grant_fend <= grant_fend_next;
      grant_zone <= grant_zone_next;
      granted <= grant_window_next | grant_readback_next | grant_fend_next | grant_zone_next;
    end
  end

  assign zone_ready = grant_zone;
  assign fend_ready = grant_fend;

  // Take the granted record
  assign take_window = grant_window;
  assign take_readback = grant_readback;
  assign take_fend = grant_fend & fend_valid;
  assign take_zone = grant_zone & zone_valid;
  assign take_any = take_window | take_readback | take_fend | take_zone;
  assign take_long = take_window | take_zone;
  assign take_drop = take_any & drop_mode;
  assign load = take_any & ~flush;

  assign readback_header = {REC_READBACK, 2'd1, 22'd0, rb_queue_addr[0]};

  assign record_words = grant_window ? win_word :
                        grant_readback ? {32'd0, rb_queue_data[0], readback_header} :
                        grant_fend ? {32'd0, window_drops, fend_data[47:0]} :
                        zone_data;

  // Write one word per cycle
  always_comb begin
    write_left_next = write_left;
    if (flush) begin
      write_left_next = 2'd0;
    end else if (load) begin
      write_left_next = take_long ? 2'd3 : 2'd2;
    end else if (write_left != 2'd0) begin
      write_left_next = write_left - 2'd1;
    end
  end

  assign write_ptr_next = flush ? 6'd0 : write_ptr + {5'd0, write_left != 2'd0};

  always_ff @(posedge clk) begin
    write_left <= write_left_next;
    write_ptr <= write_ptr_next;
  end

  // Load the word buffer on every grant, since a withdrawn zone record leaves the writer idle
  always_ff @(posedge clk) begin
    if (granted) begin
      write_words <= record_words;
      write_window <= grant_window;
    end else if (write_left != 2'd0) begin
      write_words[0] <= write_words[1];
      write_words[1] <= write_words[2];
    end
  end

  // Decode the word strobes a cycle early, so that each drives only the 32 enables of its word.
  // A word written in the first cycle of a flush lands in a slot that was granted and not yet
  // published, so the read side never sees it.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 64; word++) begin
      write_strobe[word] <= (write_left_next != 2'd0) && (write_ptr_next == word[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 64; word++) begin
      if (write_strobe[word]) begin
        fifo_words[word] <= write_words[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      alloc_ptr <= 7'd0;
    end else if (load) begin
      alloc_ptr <= alloc_ptr + (take_long ? 7'd3 : 7'd2);
    end
  end

  // Publish each record once its last word is in
  assign publish = write_left == 2'd1;
  assign record_next = record_count + 6'd1;

  // Clear the published count with the rest of the write side. The af side samples the same reset
  // pin through a synchronizer as deep as the count's, and the count jumps at least two pix_clk
  // cycles after the pin, so the af side is already in reset when the jump reaches it.
  always_ff @(posedge clk) begin
    if (flush) begin
      record_count <= 6'd0;
      record_gray <= 6'd0;
    end else if (publish) begin
      record_count <= record_next;
      record_gray <= record_next ^ (record_next >> 1);
    end
  end

  // Count a drop at the take one cycle late, so that it never meets an abort or a full drop
  assign abort = drop_mode & (write_left != 2'd0);
  assign abort_window = abort & write_window;
  assign drop_now = window_full | abort | take_drop_late;
  assign window_drop_now = window_full | abort_window | window_take_drop_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_drop_late <= 1'b0;
      window_take_drop_late <= 1'b0;
      ev_rb_drop <= 1'b0;
      ev_window_drop <= 1'b0;
      ev_af_reset_drop <= 1'b0;
      ev_drop_count <= 1'b0;
    end else begin
      take_drop_late <= take_drop;
      window_take_drop_late <= take_window & drop_mode;
      ev_rb_drop <= rb_valid & ~rb_push;
      ev_window_drop <= window_full;
      ev_af_reset_drop <= abort | take_drop_late;
      ev_drop_count <= drop_now;
    end
  end

  // Count window drops for the next frame-end record
  always_ff @(posedge clk) begin
    if (rst) begin
      window_drops <= 16'd0;
    end else if (take_fend) begin
      window_drops <= 16'd0;
    end else if (window_drop_now && window_drops != 16'hFFFF) begin
      window_drops <= window_drops + 16'd1;
    end
  end

endmodule
