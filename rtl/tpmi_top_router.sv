// Channel beat router with the 64-entry open-occasion table.
// The UE of the beat that the elastic buffer is reading looks up its committed
// map byte and table entry, registered beside the beat, and takes the entry
// just written when the UE repeats. The next cycle opens, continues or closes
// the occasion, checks lane occupancy, and drives the beat bus or drops the beat.
// The table keeps each UE's last lane. A first beat that takes the UE to
// another lane starts a new order run, and every first beat carries its run.
module tpmi_top_router
  import tpmi_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       next_valid,
  input  logic [5:0]                 next_ue,
  input  logic                       beat_valid,
  input  logic [BEAT_ENTRY_BITS-1:0] beat,
  input  logic [32*16-1:0]           map,
  output logic                       bus_valid,
  output logic [BUS_BEAT_BITS-1:0]   bus_beat,
  output logic                       unmapped_drop,
  output logic                       conflict_drop,
  output logic                       alloc_valid,
  output logic [5:0]                 alloc_ue,
  output logic                       alloc_move,
  input  logic [ORDER_GEN_BITS-1:0]  alloc_gen,
  input  logic                       alloc_fenced
);

  logic [TAG_BITS-1:0] tag;
  logic                channel_beat;
  logic [5:0]          ue;
  logic                first;
  logic                last;

  logic [UES-1:0]   table_open;
  logic [UES-1:0]   table_seen;
  logic [2:0]       table_lane [UES];
  logic [2:0]       table_slot [UES];
  logic [LANES-1:0] lane_busy;

  logic [6:0] lookup_map;
  logic       lookup_open;
  logic       lookup_seen;
  logic [2:0] lookup_lane;
  logic [2:0] lookup_slot;
  logic       lookup_clk;
  logic       bypass;

  logic       map_valid;
  logic [2:0] map_lane;
  logic [2:0] map_slot;
  logic       moving;
  logic       conflict;
  logic       accept;
  logic       forward;
  logic [2:0] forward_lane;
  logic [2:0] forward_slot;
  logic       table_write;
  logic       next_open;
  logic       release_old;
  logic       bus_clk;

  assign tag = beat[BEAT_ENTRY_BITS-1:BEAT_BITS];
  assign channel_beat = beat_valid & ~tag[TAG_KIND] & ~flush;
  assign ue = tag[TAG_UE_HI:TAG_UE_LO];
  assign first = tag[TAG_FIRST];
  assign last = tag[TAG_LAST];

  // lookup
  assign bypass = table_write && ue == next_ue;

  tpmi_clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (next_valid),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_map <= {map[8*next_ue + 4 +: 4], map[8*next_ue +: 3]};
    if (bypass) begin
      lookup_open <= next_open;
      lookup_seen <= lookup_seen | accept;
      lookup_lane <= accept ? map_lane : lookup_lane;
      lookup_slot <= map_slot;
    end else begin
      lookup_open <= table_open[next_ue];
      lookup_seen <= table_seen[next_ue];
      lookup_lane <= table_lane[next_ue];
      lookup_slot <= table_slot[next_ue];
    end
  end

  // decision
  assign map_valid = lookup_map[6] && lookup_map[5:3] != 3'd7;
  assign map_lane = lookup_map[2:0];
  assign map_slot = lookup_map[5:3];
  assign moving = lookup_seen && lookup_lane != map_lane;

  assign conflict = first && map_valid && lane_busy[map_lane] && !(lookup_open && lookup_lane == map_lane);
  assign accept = first & map_valid & ~conflict;
  assign forward = channel_beat & (accept | (~first & lookup_open));
  assign forward_lane = first ? map_lane : lookup_lane;
  assign forward_slot = first ? map_slot : lookup_slot;

  assign table_write = channel_beat & (first | (last & lookup_open));
  assign next_open = accept & ~last;
  assign release_old = table_write & lookup_open;

  // order run of a first beat that goes on
  assign alloc_valid = channel_beat & accept;
  assign alloc_ue = ue;
  assign alloc_move = moving;

  // table and lane occupancy
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      table_open <= '0;
      lane_busy <= '0;
    end else if (table_write) begin
      table_open[ue] <= next_open;
      for (int l = 0; l < LANES; l++) begin
        if (next_open && map_lane == 3'(l)) begin
          lane_busy[l] <= 1'b1;
        end else if (release_old && lookup_lane == 3'(l)) begin
          lane_busy[l] <= 1'b0;
        end
      end
    end
  end

  // last lane of each UE, kept after its occasion closes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_seen <= '0;
    end else if (table_write && accept) begin
      table_seen[ue] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write && accept) begin
      table_lane[ue] <= map_lane;
      table_slot[ue] <= map_slot;
    end
  end

  // bus entry
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      bus_valid <= 1'b0;
      unmapped_drop <= 1'b0;
      conflict_drop <= 1'b0;
    end else begin
      bus_valid <= forward;
      unmapped_drop <= channel_beat & ~forward & ~conflict;
      conflict_drop <= channel_beat & conflict;
    end
  end

  tpmi_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (forward),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_beat <= {alloc_fenced, alloc_gen, forward_lane, forward_slot, ue, tag[TAG_PRB_HI:TAG_PRB_LO], tag[TAG_PAIR], first, last,
                 beat[BEAT_BITS-1:0]};
  end

endmodule
