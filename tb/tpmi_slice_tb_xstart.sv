// Slice from an unknown start: after both resets at their shortest no control output may be unknown
module tpmi_slice_tb_xstart;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_NS = 40.0;
  localparam real ING_HALF_NS = 0.67815;

  logic         clk_core = 1'b0;
  logic         clk_ing = 1'b0;
  logic         rst_core_n;
  logic         rst_ing_n;
  logic         sym_strobe;
  logic         ing_valid;
  logic [191:0] ing_data;
  logic [23:0]  ing_tag;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic [7:0]   stat_flags;
  logic [7:0]   stat_lane_busy;

  tpmi_slice dut (
    .clk_core      (clk_core),
    .clk_ing       (clk_ing),
    .rst_core_n    (rst_core_n),
    .rst_ing_n     (rst_ing_n),
    .sym_strobe    (sym_strobe),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_tag       (ing_tag),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .stat_flags    (stat_flags),
    .stat_lane_busy(stat_lane_busy)
  );

  initial
    forever #0.5 clk_core = ~clk_core;

  initial begin
    #0.317;
    forever #(ING_HALF_NS) clk_ing = ~clk_ing;
  end

  int  errors;
  int  words;
  bit  checking;

  initial begin
    errors = 0;
    words = 0;
    checking = 1'b0;
  end

  task automatic send_beat(logic [23:0] tag, logic [191:0] data);
    @(negedge clk_ing);
    ing_valid = 1'b1;
    ing_tag = tag;
    ing_data = data;
    @(negedge clk_ing);
    ing_valid = 1'b0;
    ing_tag = '0;
    ing_data = '0;
  endtask

  task automatic send_read(int first, int length);
    send_beat(24'hc00000, {2'b11, 6'd0, 8'(first), 8'(length), 8'd0, 160'd0});
  endtask

  task automatic send_strobe();
    @(negedge clk_core);
    sym_strobe = 1'b1;
    @(negedge clk_core);
    sym_strobe = 1'b0;
  endtask

  // channel beat of UE 0, pair p of a PRB
  task automatic send_channel(int prb, int pair);
    logic [23:0]  tag;
    logic [191:0] data;
    tag = '0;
    tag[21:16] = 6'd0;
    tag[15:7] = 9'(prb);
    tag[6] = 1'(pair);
    tag[5] = (prb == 0 && pair == 0);
    tag[4] = (prb == 263 && pair == 1);
    for (int k = 0; k < 8; k++)
      data[24 * k +: 24] = {12'(37 * k + prb), 12'(11 * k - pair)};
    send_beat(tag, data);
    repeat (6) @(negedge clk_ing);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_ing_n = 1'b0;
    sym_strobe = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_tag = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ing_n = 1'b1;
    checking = 1'b1;
    #100;

    // every register, then UE 0 mapped to lane 0 slot 1
    send_read(0, 32);
    #50;
    send_beat(24'hc00000, {2'b10, 6'd0, 8'd16, 8'd1, 8'd0, 32'h0000_0090, 128'd0});
    #200;
    send_strobe();
    #150;

    // first and last group of UE 0's band, and a beat of an unmapped UE
    for (int prb = 0; prb < 8; prb++)
      for (int pair = 0; pair < 2; pair++)
        send_channel(prb, pair);
    for (int prb = 256; prb < 264; prb++)
      for (int pair = 0; pair < 2; pair++)
        send_channel(prb, pair);
    send_beat(24'h050000, '0);
    #600;
    // every register again, so that a shadow committed without a write shows as unknown
    send_read(0, 32);
    #2000;

    if (words == 0)
      $display("note: no word came back");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown({res_valid, stat_flags, stat_lane_busy})) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %t: control output unknown: res_valid %b stat_flags %b stat_lane_busy %b",
                   $realtime, res_valid, stat_flags, stat_lane_busy);
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %t: res_data %h unknown while res_valid", $realtime, res_data);
      end
      if (res_valid === 1'b1)
        words++;
    end
  end

endmodule
