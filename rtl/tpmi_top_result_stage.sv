// Result bus stage beside one lane.
// The stage passes the word from the west, or takes its lane's result into an
// empty slot and pulses result_taken. After a pulse the lane still shows the old
// result for two cycles, so the stage takes nothing until that has passed. A
// result that waits 16 cycles raises the urgent bit that holds off readback.
// A result held for its UE's order waits without raising it.
module tpmi_top_result_stage
  import tpmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   almost_full,
  input  logic                   in_valid,
  input  logic [RESULT_BITS-1:0] in_word,
  output logic                   out_valid,
  output logic [RESULT_BITS-1:0] out_word,
  input  logic                   result_valid,
  input  logic [RESULT_BITS-1:0] result_data,
  output logic                   result_taken,
  input  logic                   result_drop,
  input  logic                   stat_busy,
  input  logic                   hold,
  output logic                   urgent,
  output logic                   drop_seen,
  output logic                   busy_seen
);

  logic       stop;
  logic       blocked;
  logic       take;
  logic [1:0] holdoff;
  logic [4:0] wait_cycles;
  logic       word_clk;

  assign blocked = holdoff != 2'd0;
  assign take = result_valid & ~blocked & ~stop & ~in_valid & ~hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stop <= 1'b0;
      out_valid <= 1'b0;
      result_taken <= 1'b0;
      holdoff <= '0;
      wait_cycles <= '0;
      urgent <= 1'b0;
      drop_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      stop <= almost_full;
      out_valid <= in_valid | take;
      result_taken <= take;
      drop_seen <= result_drop;
      busy_seen <= stat_busy;
      if (take) begin
        holdoff <= 2'(RESULT_TAKEN_HOLDOFF);
      end else if (blocked) begin
        holdoff <= holdoff - 1'b1;
      end
      if (take || blocked || hold || !result_valid) begin
        wait_cycles <= '0;
      end else if (wait_cycles != 5'(URGENT_WAIT_CYCLES)) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
      urgent <= result_valid && !take && !blocked && !hold && wait_cycles >= 5'(URGENT_WAIT_CYCLES - 1);
    end
  end

  tpmi_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (in_valid | take),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= take ? result_data : in_word;
  end

endmodule
