// DPFE shared definitions

package dpfe_pkg;

  // correlation lanes, 24 to 32, even
  parameter int SHIFTS = 24;

  localparam int COL_W = 12;
  localparam int ROW_W = 13;
  localparam int PROW_W = 11;
  localparam int SAMPLE_W = 12;

  // record types
  localparam logic [3:0] REC_WINDOW = 4'd1;
  localparam logic [3:0] REC_ZONE = 4'd2;
  localparam logic [3:0] REC_READBACK = 4'd3;
  localparam logic [3:0] REC_FRAME_END = 4'd4;

  // status bits
  localparam int ST_START_LATE = 0;
  localparam int ST_GRID_HBLANK = 1;
  localparam int ST_LINE_ERR = 2;
  localparam int ST_FRAME_ERR = 3;
  localparam int ST_PACKET_ERR = 4;
  localparam int ST_ZONE_OVERRUN = 5;
  localparam int ST_RB_DROP = 6;
  localparam int ST_WINDOW_DROP = 7;
  localparam int ST_AF_RESET_DROP = 8;
  localparam int ST_FEND_DROP = 9;

  // configuration register set
  typedef struct packed {
    logic [13:0] width;
    logic [13:0] height;
    logic [3:0][9:0] black;
    logic signed [12:0] pedestal;
    logic [3:0] phase_shift;
    logic window_en;
    logic zone_en;
    logic [17:0] step_x;
    logic [17:0] step_y;
    logic [13:0] cx_left;
    logic [13:0] cy_left;
    logic [13:0] cx_right;
    logic [13:0] cy_right;
    logic [15:0] k_mant;
    logic [4:0] k_shift;
    logic [15:0] a_left;
    logic [15:0] b_left;
    logic [15:0] a_right;
    logic [15:0] b_right;
    logic [11:0] zone_w;
    logic [11:0] zone_h;
  } cfg_t;

  // frame-end information
  typedef struct packed {
    logic aborted;
    logic [15:0] number;
    logic [15:0] status;
  } frame_info_t;

endpackage
