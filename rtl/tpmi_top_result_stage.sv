// Result bus stage beside one lane.
// The stage passes the word from the west, or puts the lane's word on the bus
// in an empty slot. The word carries its run and fence, so that a fenced word
// waits for its order in the results queue and the lane's register is free for
// its next result. While the queue holds its share of fenced words, a fenced
// word stays in the register. result_keep tells the lane to hold a result that
// it ends meanwhile rather than drop it, unless res_ready has just held a word
// back at the port. After a taken pulse the lane still shows the old result for
// two cycles, so the stage takes nothing until that has passed. A word that
// waits 16 cycles for a slot raises the urgent bit that holds off readback.
module tpmi_top_result_stage
  import tpmi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      almost_full,
  input  logic                      fenced_full,
  input  logic                      port_held,
  input  logic                      in_valid,
  input  logic [RESULT_BITS-1:0]    in_word,
  input  logic                      in_fenced,
  input  logic [ORDER_GEN_BITS-1:0] in_gen,
  input  logic [2:0]                in_lane,
  output logic                      out_valid,
  output logic [RESULT_BITS-1:0]    out_word,
  output logic                      out_fenced,
  output logic [ORDER_GEN_BITS-1:0] out_gen,
  output logic [2:0]                out_lane,
  input  logic                      result_valid,
  input  logic [RESULT_BITS-1:0]    result_data,
  output logic                      result_taken,
  output logic                      result_keep,
  input  logic                      result_drop,
  input  logic                      stat_busy,
  input  logic                      word_known,
  input  logic [ORDER_TAG_BITS-1:0] word_tag,
  input  logic                      word_fenced,
  input  logic [ORDER_GEN_BITS-1:0] word_gen,
  output logic                      left_valid,
  output logic [ORDER_TAG_BITS-1:0] left_tag,
  output logic                      urgent,
  output logic                      drop_seen,
  output logic                      busy_seen
);

  logic       stop;
  logic       stop_fenced;
  logic       blocked;
  logic [1:0] holdoff;
  logic [4:0] wait_cycles;
  logic       word_clk;
  logic       offered;
  logic       open_slot;
  logic       send;

  assign blocked = holdoff != 2'd0;
  assign open_slot = ~in_valid & ~stop;
  assign offered = result_valid & word_known & ~blocked & ~(word_fenced & stop_fenced);
  assign send = open_slot & offered;

  assign left_valid = send;
  assign left_tag = word_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stop <= 1'b0;
      stop_fenced <= 1'b0;
      out_valid <= 1'b0;
      result_taken <= 1'b0;
      result_keep <= 1'b1;
      holdoff <= '0;
      wait_cycles <= '0;
      urgent <= 1'b0;
      drop_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      stop <= almost_full;
      stop_fenced <= fenced_full;
      out_valid <= in_valid | send;
      result_taken <= send;
      result_keep <= ~port_held;
      drop_seen <= result_drop;
      busy_seen <= stat_busy;
      if (send) begin
        holdoff <= 2'(RESULT_TAKEN_HOLDOFF);
      end else if (blocked) begin
        holdoff <= holdoff - 1'b1;
      end
      if (send || !offered) begin
        wait_cycles <= '0;
      end else if (wait_cycles != 5'(URGENT_WAIT_CYCLES)) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
      urgent <= offered && !send && wait_cycles >= 5'(URGENT_WAIT_CYCLES - 1);
    end
  end

  // bus word
  tpmi_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (in_valid | send),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (send) begin
      out_word <= result_data;
      out_fenced <= word_fenced;
      out_gen <= word_gen;
      out_lane <= 3'(LANE);
    end else begin
      out_word <= in_word;
      out_fenced <= in_fenced;
      out_gen <= in_gen;
      out_lane <= in_lane;
    end
  end

endmodule
