// Shift testbench for a gate-level lane, or for the slice with SCAN_SLICE defined
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_SLICE
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW = 256;
  localparam realtime PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, resets released
`ifdef SCAN_SLICE
  tpmi_slice dut (
    .clk_core(clock),
    .clk_ing(clock),
    .rst_core_n(1'b1),
    .rst_ing_n(1'b1),
    .sym_strobe(1'b0),
    .ing_valid(1'b0),
    .ing_data('0),
    .ing_tag('0),
    .res_valid(),
    .res_data(),
    .res_ready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .stat_flags(),
    .stat_lane_busy()
  );
`else
  tpmi_lane dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .row_valid(1'b0),
    .row_data('0),
    .row_ready(),
    .cfg_phase_gain('0),
    .cfg_slope_gain('0),
    .cfg_rate_gain('0),
    .cfg_weight('0),
    .cfg_hysteresis('0),
    .cfg_clear('0),
    .sym_strobe(1'b0),
    .abort(1'b0),
    .result_valid(),
    .result_data(),
    .result_taken(1'b0),
    .result_keep(1'b0),
    .result_drop(),
    .stat_busy(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  int traced_length [CHAINS];
  int traced_inversion [CHAINS];
  logic driven [CHAINS][$];
  logic sampled [CHAINS][$];

  // traced chains
  initial begin
    string path;
    int file;
    int index;
    int length;
    int inversion;
    int cycles;
    int failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced_length[chain] = -1;
    end
    while ($fscanf(file, "%d %d %d", index, length, inversion) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        traced_length[index] = length;
        traced_inversion[index] = inversion;
      end
    end
    $fclose(file);

    cycles = WINDOW;
    foreach (traced_length[chain]) begin
      if (traced_length[chain] + WINDOW > cycles) begin
        cycles = traced_length[chain] + WINDOW;
      end
    end

    // A different LFSR seed on each chain, so that crossed chains show.
    begin
      logic [15:0] state [CHAINS];
      foreach (state[chain]) begin
        state[chain] = 16'hACE1 ^ (16'h0101 * (chain + 1));
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clock);
        foreach (state[chain]) begin
          state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
          scan_in[chain] = state[chain][0];
          driven[chain].push_back(state[chain][0]);
        end
        #1;
        foreach (state[chain]) begin
          sampled[chain].push_back(scan_out[chain]);
        end
      end
    end

    // Each chain's output is its input delayed by the measured length, inverted or not.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int measured_inversion;
      measured = -1;
      measured_inversion = 0;
      for (int lag = 0; lag + WINDOW <= cycles && measured < 0; lag++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = lag; cycle < cycles && match; cycle++) begin
            match = sampled[chain][cycle] === (driven[chain][cycle - lag] ^ polarity[0]);
          end
          if (match) begin
            measured = lag;
            measured_inversion = polarity;
          end
        end
      end
      if (traced_length[chain] < 0) begin
        if (measured < 0) begin
          $display("SCAN FAIL chain %0d: not traced, and scan_out never carries the pattern", chain);
        end else begin
          $display("SCAN FAIL chain %0d: not traced, though scan_out carries the pattern after %0d cycles", chain, measured);
        end
        failures++;
      end else if (measured < 0) begin
        $display("SCAN FAIL chain %0d: scan_out never carries the pattern (traced %0d flops)",
                 chain, traced_length[chain]);
        failures++;
      end else if (measured != traced_length[chain] || measured_inversion != traced_inversion[chain]) begin
        $display("SCAN FAIL chain %0d: %0d cycles %s, traced %0d flops %s", chain,
                 measured, measured_inversion ? "inverted" : "true",
                 traced_length[chain], traced_inversion[chain] ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %0d: %0d cycles, %s", chain, measured, measured_inversion ? "inverted" : "true");
      end
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains over %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
