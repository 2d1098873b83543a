// Rotator (c, s) for the top eight bits of a rotation angle
module tpmi_lane_rotator (
  input  logic [7:0]        angle,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [8:0] table_cosine;
  logic [8:0] table_sine;
  logic signed [9:0] plus_cosine;
  logic signed [9:0] plus_sine;

  tpmi_lane_rotator_table u_table (
    .index (angle[5:0]),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  assign plus_cosine = $signed({1'b0, table_cosine});
  assign plus_sine = $signed({1'b0, table_sine});

  // quadrant
  always_comb begin
    case (angle[7:6])
      2'd0: begin
        cosine = plus_cosine;
        sine = plus_sine;
      end
      2'd1: begin
        cosine = -plus_sine;
        sine = plus_cosine;
      end
      2'd2: begin
        cosine = -plus_cosine;
        sine = -plus_sine;
      end
      default: begin
        cosine = plus_sine;
        sine = -plus_cosine;
      end
    endcase
  end

endmodule
