// Order record of one lane, beside its result stage.
// Every first beat that the tap takes gets a free tag, which keeps the
// occasion's UE, run and fenced mark until the occasion is settled: abandoned,
// dropped by the lane, or its result on the bus. Occasions that end at the row
// port wait in order for the lane's next word or result_lost pulse, so each word
// is known by its tag. The runs module asks whether a run still has a tag here,
// tells us when a run becomes its UE's oldest, which lifts the fence, and
// renumbers runs to free numbers. The lane's word leaves with its run and fence
// as they stand before this cycle's message, which the results queue then sees
// in the cycle in which the word arrives there.
module tpmi_top_result_order
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      flush,
  input  logic                      beat_taken,
  input  logic [BUS_BEAT_BITS-1:0]  bus_beat,
  input  logic                      row_valid,
  input  logic                      row_ready,
  input  logic                      row_first,
  input  logic                      row_last,
  input  logic                      result_valid,
  input  logic [5:0]                result_ue,
  input  logic                      result_taken,
  input  logic                      result_lost,
  input  logic                      left_valid,
  input  logic [ORDER_TAG_BITS-1:0] left_tag,
  output logic                      word_known,
  output logic [ORDER_TAG_BITS-1:0] word_tag,
  output logic                      word_fenced,
  output logic [ORDER_GEN_BITS-1:0] word_gen,
  input  logic                      message_valid,
  input  logic [1:0]                message_kind,
  input  logic [5:0]                message_ue,
  input  logic [ORDER_GEN_BITS-1:0] message_gen,
  input  logic [ORDER_GEN_BITS-1:0] message_to,
  output logic                      found
);

  // tags
  logic [ORDER_TAGS-1:0]     used;
  logic [ORDER_TAGS-1:0]     fenced;
  logic [5:0]                tag_ue [ORDER_TAGS];
  logic [ORDER_GEN_BITS-1:0] tag_gen [ORDER_TAGS];

  // first beats in the tap, oldest first
  logic [ORDER_TAG_BITS-1:0] tap_tag [2];
  logic [1:0]                tap_count;

  // the occasion open at the row port
  logic                      open;
  logic [ORDER_TAG_BITS-1:0] open_tag;

  // occasions due a word or a result_lost pulse, oldest at the head
  logic [ORDER_TAG_BITS-1:0] due_tag [ORDER_TAGS];
  logic [ORDER_TAG_BITS-1:0] due_head;
  logic [ORDER_TAG_BITS:0]   due_count;

  logic                      counted;
  logic                      taken_before;
  logic                      intake;
  logic                      cross_first;
  logic                      cross_last;
  logic                      fresh;
  logic                      free_found;
  logic [ORDER_TAG_BITS-1:0] free_tag;
  logic [ORDER_TAG_BITS-1:0] opened_tag;
  logic [ORDER_TAG_BITS-1:0] lost_tag;
  logic [1:0]                tap_count_next;
  logic [ORDER_TAGS-1:0]     settle;
  logic [ORDER_TAGS-1:0]     match;
  logic [ORDER_TAGS-1:0]     lifted;
  logic                      intake_lifted;
  logic [ORDER_TAG_BITS:0]   popped;
  logic [ORDER_TAG_BITS:0]   due_count_next;

  assign intake = beat_taken & bus_beat[BUS_FIRST];
  assign cross_first = row_valid & row_ready & row_first;
  assign cross_last = row_valid & row_ready & row_last;

  // A new word shows from the second cycle after a taken pulse, and is the
  // oldest occasion due.
  assign fresh = result_valid & ~counted & ~result_taken & ~taken_before;
  assign lost_tag = due_tag[due_head + ORDER_TAG_BITS'(fresh)];
  assign popped = (ORDER_TAG_BITS + 1)'(fresh) + (ORDER_TAG_BITS + 1)'(result_lost);
  assign due_count_next = due_count + (ORDER_TAG_BITS + 1)'(cross_last && open) - popped;

  always_comb begin
    free_found = 1'b0;
    free_tag = '0;
    for (int t = ORDER_TAGS - 1; t >= 0; t--) begin
      if (!used[t]) begin
        free_found = 1'b1;
        free_tag = ORDER_TAG_BITS'(t);
      end
    end
  end

  // the crossing first row is the oldest first beat in the tap
  assign opened_tag = tap_tag[0];

  // tags settled in this cycle
  always_comb begin
    settle = '0;
    if (cross_first && open)
      settle[open_tag] = 1'b1;
    if (result_lost)
      settle[lost_tag] = 1'b1;
    if (left_valid)
      settle[left_tag] = 1'b1;
    if (flush) begin
      for (int i = 0; i < 2; i++) begin
        if (2'(i) < tap_count)
          settle[tap_tag[i]] = 1'b1;
      end
      if (cross_first)
        settle[opened_tag] = 1'b1;
      else if (open && !cross_last)
        settle[open_tag] = 1'b1;
    end
  end

  // The runs module's message names a run. A question asks whether it has a
  // tag here, news that it became its UE's oldest lifts its fence, and a
  // renumber gives its tags another number.
  always_comb begin
    for (int t = 0; t < ORDER_TAGS; t++)
      match[t] = used[t] && tag_ue[t] == message_ue && tag_gen[t] == message_gen;
  end

  assign found = message_valid && (message_kind == ORDER_ASK || message_kind == ORDER_SWEEP) && (|match);
  assign lifted = (message_valid && message_kind == ORDER_LIFT) ? match : '0;
  assign intake_lifted = message_valid && message_kind == ORDER_LIFT && bus_beat[BUS_UE_HI:BUS_UE_LO] == message_ue
                         && bus_beat[BUS_GEN_HI:BUS_GEN_LO] == message_gen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
      fenced <= '0;
    end else begin
      for (int t = 0; t < ORDER_TAGS; t++) begin
        if (intake && free_tag == ORDER_TAG_BITS'(t)) begin
          used[t] <= 1'b1;
          fenced[t] <= bus_beat[BUS_FENCED] & ~intake_lifted;
        end else begin
          used[t] <= used[t] & ~settle[t];
          fenced[t] <= fenced[t] & ~lifted[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < ORDER_TAGS; t++) begin
      if (intake && free_tag == ORDER_TAG_BITS'(t)) begin
        tag_ue[t] <= bus_beat[BUS_UE_HI:BUS_UE_LO];
        tag_gen[t] <= bus_beat[BUS_GEN_HI:BUS_GEN_LO];
      end else if (message_valid && message_kind == ORDER_RENUMBER && match[t]) begin
        tag_gen[t] <= message_to;
      end
    end
  end

  // the word's run and fence
  assign word_fenced = fenced[word_tag];
  assign word_gen = tag_gen[word_tag];

  // tap, row port and due queue
  assign tap_count_next = tap_count + 2'(intake) - 2'(cross_first);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_count <= '0;
      open <= 1'b0;
      due_head <= '0;
      due_count <= '0;
    end else begin
      tap_count <= flush ? 2'd0 : tap_count_next;
      if (flush)
        open <= 1'b0;
      else if (cross_first)
        open <= 1'b1;
      else if (cross_last)
        open <= 1'b0;
      due_head <= due_head + ORDER_TAG_BITS'(popped);
      due_count <= due_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_first)
      open_tag <= opened_tag;
    if (cross_last && open)
      due_tag[due_head + ORDER_TAG_BITS'(due_count)] <= open_tag;
    if (cross_first) begin
      tap_tag[0] <= (tap_count == 2'd2) ? tap_tag[1] : free_tag;
    end else if (intake && tap_count == 2'd0) begin
      tap_tag[0] <= free_tag;
    end
    if (intake && tap_count_next == 2'd2)
      tap_tag[1] <= free_tag;
  end

  // the lane's word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted <= 1'b0;
      taken_before <= 1'b0;
      word_known <= 1'b0;
    end else begin
      taken_before <= result_taken;
      if (result_taken)
        counted <= 1'b0;
      else if (fresh)
        counted <= 1'b1;
      if (fresh)
        word_known <= 1'b1;
      else if (result_taken)
        word_known <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh)
      word_tag <= due_tag[due_head];
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // Tags and entries are sized for what a lane can hold, so these never fire.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(intake && !free_found));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(intake && tap_count == 2'd2 && !cross_first));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(cross_first && tap_count == 2'd0));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !((fresh || result_lost) && due_count == '0));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(fresh && result_lost && due_count < 2));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(fresh && tag_ue[due_tag[due_head]] != result_ue));

endmodule
