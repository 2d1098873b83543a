// Result word held for the top until result_taken, and the drop pulses. The scorer holds a word that it
// ends while this one waits, unless keep is low; a push while the word waits is then dropped.
module tpmi_lane_result (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [63:0] word,
  input  logic        abandon_drop,
  input  logic        taken,

  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_drop,
  output logic        result_lost,
  output logic        waiting
);

  logic       push_drop;
  logic [1:0] drops_owed;
  logic [1:0] drops_total;

  assign waiting = result_valid & ~taken;
  assign push_drop = push & waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else if (push && !waiting) begin
      result_valid <= 1'b1;
      result_data <= word;
    end else if (taken) begin
      result_valid <= 1'b0;
    end
  end

  // Two drops in one cycle leave as two pulses.
  assign drops_total = drops_owed + 2'(push_drop) + 2'(abandon_drop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drops_owed <= '0;
      result_drop <= 1'b0;
      result_lost <= 1'b0;
    end else begin
      result_drop <= drops_total != 2'd0;
      result_lost <= push_drop;
      drops_owed <= (drops_total != 2'd0) ? drops_total - 2'd1 : 2'd0;
    end
  end

endmodule
