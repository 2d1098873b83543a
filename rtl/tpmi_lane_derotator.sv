// One port's derotation, a multiply stage and a round-and-saturate stage
module tpmi_lane_derotator (
  input  logic               clk,
  input  logic [23:0]        sample,
  input  logic signed [9:0]  cosine,
  input  logic signed [9:0]  sine,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic signed [21:0] i_cos;
  logic signed [21:0] q_sin;
  logic signed [21:0] q_cos;
  logic signed [21:0] i_sin;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;

  assign in_i = sample[23:12];
  assign in_q = sample[11:0];

  // products
  always_ff @(posedge clk) begin
    i_cos <= in_i * cosine;
    q_sin <= in_q * sine;
    q_cos <= in_q * cosine;
    i_sin <= in_i * sine;
  end

  // round, scale and saturate
  assign sum_i = 23'(i_cos) + 23'(q_sin) + 23'sd256;
  assign sum_q = 23'(q_cos) - 23'(i_sin) + 23'sd256;
  assign scaled_i = sum_i[22:9];
  assign scaled_q = sum_q[22:9];

  always_ff @(posedge clk) begin
    out_i <= saturate(scaled_i);
    out_q <= saturate(scaled_q);
  end

  function automatic logic signed [11:0] saturate(logic signed [13:0] value);
    if (value > 14'sd2047)
      return 12'sd2047;
    if (value < -14'sd2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

endmodule
