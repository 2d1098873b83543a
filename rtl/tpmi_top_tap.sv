// Lane tap: catches its lane's beats from the bus and feeds the lane by rows.
// The four rows are a head row, which drives row_data straight from its flops,
// the second row of the head beat and one waiting beat, into which every taken
// beat goes first. A beat is taken only while two rows are free, else dropped.
// A dropped beat marks its slot on the waiting beat, and once that beat's first
// row has been taken the slot is cleared, so that its next occasion starts new.
// A map commit's clear is marked in the same way on the youngest beat that the
// tap holds when it comes, since that beat came before the strobe.
module tpmi_top_tap
  import tpmi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     flush,
  input  logic                     bus_valid,
  input  logic [BUS_BEAT_BITS-1:0] bus_beat,
  output logic                     row_valid,
  output logic [117:0]             row_data,
  input  logic                     row_ready,
  input  logic [SLOTS-1:0]         commit_clear,
  output logic                     tap_drop,
  output logic [SLOTS-1:0]         slot_clear,
  output logic                     beat_taken
);

  logic                     arrive;
  logic [2:0]               occupied;
  logic                     accept;
  logic                     take;
  logic                     head_free;
  logic                     head_from_second;
  logic                     head_from_waiting;
  logic                     head_clk;
  logic                     second_clk;
  logic                     waiting_clk;
  logic                     second_valid;
  logic [ROW_BITS-1:0]      second_row;
  logic                     second_last;
  logic                     waiting_valid;
  logic [BUS_BEAT_BITS-1:0] waiting;
  logic                     drop;
  logic [SLOTS-1:0]         drop_mask;
  logic [SLOTS-1:0]         waiting_mask;
  logic [SLOTS-1:0]         head_mask;
  logic                     commit_on_waiting;
  logic                     commit_on_head;
  logic [SLOTS-1:0]         waiting_commit;

  // occupancy
  assign arrive = bus_valid && bus_beat[BUS_LANE_HI:BUS_LANE_LO] == 3'(LANE) && !flush;
  assign occupied = {2'd0, row_valid} + {2'd0, second_valid} + {1'b0, waiting_valid, 1'b0};
  assign accept = arrive && occupied <= 3'd2;
  assign take = row_valid & row_ready;
  assign drop = arrive & ~accept;
  assign drop_mask = drop ? SLOTS'(8'b1 << bus_beat[BUS_SLOT_HI:BUS_SLOT_LO]) : '0;

  // moves
  assign head_free = ~row_valid | take;
  assign head_from_second = head_free & second_valid;
  assign head_from_waiting = head_free & ~second_valid & waiting_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      row_valid <= 1'b0;
      second_valid <= 1'b0;
      waiting_valid <= 1'b0;
      tap_drop <= 1'b0;
    end else begin
      row_valid <= ~head_free | head_from_second | head_from_waiting;
      second_valid <= (second_valid & ~head_from_second) | head_from_waiting;
      waiting_valid <= (waiting_valid & ~head_from_waiting) | accept;
      tap_drop <= drop;
    end
  end

  assign beat_taken = accept;

  // slots to clear after a drop or a commit
  // A drop always finds the waiting beat full, so its slot is marked there. The
  // clear leaves in the cycle after that beat's first row is taken, which is too
  // late for every first row ahead of it and in time for every one behind it.
  // A commit's clear is marked on the waiting beat if there is one, else on the
  // head row if that is a beat's first row not yet taken, and else leaves at
  // once; a beat taken in its own cycle counts as after it. A mark is kept only
  // while its beat's first row waits, and an ingress reset, which empties the
  // tap, lets every mark leave at once.
  assign commit_on_waiting = waiting_valid;
  assign commit_on_head = ~waiting_valid & row_valid & ~row_data[2] & ~take;
  assign waiting_commit = commit_on_waiting ? commit_clear : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_mask <= '0;
      head_mask <= '0;
      slot_clear <= '0;
    end else if (flush) begin
      waiting_mask <= '0;
      head_mask <= '0;
      slot_clear <= waiting_mask | head_mask | commit_clear;
    end else begin
      waiting_mask <= (accept | head_from_waiting) ? '0 : waiting_mask | drop_mask | waiting_commit;
      if (head_from_second)
        head_mask <= '0;
      else if (head_from_waiting)
        head_mask <= waiting_mask | drop_mask | waiting_commit;
      else if (commit_on_head)
        head_mask <= head_mask | commit_clear;
      else if (take)
        head_mask <= '0;
      slot_clear <= (take ? head_mask : '0)
                    | ((commit_on_waiting | commit_on_head) ? '0 : commit_clear);
    end
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(accept && waiting_valid && !head_from_waiting));

  // head row
  tpmi_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_from_second | head_from_waiting),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_second) begin
      row_data[117:112] <= row_data[117:112];
      row_data[111:16] <= second_row;
      row_data[15:4] <= row_data[15:4];
      row_data[3:2] <= {row_data[3], 1'b1};
      row_data[1] <= 1'b0;
      row_data[0] <= second_last;
    end else begin
      row_data[117:112] <= waiting[BUS_UE_HI:BUS_UE_LO];
      row_data[111:16] <= waiting[BEAT_BITS-1:ROW_BITS];
      row_data[15:13] <= waiting[BUS_SLOT_HI:BUS_SLOT_LO];
      row_data[12:4] <= waiting[BUS_PRB_HI:BUS_PRB_LO];
      row_data[3:2] <= {waiting[BUS_PAIR], 1'b0};
      row_data[1] <= waiting[BUS_FIRST];
      row_data[0] <= 1'b0;
    end
  end

  // second row of the head beat
  tpmi_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (head_from_waiting),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_row <= waiting[ROW_BITS-1:0];
    second_last <= waiting[BUS_LAST];
  end

  // waiting beat
  tpmi_clock_gate u_waiting_gate (
    .clk      (clk),
    .enable   (accept),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting <= bus_beat;
  end

endmodule
