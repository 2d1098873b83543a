// Results queue at the east end of the result bus.
// Words from the bus wait in 24 clock-gated entries, and the output
// register loads a word that may leave, or a bus word straight away when the
// queue is empty. A fenced word waits here until the order messages lift its run, and a
// word waits behind every older word of its UE from the same lane, and a
// readback word behind older readback words. The messages and the words
// take a cycle a lane, so a word that left lane l in the cycle before a message
// passed its record arrives here in the cycle before the message, and a message
// that the record had seen arrives no later than the word. The queue turns the
// questions round with its own answer. With eight or fewer entries free the
// bus is told to stop, and with six fenced words here the stages hold back
// their fenced words. Up to nine more can be on their way, so fenced words
// never fill the sixteen entries that stop the bus, and the older words that
// they wait for can always come in. port_held tells the stages that res_ready
// held a word back in the cycle before; only then may a lane drop a result.
module tpmi_top_results_queue
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [RESULT_BITS-1:0]    in_word,
  input  logic                      in_fenced,
  input  logic [ORDER_GEN_BITS-1:0] in_gen,
  input  logic [2:0]                in_lane,
  output logic                      res_valid,
  output logic [RESULT_BITS-1:0]    res_data,
  input  logic                      res_ready,
  output logic                      almost_full,
  output logic                      fenced_full,
  output logic                      port_held,
  input  logic                      message_valid,
  input  logic [1:0]                message_kind,
  input  logic [5:0]                message_ue,
  input  logic [ORDER_GEN_BITS-1:0] message_gen,
  input  logic [ORDER_GEN_BITS-1:0] message_to,
  input  logic                      message_found,
  output logic                      answer_valid,
  output logic                      answer_sweep,
  output logic [5:0]                answer_ue,
  output logic [ORDER_GEN_BITS-1:0] answer_gen,
  output logic                      answer_found
);

  localparam int INDEX_BITS = $clog2(QUEUE_ENTRIES);

  logic [RESULT_BITS-1:0]    entry [QUEUE_ENTRIES];
  logic [2:0]                entry_lane [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0]  entry_clk;
  logic [QUEUE_ENTRIES-1:0]  used;
  logic [QUEUE_ENTRIES-1:0]  fenced;
  logic [ORDER_GEN_BITS-1:0] gen [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0]  last;
  logic [QUEUE_ENTRIES-1:0]  behind;
  logic [INDEX_BITS-1:0]     ahead [QUEUE_ENTRIES];
  logic [4:0]                count;
  logic [4:0]                count_next;
  logic [4:0]                fenced_count;
  logic                      fenced_seen;

  logic [QUEUE_ENTRIES-1:0]  same_key;
  logic [QUEUE_ENTRIES-1:0]  free_to_go;
  logic [QUEUE_ENTRIES-1:0]  match;
  logic                      any_free_to_go;
  logic [INDEX_BITS-1:0]     go_index;
  logic [INDEX_BITS-1:0]     store_index;
  logic [INDEX_BITS-1:0]     last_index;
  logic                      load;
  logic                      unload;
  logic                      bypass;
  logic                      store;
  logic                      output_clk;

  logic                      lift;
  logic                      renumber;
  logic                      in_match;

  // runs named by the message
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      match[i] = used[i] && !entry[i][63] && entry[i][62:57] == message_ue
                 && gen[i] == message_gen;
  end

  assign in_match = !in_word[63] && in_word[62:57] == message_ue && in_gen == message_gen;
  assign lift = message_valid && message_kind == ORDER_LIFT;
  assign renumber = message_valid && message_kind == ORDER_RENUMBER;

  assign answer_valid = message_valid
                        && (message_kind == ORDER_ASK || message_kind == ORDER_SWEEP);
  assign answer_sweep = message_kind == ORDER_SWEEP;
  assign answer_ue = message_ue;
  assign answer_gen = message_gen;
  assign answer_found = message_found | (|match);

  // Words of one UE from one lane, and readback words, keep their order. Each
  // entry remembers the youngest older entry of its kind, if any.
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      same_key[i] = used[i] && entry[i][63:57] == in_word[63:57] && entry_lane[i] == in_lane;
  end

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      free_to_go[i] = used[i] & ~fenced[i] & ~behind[i];
  end

  always_comb begin
    any_free_to_go = 1'b0;
    go_index = '0;
    for (int i = QUEUE_ENTRIES - 1; i >= 0; i--) begin
      if (free_to_go[i]) begin
        any_free_to_go = 1'b1;
        go_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    store_index = '0;
    for (int i = QUEUE_ENTRIES - 1; i >= 0; i--) begin
      if (!used[i])
        store_index = INDEX_BITS'(i);
    end
  end

  always_comb begin
    last_index = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (same_key[i] && last[i])
        last_index = INDEX_BITS'(i);
    end
  end

  assign load = ~res_valid | res_ready;
  assign unload = load & any_free_to_go;
  assign bypass = load & (count == 5'd0) & in_valid & ~in_fenced;
  assign store = in_valid & ~bypass;
  assign count_next = count + {4'd0, store} - {4'd0, unload};

  // The flag leaves res_ready out and counts the arriving word as stored, so it
  // may rise a cycle early but never late. Each bus stage registers it, which
  // gives the wire west a whole cycle.
  assign almost_full = count >= 5'(QUEUE_ALMOST_FULL_COUNT) || (count == 5'(QUEUE_ALMOST_FULL_COUNT - 1) && in_valid);

  always_comb begin
    fenced_count = 5'(in_valid & in_fenced);
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      fenced_count = fenced_count + 5'(used[i] & fenced[i]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fenced_full <= 1'b0;
      fenced_seen <= 1'b0;
    end else begin
      fenced_full <= fenced_count >= 5'(QUEUE_FENCED_STOP_COUNT);
      fenced_seen <= fenced_count >= 5'(QUEUE_ALMOST_FULL_COUNT);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (store && store_index == INDEX_BITS'(i))
          used[i] <= 1'b1;
        else if (unload && go_index == INDEX_BITS'(i))
          used[i] <= 1'b0;
      end
      count <= count_next;
    end
  end

  // order state of each entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (store && store_index == INDEX_BITS'(i)) begin
        fenced[i] <= in_fenced & ~(lift & in_match);
        gen[i] <= (renumber && in_match) ? message_to : in_gen;
        last[i] <= 1'b1;
        behind[i] <= |(same_key & ~((QUEUE_ENTRIES)'(unload) << go_index));
        ahead[i] <= last_index;
      end else begin
        if (lift && match[i])
          fenced[i] <= 1'b0;
        if (renumber && match[i])
          gen[i] <= message_to;
        if (store && same_key[i])
          last[i] <= 1'b0;
        if (unload && go_index == ahead[i])
          behind[i] <= 1'b0;
      end
    end
  end

  // entries
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && store_index == INDEX_BITS'(i)),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [RESULT_BITS-1:0] held;
    logic [2:0]             lane;

    always_ff @(posedge entry_clk[i]) begin
      held <= in_word;
      lane <= in_lane;
    end

    assign entry[i] = held;
    assign entry_lane[i] = lane;
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // The stages stop when eight entries are free or about to be, and at most
  // eight words are then on the bus. Fenced words alone never stop the bus. A
  // readback word is never fenced.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(store && used == '1));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(in_valid && in_fenced && in_word[63]));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !fenced_seen);

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_held <= 1'b0;
    else
      port_held <= res_valid & ~res_ready;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= any_free_to_go | bypass;
    end
  end

  tpmi_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (unload | bypass),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= unload ? entry[go_index] : in_word;
  end

endmodule
