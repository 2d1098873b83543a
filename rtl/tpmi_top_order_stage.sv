// Order link register for two lanes: questions and news east, answers west
module tpmi_top_order_stage
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      in_query_valid,
  input  logic [5:0]                in_query_ue,
  input  logic [ORDER_GEN_BITS-1:0] in_query_gen,
  input  logic                      in_found,
  input  logic [1:0]                found_here,
  input  logic                      in_event_valid,
  input  logic [5:0]                in_event_ue,
  input  logic [ORDER_GEN_BITS-1:0] in_event_gen,
  output logic                      out_query_valid,
  output logic [5:0]                out_query_ue,
  output logic [ORDER_GEN_BITS-1:0] out_query_gen,
  output logic                      out_found,
  output logic                      out_event_valid,
  output logic [5:0]                out_event_ue,
  output logic [ORDER_GEN_BITS-1:0] out_event_gen,
  input  logic                      in_answer_valid,
  input  logic [5:0]                in_answer_ue,
  input  logic [ORDER_GEN_BITS-1:0] in_answer_gen,
  input  logic                      in_answer_found,
  output logic                      out_answer_valid,
  output logic [5:0]                out_answer_ue,
  output logic [ORDER_GEN_BITS-1:0] out_answer_gen,
  output logic                      out_answer_found
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_query_valid <= 1'b0;
      out_event_valid <= 1'b0;
      out_answer_valid <= 1'b0;
    end else begin
      out_query_valid <= in_query_valid;
      out_event_valid <= in_event_valid;
      out_answer_valid <= in_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_query_ue <= in_query_ue;
    out_query_gen <= in_query_gen;
    out_found <= in_found | (|found_here);
    out_event_ue <= in_event_ue;
    out_event_gen <= in_event_gen;
    out_answer_ue <= in_answer_ue;
    out_answer_gen <= in_answer_gen;
    out_answer_found <= in_answer_found;
  end

endmodule
