// Four-state reset simulation
`timescale 1ns/1ps

module xreset_tb;

  localparam real PixHalfPeriodNs = 0.4545;
  localparam real AfHalfPeriodNs = 1.25;
  localparam real AfOffsetNs = 0.377;
  localparam real ResetNs = 150.0;

  // Cycles of its own clock before a domain's outputs must be known
  localparam int SettleCycles = 8;

  // Frame of 64 by 16 photosites, the smallest that the logic handles exactly
  localparam int Width = 64;
  localparam int Height = 16;
  localparam int LineBlanking = 64;
  localparam int GridWords = 221;
  localparam logic [15:0] UnitGain = 16'h4000;

  // Opcodes and register addresses
  localparam logic [3:0] RegisterWrite = 4'd1;
  localparam logic [3:0] GridLoad = 4'd2;
  localparam logic [3:0] ReadbackRequest = 4'd3;
  localparam logic [3:0] GeometryAddress = 4'h2;
  localparam logic [3:0] IdAddress = 4'h0;

  logic        pix_clk = 1'b0;
  logic        af_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        af_rst_n = 1'b0;
  logic        sen_valid = 1'b0;
  logic [39:0] sen_data = '0;
  logic        sen_sof = 1'b0;
  logic        sen_eof = 1'b0;
  logic        sen_sol = 1'b0;
  logic        sen_eol = 1'b0;
  logic        img_valid;
  logic [23:0] img_data;
  logic        img_sof;
  logic        img_eof;
  logic        img_sol;
  logic        img_eol;
  logic        af_rec_valid;
  logic        af_rec_ready = 1'b1;
  logic [31:0] af_rec_data;
  logic [15:0] scan_out;

  dpfe dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .af_clk       (af_clk),
    .af_rst_n     (af_rst_n),
    .sen_valid    (sen_valid),
    .sen_data     (sen_data),
    .sen_sof      (sen_sof),
    .sen_eof      (sen_eof),
    .sen_sol      (sen_sol),
    .sen_eol      (sen_eol),
    .img_valid    (img_valid),
    .img_data     (img_data),
    .img_sof      (img_sof),
    .img_eof      (img_eof),
    .img_sol      (img_sol),
    .img_eol      (img_eol),
    .af_rec_valid (af_rec_valid),
    .af_rec_ready (af_rec_ready),
    .af_rec_data  (af_rec_data),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Clocks
  always #(PixHalfPeriodNs) pix_clk = ~pix_clk;

  initial begin
    #(AfOffsetNs);
    forever #(AfHalfPeriodNs) af_clk = ~af_clk;
  end

  // Hold a domain's checks off from power-up until its reset has acted
  // A bad-input run leaves both resets high from power-up, so that the check must fail.
  bit skip_reset;
  int pix_cycles = 0;
  int af_cycles = 0;
  int pix_checked = 0;
  int af_checked = 0;
  int unknown = 0;
  int image_beats = 0;
  int record_words = 0;
  int unknown_data = 0;

  task automatic report_unknown(string name, logic value);
    unknown++;
    if (unknown <= 20) begin
      $display("xreset: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Sample the image controls in the middle of each pix_clk cycle
  always @(negedge pix_clk) begin
    pix_cycles++;
    if (pix_cycles > SettleCycles) begin
      pix_checked++;
      if ($isunknown(img_valid)) report_unknown("img_valid", img_valid);
      if ($isunknown(img_sof)) report_unknown("img_sof", img_sof);
      if ($isunknown(img_eof)) report_unknown("img_eof", img_eof);
      if ($isunknown(img_sol)) report_unknown("img_sol", img_sol);
      if ($isunknown(img_eol)) report_unknown("img_eol", img_eol);
      if (img_valid === 1'b1) begin
        image_beats++;
        if ($isunknown(img_data)) unknown_data++;
      end
    end
  end

  // Sample the record valid in the middle of each af_clk cycle
  always @(negedge af_clk) begin
    af_cycles++;
    if (af_cycles > SettleCycles) begin
      af_checked++;
      if ($isunknown(af_rec_valid)) report_unknown("af_rec_valid", af_rec_valid);
      if (af_rec_valid === 1'b1 && af_rec_ready) begin
        record_words++;
        if ($isunknown(af_rec_data)) unknown_data++;
      end
    end
  end

  // Drive one beat, then return to idle
  task automatic beat(logic [39:0] data, logic sol, logic eol, logic sof, logic eof);
    @(posedge pix_clk);
    #0.1;
    sen_valid = 1'b1;
    sen_data = data;
    sen_sol = sol;
    sen_eol = eol;
    sen_sof = sof;
    sen_eof = eof;
    @(posedge pix_clk);
    #0.1;
    sen_valid = 1'b0;
    sen_sol = 1'b0;
    sen_eol = 1'b0;
    sen_sof = 1'b0;
    sen_eof = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  // Send one frame of line beats with the markers of the programmed geometry
  task automatic frame();
    for (int row = 0; row < Height; row++) begin
      for (int column = 0; column < Width / 2; column++) begin
        @(posedge pix_clk);
        #0.1;
        sen_valid = 1'b1;
        sen_data = {4{10'(row * 37 + column * 11 + 100)}};
        sen_sol = column == 0;
        sen_eol = column == Width / 2 - 1;
        sen_sof = column == 0 && row == 0;
        sen_eof = column == Width / 2 - 1 && row == Height - 1;
      end
      @(posedge pix_clk);
      #0.1;
      sen_valid = 1'b0;
      sen_sol = 1'b0;
      sen_eol = 1'b0;
      sen_sof = 1'b0;
      sen_eof = 1'b0;
      idle(LineBlanking);
    end
  endtask

  // Load every grid word with unit gains, so that the image data is known too
  task automatic load_grid();
    for (int address = 0; address < GridWords; address++) begin
      beat({GridLoad, 28'h0, 8'(address)}, 1'b0, 1'b0, 1'b0, 1'b0);
      repeat (4) begin
        beat({8'h0, {2{UnitGain}}}, 1'b0, 1'b0, 1'b0, 1'b0);
      end
    end
  endtask

  // Leave the state after a pixel reset with an end marker, then configure and read back
  task automatic configure();
    beat('0, 1'b0, 1'b1, 1'b0, 1'b1);
    idle(70);
    beat({RegisterWrite, GeometryAddress, 2'b00, 14'(Height), 2'b00, 14'(Width)}, 1'b0, 1'b0, 1'b0, 1'b0);
    idle(10);
    beat({ReadbackRequest, IdAddress, 32'h0}, 1'b0, 1'b0, 1'b0, 1'b0);
    idle(100);
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      pix_rst_n = 1'b1;
      af_rst_n = 1'b1;
      $display("xreset: no reset at power-up in this run, so the outputs must be found unknown");
    end

    // Reset both domains from power-up
    $display("xreset: both resets low for %0.0f ns", ResetNs);
    #(ResetNs);
    pix_rst_n = 1'b1;
    af_rst_n = 1'b1;
    idle(200);

    // Traffic after reset
    $display("xreset: configuration, grid load, readback and one frame");
    configure();
    load_grid();
    idle(100);
    frame();
    idle(400);

    // Pixel reset alone, in mid-frame
    $display("xreset: pix_rst_n alone in mid-frame");
    fork
      frame();
      begin
        idle(300);
        pix_rst_n = 1'b0;
        #(ResetNs);
        pix_rst_n = 1'b1;
      end
    join
    idle(200);
    configure();
    frame();

    // Autofocus reset alone while the zone records drain
    $display("xreset: af_rst_n alone during the record drain");
    idle(40);
    af_rst_n = 1'b0;
    #(ResetNs);
    af_rst_n = 1'b1;
    idle(3000);

    $display("xreset: %0d pix_clk and %0d af_clk cycles checked, %0d image beats, %0d record words",
             pix_checked, af_checked, image_beats, record_words);
    if (unknown_data) begin
      $display("xreset: note: %0d image beats or record words carried unknown data", unknown_data);
    end
    if (unknown || pix_checked == 0 || af_checked == 0 || image_beats == 0 || record_words == 0) begin
      $display("xreset: %0d unknown control samples", unknown);
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
