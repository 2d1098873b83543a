// Row FIFO behind row_ready. Every first row keeps the configuration, symbol count and UE seen when it
// was taken, beside its entry, and the head's copy is what the occasion loads at a first row. Several
// first rows can wait in the FIFO behind an occasion that waits for the scorer, so a single snapshot
// would give the head the values of a later first row.
module tpmi_lane_row_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  // row port
  input  logic [117:0] row_data,
  input  logic         in_valid,
  output logic         row_ready,

  // registered lane inputs
  input  logic [47:0]  cfg_word,
  input  logic [6:0]   clear_pulse,
  input  logic         strobe,
  input  logic         abort,

  // next row to start
  output logic         head_valid,
  output logic [8:0]   head_prb,
  output logic [1:0]   head_stream,
  output logic         head_first,
  output logic         head_last,
  output logic [2:0]   head_slot,
  output logic         head_clear,
  input  logic         head_pop,
  output logic         tail_has_last,

  // oldest row still feeding the derotators
  output logic [95:0]  data_row,
  input  logic         data_pop,

  // snapshot of the head row, taken with it
  output logic [47:0]  start_cfg,
  output logic [11:0]  start_symbol,
  output logic [5:0]   start_ue
);

  localparam int DEPTH = 8;

  logic [111:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_capture;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_clear;
  logic [DEPTH/2-1:0] snapshot_capture;
  logic [DEPTH/2-1:0] snapshot_clk;
  logic [65:0]  snapshot [DEPTH/2];
  logic [3:0]   write_pointer;
  logic [3:0]   start_pointer;
  logic [3:0]   data_pointer;
  logic [3:0]   write_next;
  logic [3:0]   start_next;
  logic [3:0]   data_next;
  logic [3:0]   count_next;
  logic         write_row;
  logic [5:0]   port_ue;
  logic [2:0]   port_slot;
  logic         port_first;
  logic         take_first;
  logic [6:0]   slot_mask;
  logic [6:0]   clear_pending;
  logic [11:0]  symbol_count;
  logic [111:0] head_entry;
  logic [3:0]   waiting;
  logic [3:0]   keep;
  logic [6:0]   clear_restore;

  assign write_row = in_valid & ~abort;

  // The port writes the entry that comes next whenever row_ready is high, so a row lands in the FIFO in
  // the cycle it is taken, and counts from the next cycle, when its registered valid arrives.
  assign write_next = abort ? start_pointer + keep : write_pointer + 4'(write_row);
  assign start_next = start_pointer + 4'(head_pop);
  assign data_next = data_pointer + 4'(data_pop);
  assign count_next = write_next - data_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [111:0] stored;

    assign entry_capture[i] = row_ready && write_next[2:0] == 3'(i);

    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_capture[i]),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i])
      stored <= row_data[111:0];

    assign entry[i] = stored;
  end

  // fields of the row taken last cycle
  always_ff @(posedge clk) begin
    port_ue <= row_data[117:112];
    port_slot <= row_data[15:13];
    port_first <= row_data[1];
  end

  assign take_first = write_row & port_first;
  assign slot_mask = 7'(8'b1 << port_slot);

  // pointers and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      start_pointer <= '0;
      data_pointer <= '0;
      row_ready <= 1'b0;
    end else begin
      write_pointer <= write_next;
      start_pointer <= start_next;
      data_pointer <= data_next;
      // A row taken in this cycle is not counted yet, so keep room for it too. The first reset stage
      // closes the port at once, so that no row is taken while the reset passes the second.
      row_ready <= port_reset_n && !abort && (count_next + 4'(row_ready)) < 4'(DEPTH);
    end
  end

  // head, registered for the tracker's first stage
  assign head_entry = entry[start_next[2:0]];

  always_ff @(posedge clk) begin
    head_prb <= head_entry[12:4];
    head_stream <= head_entry[3:2];
    head_first <= head_entry[1];
    head_last <= head_entry[0];
    head_slot <= head_entry[15:13];
  end

  assign head_valid = write_pointer != start_pointer;
  assign head_clear = entry_clear[start_pointer[2:0]];
  assign data_row = entry[data_pointer[2:0]][111:16];

  // An abort drops the rows of the occasion that is still open at the port, which are those after the
  // last row of an occasion that has ended there. A dropped first row gives its clear back to its slot,
  // because the occasion started at the port and the slot loses its history all the same.
  assign waiting = write_pointer - start_pointer;

  always_comb begin
    keep = '0;
    clear_restore = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (4'(j) < waiting && entry[3'(start_pointer[2:0] + 3'(j))][0])
        keep = 4'(j + 1);
    end
    for (int j = 0; j < DEPTH; j++) begin
      if (4'(j) < waiting && 4'(j) >= keep && entry[3'(start_pointer[2:0] + 3'(j))][1]
          && entry_clear[3'(start_pointer[2:0] + 3'(j))])
        clear_restore = clear_restore | 7'(8'b1 << entry[3'(start_pointer[2:0] + 3'(j))][15:13]);
    end
  end

  assign tail_has_last = keep != 4'd0;

  // symbols and clears
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_count <= '0;
      clear_pending <= '0;
    end else begin
      symbol_count <= symbol_count + 12'(strobe);
      clear_pending <= ((clear_pending | clear_pulse) & ~(take_first ? slot_mask : 7'd0))
                       | (abort ? clear_restore : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (write_row)
      entry_clear[write_pointer[2:0]] <= |((clear_pending | clear_pulse) & slot_mask);
  end

  // Snapshots are written only for first rows, in the cycle after the take, like the clear bit above.
  // A first row is always followed by the second row of its beat, so two first rows never share a pair
  // of entries and one snapshot a pair serves.
  for (genvar i = 0; i < DEPTH / 2; i++) begin : g_snapshot
    logic [65:0] stored;

    assign snapshot_capture[i] = take_first && write_pointer[2:1] == 2'(i);

    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (snapshot_capture[i]),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(snapshot_clk[i])
    );

    always_ff @(posedge snapshot_clk[i])
      stored <= {cfg_word, symbol_count, port_ue};

    assign snapshot[i] = stored;
  end

  assign {start_cfg, start_symbol, start_ue} = snapshot[start_pointer[2:1]];

endmodule
