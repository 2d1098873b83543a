// Baize-TPMI slice top: ingress, configuration, beat and result buses, eight lanes
module tpmi_slice
  import tpmi_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ing,
  input  logic                   rst_core_n,
  input  logic                   rst_ing_n,
  input  logic                   sym_strobe,
  input  logic                   ing_valid,
  input  logic [BEAT_BITS-1:0]   ing_data,
  input  logic [TAG_BITS-1:0]    ing_tag,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_ready,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic [7:0]             stat_flags,
  output logic [LANES-1:0]       stat_lane_busy
);

  // resets
  logic core_reset_n;
  logic read_reset_n;
  logic flush;
  logic write_reset_n;
  logic buffer_reset_n;

  // ingress and parser
  logic                       next_valid;
  logic [5:0]                 next_ue;
  logic                       beat_valid;
  logic [BEAT_ENTRY_BITS-1:0] beat;
  logic                       overflow_seen;
  logic                       write_valid;
  logic                       write_start;
  logic                       write_done;
  logic [5:0]                 write_low;
  logic [5:0]                 write_high;
  logic [BEAT_BITS-1:0]       write_words;
  logic                       read_valid;
  logic [4:0]                 read_first;
  logic [5:0]                 read_length;
  logic                       lost_packet;
  logic                       bad_packet;
  logic                       orphan_beat;

  // registers
  logic                   strobe;
  logic                   map_commit;
  logic [7:0]             phase_gain;
  logic [7:0]             slope_gain;
  logic [7:0]             rate_gain;
  logic [7:0]             filter_weight;
  logic [15:0]            hysteresis;
  logic [32*16-1:0]       map;
  logic [7:0]             status;
  logic [16*6-1:0]        counts;
  logic                   clear_valid;
  logic [LANES*SLOTS-1:0] clear_masks;
  logic                   read_drop;
  logic                   unmapped_drop;
  logic                   conflict_drop;
  logic [LANES-1:0]       tap_drops;
  logic [LANES-1:0]       result_drops;

  // beat bus, one segment for every two lanes
  logic                     bus_valid [LANES/2];
  logic [BUS_BEAT_BITS-1:0] bus_beat [LANES/2];

  // result bus, from the west end through every lane stage
  logic                   readback_valid;
  logic [RESULT_BITS-1:0] readback_word;
  logic                      chain_valid [LANES+1];
  logic [RESULT_BITS-1:0]    chain_word [LANES+1];
  logic                      chain_fenced [LANES+1];
  logic [ORDER_GEN_BITS-1:0] chain_gen [LANES+1];
  logic [2:0]                chain_lane [LANES+1];
  logic                   almost_full;
  logic                   fenced_full;
  logic                   port_held;
  logic [LANES-1:0]       urgent;
  logic                   urgent_seen;

  // order of each UE's results across lanes
  logic                      alloc_valid;
  logic [5:0]                alloc_ue;
  logic                      alloc_move;
  logic [ORDER_GEN_BITS-1:0] alloc_gen;
  logic                      alloc_fenced;
  logic                      message_valid [LANES+1];
  logic [1:0]                message_kind [LANES+1];
  logic [5:0]                message_ue [LANES+1];
  logic [ORDER_GEN_BITS-1:0] message_gen [LANES+1];
  logic [ORDER_GEN_BITS-1:0] message_to [LANES+1];
  logic                      message_found [LANES+1];
  logic                      answer_valid [LANES+1];
  logic                      answer_sweep [LANES+1];
  logic [5:0]                answer_ue [LANES+1];
  logic [ORDER_GEN_BITS-1:0] answer_gen [LANES+1];
  logic                      answer_found [LANES+1];
  logic [LANES-1:0]          found;
  logic [LANES-1:0]          beat_taken;
  logic [LANES-1:0]          word_known;
  logic [ORDER_TAG_BITS-1:0] word_tag [LANES];
  logic [LANES-1:0]          word_fenced;
  logic [ORDER_GEN_BITS-1:0] word_gen [LANES];
  logic [LANES-1:0]          left_valid;
  logic [ORDER_TAG_BITS-1:0] left_tag [LANES];

  // lane ports
  logic [LANES-1:0]       lane_reset_n;
  logic [LANES-1:0]       lane_strobe;
  logic [LANES-1:0]       lane_abort;
  logic [LANES*8-1:0]     lane_phase_gain;
  logic [LANES*8-1:0]     lane_slope_gain;
  logic [LANES*8-1:0]     lane_rate_gain;
  logic [LANES*8-1:0]     lane_filter_weight;
  logic [LANES*16-1:0]    lane_hysteresis;
  logic [LANES*SLOTS-1:0] lane_clear;
  logic [LANES*SLOTS-1:0] tap_clears;
  logic [LANES*SLOTS-1:0] slot_clears;
  logic [LANES-1:0]       row_valid;
  logic [117:0]           row_data [LANES];
  logic [LANES-1:0]       row_ready;
  logic [LANES-1:0]       result_valid;
  logic [RESULT_BITS-1:0] result_data [LANES];
  logic [LANES-1:0]       result_taken;
  logic [LANES-1:0]       result_keep;
  logic [LANES-1:0]       result_drop;
  logic [LANES-1:0]       result_lost;
  logic [LANES-1:0]       stat_busy;
  logic [LANES-1:0]       lane_tap_drops;
  logic [LANES-1:0]       lane_result_drops;
  logic [LANES-1:0]       lane_busy;

  // resets
  tpmi_top_reset u_reset (
    .clk_core      (clk_core),
    .clk_ing       (clk_ing),
    .rst_core_n    (rst_core_n),
    .rst_ing_n     (rst_ing_n),
    .scan_mode     (scan_mode),
    .core_reset_n  (core_reset_n),
    .read_reset_n  (read_reset_n),
    .flush         (flush),
    .write_reset_n (write_reset_n),
    .buffer_reset_n(buffer_reset_n)
  );

  // ingress
  tpmi_top_ingress u_ingress (
    .clk_ing       (clk_ing),
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .write_reset_n (write_reset_n),
    .buffer_reset_n(buffer_reset_n),
    .read_reset_n  (read_reset_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_tag       (ing_tag),
    .next_valid    (next_valid),
    .next_ue       (next_ue),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .overflow_seen (overflow_seen)
  );

  // configuration
  tpmi_top_parser u_parser (
    .clk        (clk_core),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .beat_valid (beat_valid),
    .beat       (beat),
    .write_valid(write_valid),
    .write_start(write_start),
    .write_done (write_done),
    .write_low  (write_low),
    .write_high (write_high),
    .write_words(write_words),
    .read_valid (read_valid),
    .read_first (read_first),
    .read_length(read_length),
    .lost_packet(lost_packet),
    .bad_packet (bad_packet),
    .orphan_beat(orphan_beat)
  );

  tpmi_top_config u_config (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .sym_strobe   (sym_strobe),
    .write_valid  (write_valid),
    .write_start  (write_start),
    .write_done   (write_done),
    .write_low    (write_low),
    .write_high   (write_high),
    .write_words  (write_words),
    .lost_packet  (lost_packet),
    .bad_packet   (bad_packet),
    .orphan_beat  (orphan_beat),
    .read_drop    (read_drop),
    .unmapped_drop(unmapped_drop),
    .conflict_drop(conflict_drop),
    .tap_drops    (tap_drops),
    .result_drops (result_drops),
    .overflow_seen(overflow_seen),
    .strobe       (strobe),
    .map_commit   (map_commit),
    .phase_gain   (phase_gain),
    .slope_gain   (slope_gain),
    .rate_gain    (rate_gain),
    .filter_weight(filter_weight),
    .hysteresis   (hysteresis),
    .map          (map),
    .status       (status),
    .counts       (counts)
  );

  tpmi_top_clear_masks u_clear_masks (
    .clk        (clk_core),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .map_commit (map_commit),
    .map        (map),
    .clear_valid(clear_valid),
    .clear_masks(clear_masks)
  );

  // routing and the beat bus
  tpmi_top_router u_router (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .next_valid   (next_valid),
    .next_ue      (next_ue),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .map          (map),
    .bus_valid    (bus_valid[0]),
    .bus_beat     (bus_beat[0]),
    .unmapped_drop(unmapped_drop),
    .conflict_drop(conflict_drop),
    .alloc_valid  (alloc_valid),
    .alloc_ue     (alloc_ue),
    .alloc_move   (alloc_move),
    .alloc_gen    (alloc_gen),
    .alloc_fenced (alloc_fenced)
  );

  tpmi_top_order_runs u_order_runs (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_ue    (alloc_ue),
    .alloc_move  (alloc_move),
    .alloc_gen   (alloc_gen),
    .alloc_fenced(alloc_fenced),
    .message_valid(message_valid[0]),
    .message_kind (message_kind[0]),
    .message_ue   (message_ue[0]),
    .message_gen  (message_gen[0]),
    .message_to   (message_to[0]),
    .answer_valid(answer_valid[0]),
    .answer_sweep(answer_sweep[0]),
    .answer_ue   (answer_ue[0]),
    .answer_gen  (answer_gen[0]),
    .answer_found(answer_found[0])
  );

  // Messages travel east with one register a lane, as the result bus does,
  // so that a message reaches the results queue eight cycles after it left
  // the runs module, and lane l's record l cycles after. Questions come back
  // west as answers, with one register for every two lanes.
  assign message_found[0] = 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_order_stage
    tpmi_top_order_stage #(.ANSWER_REGISTER(l % 2 == 1)) u_order_stage (
      .clk             (clk_core),
      .reset_n         (core_reset_n),
      .in_valid        (message_valid[l]),
      .in_kind         (message_kind[l]),
      .in_ue           (message_ue[l]),
      .in_gen          (message_gen[l]),
      .in_to           (message_to[l]),
      .in_found        (message_found[l]),
      .found_here      (found[l]),
      .out_valid       (message_valid[l+1]),
      .out_kind        (message_kind[l+1]),
      .out_ue          (message_ue[l+1]),
      .out_gen         (message_gen[l+1]),
      .out_to          (message_to[l+1]),
      .out_found       (message_found[l+1]),
      .in_answer_valid (answer_valid[l+1]),
      .in_answer_sweep (answer_sweep[l+1]),
      .in_answer_ue    (answer_ue[l+1]),
      .in_answer_gen   (answer_gen[l+1]),
      .in_answer_found (answer_found[l+1]),
      .out_answer_valid(answer_valid[l]),
      .out_answer_sweep(answer_sweep[l]),
      .out_answer_ue   (answer_ue[l]),
      .out_answer_gen  (answer_gen[l]),
      .out_answer_found(answer_found[l])
    );
  end

  // The results queue at the east end turns a question round, after the
  // words on the result bus have reached it.

  for (genvar s = 1; s < LANES/2; s++) begin : g_beat_stage
    tpmi_top_beat_stage #(.FIRST_LANE(2*s)) u_beat_stage (
      .clk      (clk_core),
      .reset_n  (core_reset_n),
      .scan_en  (scan_en),
      .flush    (flush),
      .in_valid (bus_valid[s-1]),
      .in_beat  (bus_beat[s-1]),
      .out_valid(bus_valid[s]),
      .out_beat (bus_beat[s])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_tap
    tpmi_top_tap #(.LANE(l)) u_tap (
      .clk      (clk_core),
      .reset_n  (core_reset_n),
      .scan_en  (scan_en),
      .flush    (flush),
      .bus_valid(bus_valid[l/2]),
      .bus_beat (bus_beat[l/2]),
      .row_valid(row_valid[l]),
      .row_data (row_data[l]),
      .row_ready(row_ready[l]),
      .commit_clear(lane_clear[SLOTS*l +: SLOTS]),
      .tap_drop (lane_tap_drops[l]),
      .slot_clear(tap_clears[SLOTS*l +: SLOTS]),
      .beat_taken(beat_taken[l])
    );
  end

  // A slot is cleared by a map commit or by a beat dropped at its lane's tap,
  // both through the tap.
  assign slot_clears = tap_clears;

  // readback and the result bus
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      urgent_seen <= 1'b0;
    end else begin
      urgent_seen <= |urgent;
    end
  end

  tpmi_top_readback u_readback (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_first   (read_first),
    .read_length  (read_length),
    .phase_gain   (phase_gain),
    .slope_gain   (slope_gain),
    .rate_gain    (rate_gain),
    .filter_weight(filter_weight),
    .hysteresis   (hysteresis),
    .status       (status),
    .counts       (counts),
    .map          (map),
    .almost_full  (almost_full),
    .urgent       (urgent_seen),
    .word_valid   (readback_valid),
    .word         (readback_word),
    .read_drop    (read_drop)
  );

  assign chain_valid[0] = readback_valid;
  assign chain_word[0] = readback_word;
  assign chain_fenced[0] = 1'b0;
  assign chain_gen[0] = '0;
  assign chain_lane[0] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_result_stage
    tpmi_top_result_stage #(.LANE(l)) u_result_stage (
      .clk         (clk_core),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .almost_full (almost_full),
      .fenced_full (fenced_full),
      .port_held   (port_held),
      .in_valid    (chain_valid[l]),
      .in_word     (chain_word[l]),
      .in_fenced   (chain_fenced[l]),
      .in_gen      (chain_gen[l]),
      .in_lane     (chain_lane[l]),
      .out_valid   (chain_valid[l+1]),
      .out_word    (chain_word[l+1]),
      .out_fenced  (chain_fenced[l+1]),
      .out_gen     (chain_gen[l+1]),
      .out_lane    (chain_lane[l+1]),
      .result_valid(result_valid[l]),
      .result_data (result_data[l]),
      .result_taken(result_taken[l]),
      .result_keep (result_keep[l]),
      .result_drop (result_drop[l]),
      .stat_busy   (stat_busy[l]),
      .word_known  (word_known[l]),
      .word_tag    (word_tag[l]),
      .word_fenced (word_fenced[l]),
      .word_gen    (word_gen[l]),
      .left_valid  (left_valid[l]),
      .left_tag    (left_tag[l]),
      .urgent      (urgent[l]),
      .drop_seen   (lane_result_drops[l]),
      .busy_seen   (lane_busy[l])
    );

    tpmi_top_result_order u_order (
      .clk         (clk_core),
      .reset_n     (core_reset_n),
      .flush       (flush),
      .beat_taken  (beat_taken[l]),
      .bus_beat    (bus_beat[l/2]),
      .row_valid   (row_valid[l]),
      .row_ready   (row_ready[l]),
      .row_first   (row_data[l][FEED_FIRST]),
      .row_last    (row_data[l][FEED_LAST]),
      .result_valid(result_valid[l]),
      .result_ue   (result_data[l][62:57]),
      .result_taken(result_taken[l]),
      .result_lost (result_lost[l]),
      .left_valid  (left_valid[l]),
      .left_tag    (left_tag[l]),
      .word_known  (word_known[l]),
      .word_tag    (word_tag[l]),
      .word_fenced (word_fenced[l]),
      .word_gen    (word_gen[l]),
      .message_valid(message_valid[l]),
      .message_kind (message_kind[l]),
      .message_ue   (message_ue[l]),
      .message_gen  (message_gen[l]),
      .message_to   (message_to[l]),
      .found        (found[l])
    );
  end

  tpmi_top_results_queue u_results_queue (
    .clk        (clk_core),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .in_valid     (chain_valid[LANES]),
    .in_word      (chain_word[LANES]),
    .in_fenced    (chain_fenced[LANES]),
    .in_gen       (chain_gen[LANES]),
    .in_lane      (chain_lane[LANES]),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .almost_full  (almost_full),
    .fenced_full  (fenced_full),
    .port_held    (port_held),
    .message_valid(message_valid[LANES]),
    .message_kind (message_kind[LANES]),
    .message_ue   (message_ue[LANES]),
    .message_gen  (message_gen[LANES]),
    .message_to   (message_to[LANES]),
    .message_found(message_found[LANES]),
    .answer_valid (answer_valid[LANES]),
    .answer_sweep (answer_sweep[LANES]),
    .answer_ue    (answer_ue[LANES]),
    .answer_gen   (answer_gen[LANES]),
    .answer_found (answer_found[LANES])
  );

  // lanes
  tpmi_top_distribution u_distribution (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .strobe            (strobe),
    .abort             (flush),
    .phase_gain        (phase_gain),
    .slope_gain        (slope_gain),
    .rate_gain         (rate_gain),
    .filter_weight     (filter_weight),
    .hysteresis        (hysteresis),
    .clear_valid       (clear_valid),
    .clear_masks       (clear_masks),
    .lane_reset_n      (lane_reset_n),
    .lane_strobe       (lane_strobe),
    .lane_abort        (lane_abort),
    .lane_phase_gain   (lane_phase_gain),
    .lane_slope_gain   (lane_slope_gain),
    .lane_rate_gain    (lane_rate_gain),
    .lane_filter_weight(lane_filter_weight),
    .lane_hysteresis   (lane_hysteresis),
    .lane_clear        (lane_clear)
  );

  tpmi_lane u_lane0 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[0]),
    .row_valid     (row_valid[0]),
    .row_data      (row_data[0]),
    .row_ready     (row_ready[0]),
    .cfg_phase_gain(lane_phase_gain[7:0]),
    .cfg_slope_gain(lane_slope_gain[7:0]),
    .cfg_rate_gain (lane_rate_gain[7:0]),
    .cfg_weight    (lane_filter_weight[7:0]),
    .cfg_hysteresis(lane_hysteresis[15:0]),
    .cfg_clear     (slot_clears[6:0]),
    .sym_strobe    (lane_strobe[0]),
    .abort         (lane_abort[0]),
    .result_valid  (result_valid[0]),
    .result_data   (result_data[0]),
    .result_taken  (result_taken[0]),
    .result_keep   (result_keep[0]),
    .result_drop   (result_drop[0]),
    .result_lost   (result_lost[0]),
    .stat_busy     (stat_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  tpmi_lane u_lane1 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[1]),
    .row_valid     (row_valid[1]),
    .row_data      (row_data[1]),
    .row_ready     (row_ready[1]),
    .cfg_phase_gain(lane_phase_gain[15:8]),
    .cfg_slope_gain(lane_slope_gain[15:8]),
    .cfg_rate_gain (lane_rate_gain[15:8]),
    .cfg_weight    (lane_filter_weight[15:8]),
    .cfg_hysteresis(lane_hysteresis[31:16]),
    .cfg_clear     (slot_clears[13:7]),
    .sym_strobe    (lane_strobe[1]),
    .abort         (lane_abort[1]),
    .result_valid  (result_valid[1]),
    .result_data   (result_data[1]),
    .result_taken  (result_taken[1]),
    .result_keep   (result_keep[1]),
    .result_drop   (result_drop[1]),
    .result_lost   (result_lost[1]),
    .stat_busy     (stat_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  tpmi_lane u_lane2 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[2]),
    .row_valid     (row_valid[2]),
    .row_data      (row_data[2]),
    .row_ready     (row_ready[2]),
    .cfg_phase_gain(lane_phase_gain[23:16]),
    .cfg_slope_gain(lane_slope_gain[23:16]),
    .cfg_rate_gain (lane_rate_gain[23:16]),
    .cfg_weight    (lane_filter_weight[23:16]),
    .cfg_hysteresis(lane_hysteresis[47:32]),
    .cfg_clear     (slot_clears[20:14]),
    .sym_strobe    (lane_strobe[2]),
    .abort         (lane_abort[2]),
    .result_valid  (result_valid[2]),
    .result_data   (result_data[2]),
    .result_taken  (result_taken[2]),
    .result_keep   (result_keep[2]),
    .result_drop   (result_drop[2]),
    .result_lost   (result_lost[2]),
    .stat_busy     (stat_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  tpmi_lane u_lane3 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[3]),
    .row_valid     (row_valid[3]),
    .row_data      (row_data[3]),
    .row_ready     (row_ready[3]),
    .cfg_phase_gain(lane_phase_gain[31:24]),
    .cfg_slope_gain(lane_slope_gain[31:24]),
    .cfg_rate_gain (lane_rate_gain[31:24]),
    .cfg_weight    (lane_filter_weight[31:24]),
    .cfg_hysteresis(lane_hysteresis[63:48]),
    .cfg_clear     (slot_clears[27:21]),
    .sym_strobe    (lane_strobe[3]),
    .abort         (lane_abort[3]),
    .result_valid  (result_valid[3]),
    .result_data   (result_data[3]),
    .result_taken  (result_taken[3]),
    .result_keep   (result_keep[3]),
    .result_drop   (result_drop[3]),
    .result_lost   (result_lost[3]),
    .stat_busy     (stat_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  tpmi_lane u_lane4 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[4]),
    .row_valid     (row_valid[4]),
    .row_data      (row_data[4]),
    .row_ready     (row_ready[4]),
    .cfg_phase_gain(lane_phase_gain[39:32]),
    .cfg_slope_gain(lane_slope_gain[39:32]),
    .cfg_rate_gain (lane_rate_gain[39:32]),
    .cfg_weight    (lane_filter_weight[39:32]),
    .cfg_hysteresis(lane_hysteresis[79:64]),
    .cfg_clear     (slot_clears[34:28]),
    .sym_strobe    (lane_strobe[4]),
    .abort         (lane_abort[4]),
    .result_valid  (result_valid[4]),
    .result_data   (result_data[4]),
    .result_taken  (result_taken[4]),
    .result_keep   (result_keep[4]),
    .result_drop   (result_drop[4]),
    .result_lost   (result_lost[4]),
    .stat_busy     (stat_busy[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  tpmi_lane u_lane5 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[5]),
    .row_valid     (row_valid[5]),
    .row_data      (row_data[5]),
    .row_ready     (row_ready[5]),
    .cfg_phase_gain(lane_phase_gain[47:40]),
    .cfg_slope_gain(lane_slope_gain[47:40]),
    .cfg_rate_gain (lane_rate_gain[47:40]),
    .cfg_weight    (lane_filter_weight[47:40]),
    .cfg_hysteresis(lane_hysteresis[95:80]),
    .cfg_clear     (slot_clears[41:35]),
    .sym_strobe    (lane_strobe[5]),
    .abort         (lane_abort[5]),
    .result_valid  (result_valid[5]),
    .result_data   (result_data[5]),
    .result_taken  (result_taken[5]),
    .result_keep   (result_keep[5]),
    .result_drop   (result_drop[5]),
    .result_lost   (result_lost[5]),
    .stat_busy     (stat_busy[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  tpmi_lane u_lane6 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[6]),
    .row_valid     (row_valid[6]),
    .row_data      (row_data[6]),
    .row_ready     (row_ready[6]),
    .cfg_phase_gain(lane_phase_gain[55:48]),
    .cfg_slope_gain(lane_slope_gain[55:48]),
    .cfg_rate_gain (lane_rate_gain[55:48]),
    .cfg_weight    (lane_filter_weight[55:48]),
    .cfg_hysteresis(lane_hysteresis[111:96]),
    .cfg_clear     (slot_clears[48:42]),
    .sym_strobe    (lane_strobe[6]),
    .abort         (lane_abort[6]),
    .result_valid  (result_valid[6]),
    .result_data   (result_data[6]),
    .result_taken  (result_taken[6]),
    .result_keep   (result_keep[6]),
    .result_drop   (result_drop[6]),
    .result_lost   (result_lost[6]),
    .stat_busy     (stat_busy[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  tpmi_lane u_lane7 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_reset_n[7]),
    .row_valid     (row_valid[7]),
    .row_data      (row_data[7]),
    .row_ready     (row_ready[7]),
    .cfg_phase_gain(lane_phase_gain[63:56]),
    .cfg_slope_gain(lane_slope_gain[63:56]),
    .cfg_rate_gain (lane_rate_gain[63:56]),
    .cfg_weight    (lane_filter_weight[63:56]),
    .cfg_hysteresis(lane_hysteresis[127:112]),
    .cfg_clear     (slot_clears[55:49]),
    .sym_strobe    (lane_strobe[7]),
    .abort         (lane_abort[7]),
    .result_valid  (result_valid[7]),
    .result_data   (result_data[7]),
    .result_taken  (result_taken[7]),
    .result_keep   (result_keep[7]),
    .result_drop   (result_drop[7]),
    .result_lost   (result_lost[7]),
    .stat_busy     (stat_busy[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // status
  tpmi_top_status u_status (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .status           (status),
    .lane_busy        (lane_busy),
    .lane_tap_drops   (lane_tap_drops),
    .lane_result_drops(lane_result_drops),
    .stat_flags       (stat_flags),
    .stat_lane_busy   (stat_lane_busy),
    .tap_drops        (tap_drops),
    .result_drops     (result_drops)
  );

endmodule
