// Per-lane slot clear masks of a map commit.
// The commit keeps a copy of the old map entries, then walks the sixteen MAP
// registers two a cycle, comparing each UE's old and new lane and slot and
// marking both where they differ. The masks leave as one pulse when the walk ends.
module tpmi_top_clear_masks
  import tpmi_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     map_commit,
  input  logic [32*16-1:0]         map,
  output logic                     clear_valid,
  output logic [LANES*SLOTS-1:0]   clear_masks
);

  // A map byte, reserved bit aside, reduced to {slot, lane} with slot 7
  // standing for not valid.
  function automatic logic [5:0] entry_of(input logic [6:0] valid_slot_lane);
    if (valid_slot_lane[6]) begin
      return valid_slot_lane[5:0];
    end
    return 6'b111_000;
  endfunction

  function automatic logic [LANES*SLOTS-1:0] mark_of(input logic [5:0] entry);
    logic [LANES*SLOTS-1:0] mark;
    mark = '0;
    if (entry[5:3] != 3'd7) begin
      mark[SLOTS*int'(entry[2:0]) + int'(entry[5:3])] = 1'b1;
    end
    return mark;
  endfunction

  logic                   previous_clk;
  logic [5:0]             previous [UES];
  logic                   walking;
  logic [2:0]             step;
  logic                   select_valid;
  logic                   select_last;
  logic [5:0]             select_old [8];
  logic [5:0]             select_new [8];
  logic [LANES*SLOTS-1:0] marks;
  logic [LANES*SLOTS-1:0] gathered;

  // old entries
  tpmi_clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (map_commit),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int u = 0; u < UES; u++) begin
      previous[u] <= entry_of({map[8*u + 4 +: 4], map[8*u +: 3]});
    end
  end

  // The walk takes eight cycles so that the masks reach the lanes at least
  // eight cycles before the first row of a beat that came 20 ns after the strobe.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b0;
      step <= '0;
    end else if (map_commit) begin
      walking <= 1'b1;
      step <= '0;
    end else if (walking) begin
      walking <= step != 3'd7;
      step <= step + 1'b1;
    end
  end

  // select two registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= walking & ~map_commit;
      select_last <= walking & ~map_commit & (step == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      select_old[k] <= previous[8*step + k];
      select_new[k] <= entry_of({map[64*step + 8*k + 4 +: 4], map[64*step + 8*k +: 3]});
    end
  end

  // mark old and new places of changed UEs
  always_comb begin
    marks = '0;
    for (int k = 0; k < 8; k++) begin
      if (select_old[k] != select_new[k]) begin
        marks = marks | mark_of(select_old[k]) | mark_of(select_new[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gathered <= '0;
      clear_valid <= 1'b0;
      clear_masks <= '0;
    end else begin
      clear_valid <= select_valid & select_last;
      if (select_valid && select_last) begin
        clear_masks <= gathered | marks;
        gathered <= '0;
      end else if (select_valid) begin
        gathered <= gathered | marks;
      end
    end
  end

endmodule
