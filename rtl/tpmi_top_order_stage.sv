// Order link register for one lane: messages east, answers west
// Answers need only every second lane's register, so ANSWER_REGISTER leaves
// the others as wires.
module tpmi_top_order_stage
  import tpmi_pkg::*;
#(
  parameter bit ANSWER_REGISTER = 1'b1
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      in_valid,
  input  logic [1:0]                in_kind,
  input  logic [5:0]                in_ue,
  input  logic [ORDER_GEN_BITS-1:0] in_gen,
  input  logic [ORDER_GEN_BITS-1:0] in_to,
  input  logic                      in_found,
  input  logic                      found_here,
  output logic                      out_valid,
  output logic [1:0]                out_kind,
  output logic [5:0]                out_ue,
  output logic [ORDER_GEN_BITS-1:0] out_gen,
  output logic [ORDER_GEN_BITS-1:0] out_to,
  output logic                      out_found,
  input  logic                      in_answer_valid,
  input  logic                      in_answer_sweep,
  input  logic [5:0]                in_answer_ue,
  input  logic [ORDER_GEN_BITS-1:0] in_answer_gen,
  input  logic                      in_answer_found,
  output logic                      out_answer_valid,
  output logic                      out_answer_sweep,
  output logic [5:0]                out_answer_ue,
  output logic [ORDER_GEN_BITS-1:0] out_answer_gen,
  output logic                      out_answer_found
);

  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_kind <= in_kind;
    out_ue <= in_ue;
    out_gen <= in_gen;
    out_to <= in_to;
    out_found <= in_found | found_here;
  end

  if (ANSWER_REGISTER) begin : g_answer
    always_ff @(posedge clk) begin
      if (!reset_n)
        out_answer_valid <= 1'b0;
      else
        out_answer_valid <= in_answer_valid;
    end

    always_ff @(posedge clk) begin
      out_answer_sweep <= in_answer_sweep;
      out_answer_ue <= in_answer_ue;
      out_answer_gen <= in_answer_gen;
      out_answer_found <= in_answer_found;
    end
  end else begin : g_answer_wire
    assign out_answer_valid = in_answer_valid;
    assign out_answer_sweep = in_answer_sweep;
    assign out_answer_ue = in_answer_ue;
    assign out_answer_gen = in_answer_gen;
    assign out_answer_found = in_answer_found;
  end

endmodule
