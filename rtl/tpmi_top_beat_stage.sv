// Beat bus register; passes on only beats for lanes further east
module tpmi_top_beat_stage
  import tpmi_pkg::*;
#(
  parameter int FIRST_LANE = 2
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     flush,
  input  logic                     in_valid,
  input  logic [BUS_BEAT_BITS-1:0] in_beat,
  output logic                     out_valid,
  output logic [BUS_BEAT_BITS-1:0] out_beat
);

  logic pass;
  logic beat_clk;

  assign pass = in_valid && in_beat[BUS_LANE_HI:BUS_LANE_LO] >= 3'(FIRST_LANE);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass;
    end
  end

  tpmi_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (pass),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_beat <= in_beat;
  end

endmodule
