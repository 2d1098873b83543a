// Reset, strobe, abort, configuration and clear masks to the lanes.
// Every signal passes four flops on its way to every lane: one shared stage,
// one per half, one per pair and one per lane, the last placed beside its lane.
// The lanes therefore see each change in the same cycle. The clear masks take
// their fourth flop in each lane's tap, which holds a commit's clear behind
// the beats that it holds.
module tpmi_top_distribution
  import tpmi_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     strobe,
  input  logic                     abort,
  input  logic [7:0]               phase_gain,
  input  logic [7:0]               slope_gain,
  input  logic [7:0]               rate_gain,
  input  logic [7:0]               filter_weight,
  input  logic [15:0]              hysteresis,
  input  logic                     clear_valid,
  input  logic [LANES*SLOTS-1:0]   clear_masks,
  output logic [LANES-1:0]         lane_reset_n,
  output logic [LANES-1:0]         lane_strobe,
  output logic [LANES-1:0]         lane_abort,
  output logic [LANES*8-1:0]       lane_phase_gain,
  output logic [LANES*8-1:0]       lane_slope_gain,
  output logic [LANES*8-1:0]       lane_rate_gain,
  output logic [LANES*8-1:0]       lane_filter_weight,
  output logic [LANES*16-1:0]      lane_hysteresis,
  output logic [LANES*SLOTS-1:0]   lane_clear
);

  localparam int SETTING_BITS = 48;

  logic [SETTING_BITS-1:0] setting;
  logic [SETTING_BITS-1:0] setting_shared;
  logic [SETTING_BITS-1:0] setting_half [2];
  logic [SETTING_BITS-1:0] setting_pair [4];
  logic [SETTING_BITS-1:0] setting_lane [LANES];
  logic [1:0]              pulse_shared;
  logic [1:0]              pulse_half [2];
  logic [1:0]              pulse_pair [4];
  logic [1:0]              pulse_lane [LANES];
  logic                    reset_shared_n;
  logic [1:0]              reset_half_n;
  logic [3:0]              reset_pair_n;
  logic [LANES*SLOTS-1:0]  clear_shared;
  logic [LANES*SLOTS-1:0]  clear_half;
  logic [LANES*SLOTS-1:0]  clear_pair;

  assign setting = {hysteresis, filter_weight, rate_gain, slope_gain, phase_gain};

  // The reset pipeline carries the reset itself, so it has no reset of its own.
  always_ff @(posedge clk) begin
    reset_shared_n <= reset_n;
    reset_half_n <= {2{reset_shared_n}};
    for (int p = 0; p < 4; p++) begin
      reset_pair_n[p] <= reset_half_n[p/2];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_reset_n[l] <= reset_pair_n[l/2];
    end
  end

  // configuration settings
  always_ff @(posedge clk) begin
    setting_shared <= setting;
    for (int h = 0; h < 2; h++) begin
      setting_half[h] <= setting_shared;
    end
    for (int p = 0; p < 4; p++) begin
      setting_pair[p] <= setting_half[p/2];
    end
    for (int l = 0; l < LANES; l++) begin
      setting_lane[l] <= setting_pair[l/2];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_phase_gain[8*l +: 8] = setting_lane[l][7:0];
    assign lane_slope_gain[8*l +: 8] = setting_lane[l][15:8];
    assign lane_rate_gain[8*l +: 8] = setting_lane[l][23:16];
    assign lane_filter_weight[8*l +: 8] = setting_lane[l][31:24];
    assign lane_hysteresis[16*l +: 16] = setting_lane[l][47:32];
    assign lane_strobe[l] = pulse_lane[l][0];
    assign lane_abort[l] = pulse_lane[l][1];
  end

  // strobe and abort, and clear pulses of each lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pulse_shared <= '0;
      pulse_half <= '{default: '0};
      pulse_pair <= '{default: '0};
      pulse_lane <= '{default: '0};
      clear_shared <= '0;
      clear_half <= '0;
      clear_pair <= '0;
    end else begin
      pulse_shared <= {abort, strobe};
      for (int h = 0; h < 2; h++) begin
        pulse_half[h] <= pulse_shared;
      end
      for (int p = 0; p < 4; p++) begin
        pulse_pair[p] <= pulse_half[p/2];
      end
      for (int l = 0; l < LANES; l++) begin
        pulse_lane[l] <= pulse_pair[l/2];
      end
      clear_shared <= clear_valid ? clear_masks : '0;
      clear_half <= clear_shared;
      clear_pair <= clear_half;
    end
  end

  assign lane_clear = clear_pair;

endmodule
