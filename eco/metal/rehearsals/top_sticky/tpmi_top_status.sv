// Status outputs and the lane events on their way west to the counters
module tpmi_top_status
  import tpmi_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             strobe,
  input  logic [7:0]       status,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_tap_drops,
  input  logic [LANES-1:0] lane_result_drops,
  output logic [7:0]       stat_flags,
  output logic [LANES-1:0] stat_lane_busy,
  output logic [LANES-1:0] tap_drops,
  output logic [LANES-1:0] result_drops
);

  logic [7:0] flags_midway;
  logic       busy_held;

  // The flags pass a second flop, because their pins may lie at the far end of
  // the strip from the registers. A sticky flag can arrive a cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flags_midway <= '0;
      stat_flags <= '0;
      stat_lane_busy <= '0;
      tap_drops <= '0;
      result_drops <= '0;
    end else begin
      flags_midway <= status;
      stat_flags <= flags_midway;
      stat_lane_busy <= {lane_busy[LANES-1:1], lane_busy[0] | busy_held};
      tap_drops <= lane_tap_drops;
      result_drops <= lane_result_drops;
    end
  end

  // Lane 0's busy flag holds from a busy cycle until the next symbol strobe.
  always_ff @(posedge clk) begin
    if (!reset_n || strobe) begin
      busy_held <= 1'b0;
    end else if (lane_busy[0]) begin
      busy_held <= 1'b1;
    end
  end

endmodule
