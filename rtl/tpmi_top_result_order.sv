// Order record of one lane, beside its result stage.
// Every last beat that the lane's tap takes gets the next number of that lane.
// An occasion that ends at the row port is due a push, and the record keeps
// its number from then until the lane's result for it has left on the bus or
// been dropped. From that the record tells how far the lane has settled and
// which number the result in the lane's register carries, and the order fences
// hold results that would overtake an older one of their UE.
module tpmi_top_result_order
  import tpmi_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       flush,
  input  logic       row_valid,
  input  logic       row_ready,
  input  logic [5:0] row_ue,
  input  logic       row_first,
  input  logic       row_last,
  input  logic [ORDER_BITS-1:0] lasts_taken,
  input  logic [1:0] lasts_held,
  output logic       hold_last,
  input  logic       result_valid,
  input  logic [5:0] result_ue,
  input  logic       result_taken,
  input  logic       result_drop,
  input  logic       fence_hold,
  output logic [ORDER_BITS-1:0] settled,
  output logic [ORDER_BITS-1:0] word_number,
  output logic       word_known,
  output logic       hold
);

  localparam int DEPTH = 4;
  localparam int FLIGHT_CYCLES = 3;
  localparam int LAG_LIMIT = 31;

  // occasions due a push, oldest at the head
  logic [ORDER_BITS-1:0] due_number [DEPTH];
  logic [5:0] due_ue [DEPTH];
  logic [1:0] due_head;
  logic [2:0] due_count;

  // the result in the lane's register, and the one last taken
  logic       held_valid;
  logic [ORDER_BITS-1:0] held_number;
  logic       bus_valid;
  logic [ORDER_BITS-1:0] bus_number;
  logic [1:0] flight;

  logic       open;
  logic       open_abandoned;
  logic [5:0] open_ue;
  logic [2:0] abandons;
  logic       counted;
  logic       taken_before;
  logic [1:0] word_age;

  logic       cross_first;
  logic       cross_last;
  logic       ended;
  logic [ORDER_BITS-1:0] crossing_number;
  logic [1:0] due_tail;
  logic       fresh;
  logic       match;
  logic       skip;
  logic       drop_pushed;
  logic       drop_due;
  logic [2:0] pushed;
  logic [ORDER_BITS-1:0] settled_now;
  logic [ORDER_BITS-1:0] lag;

  assign cross_first = row_valid & row_ready & row_first;
  assign cross_last = row_valid & row_ready & row_last;
  assign ended = cross_last & open;
  assign due_tail = due_head + due_count[1:0];

  // The crossing last row belongs to the oldest last beat still in the tap.
  assign crossing_number = lasts_taken - ORDER_BITS'(lasts_held) + ORDER_BITS'(1);

  // A new word shows from the second cycle after a taken pulse, and belongs
  // to the oldest occasion due. A word of another UE means that a drop pulse
  // counted for an abandoned occasion was that occasion's drop, so it leaves
  // the record and the abandon is owed again.
  assign fresh = result_valid & ~counted & ~result_taken & ~taken_before;
  assign match = fresh & (due_count != 3'd0) & (due_ue[due_head] == result_ue);
  assign skip = fresh & (due_count != 3'd0) & (due_ue[due_head] != result_ue);

  // A drop pulse goes to an abandoned occasion first, because one that is
  // owed may come late, and otherwise to the next occasion due.
  assign drop_pushed = result_drop & (abandons == 3'd0);
  assign drop_due = drop_pushed & (due_count > 3'(match | skip));
  assign pushed = 3'(match | skip) + 3'(drop_due);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      due_head <= '0;
      due_count <= '0;
      held_valid <= 1'b0;
      bus_valid <= 1'b0;
      flight <= '0;
      open <= 1'b0;
      abandons <= '0;
      counted <= 1'b0;
      taken_before <= 1'b0;
      word_age <= '0;
    end else begin
      taken_before <= result_taken;

      // occasions at the row port
      if (ended) begin
        due_number[due_tail] <= crossing_number;
        due_ue[due_tail] <= open_ue;
      end
      if (flush) begin
        open <= 1'b0;
      end else if (cross_first) begin
        open <= 1'b1;
        open_abandoned <= open;
        open_ue <= row_ue;
      end else if (cross_last) begin
        open <= 1'b0;
      end
      due_head <= due_head + 2'(pushed);
      due_count <= due_count + 3'(ended) - pushed;

      // the lane's register and the bus
      if (match) begin
        held_valid <= 1'b1;
        held_number <= due_number[due_head];
      end else if (result_taken) begin
        held_valid <= 1'b0;
      end

      // A taken word needs up to seven cycles to pass the last stage. The
      // flight time and the register stages through the fences cover that.
      if (result_taken && held_valid) begin
        bus_valid <= 1'b1;
        bus_number <= held_number;
        flight <= 2'(FLIGHT_CYCLES);
      end else if (flight != 2'd0) begin
        flight <= flight - 1'b1;
      end else begin
        bus_valid <= 1'b0;
      end

      if (result_taken)
        counted <= 1'b0;
      else if (fresh && !skip)
        counted <= 1'b1;

      // An abort drops the open occasion with its first row, and the lane
      // then gives no pulse for the occasion that row abandoned if it has
      // not given it yet, which is when one is still owed.
      abandons <= abandons + 3'(cross_first && open && !flush) + 3'(skip) - 3'(result_drop && !drop_pushed)
                  - 3'(flush && open && open_abandoned && abandons > 3'(result_drop && !drop_pushed));

      if (counted && !result_taken)
        word_age <= word_age == 2'd2 ? 2'd2 : word_age + 1'b1;
      else
        word_age <= '0;
    end
  end

  // A last row waits in the tap while every entry is in use, or while the
  // lane's numbers run too far ahead of its oldest one still owed, which
  // keeps every comparison of numbers within half their range.
  assign lag = lasts_taken - settled_now;
  assign hold_last = due_count == 3'(DEPTH) || lag >= ORDER_BITS'(LAG_LIMIT);

  // Numbers up to the oldest one still owed are settled.
  always_comb begin
    if (bus_valid)
      settled_now = bus_number - ORDER_BITS'(1);
    else if (held_valid)
      settled_now = held_number - ORDER_BITS'(1);
    else if (due_count != 3'd0)
      settled_now = due_number[due_head] - ORDER_BITS'(1);
    else
      settled_now = lasts_taken - ORDER_BITS'(lasts_held);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settled <= '0;
      word_number <= '0;
      word_known <= 1'b0;
    end else begin
      settled <= settled_now;
      word_number <= held_number;
      word_known <= held_valid;
    end
  end

  // The stage waits two cycles after a new word is matched, until the fences
  // have judged its number.
  assign hold = word_age != 2'd2 || fence_hold;

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(ended && due_count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(result_taken && held_valid && bus_valid && flight > 2'd1));

endmodule
