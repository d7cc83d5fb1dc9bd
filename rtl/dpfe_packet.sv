// DPFE packet unit

module dpfe_packet
  import dpfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              sen_valid,
  input  logic [39:0]       sen_data,
  input  logic              sen_sof,
  input  logic              sen_eof,
  input  logic              sen_sol,
  input  logic              sen_eol,

  output logic              beat_valid,
  output logic [39:0]       beat_data,
  output logic              beat_sol,
  output logic              beat_eol,
  output logic              beat_sof,
  output logic              beat_eof,
  output logic [COL_W-1:0]  beat_col,
  output logic [ROW_W-1:0]  beat_row,

  output cfg_t              cfg_beat,
  output cfg_t              cfg_active,
  output cfg_t              cfg_pending,

  output logic              frame_start,
  output logic              frame_end,
  output logic              frame_abort,
  output logic              in_vblank,
  output logic              prime_start,
  output frame_info_t       frame_info,

  output logic              grid_wr_valid,
  output logic [7:0]        grid_wr_addr,
  output logic [127:0]      grid_wr_data,

  output logic              rb_valid,
  output logic [3:0]        rb_addr,
  output logic [31:0]       rb_data,

  input  logic              ev_zone_overrun,
  input  logic              ev_fend_drop,
  input  logic              ev_rb_drop,
  input  logic              ev_window_drop,
  input  logic              ev_af_reset_drop,
  input  logic              ev_drop_count
);

  localparam logic [1:0] SYNC = 2'd0;
  localparam logic [1:0] VBLANK = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] DROP = 2'd3;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_GRID = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_GEOMETRY = 4'h2;
  localparam logic [3:0] ADDR_BLACK_A = 4'h3;
  localparam logic [3:0] ADDR_BLACK_B = 4'h4;
  localparam logic [3:0] ADDR_CONTROL = 4'h5;
  localparam logic [3:0] ADDR_STEP_X = 4'h6;
  localparam logic [3:0] ADDR_STEP_Y = 4'h7;
  localparam logic [3:0] ADDR_CENTER_L = 4'h8;
  localparam logic [3:0] ADDR_CENTER_R = 4'h9;
  localparam logic [3:0] ADDR_RADIAL_K = 4'hA;
  localparam logic [3:0] ADDR_RADIAL_L = 4'hB;
  localparam logic [3:0] ADDR_RADIAL_R = 4'hC;
  localparam logic [3:0] ADDR_ZONE = 4'hD;
  localparam logic [3:0] ADDR_DROP_COUNT = 4'hE;
  localparam logic [3:0] ADDR_FRAME_COUNT = 4'hF;

  localparam logic [31:0] ID_VALUE = {24'h445046, 8'(SHIFTS)};

  // 64 quiet cycles before an accepted sen_sof
  localparam logic [6:0] QUIET_CYCLES = 7'd64;

  // reset values, in the field order of cfg_t
  localparam cfg_t CFG_RESET = {
    14'd320,
    14'd240,
    40'd0,
    13'd0,
    4'd4,
    1'b1,
    1'b1,
    18'h06666,
    18'h03333,
    14'd160,
    14'd120,
    14'd160,
    14'd120,
    16'd0,
    5'd0,
    16'd0,
    16'd0,
    16'd0,
    16'd0,
    12'd10,
    12'd20
  };

  logic              in_valid;
  logic [39:0]       in_data;
  logic              in_sol;
  logic              in_eol;
  logic              in_sof;
  logic              in_eof;
  logic              rst_last;

  logic [1:0]        state;
  logic              in_line;
  logic [6:0]        quiet_count;
  logic [COL_W-1:0]  col;
  logic [ROW_W-1:0]  row;
  logic              col_last;
  logic              row_last;

  logic              grid_busy;
  logic              grid_keep;
  logic [1:0]        grid_index;

  cfg_t              pending;
  cfg_t              active;
  logic [9:0]        status;
  logic [15:0]       drop_count;
  logic [31:0]       frame_count;

  logic              info_due;
  logic              info_aborted;

  logic              taken;
  logic              sof_mark;
  logic              eof_mark;
  logic              line_beat;
  logic              blank_beat;
  logic              marker_error;
  logic              accept;
  logic              start_late;
  logic              no_sof;
  logic              checked;
  logic              expect_eol;
  logic              expect_eof;
  logic              line_wrong;
  logic              frame_wrong;
  logic              abort;
  logic              good;
  logic              sync_exit;
  logic              drop_exit;
  logic              enter_vblank;

  logic [3:0]        opcode;
  logic [3:0]        reg_addr;
  logic [31:0]       reg_data;
  logic              header;
  logic              write_beat;
  logic              read_beat;
  logic              grid_header;
  logic              grid_payload;
  logic              grid_last;
  logic              grid_cut;
  logic              reserved_op;

  logic [9:0]        events;
  logic [9:0]        status_clear;
  logic              drop_clear;
  logic [1:0]        drop_step;
  logic [16:0]       drop_sum;
  logic [9:0]        info_status;
  logic [31:0]       read_value;

  logic [12:0]       half_minus_two;
  logic [13:0]       height_minus_two;

  // input port register
  always_ff @(posedge clk) begin
    in_valid <= sen_valid;
    in_data <= sen_data;
    in_sol <= sen_sol;
    in_eol <= sen_eol;
    in_sof <= sen_sof;
    in_eof <= sen_eof;
    rst_last <= rst;
  end

  // The beat captured in the last reset cycle is not taken, so the first
  // beat handled is the one sampled at the first edge out of reset.
  assign taken = in_valid & !rst_last;

  // classify the beat
  assign sof_mark = in_sof & in_sol;
  assign eof_mark = in_eof & in_eol;
  assign line_beat = taken & (state != SYNC) & (in_sol | in_line);
  assign blank_beat = taken & (state != SYNC) & !(in_sol | in_line);
  assign marker_error = line_beat & ((in_sof & !in_sol) | (in_eof & !in_eol));

  // frame start rules
  assign accept = line_beat & (state == VBLANK) & sof_mark & (quiet_count == QUIET_CYCLES);
  assign start_late = line_beat & (state == VBLANK) & sof_mark & (quiet_count != QUIET_CYCLES);
  assign no_sof = line_beat & (state == VBLANK) & !sof_mark;

  // expected markers
  assign checked = accept | (line_beat & (state == ACTIVE));
  assign expect_eol = (state == ACTIVE) & col_last;
  assign expect_eof = (state == ACTIVE) & col_last & row_last;
  assign line_wrong = checked & (((state == ACTIVE) & in_sol & in_line) | (in_eol != expect_eol));
  assign frame_wrong = checked & (((state == ACTIVE) & sof_mark) | (eof_mark != expect_eof));
  assign abort = line_wrong | frame_wrong;
  assign good = checked & !abort;

  // state exits
  assign sync_exit = taken & (state == SYNC) & in_eol;
  assign drop_exit = line_beat & (state == DROP) & eof_mark;
  assign enter_vblank = (sync_exit & in_eof) | (good & expect_eof) | (abort & eof_mark) | drop_exit;

  // beat outputs
  assign beat_valid = good;
  assign beat_data = in_data;
  assign beat_sol = in_sol;
  assign beat_eol = in_eol;
  assign beat_sof = sof_mark;
  assign beat_eof = eof_mark;
  assign beat_col = col;
  assign beat_row = row;

  assign frame_start = accept;
  assign frame_end = good & expect_eof;
  assign frame_abort = abort;
  assign in_vblank = (state == VBLANK);

  // register sets
  assign cfg_pending = pending;
  assign cfg_active = active;
  assign cfg_beat = accept ? pending : active;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SYNC;
    end else if (sync_exit) begin
      state <= in_eof ? VBLANK : DROP;
    end else if (accept & !abort) begin
      state <= ACTIVE;
    end else if (start_late | no_sof) begin
      state <= DROP;
    end else if (abort & !eof_mark) begin
      state <= DROP;
    end else if (enter_vblank) begin
      state <= VBLANK;
    end
  end

  // line tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      in_line <= 1'b0;
    end else if (line_beat) begin
      in_line <= !in_eol;
    end
  end

  // cycles since the previous beat
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else if (taken) begin
      quiet_count <= 7'd1;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // position of the next line beat
  assign half_minus_two = active.width[13:1] - 13'd2;
  assign height_minus_two = active.height - 14'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      col <= '0;
      row <= '0;
      col_last <= 1'b0;
      row_last <= 1'b0;
    end else if (abort | frame_end) begin
      col <= '0;
      row <= '0;
      col_last <= 1'b0;
      row_last <= 1'b0;
    end else if (good & in_eol) begin
      col <= '0;
      row <= row + 1'b1;
      col_last <= 1'b0;
      row_last <= ({1'b0, row} == height_minus_two);
    end else if (good) begin
      col <= col + 1'b1;
      col_last <= ({1'b0, col} == half_minus_two) & !accept;
    end
  end

  // packet decode
  assign opcode = in_data[39:36];
  assign reg_addr = in_data[35:32];
  assign reg_data = in_data[31:0];
  assign header = blank_beat & !grid_busy;
  assign write_beat = header & (opcode == OP_WRITE);
  assign grid_header = header & (opcode == OP_GRID);
  assign read_beat = header & (opcode == OP_READ);
  assign reserved_op = header & (opcode[3:2] != 2'b00);
  assign grid_payload = blank_beat & grid_busy;
  assign grid_last = grid_payload & (grid_index == 2'd3);
  assign grid_cut = line_beat & grid_busy;

  // grid load assembly
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_busy <= 1'b0;
      grid_keep <= 1'b0;
      grid_index <= '0;
    end else if (grid_header) begin
      grid_busy <= 1'b1;
      grid_keep <= (state == VBLANK);
      grid_index <= '0;
    end else if (grid_cut | grid_last) begin
      grid_busy <= 1'b0;
    end else if (grid_payload) begin
      grid_index <= grid_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_header) begin
      grid_wr_addr <= in_data[7:0];
    end
    // Select the word with constant slices. A variable part-select write
    // becomes a shift that Verilator evaluates wrongly in the Yosys netlist.
    if (grid_payload) begin
      case (grid_index)
        2'd0: grid_wr_data[31:0] <= in_data[31:0];
        2'd1: grid_wr_data[63:32] <= in_data[31:0];
        2'd2: grid_wr_data[95:64] <= in_data[31:0];
        default: grid_wr_data[127:96] <= in_data[31:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_wr_valid <= 1'b0;
    end else begin
      grid_wr_valid <= grid_last & grid_keep;
    end
  end

  // Priming restarts in the cycle of the grid write request, so the gain
  // unit must write the word before it reads the grid again.
  always_ff @(posedge clk) begin
    if (rst) begin
      prime_start <= 1'b0;
    end else begin
      prime_start <= enter_vblank | (write_beat & (state == VBLANK)) | (grid_last & grid_keep);
    end
  end

  // pending register set
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= CFG_RESET;
    end else if (write_beat) begin
      case (reg_addr)
        ADDR_GEOMETRY: begin
          pending.width <= reg_data[13:0];
          pending.height <= reg_data[29:16];
        end
        ADDR_BLACK_A: begin
          pending.black[0] <= reg_data[9:0];
          pending.black[1] <= reg_data[25:16];
        end
        ADDR_BLACK_B: begin
          pending.black[2] <= reg_data[9:0];
          pending.black[3] <= reg_data[25:16];
        end
        ADDR_CONTROL: begin
          pending.pedestal <= reg_data[12:0];
          pending.phase_shift <= reg_data[19:16];
          pending.window_en <= reg_data[24];
          pending.zone_en <= reg_data[25];
        end
        ADDR_STEP_X: begin
          pending.step_x <= reg_data[17:0];
        end
        ADDR_STEP_Y: begin
          pending.step_y <= reg_data[17:0];
        end
        ADDR_CENTER_L: begin
          pending.cx_left <= reg_data[13:0];
          pending.cy_left <= reg_data[29:16];
        end
        ADDR_CENTER_R: begin
          pending.cx_right <= reg_data[13:0];
          pending.cy_right <= reg_data[29:16];
        end
        ADDR_RADIAL_K: begin
          pending.k_mant <= reg_data[15:0];
          pending.k_shift <= reg_data[20:16];
        end
        ADDR_RADIAL_L: begin
          pending.a_left <= reg_data[15:0];
          pending.b_left <= reg_data[31:16];
        end
        ADDR_RADIAL_R: begin
          pending.a_right <= reg_data[15:0];
          pending.b_right <= reg_data[31:16];
        end
        ADDR_ZONE: begin
          pending.zone_w <= reg_data[11:0];
          pending.zone_h <= reg_data[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // active register set
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= CFG_RESET;
    end else if (accept) begin
      active <= pending;
    end
  end

  // status events
  always_comb begin
    events = '0;
    events[ST_START_LATE] = start_late;
    events[ST_GRID_HBLANK] = grid_header & (state != VBLANK);
    events[ST_LINE_ERR] = line_wrong;
    events[ST_FRAME_ERR] = frame_wrong | marker_error | no_sof;
    events[ST_PACKET_ERR] = reserved_op | grid_cut;
    events[ST_ZONE_OVERRUN] = ev_zone_overrun;
    events[ST_RB_DROP] = ev_rb_drop;
    events[ST_WINDOW_DROP] = ev_window_drop;
    events[ST_AF_RESET_DROP] = ev_af_reset_drop;
    events[ST_FEND_DROP] = ev_fend_drop;
  end

  assign status_clear = (write_beat & (reg_addr == ADDR_STATUS)) ? reg_data[9:0] : 10'd0;
  assign drop_clear = write_beat & (reg_addr == ADDR_DROP_COUNT);

  // status, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | events;
    end
  end

  // Add both drop sources, since the record output and the statistics unit
  // can each drop a record in one cycle. A carry out saturates the count.
  assign drop_step = {1'b0, ev_drop_count} + {1'b0, ev_fend_drop};
  assign drop_sum = {1'b0, drop_count} + {15'd0, drop_step};

  // dropped records, clear wins over count
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_sum[15:0] | {16{drop_sum[16]}};
    end
  end

  // accepted frames
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (accept) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // register read mux
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value[9:0] = status;
      end
      ADDR_GEOMETRY: begin
        read_value[13:0] = pending.width;
        read_value[29:16] = pending.height;
      end
      ADDR_BLACK_A: begin
        read_value[9:0] = pending.black[0];
        read_value[25:16] = pending.black[1];
      end
      ADDR_BLACK_B: begin
        read_value[9:0] = pending.black[2];
        read_value[25:16] = pending.black[3];
      end
      ADDR_CONTROL: begin
        read_value[12:0] = pending.pedestal;
        read_value[19:16] = pending.phase_shift;
        read_value[24] = pending.window_en;
        read_value[25] = pending.zone_en;
      end
      ADDR_STEP_X: begin
        read_value[17:0] = pending.step_x;
      end
      ADDR_STEP_Y: begin
        read_value[17:0] = pending.step_y;
      end
      ADDR_CENTER_L: begin
        read_value[13:0] = pending.cx_left;
        read_value[29:16] = pending.cy_left;
      end
      ADDR_CENTER_R: begin
        read_value[13:0] = pending.cx_right;
        read_value[29:16] = pending.cy_right;
      end
      ADDR_RADIAL_K: begin
        read_value[15:0] = pending.k_mant;
        read_value[20:16] = pending.k_shift;
      end
      ADDR_RADIAL_L: begin
        read_value[15:0] = pending.a_left;
        read_value[31:16] = pending.b_left;
      end
      ADDR_RADIAL_R: begin
        read_value[15:0] = pending.a_right;
        read_value[31:16] = pending.b_right;
      end
      ADDR_ZONE: begin
        read_value[11:0] = pending.zone_w;
        read_value[27:16] = pending.zone_h;
      end
      ADDR_DROP_COUNT: begin
        read_value[15:0] = drop_count;
      end
      ADDR_FRAME_COUNT: begin
        read_value = frame_count;
      end
      default: begin
      end
    endcase
  end

  // readback request with its value
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat) begin
      rb_addr <= reg_addr;
      rb_data <= read_value;
    end
  end

  // The statistics unit reports a frame-end record dropped by this frame's
  // end one cycle late, so that event is added here to reach the record.
  assign info_status = status | {ev_fend_drop, 9'd0};

  // frame-end information, taken one cycle after the last beat so that the
  // status holds that beat's events
  always_ff @(posedge clk) begin
    if (rst) begin
      info_due <= 1'b0;
      info_aborted <= 1'b0;
    end else begin
      info_due <= frame_end | frame_abort;
      info_aborted <= frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_info <= '0;
    end else if (info_due) begin
      frame_info.aborted <= info_aborted;
      frame_info.number <= frame_count[15:0];
      frame_info.status <= {6'd0, info_status};
    end
  end

endmodule
