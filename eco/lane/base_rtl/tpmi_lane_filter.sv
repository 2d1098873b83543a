// Channel filter. It sums each stream's derotated ports over the rows of a group, and when the group's
// closing row has started it averages the sums, blends them into the stored channel one stream a cycle,
// writes each stream's store and queues the group for the scorer. A new slot takes the average as it is.
module tpmi_lane_filter
  import tpmi_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // occasion
  input  logic                          occasion_start,
  input  logic                          new_slot,
  input  logic [7:0]                    weight,
  input  logic [7:0]                    slot_base,

  // derotated ports
  input  logic                          beat_valid,
  input  logic [1:0]                    beat_stream,
  input  logic [1:0]                    beat_index,
  input  logic [24*PORTS_PER_CYCLE-1:0] beat_y,

  // closing row
  input  logic                          close_start,
  input  logic [5:0]                    close_group,
  input  logic [255:0]                  reference,

  // channel store writes
  output logic [3:0]                    write_request,
  output logic [7:0]                    write_addr,
  output logic [63:0]                   write_data,

  // scorer jobs
  output logic                          job_push,
  output logic [7:0]                    job_addr,
  output logic                          job_first,

  output logic                          blend_idle,
  output logic                          no_group_yet
);

  localparam int P = PORTS_PER_CYCLE;
  localparam int R = CYCLES_PER_ROW;
  localparam int SUM_BITS = 21;

  logic signed [SUM_BITS-1:0] sum_i [4][4];
  logic signed [SUM_BITS-1:0] sum_q [4][4];
  logic [3:0]                 clear;
  logic [2:0]                 blend_step;
  logic [5:0]                 group;
  logic                       blend_active;
  logic [1:0]                 blend_stream;
  logic                       blend_clk;

  // weighing stage
  logic                       weigh_valid;
  logic [1:0]                 weigh_stream;
  logic [7:0]                 weigh_addr;
  logic signed [7:0]          base [8];
  logic signed [8:0]          delta [8];

  // sums, one clock gate for each stream and beat
  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign clear[s] = occasion_start || (blend_active && blend_stream == 2'(s));

    for (genvar b = 0; b < R; b++) begin : g_beat
      logic add;
      logic sum_clk;

      assign add = beat_valid && beat_stream == 2'(s) && beat_index == 2'(b);

      tpmi_clock_gate u_gate (
        .clk      (clk),
        .enable   (add | clear[s]),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .gated_clk(sum_clk)
      );

      for (genvar k = 0; k < P; k++) begin : g_port
        logic signed [11:0]         y_i;
        logic signed [11:0]         y_q;
        logic signed [SUM_BITS-1:0] total_i;
        logic signed [SUM_BITS-1:0] total_q;

        assign y_i = add ? $signed(beat_y[24 * k + 12 +: 12]) : 12'sd0;
        assign y_q = add ? $signed(beat_y[24 * k +: 12]) : 12'sd0;

        always_ff @(posedge sum_clk) begin
          total_i <= (clear[s] ? 21'sd0 : total_i) + 21'(y_i);
          total_q <= (clear[s] ? 21'sd0 : total_q) + 21'(y_q);
        end

        assign sum_i[s][b * P + k] = total_i;
        assign sum_q[s][b * P + k] = total_q;
      end
    end
  end

  // Blend streams 0 to 3 in the fourth to seventh cycles after the closing row starts. By then every
  // sum of the group is final, and the tracker holds back the next group's rows of each stream until
  // its reference and sums have been read here.
  always_ff @(posedge clk) begin
    if (!reset_n)
      blend_step <= '0;
    else if (close_start)
      blend_step <= 3'd1;
    else if (blend_step != 3'd0)
      blend_step <= blend_step + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (close_start)
      group <= close_group;
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) close_start |-> blend_step == 3'd0);

  assign blend_active = blend_step[2];
  assign blend_stream = blend_step[1:0];

  tpmi_clock_gate u_blend_gate (
    .clk      (clk),
    .enable   (blend_active | weigh_valid),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(blend_clk)
  );

  // average and difference to the stored value
  for (genvar v = 0; v < 8; v++) begin : g_value
    localparam int PORT = v / 2;
    localparam bit IS_I = (v % 2) == 0;

    logic signed [SUM_BITS-1:0] total;
    logic signed [SUM_BITS-8:0] rounded;
    logic signed [7:0]          average;
    logic signed [7:0]          stored;
    logic signed [17:0]         blended;

    assign total = IS_I ? sum_i[blend_stream][PORT] : sum_q[blend_stream][PORT];
    assign rounded = 14'((total + 21'sd64) >>> 7);
    assign average = saturate(rounded);
    assign stored = IS_I ? reference[64 * int'(blend_stream) + 16 * PORT + 8 +: 8]
                         : reference[64 * int'(blend_stream) + 16 * PORT +: 8];

    always_ff @(posedge blend_clk) begin
      base[v] <= new_slot ? average : stored;
      delta[v] <= new_slot ? 9'sd0 : 9'(average) - 9'(stored);
    end

    // c + ((w * (avg - c) + 128) >>> 8), with c folded in above the binary point
    assign blended = 18'($signed({base[v], 8'b0})) + delta[v] * $signed({1'b0, weight}) + 18'sd128;

    always_ff @(posedge blend_clk) begin
      write_data[16 * PORT + (IS_I ? 8 : 0) +: 8] <= blended[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      weigh_valid <= 1'b0;
    else
      weigh_valid <= blend_active;
    weigh_stream <= blend_stream;
    weigh_addr <= slot_base + 8'(group);
  end

  assign write_request = weigh_valid ? 4'(4'b1 << weigh_stream) : 4'b0;
  assign write_addr = weigh_addr;

  // the group goes to the scorer with its last stream's write
  assign job_push = weigh_valid && weigh_stream == 2'd3;
  assign job_addr = weigh_addr;
  assign job_first = no_group_yet;

  always_ff @(posedge clk) begin
    if (!reset_n || occasion_start)
      no_group_yet <= 1'b1;
    else if (job_push)
      no_group_yet <= 1'b0;
  end

  assign blend_idle = blend_step == 3'd0 && !weigh_valid;

  function automatic logic signed [7:0] saturate(logic signed [13:0] value);
    if (value > 14'sd127)
      return 8'sd127;
    if (value < -14'sd128)
      return -8'sd128;
    return value[7:0];
  endfunction

endmodule
