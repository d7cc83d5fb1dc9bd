// Record FIFO read side and autofocus port

module dpfe_afout_read (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_pix,

  input  logic [63:0][31:0] fifo_words,
  input  logic [5:0]        record_gray,
  output logic [6:0]        read_gray,

  output logic              af_rec_valid,
  input  logic              af_rec_ready,
  output logic [31:0]       af_rec_data
);

  logic flush;

  logic [5:0] record_sync;
  logic [5:0] taken_count;
  logic [5:0] taken_next;
  logic [5:0] taken_gray;
  logic available;

  logic [6:0] read_ptr;
  logic [6:0] read_next;
  logic [31:0] fifo_word;
  logic [1:0] payload_words;

  logic [1:0] move_left;
  logic move_header;
  logic move_payload;
  logic move_done;
  logic second_payload;

  logic [2:0][31:0] stage_words;
  logic [1:0] stage_length;
  logic stage_full;

  logic [1:0][31:0] send_words;
  logic [1:0] send_left;
  logic port_free;
  logic drain;

  // Flush the read side on either reset
  assign flush = rst | rst_pix;

  // Bring the published record count across
  dpfe_sync #(
    .WIDTH (6)
  ) u_record_sync (
    .clk      (clk),
    .rst      (flush),
    .data_in  (record_gray),
    .data_out (record_sync)
  );

  assign available = record_sync != taken_gray;

  // Read the word at the read pointer and its header length
  assign fifo_word = fifo_words[read_ptr[5:0]];
  assign payload_words = fifo_word[27] ? 2'd2 : {1'b0, fifo_word[26]};

  // Move a whole record into the stage, starting when the stage is free or being drained
  assign port_free = ~af_rec_valid | af_rec_ready;
  assign drain = port_free & (send_left == 2'd0) & stage_full;
  assign move_header = ~flush & (move_left == 2'd0) & available & (~stage_full | drain);
  assign move_payload = ~flush & (move_left != 2'd0);
  assign second_payload = (stage_length == 2'd2) & (move_left == 2'd1);
  assign move_done = (move_header & (payload_words == 2'd0)) | (move_payload & (move_left == 2'd1));

  assign taken_next = taken_count + 6'd1;
  assign read_next = read_ptr + 7'd1;

  // Clear the published read pointer at once, since the pixel side enters its own reset
  // earlier and holds its copy of the pointer at zero
  always_ff @(posedge clk) begin
    if (flush) begin
      taken_count <= 6'd0;
      taken_gray <= 6'd0;
      read_ptr <= 7'd0;
      read_gray <= 7'd0;
      move_left <= 2'd0;
    end else begin
      if (move_header) begin
        taken_count <= taken_next;
        taken_gray <= taken_next ^ (taken_next >> 1);
        move_left <= payload_words;
      end else if (move_payload) begin
        move_left <= move_left - 2'd1;
      end
      if (move_header || move_payload) begin
        read_ptr <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // Fill the stage
  always_ff @(posedge clk) begin
    if (move_header) begin
      stage_words[0] <= fifo_word;
    end
    if (move_payload && !second_payload) begin
      stage_words[1] <= fifo_word;
    end
    if (move_payload && second_payload) begin
      stage_words[2] <= fifo_word;
    end
  end

  // Keep a whole staged record through a pixel reset, so that it is still sent
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_length <= 2'd0;
      stage_full <= 1'b0;
    end else begin
      if (move_header) begin
        stage_length <= payload_words;
      end
      stage_full <= (stage_full & ~drain) | move_done;
    end
  end

  // Send the staged record word by word from the port register
  always_ff @(posedge clk) begin
    if (rst) begin
      af_rec_valid <= 1'b0;
      af_rec_data <= 32'd0;
      send_left <= 2'd0;
    end else if (port_free) begin
      if (send_left != 2'd0) begin
        af_rec_valid <= 1'b1;
        af_rec_data <= send_words[0];
        send_left <= send_left - 2'd1;
      end else if (stage_full) begin
        af_rec_valid <= 1'b1;
        af_rec_data <= stage_words[0];
        send_left <= stage_length;
      end else begin
        af_rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      send_words[0] <= stage_words[1];
      send_words[1] <= stage_words[2];
    end else if (port_free && send_left != 2'd0) begin
      send_words[0] <= send_words[1];
    end
  end

endmodule
