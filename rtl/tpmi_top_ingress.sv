// Ingress capture and the elastic buffer into the core domain.
// Beats are captured on clk_ing and written into eight clock-gated entries
// under a Gray-coded write pointer. The core side reads one entry in every cycle
// in which the synchronized write pointer differs from its own. A beat that finds
// the buffer full is dropped and raises a sticky flag, which is synchronized too.
module tpmi_top_ingress
  import tpmi_pkg::*;
(
  input  logic                       clk_ing,
  input  logic                       clk_core,
  input  logic                       scan_en,
  input  logic                       write_reset_n,
  input  logic                       buffer_reset_n,
  input  logic                       read_reset_n,
  input  logic                       ing_valid,
  input  logic [BEAT_BITS-1:0]       ing_data,
  input  logic [TAG_BITS-1:0]        ing_tag,
  output logic                       next_valid,
  output logic [5:0]                 next_ue,
  output logic                       beat_valid,
  output logic [BEAT_ENTRY_BITS-1:0] beat,
  output logic                       overflow_seen
);

  logic                           capture_valid;
  logic [BEAT_ENTRY_BITS-1:0]     capture_beat;
  logic [BEAT_ENTRY_BITS-1:0]     entry [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0]      entry_clk;
  logic [BUFFER_POINTER_BITS-1:0] write_binary;
  logic [BUFFER_POINTER_BITS-1:0] write_gray;
  logic [BUFFER_POINTER_BITS-1:0] read_gray_synced;
  logic                           full;
  logic                           write_enable;
  logic                           overflow;
  logic                           overflow_flag;
  logic [BUFFER_POINTER_BITS-1:0] read_binary;
  logic [BUFFER_POINTER_BITS-1:0] read_gray;
  logic [BUFFER_POINTER_BITS-1:0] write_gray_synced;
  logic [BUFFER_POINTER_BITS-1:0] read_binary_next;
  logic                           read_enable;
  logic                           beat_clk;
  logic [BEAT_ENTRY_BITS-1:0]     read_entry;

  // capture
  always_ff @(posedge clk_ing) begin
    capture_valid <= ing_valid;
    capture_beat <= {ing_tag, ing_data};
  end

  // write side
  tpmi_sync #(.WIDTH(BUFFER_POINTER_BITS)) u_read_pointer_sync (
    .clk(clk_ing),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[BUFFER_POINTER_BITS-1:BUFFER_POINTER_BITS-2], read_gray_synced[BUFFER_POINTER_BITS-3:0]};
  assign write_enable = capture_valid & write_reset_n & ~full;
  assign overflow = capture_valid & write_reset_n & full;

  always_ff @(posedge clk_ing) begin
    if (!buffer_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
      overflow_flag <= 1'b0;
    end else begin
      if (write_enable) begin
        write_binary <= write_binary + 1'b1;
        write_gray <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
      end
      if (overflow) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // Entry gates open only under the pointer reset. The ingress reset acts here
  // a few cycles before the read side stops, and entries opened by it would be
  // overwritten while the reader still takes them.
  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
    tpmi_clock_gate u_gate (
      .clk      (clk_ing),
      .enable   (write_enable && write_binary[BUFFER_POINTER_BITS-2:0] == i),
      .rst_n    (buffer_reset_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [BEAT_ENTRY_BITS-1:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= capture_beat;
    end

    assign entry[i] = held;
  end

  // read side
  tpmi_sync #(.WIDTH(BUFFER_POINTER_BITS)) u_write_pointer_sync (
    .clk(clk_core),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  assign read_enable = read_reset_n && read_gray != write_gray_synced;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_enable;
      if (read_enable) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  tpmi_clock_gate u_beat_gate (
    .clk      (clk_core),
    .enable   (read_enable),
    .rst_n    (read_reset_n),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  assign read_entry = entry[read_binary[BUFFER_POINTER_BITS-2:0]];

  always_ff @(posedge beat_clk) begin
    beat <= read_entry;
  end

  // the router looks up the UE while its beat is read
  assign next_valid = read_enable;
  assign next_ue = read_entry[BEAT_BITS+TAG_UE_HI:BEAT_BITS+TAG_UE_LO];

  // overflow flag into the core
  tpmi_sync u_overflow_sync (
    .clk(clk_core),
    .d  (overflow_flag),
    .q  (overflow_seen)
  );

endmodule
