// Autofocus record output

module dpfe_afout
  import dpfe_pkg::*;
(
  input  logic        pix_clk,
  input  logic        rst_pix,
  input  logic        rst_af_pix,
  input  logic        af_clk,
  input  logic        rst_af,
  input  logic        rst_pix_af,

  input  logic        win_valid,
  input  logic [95:0] win_data,
  input  logic        zone_valid,
  input  logic [95:0] zone_data,
  output logic        zone_ready,
  input  logic        fend_valid,
  input  logic [63:0] fend_data,
  output logic        fend_ready,
  input  logic        rb_valid,
  input  logic [3:0]  rb_addr,
  input  logic [31:0] rb_data,

  output logic        ev_rb_drop,
  output logic        ev_window_drop,
  output logic        ev_af_reset_drop,
  output logic        ev_drop_count,

  output logic        af_rec_valid,
  input  logic        af_rec_ready,
  output logic [31:0] af_rec_data
);

  logic [63:0][31:0] fifo_words;
  logic [5:0] record_gray;
  logic [6:0] read_gray;

  // Pixel side
  dpfe_afout_write u_write (
    .clk              (pix_clk),
    .rst              (rst_pix),
    .rst_af           (rst_af_pix),
    .win_valid        (win_valid),
    .win_data         (win_data),
    .zone_valid       (zone_valid),
    .zone_data        (zone_data),
    .zone_ready       (zone_ready),
    .fend_valid       (fend_valid),
    .fend_data        (fend_data),
    .fend_ready       (fend_ready),
    .rb_valid         (rb_valid),
    .rb_addr          (rb_addr),
    .rb_data          (rb_data),
    .ev_rb_drop       (ev_rb_drop),
    .ev_window_drop   (ev_window_drop),
    .ev_af_reset_drop (ev_af_reset_drop),
    .ev_drop_count    (ev_drop_count),
    .fifo_words       (fifo_words),
    .record_gray      (record_gray),
    .read_gray        (read_gray)
  );

  // Autofocus side
  dpfe_afout_read u_read (
    .clk          (af_clk),
    .rst          (rst_af),
    .rst_pix      (rst_pix_af),
    .fifo_words   (fifo_words),
    .record_gray  (record_gray),
    .read_gray    (read_gray),
    .af_rec_valid (af_rec_valid),
    .af_rec_ready (af_rec_ready),
    .af_rec_data  (af_rec_data)
  );

endmodule
