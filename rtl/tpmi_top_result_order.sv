// Order record of one lane, beside its result stage.
// Every last beat that the lane's tap takes gets the next number of that lane.
// The record follows those beats past the row port and keeps each one that
// ends an occasion until the lane's result for it has left or been dropped, so
// that it can tell how far the lane has settled and which number the result
// in the lane's register carries. The order fences compare both with the moves
// of UEs between lanes and hold results that would overtake older ones.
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
  input  logic [4:0] lasts_taken,
  input  logic [1:0] lasts_held,
  output logic       hold_last,
  input  logic       result_valid,
  input  logic [5:0] result_ue,
  input  logic       result_taken,
  input  logic       result_drop,
  input  logic       pop_ok,
  input  logic       fence_hold,
  output logic [4:0] settled,
  output logic [4:0] word_number,
  output logic       word_known,
  output logic       hold
);

  localparam int DEPTH = 4;
  localparam int FLIGHT_CYCLES = 3;

  typedef enum logic [1:0] {
    PUSH_DUE,
    IN_REGISTER,
    ON_BUS,
    SETTLED
  } entry_state_t;

  entry_state_t entry_state [DEPTH];
  logic [5:0]   entry_ue [DEPTH];
  logic [1:0]   head;
  logic [2:0]   count;
  logic [2:0]   discarded;
  logic         open;
  logic [5:0]   open_ue;
  logic [2:0]   abandons;
  logic         counted;
  logic         taken_before;
  logic [1:0]   word_age;
  logic [1:0]   flight;
  logic [1:0]   pop_wait;

  logic       cross_first;
  logic       cross_last;
  logic       fresh;
  logic       due_found;
  logic [1:0] due_index;
  logic       next_found;
  logic [1:0] next_index;
  logic       held_found;
  logic [1:0] held_index;
  logic [1:0] held_offset;
  logic       bus_found;
  logic [1:0] bus_index;
  logic       match;
  logic       skip;
  logic       drop_pushed;
  logic [1:0] drop_index;
  logic       pop_entry;
  logic       pop_discarded;
  logic [4:0] settled_now;
  logic [1:0] tail;

  assign cross_first = row_valid & row_ready & row_first;
  assign cross_last = row_valid & row_ready & row_last;
  assign tail = head + count[1:0];

  // entries in the order of the lane's pushes
  always_comb begin
    due_found = 1'b0;
    due_index = '0;
    next_found = 1'b0;
    next_index = '0;
    held_found = 1'b0;
    held_index = '0;
    held_offset = '0;
    bus_found = 1'b0;
    bus_index = '0;
    for (int k = 0; k < DEPTH; k++) begin
      logic [1:0] index;
      index = head + 2'(k);
      if (3'(k) < count) begin
        if (entry_state[index] == PUSH_DUE) begin
          if (due_found && !next_found) begin
            next_found = 1'b1;
            next_index = index;
          end
          if (!due_found) begin
            due_found = 1'b1;
            due_index = index;
          end
        end
        if (entry_state[index] == IN_REGISTER && !held_found) begin
          held_found = 1'b1;
          held_index = index;
          held_offset = 2'(k);
        end
        if (entry_state[index] == ON_BUS && !bus_found) begin
          bus_found = 1'b1;
          bus_index = index;
        end
      end
    end
  end

  // A new word shows from the second cycle after a taken pulse. It belongs to
  // the oldest entry still due. A word of another UE means that the pulse
  // counted for an abandoned occasion was that entry's drop, so the entry is
  // settled and the abandon is owed again.
  assign fresh = result_valid & ~counted & ~result_taken & ~taken_before;
  assign match = fresh & due_found & (entry_ue[due_index] == result_ue);
  assign skip = fresh & due_found & (entry_ue[due_index] != result_ue);

  // A drop pulse goes to an abandoned occasion first, because one that is
  // owed may come late, and otherwise to the next entry due.
  assign drop_pushed = result_drop & (abandons == 3'd0);
  assign drop_index = fresh && due_found ? next_index : due_index;

  assign pop_entry = count != 3'd0 && entry_state[head] == SETTLED && pop_ok && pop_wait == 2'd0;
  assign pop_discarded = count == 3'd0 && discarded != 3'd0 && pop_ok && pop_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      count <= '0;
      discarded <= '0;
      open <= 1'b0;
      abandons <= '0;
      counted <= 1'b0;
      taken_before <= 1'b0;
      word_age <= '0;
      flight <= '0;
      pop_wait <= '0;
      for (int i = 0; i < DEPTH; i++)
        entry_state[i] <= SETTLED;
    end else begin
      taken_before <= result_taken;

      // occasions at the row port
      if (cross_last) begin
        entry_state[tail] <= open ? PUSH_DUE : SETTLED;
        entry_ue[tail] <= open_ue;
      end
      if (flush) begin
        open <= 1'b0;
      end else if (cross_first) begin
        open <= 1'b1;
        open_ue <= row_ue;
      end else if (cross_last) begin
        open <= 1'b0;
      end

      // pushes, drops and takes
      if (match)
        entry_state[due_index] <= IN_REGISTER;
      if (skip)
        entry_state[due_index] <= SETTLED;
      if (drop_pushed && (fresh && due_found ? next_found : due_found))
        entry_state[drop_index] <= SETTLED;
      if (result_taken && held_found)
        entry_state[held_index] <= ON_BUS;
      if (flight == 2'd1 && bus_found)
        entry_state[bus_index] <= SETTLED;

      if (result_taken)
        counted <= 1'b0;
      else if (fresh && !skip)
        counted <= 1'b1;

      abandons <= abandons + 3'(cross_first && open) + 3'(skip) - 3'(result_drop && !drop_pushed);

      // A taken word needs up to seven cycles to pass the last stage. The
      // flight time and the register stages through the fences cover that.
      if (result_taken)
        flight <= 2'(FLIGHT_CYCLES);
      else if (flight != 2'd0)
        flight <= flight - 1'b1;

      if (counted && !result_taken)
        word_age <= word_age == 2'd2 ? 2'd2 : word_age + 1'b1;
      else
        word_age <= '0;

      // settled numbers leave the record in order
      if (pop_entry) begin
        head <= head + 1'b1;
      end
      count <= count + 3'(cross_last) - 3'(pop_entry);
      discarded <= discarded + (flush ? 3'(lasts_held) - 3'(cross_last) : 3'd0) - 3'(pop_discarded);
      if (pop_entry || pop_discarded)
        pop_wait <= 2'd2;
      else if (pop_wait != 2'd0)
        pop_wait <= pop_wait - 1'b1;
    end
  end

  // A last row waits in the tap while every entry is in use.
  assign hold_last = count == 3'(DEPTH);

  // numbers for the fences
  assign settled_now = lasts_taken - 5'(lasts_held) - 5'(count) - 5'(discarded);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settled <= '0;
      word_number <= '0;
      word_known <= 1'b0;
    end else begin
      settled <= settled_now;
      word_number <= settled_now + 5'(held_offset) + 5'd1;
      word_known <= held_found;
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

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(cross_last && count == 3'(DEPTH)));

endmodule
