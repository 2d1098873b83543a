// Result bus stage beside one lane.
// The stage passes the word from the west, or puts a word of its own on the bus
// in an empty slot. A word whose run is fenced moves from the lane's register
// into one of two hold entries, so that the lane can offer its next result, and
// leaves once the fence lifts. A word of another UE passes the held ones.
// After a taken pulse the lane still shows the old result for two cycles, so
// the stage takes nothing until that has passed. A word that could leave but
// waits 16 cycles raises the urgent bit that holds off readback.
module tpmi_top_result_stage
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      almost_full,
  input  logic                      in_valid,
  input  logic [RESULT_BITS-1:0]    in_word,
  output logic                      out_valid,
  output logic [RESULT_BITS-1:0]    out_word,
  input  logic                      result_valid,
  input  logic [RESULT_BITS-1:0]    result_data,
  output logic                      result_taken,
  input  logic                      result_drop,
  input  logic                      stat_busy,
  input  logic                      word_known,
  input  logic [ORDER_TAG_BITS-1:0] word_tag,
  input  logic [ORDER_TAGS-1:0]     fenced,
  output logic                      left_valid,
  output logic [ORDER_TAG_BITS-1:0] left_tag,
  output logic [HOLD_BITS:0]        held_free,
  output logic                      urgent,
  output logic                      drop_seen,
  output logic                      busy_seen
);

  logic                      stop;
  logic                      blocked;
  logic [1:0]                holdoff;
  logic [4:0]                wait_cycles;
  logic                      word_clk;

  logic [RESULT_BITS-1:0]    hold_word [HOLD_ENTRIES];
  logic [ORDER_TAG_BITS-1:0] hold_tag [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0]   hold_clk;
  logic [HOLD_BITS-1:0]      hold_head;
  logic [HOLD_BITS:0]        hold_count;
  logic                      same_ue;
  logic                      offered;
  logic                      lane_free;
  logic                      head_free;
  logic                      open_slot;
  logic                      send_held;
  logic                      send_lane;
  logic                      park;
  logic                      take;
  logic                      ready_word;

  assign blocked = holdoff != 2'd0;
  assign open_slot = ~in_valid & ~stop;

  // A word waits behind a held word of its own UE.
  always_comb begin
    same_ue = 1'b0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if ((HOLD_BITS + 1)'(i) < hold_count && hold_word[HOLD_BITS'(hold_head + HOLD_BITS'(i))][62:57] == result_data[62:57])
        same_ue = 1'b1;
    end
  end

  assign offered = result_valid & word_known & ~blocked;
  assign lane_free = ~fenced[word_tag] & ~same_ue;
  assign head_free = (hold_count != '0) & ~fenced[hold_tag[hold_head]];

  // held words whose fence has lifted, for the order record's count
  always_comb begin
    held_free = '0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if ((HOLD_BITS + 1)'(i) < hold_count && !fenced[hold_tag[HOLD_BITS'(hold_head + HOLD_BITS'(i))]])
        held_free = held_free + 1'b1;
    end
  end

  assign send_held = open_slot & head_free;
  assign send_lane = open_slot & ~head_free & offered & lane_free;
  assign park = offered & ~lane_free & (hold_count != (HOLD_BITS + 1)'(HOLD_ENTRIES));
  assign take = send_lane | park;

  assign left_valid = send_held | send_lane;
  assign left_tag = send_held ? hold_tag[hold_head] : word_tag;
  assign ready_word = head_free | (offered & lane_free);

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
      hold_head <= '0;
      hold_count <= '0;
    end else begin
      stop <= almost_full;
      out_valid <= in_valid | send_held | send_lane;
      result_taken <= take;
      drop_seen <= result_drop;
      busy_seen <= stat_busy;
      if (take) begin
        holdoff <= 2'(RESULT_TAKEN_HOLDOFF);
      end else if (blocked) begin
        holdoff <= holdoff - 1'b1;
      end
      if (left_valid || !ready_word) begin
        wait_cycles <= '0;
      end else if (wait_cycles != 5'(URGENT_WAIT_CYCLES)) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
      urgent <= ready_word && !left_valid && wait_cycles >= 5'(URGENT_WAIT_CYCLES - 1);
      hold_head <= hold_head + HOLD_BITS'(send_held);
      hold_count <= hold_count + (HOLD_BITS + 1)'(park) - (HOLD_BITS + 1)'(send_held);
    end
  end

  // hold entries
  for (genvar i = 0; i < HOLD_ENTRIES; i++) begin : g_hold
    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (park && HOLD_BITS'(hold_head + HOLD_BITS'(hold_count)) == HOLD_BITS'(i)),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(hold_clk[i])
    );

    logic [RESULT_BITS-1:0]    word;
    logic [ORDER_TAG_BITS-1:0] tag;

    always_ff @(posedge hold_clk[i]) begin
      word <= result_data;
      tag <= word_tag;
    end

    assign hold_word[i] = word;
    assign hold_tag[i] = tag;
  end

  // bus word
  tpmi_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (in_valid | send_held | send_lane),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (send_held)
      out_word <= hold_word[hold_head];
    else if (send_lane)
      out_word <= result_data;
    else
      out_word <= in_word;
  end

endmodule
