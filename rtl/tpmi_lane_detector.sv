// Phase detector: a normalised phase error from a row's correlation, over two stages
module tpmi_lane_detector (
  input  logic               clk,
  input  logic signed [22:0] corr_i,
  input  logic signed [22:0] corr_q,
  output logic signed [11:0] error
);

  logic [21:0]        abs_i;
  logic [21:0]        abs_q;
  logic [21:0]        magnitude;
  logic signed [22:0] held_q;
  logic               negative_i;
  logic               negative_q;
  logic [4:0]         top;
  logic signed [32:0] scaled;
  logic signed [11:0] normalised;

  // magnitude
  assign abs_i = corr_i[22] ? 22'(-corr_i) : corr_i[21:0];
  assign abs_q = corr_q[22] ? 22'(-corr_q) : corr_q[21:0];

  always_ff @(posedge clk) begin
    magnitude <= abs_i | abs_q;
    held_q <= corr_q;
    negative_i <= corr_i[22];
    negative_q <= corr_q[22];
  end

  // highest set bit
  always_comb begin
    top = 5'd0;
    for (int b = 1; b < 22; b++) begin
      if (magnitude[b])
        top = 5'(b);
    end
  end

  // zQ scaled so that the highest bit of the magnitude lands on bit 10
  assign scaled = $signed({held_q, 10'b0}) >>> top;
  assign normalised = scaled[11:0];

  always_ff @(posedge clk) begin
    if (magnitude == 22'd0)
      error <= 12'sd0;
    else if (negative_i)
      error <= negative_q ? -12'sd2047 : 12'sd2047;
    else
      error <= normalised;
  end

endmodule
