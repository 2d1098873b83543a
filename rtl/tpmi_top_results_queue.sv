// Results queue at the east end of the result bus.
// Words from the bus wait in sixteen clock-gated entries, and the output
// register loads the oldest one, or a bus word straight away when none waits.
// res_ready only enables that load, because the read pointer already selects the
// next entry. With eight or fewer entries free the bus is told to stop.
module tpmi_top_results_queue
  import tpmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [RESULT_BITS-1:0] in_word,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_ready,
  output logic                   almost_full
);

  logic [RESULT_BITS-1:0]   entry [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_clk;
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic [4:0]               count;
  logic [4:0]               count_next;
  logic                     load;
  logic                     unload;
  logic                     bypass;
  logic                     store;
  logic                     output_clk;

  assign load = ~res_valid | res_ready;
  assign unload = load & (count != 5'd0);
  assign bypass = load & (count == 5'd0) & in_valid;
  assign store = in_valid & ~bypass;
  assign count_next = count + {4'd0, store} - {4'd0, unload};

  // The flag leaves res_ready out and counts the arriving word as stored, so it
  // may rise a cycle early but never late. Each bus stage registers it, which
  // gives the wire west a whole cycle.
  assign almost_full = count >= 5'(QUEUE_ALMOST_FULL_COUNT) || (count == 5'(QUEUE_ALMOST_FULL_COUNT - 1) && in_valid);

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // entries
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && write_pointer == i),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [RESULT_BITS-1:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= in_word;
    end

    assign entry[i] = held;
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // The stages stop when eight entries are full or about to be, and at most
  // eight words are then on the bus.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(store && count == 5'(QUEUE_ENTRIES) && !unload));

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= (count != 5'd0) | in_valid;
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
    res_data <= (count != 5'd0) ? entry[read_pointer] : in_word;
  end

endmodule
