// Configuration registers, event counters and status flags.
// Write beats fill a staging buffer, which is copied into the shadows only once
// the packet's last beat is in, and each copied shadow is then pending. The
// symbol strobe commits every pending shadow. Counters saturate and, like the
// flags, are cleared only by the core reset.
module tpmi_top_config
  import tpmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   sym_strobe,
  input  logic                   write_valid,
  input  logic                   write_start,
  input  logic                   write_done,
  input  logic [5:0]             write_low,
  input  logic [5:0]             write_high,
  input  logic [BEAT_BITS-1:0]   write_words,
  input  logic                   lost_packet,
  input  logic                   bad_packet,
  input  logic                   orphan_beat,
  input  logic                   read_drop,
  input  logic                   unmapped_drop,
  input  logic                   conflict_drop,
  input  logic [LANES-1:0]       tap_drops,
  input  logic [LANES-1:0]       result_drops,
  input  logic                   overflow_seen,
  output logic                   strobe,
  output logic                   map_commit,
  output logic [7:0]             phase_gain,
  output logic [7:0]             slope_gain,
  output logic [7:0]             rate_gain,
  output logic [7:0]             filter_weight,
  output logic [15:0]            hysteresis,
  output logic [32*16-1:0]       map,
  output logic [7:0]             status,
  output logic [16*6-1:0]        counts
);

  logic        strobe_in;
  logic        copy;
  logic [15:0] map_pending;
  logic [31:0] committed_word [REGISTERS];
  logic [3:0]  count_increment [6];
  logic [7:0]  status_set;

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // Bit 3 of every map byte is reserved and reads 0, so it is not stored.
  function automatic logic [27:0] map_kept(input logic [31:0] word);
    logic [27:0] kept;
    for (int i = 0; i < 4; i++) begin
      kept[7*i +: 7] = {word[8*i + 4 +: 4], word[8*i +: 3]};
    end
    return kept;
  endfunction

  function automatic logic [31:0] map_word(input logic [27:0] kept);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      word[8*i +: 8] = {kept[7*i + 3 +: 4], 1'b0, kept[7*i +: 3]};
    end
    return word;
  endfunction

  // strobe input
  always_ff @(posedge clk) begin
    strobe_in <= sym_strobe;
  end

  assign strobe = strobe_in & reset_n;
  assign map_commit = strobe & (|map_pending);

  // staging is copied in the cycle after the last beat is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy <= 1'b0;
    end else begin
      copy <= write_valid & write_done;
    end
  end

  // writable registers
  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    localparam int WIDTH = (r >= REG_PHASE_GAIN && r <= REG_FILTER_WEIGHT) ? 8 :
                           (r == REG_HYSTERESIS) ? 16 :
                           (r >= REG_MAP_FIRST) ? 28 : 0;
    localparam logic [31:0] RESET_VALUE = (r == REG_PHASE_GAIN) ? 32'(RESET_PHASE_GAIN) :
                                          (r == REG_SLOPE_GAIN) ? 32'(RESET_SLOPE_GAIN) :
                                          (r == REG_RATE_GAIN) ? 32'(RESET_RATE_GAIN) :
                                          (r == REG_FILTER_WEIGHT) ? 32'(RESET_FILTER_WEIGHT) :
                                          (r == REG_HYSTERESIS) ? 32'(RESET_HYSTERESIS) : 32'd0;

    if (WIDTH > 0) begin : g_writable
      logic             hit;
      logic             staged;
      logic             pending;
      logic             staging_clk;
      logic             shadow_clk;
      logic             committed_clk;
      logic [WIDTH-1:0] staging;
      logic [WIDTH-1:0] shadow;
      logic [WIDTH-1:0] committed;
      logic [WIDTH-1:0] written;

      assign hit = write_valid && 6'(r) >= write_low && 6'(r) < write_high;

      if (r >= REG_MAP_FIRST) begin : g_map_bits
        assign written = map_kept(write_words[32*(r%6) +: 32]);
        assign committed_word[r] = map_word(committed);
      end else begin : g_plain_bits
        assign written = write_words[32*(r%6) +: WIDTH];
        assign committed_word[r] = 32'(committed);
      end

      // staging
      tpmi_clock_gate u_staging_gate (
        .clk      (clk),
        .enable   (hit),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .gated_clk(staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        staging <= written;
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          staged <= 1'b0;
        end else if (write_valid) begin
          staged <= hit | (staged & ~write_start);
        end
      end

      // shadow
      tpmi_clock_gate u_shadow_gate (
        .clk      (clk),
        .enable   (copy & staged),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .gated_clk(shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        shadow <= staging;
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          pending <= 1'b0;
        end else begin
          pending <= (copy & staged) | (pending & ~strobe);
        end
      end

      // committed
      tpmi_clock_gate u_committed_gate (
        .clk      (clk),
        .enable   (strobe & pending),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .gated_clk(committed_clk)
      );

      always_ff @(posedge committed_clk) begin
        if (!reset_n) begin
          committed <= RESET_VALUE[WIDTH-1:0];
        end else begin
          committed <= shadow;
        end
      end
    end else begin : g_fixed
      assign committed_word[r] = '0;
    end

    if (r >= REG_MAP_FIRST) begin : g_map_pending
      assign map_pending[r - REG_MAP_FIRST] = g_writable.pending;
    end
  end

  assign phase_gain = committed_word[REG_PHASE_GAIN][7:0];
  assign slope_gain = committed_word[REG_SLOPE_GAIN][7:0];
  assign rate_gain = committed_word[REG_RATE_GAIN][7:0];
  assign filter_weight = committed_word[REG_FILTER_WEIGHT][7:0];
  assign hysteresis = committed_word[REG_HYSTERESIS][15:0];

  for (genvar m = 0; m < 16; m++) begin : g_map
    assign map[32*m +: 32] = committed_word[REG_MAP_FIRST + m];
  end

  // counters, in register order from COUNT_UNMAPPED
  assign count_increment[0] = {3'd0, unmapped_drop};
  assign count_increment[1] = {3'd0, conflict_drop};
  assign count_increment[2] = count_ones(tap_drops);
  assign count_increment[3] = count_ones(result_drops);
  assign count_increment[4] = {3'd0, lost_packet} + {3'd0, bad_packet};
  assign count_increment[5] = {3'd0, read_drop};

  for (genvar c = 0; c < 6; c++) begin : g_count
    logic [16:0] sum;

    assign sum = {1'b0, counts[16*c +: 16]} + {13'd0, count_increment[c]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counts[16*c +: 16] <= '0;
      end else if (sum[16]) begin
        counts[16*c +: 16] <= 16'hffff;
      end else begin
        counts[16*c +: 16] <= sum[15:0];
      end
    end
  end

  // sticky flags
  assign status_set[0] = overflow_seen;
  assign status_set[1] = lost_packet;
  assign status_set[2] = read_drop;
  assign status_set[3] = unmapped_drop;
  assign status_set[4] = conflict_drop;
  assign status_set[5] = |tap_drops;
  assign status_set[6] = |result_drops;
  assign status_set[7] = bad_packet | orphan_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= status | status_set;
    end
  end

endmodule
