// Row FIFO behind row_ready, with the configuration snapshot taken at an occasion's first row
module tpmi_lane_row_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // rows taken at the port
  input  logic         in_valid,
  input  logic [117:0] in_data,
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

  // oldest row still feeding the derotators
  output logic [95:0]  data_row,
  input  logic         data_pop,

  // snapshot at the latest first row
  output logic [47:0]  start_cfg,
  output logic [11:0]  start_symbol,
  output logic [5:0]   start_ue
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        clear;
    logic [2:0]  slot;
    logic        first;
    logic        last;
    logic [1:0]  stream;
    logic [8:0]  prb;
    logic [95:0] row;
  } entry_t;

  entry_t      entry [DEPTH];
  entry_t      incoming;
  logic [3:0]  write_pointer;
  logic [3:0]  start_pointer;
  logic [3:0]  data_pointer;
  logic [3:0]  write_next;
  logic [3:0]  data_next;
  logic [3:0]  count_next;
  logic        write_row;
  logic        take_first;
  logic [6:0]  slot_mask;
  logic [6:0]  clear_pending;
  logic [11:0] symbol_count;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  assign write_row = in_valid & ~abort;
  assign take_first = write_row & in_data[1];
  assign slot_mask = 7'(8'b1 << in_data[15:13]);

  // entry from the port's fields
  assign incoming.clear = |((clear_pending | clear_pulse) & slot_mask);
  assign incoming.slot = in_data[15:13];
  assign incoming.first = in_data[1];
  assign incoming.last = in_data[0];
  assign incoming.stream = in_data[3:2];
  assign incoming.prb = in_data[12:4];
  assign incoming.row = in_data[111:16];

  // storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t stored;

    assign entry_write[i] = write_row && write_pointer[2:0] == 3'(i);

    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write[i]),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i])
      stored <= incoming;

    assign entry[i] = stored;
  end

  // pointers and ready
  assign write_next = abort ? start_pointer : write_pointer + 4'(write_row);
  assign data_next = data_pointer + 4'(data_pop);
  assign count_next = write_next - data_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      start_pointer <= '0;
      data_pointer <= '0;
      row_ready <= 1'b0;
    end else begin
      write_pointer <= write_next;
      start_pointer <= start_pointer + 4'(head_pop);
      data_pointer <= data_next;
      // A row taken in this cycle is not counted yet, so keep room for it too.
      row_ready <= ~abort && (count_next + 4'(row_ready)) < 4'(DEPTH);
    end
  end

  assign head_valid = write_pointer != start_pointer;
  assign head_prb = entry[start_pointer[2:0]].prb;
  assign head_stream = entry[start_pointer[2:0]].stream;
  assign head_first = entry[start_pointer[2:0]].first;
  assign head_last = entry[start_pointer[2:0]].last;
  assign head_slot = entry[start_pointer[2:0]].slot;
  assign head_clear = entry[start_pointer[2:0]].clear;
  assign data_row = entry[data_pointer[2:0]].row;

  // symbols and clears
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_count <= '0;
      clear_pending <= '0;
    end else begin
      symbol_count <= symbol_count + 12'(strobe);
      clear_pending <= (clear_pending | clear_pulse) & ~(take_first ? slot_mask : 7'd0);
    end
  end

  // snapshot
  always_ff @(posedge clk) begin
    if (take_first) begin
      start_cfg <= cfg_word;
      start_symbol <= symbol_count;
      start_ue <= in_data[117:112];
    end
  end

endmodule
