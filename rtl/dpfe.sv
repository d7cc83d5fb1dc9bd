// Dual-pixel phase-detect front end

module dpfe
  import dpfe_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        af_clk,
  input  logic        af_rst_n,

  input  logic        sen_valid,
  input  logic [39:0] sen_data,
  input  logic        sen_sof,
  input  logic        sen_eof,
  input  logic        sen_sol,
  input  logic        sen_eol,

  output logic        img_valid,
  output logic [23:0] img_data,
  output logic        img_sof,
  output logic        img_eof,
  output logic        img_sol,
  output logic        img_eol,

  output logic        af_rec_valid,
  input  logic        af_rec_ready,
  output logic [31:0] af_rec_data,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst_pix;
  logic rst_af;
  logic rst_af_pix;
  logic rst_pix_af;

  logic beat_valid;
  logic [39:0] beat_data;
  logic beat_sol;
  logic beat_eol;
  logic beat_sof;
  logic beat_eof;
  logic [COL_W-1:0] beat_col;
  logic [ROW_W-1:0] beat_row;

  cfg_t cfg_beat;
  cfg_t cfg_active;
  cfg_t cfg_pending;

  logic frame_start;
  logic frame_end;
  logic frame_abort;
  logic in_vblank;
  logic prime_start;
  frame_info_t frame_info;

  logic grid_wr_valid;
  logic [7:0] grid_wr_addr;
  logic [127:0] grid_wr_data;

  logic rb_valid;
  logic [3:0] rb_addr;
  logic [31:0] rb_data;

  logic gc_valid;
  logic [4*SAMPLE_W-1:0] gc_data;
  logic gc_sol;
  logic gc_eol;
  logic gc_sof;
  logic gc_eof;
  logic [COL_W-1:0] gc_col;
  logic [ROW_W-1:0] gc_row;

  logic ph_valid;
  logic [7:0] ph_left;
  logic [7:0] ph_right;
  logic [COL_W-1:0] ph_col;
  logic ph_first;
  logic ph_last;
  logic [PROW_W-1:0] ph_row;
  logic ph_frame_last;

  logic win_valid;
  logic [95:0] win_data;
  logic corr_frame_done;
  logic corr_idle;

  logic zone_valid;
  logic [95:0] zone_data;
  logic zone_ready;
  logic fend_valid;
  logic [63:0] fend_data;
  logic fend_ready;

  logic ev_zone_overrun;
  logic ev_fend_drop;
  logic ev_rb_drop;
  logic ev_window_drop;
  logic ev_af_reset_drop;
  logic ev_drop_count;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronizers, one per reset and domain
  dpfe_reset_sync u_pix_rst_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_pix)
  );

  dpfe_reset_sync u_af_rst_sync (
    .clk       (af_clk),
    .rst_n_in  (af_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_af)
  );

  dpfe_reset_sync u_af_rst_pix_sync (
    .clk       (pix_clk),
    .rst_n_in  (af_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_af_pix)
  );

  dpfe_reset_sync u_pix_rst_af_sync (
    .clk       (af_clk),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_pix_af)
  );

  dpfe_packet u_packet (
    .clk              (pix_clk),
    .rst              (rst_pix),
    .sen_valid        (sen_valid),
    .sen_data         (sen_data),
    .sen_sof          (sen_sof),
    .sen_eof          (sen_eof),
    .sen_sol          (sen_sol),
    .sen_eol          (sen_eol),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_sol         (beat_sol),
    .beat_eol         (beat_eol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_col         (beat_col),
    .beat_row         (beat_row),
    .cfg_beat         (cfg_beat),
    .cfg_active       (cfg_active),
    .cfg_pending      (cfg_pending),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_abort      (frame_abort),
    .in_vblank        (in_vblank),
    .prime_start      (prime_start),
    .frame_info       (frame_info),
    .grid_wr_valid    (grid_wr_valid),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .rb_valid         (rb_valid),
    .rb_addr          (rb_addr),
    .rb_data          (rb_data),
    .ev_zone_overrun  (ev_zone_overrun),
    .ev_fend_drop     (ev_fend_drop),
    .ev_rb_drop       (ev_rb_drop),
    .ev_window_drop   (ev_window_drop),
    .ev_af_reset_drop (ev_af_reset_drop),
    .ev_drop_count    (ev_drop_count)
  );

  dpfe_gain u_gain (
    .clk           (pix_clk),
    .rst           (rst_pix),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sol      (beat_sol),
    .beat_eol      (beat_eol),
    .beat_sof      (beat_sof),
    .beat_eof      (beat_eof),
    .beat_col      (beat_col),
    .beat_row      (beat_row),
    .cfg_beat      (cfg_beat),
    .cfg_active    (cfg_active),
    .cfg_pending   (cfg_pending),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .frame_abort   (frame_abort),
    .in_vblank     (in_vblank),
    .prime_start   (prime_start),
    .grid_wr_valid (grid_wr_valid),
    .grid_wr_addr  (grid_wr_addr),
    .grid_wr_data  (grid_wr_data),
    .gc_valid      (gc_valid),
    .gc_data       (gc_data),
    .gc_sol        (gc_sol),
    .gc_eol        (gc_eol),
    .gc_sof        (gc_sof),
    .gc_eof        (gc_eof),
    .gc_col        (gc_col),
    .gc_row        (gc_row)
  );

  dpfe_combine u_combine (
    .clk           (pix_clk),
    .rst           (rst_pix),
    .cfg_active    (cfg_active),
    .gc_valid      (gc_valid),
    .gc_data       (gc_data),
    .gc_sol        (gc_sol),
    .gc_eol        (gc_eol),
    .gc_sof        (gc_sof),
    .gc_eof        (gc_eof),
    .gc_col        (gc_col),
    .gc_row        (gc_row),
    .img_valid     (img_valid),
    .img_data      (img_data),
    .img_sof       (img_sof),
    .img_eof       (img_eof),
    .img_sol       (img_sol),
    .img_eol       (img_eol),
    .ph_valid      (ph_valid),
    .ph_left       (ph_left),
    .ph_right      (ph_right),
    .ph_col        (ph_col),
    .ph_first      (ph_first),
    .ph_last       (ph_last),
    .ph_row        (ph_row),
    .ph_frame_last (ph_frame_last)
  );

  dpfe_stats u_stats (
    .clk             (pix_clk),
    .rst             (rst_pix),
    .scan_en         (scan_en),
    .cfg_active      (cfg_active),
    .gc_valid        (gc_valid),
    .gc_data         (gc_data),
    .gc_eol          (gc_eol),
    .gc_eof          (gc_eof),
    .gc_col          (gc_col),
    .gc_row          (gc_row),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_abort     (frame_abort),
    .frame_info      (frame_info),
    .corr_frame_done (corr_frame_done),
    .corr_idle       (corr_idle),
    .zone_valid      (zone_valid),
    .zone_data       (zone_data),
    .zone_ready      (zone_ready),
    .fend_valid      (fend_valid),
    .fend_data       (fend_data),
    .fend_ready      (fend_ready),
    .ev_zone_overrun (ev_zone_overrun),
    .ev_fend_drop    (ev_fend_drop)
  );

  dpfe_corr u_corr (
    .clk             (pix_clk),
    .rst             (rst_pix),
    .scan_en         (scan_en),
    .cfg_active      (cfg_active),
    .frame_start     (frame_start),
    .ph_valid        (ph_valid),
    .ph_left         (ph_left),
    .ph_right        (ph_right),
    .ph_col          (ph_col),
    .ph_first        (ph_first),
    .ph_last         (ph_last),
    .ph_row          (ph_row),
    .ph_frame_last   (ph_frame_last),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .corr_frame_done (corr_frame_done),
    .corr_idle       (corr_idle)
  );

  dpfe_afout u_afout (
    .pix_clk          (pix_clk),
    .rst_pix          (rst_pix),
    .rst_af_pix       (rst_af_pix),
    .af_clk           (af_clk),
    .rst_af           (rst_af),
    .rst_pix_af       (rst_pix_af),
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
    .af_rec_valid     (af_rec_valid),
    .af_rec_ready     (af_rec_ready),
    .af_rec_data      (af_rec_data)
  );

endmodule
