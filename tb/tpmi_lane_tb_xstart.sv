// Lane from an unknown start: after a shortest reset no control output may be unknown
module tpmi_lane_tb_xstart;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1500;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         row_valid;
  logic [117:0] row_data;
  logic         row_ready;
  logic [7:0]   cfg_phase_gain;
  logic [7:0]   cfg_slope_gain;
  logic [7:0]   cfg_rate_gain;
  logic [7:0]   cfg_weight;
  logic [15:0]  cfg_hysteresis;
  logic [6:0]   cfg_clear;
  logic         sym_strobe;
  logic         abort;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_taken;
  logic         result_drop;
  logic         stat_busy;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  tpmi_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_ready     (row_ready),
    .cfg_phase_gain(cfg_phase_gain),
    .cfg_slope_gain(cfg_slope_gain),
    .cfg_rate_gain (cfg_rate_gain),
    .cfg_weight    (cfg_weight),
    .cfg_hysteresis(cfg_hysteresis),
    .cfg_clear     (cfg_clear),
    .sym_strobe    (sym_strobe),
    .abort         (abort),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_taken  (result_taken),
    .result_drop   (result_drop),
    .stat_busy     (stat_busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial
    forever #0.5 clk_core = ~clk_core;

  int  errors;
  int  results;
  bit  checking;

  initial begin
    errors = 0;
    results = 0;
    checking = 1'b0;
  end

  task automatic next_cycle();
    @(posedge clk_core);
    #0.25;
  endtask

  // one row of a short occasion of UE 3 in slot 2
  task automatic offer_row(int prb, int stream);
    row_data = '0;
    row_data[117:112] = 6'd3;
    for (int p = 0; p < 4; p++)
      row_data[16 + 24 * p +: 24] = {12'(100 * p + prb), 12'(-50 * p + stream)};
    row_data[15:13] = 3'd2;
    row_data[12:4] = 9'(prb);
    row_data[3:2] = 2'(stream);
    row_data[1] = (prb == 0 && stream == 0);
    row_data[0] = (prb == 263 && stream == 3);
    row_valid = 1'b1;
    while (row_ready !== 1'b1)
      next_cycle();
    next_cycle();
    row_valid = 1'b0;
  endtask

  initial begin
    rst_core_n = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    cfg_phase_gain = 8'd16;
    cfg_slope_gain = 8'd4;
    cfg_rate_gain = 8'd32;
    cfg_weight = 8'd32;
    cfg_hysteresis = 16'd256;
    cfg_clear = '0;
    sym_strobe = 1'b0;
    abort = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) next_cycle();
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (20) next_cycle();

    sym_strobe = 1'b1;
    cfg_clear = 7'h7f;
    next_cycle();
    sym_strobe = 1'b0;
    cfg_clear = '0;
    repeat (10) next_cycle();

    // first and last group of the band, so the occasion closes
    for (int prb = 0; prb < 8; prb++)
      for (int stream = 0; stream < 4; stream++)
        offer_row(prb, stream);
    for (int prb = 256; prb < 264; prb++)
      for (int stream = 0; stream < 4; stream++)
        offer_row(prb, stream);
    repeat (300) next_cycle();

    // an occasion abandoned by abort
    for (int prb = 0; prb < 4; prb++)
      for (int stream = 0; stream < 4; stream++)
        offer_row(prb, stream);
    abort = 1'b1;
    repeat (4) next_cycle();
    abort = 1'b0;

    repeat (RUN_CYCLES) next_cycle();
    if (results == 0)
      $display("note: the short occasion gave no result");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // take results and check outputs
  int cooldown;

  initial begin
    result_taken = 1'b0;
    cooldown = 0;
  end

  always @(posedge clk_core) begin
    logic pulse;

    pulse = 1'b0;
    if (checking) begin
      if ($isunknown({row_ready, result_valid, result_drop, stat_busy})) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %t: control output unknown: row_ready %b result_valid %b result_drop %b stat_busy %b",
                   $realtime, row_ready, result_valid, result_drop, stat_busy);
      end
      if (result_valid === 1'b1 && $isunknown(result_data)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %t: result_data %h unknown while result_valid", $realtime, result_data);
      end
    end

    if (cooldown > 0)
      cooldown--;
    else if (checking && result_valid === 1'b1) begin
      pulse = 1'b1;
      cooldown = 2;
      results++;
    end
    result_taken <= pulse;
  end

endmodule
