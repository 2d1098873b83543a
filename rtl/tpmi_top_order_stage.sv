// Order link register for two lanes: messages east, answers west
module tpmi_top_order_stage
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      in_valid,
  input  logic [1:0]                in_kind,
  input  logic [5:0]                in_ue,
  input  logic [ORDER_GEN_BITS-1:0] in_gen,
  input  logic [ORDER_GEN_BITS-1:0] in_to,
  input  logic                      in_found,
  input  logic [1:0]                found_here,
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
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_answer_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_answer_valid <= in_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_kind <= in_kind;
    out_ue <= in_ue;
    out_gen <= in_gen;
    out_to <= in_to;
    out_found <= in_found | (|found_here);
    out_answer_sweep <= in_answer_sweep;
    out_answer_ue <= in_answer_ue;
    out_answer_gen <= in_answer_gen;
    out_answer_found <= in_answer_found;
  end

endmodule
