// Hardened lane of the precoder selector. It takes one UE occasion at a time for up to seven slots, tracks
// phase and slope row by row, filters the channel into its stores and scores the 16 precoders, and offers
// one result word per occasion. A result that it ends while the word before is still in its register waits
// for the register while result_keep is set, and is dropped otherwise. Every port is registered on the lane
// side.
module tpmi_lane
  import tpmi_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         row_valid,
  input  logic [117:0] row_data,
  output logic         row_ready,
  input  logic [7:0]   cfg_phase_gain,
  input  logic [7:0]   cfg_slope_gain,
  input  logic [7:0]   cfg_rate_gain,
  input  logic [7:0]   cfg_weight,
  input  logic [15:0]  cfg_hysteresis,
  input  logic [6:0]   cfg_clear,
  input  logic         sym_strobe,
  input  logic         abort,
  output logic         result_valid,
  output logic [63:0]  result_data,
  input  logic         result_taken,
  input  logic         result_keep,
  output logic         result_drop,
  output logic         result_lost,
  output logic         stat_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset and port registers
  logic         reset_stage;
  logic         reset_n;
  logic         row_offered;
  logic         ready_seen;
  logic [47:0]  cfg_q;
  logic [6:0]   clear_q;
  logic         strobe_q;
  logic         abort_q;
  logic         taken_q;
  logic         keep_q;

  // row FIFO
  logic         head_valid;
  logic [8:0]   head_prb;
  logic [1:0]   head_stream;
  logic         head_first;
  logic         head_last;
  logic [2:0]   head_slot;
  logic         head_clear;
  logic         head_allowed;
  logic         occasion_allows;
  logic         head_discard;
  logic         tail_has_last;
  logic [95:0]  data_row;
  logic         data_pop;
  logic [47:0]  start_cfg;
  logic [11:0]  start_symbol;
  logic [5:0]   start_ue;

  // occasion
  logic         row_start;
  logic         loop_idle;
  logic [15:0]  est_theta;
  logic [15:0]  est_tau;
  logic         drain;
  logic         est_load;
  logic [15:0]  load_theta;
  logic [15:0]  load_tau;
  logic         occasion_start;
  logic [7:0]   phase_gain;
  logic [7:0]   slope_gain;
  logic [7:0]   weight;
  logic         new_slot;
  logic [7:0]   slot_base;
  logic         occasion_state_read;
  logic [6:0]   occasion_state_addr;
  logic         end_push;
  logic         end_empty;
  logic         end_busy;
  logic         write_unsafe;
  logic         closing_next;
  logic         group_writing;
  logic [2:0]   end_slot;
  logic [5:0]   end_ue;
  logic         end_new;
  logic [7:0]   end_weight;
  logic [15:0]  end_hysteresis;
  logic [15:0]  end_theta;
  logic [15:0]  end_omega;
  logic [15:0]  end_tau;
  logic [11:0]  end_stamp;
  logic         abandon_drop;

  // tracker, channel and filter
  logic         prefetch_hold;
  logic [3:0]   prefetch_safe;
  logic         close_start;
  logic [255:0] reference;
  logic         beat_valid;
  logic [1:0]   beat_stream;
  logic [1:0]   beat_index;
  logic [24*PORTS_PER_CYCLE-1:0] beat_y;
  logic [3:0]   write_request;
  logic [7:0]   write_addr;
  logic [63:0]  write_data;
  logic         group_push;
  logic [5:0]   group_index;
  logic         group_first;
  logic         blend_idle;
  logic         no_group_yet;
  logic         head_closing;

  // scorer and memories
  logic         score_request;
  logic [1:0]   score_stream;
  logic [7:0]   score_addr;
  logic         score_grant;
  logic [63:0]  score_data;
  logic         scorer_state_request;
  logic         scorer_state_write;
  logic [6:0]   scorer_state_addr;
  logic [63:0]  scorer_state_data;
  logic         scorer_state_grant;
  logic         result_push;
  logic         result_waiting;
  logic [63:0]  result_word;
  logic [3:0]   chan_read;
  logic [3:0]   chan_write;
  logic [31:0]  chan_addr;
  logic [255:0] chan_data;
  logic         state_read;
  logic         state_write;
  logic [6:0]   state_addr;
  logic [63:0]  state_write_data;
  logic [63:0]  state_data;

  // The reset arrives from the top's pipeline and passes two more flops here.
  always_ff @(posedge clk_core) begin
    reset_stage <= rst_core_n;
    reset_n <= reset_stage;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      row_offered <= 1'b0;
      ready_seen <= 1'b0;
      clear_q <= '0;
      strobe_q <= 1'b0;
      abort_q <= 1'b0;
      taken_q <= 1'b0;
      keep_q <= 1'b0;
    end else begin
      row_offered <= row_valid;
      ready_seen <= row_ready;
      clear_q <= cfg_clear;
      strobe_q <= sym_strobe;
      abort_q <= abort;
      taken_q <= result_taken;
      keep_q <= result_keep;
    end
  end

  always_ff @(posedge clk_core)
    cfg_q <= {cfg_phase_gain, cfg_slope_gain, cfg_rate_gain, cfg_weight, cfg_hysteresis};

  // row input
  tpmi_lane_row_input u_row_input (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .port_reset_n(reset_stage),
    .scan_en     (scan_en),
    .row_data    (row_data),
    .in_valid    (row_offered & ready_seen),
    .row_ready   (row_ready),
    .cfg_word    (cfg_q),
    .clear_pulse (clear_q),
    .strobe      (strobe_q),
    .abort       (abort_q),
    .head_valid  (head_valid),
    .head_prb    (head_prb),
    .head_stream (head_stream),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_slot   (head_slot),
    .head_clear  (head_clear),
    .head_pop    (row_start | head_discard),
    .tail_has_last(tail_has_last),
    .data_row    (data_row),
    .data_pop    (data_pop | head_discard),
    .start_cfg   (start_cfg),
    .start_symbol(start_symbol),
    .start_ue    (start_ue)
  );

  // occasion control
  tpmi_lane_occasion u_occasion (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .abort          (abort_q),
    .tail_has_last  (tail_has_last),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_slot      (head_slot),
    .head_clear     (head_clear),
    .head_allowed   (occasion_allows),
    .head_discard   (head_discard),
    .start_cfg      (start_cfg),
    .start_symbol   (start_symbol),
    .start_ue       (start_ue),
    .row_start      (row_start),
    .loop_idle      (loop_idle),
    .est_theta      (est_theta),
    .est_tau        (est_tau),
    .drain          (drain),
    .est_load       (est_load),
    .load_theta     (load_theta),
    .load_tau       (load_tau),
    .occasion_start (occasion_start),
    .phase_gain     (phase_gain),
    .slope_gain     (slope_gain),
    .weight         (weight),
    .new_slot       (new_slot),
    .slot_base      (slot_base),
    .blend_idle     (blend_idle),
    .no_group_yet   (no_group_yet),
    .end_busy       (end_busy),
    .state_read     (occasion_state_read),
    .state_addr     (occasion_state_addr),
    .state_read_data(state_data),
    .end_push       (end_push),
    .end_empty      (end_empty),
    .end_slot       (end_slot),
    .end_ue         (end_ue),
    .end_new        (end_new),
    .end_weight     (end_weight),
    .end_hysteresis (end_hysteresis),
    .end_theta      (end_theta),
    .end_omega      (end_omega),
    .end_tau        (end_tau),
    .end_stamp      (end_stamp),
    .abandon_drop   (abandon_drop),
    .busy           (stat_busy)
  );

  // A closing row would overwrite a group of the same slot that the scorer has yet to read back.
  assign closing_next = occasion_allows && head_stream == 2'd3 && head_prb[2:0] == 3'd7;

  // A row of the group that the filter is writing waits until the filter is idle. Only an occasion joined by
  // lost beats has such rows. They must read the written group back, and a second closing row must not
  // write before the first write's job is pending at the scorer.
  assign group_writing = !blend_idle && head_prb[8:3] == group_index;
  assign head_allowed = occasion_allows && !(closing_next && write_unsafe) && !group_writing;

  // tracking loop
  tpmi_lane_tracker u_tracker (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .head_allowed (head_allowed),
    .head_prb     (head_prb),
    .head_stream  (head_stream),
    .row_start    (row_start),
    .data_row     (data_row),
    .data_pop     (data_pop),
    .prefetch_hold(prefetch_hold),
    .prefetch_safe(prefetch_safe),
    .close_start  (close_start),
    .reference    (reference),
    .phase_gain   (phase_gain),
    .slope_gain   (slope_gain),
    .new_slot     (new_slot),
    .est_load     (est_load),
    .load_theta   (load_theta),
    .load_tau     (load_tau),
    .drain        (drain),
    .est_theta    (est_theta),
    .est_tau      (est_tau),
    .loop_idle    (loop_idle),
    .beat_valid   (beat_valid),
    .beat_stream  (beat_stream),
    .beat_index   (beat_index),
    .beat_y       (beat_y)
  );

  // channel stores
  assign head_closing = head_allowed && head_stream == 2'd3 && head_prb[2:0] == 3'd7;

  tpmi_lane_channel u_channel (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .occasion_start  (occasion_start),
    .new_slot        (new_slot),
    .slot_base       (slot_base),
    .row_start       (row_start),
    .row_stream      (head_stream),
    .row_group       (head_prb[8:3]),
    .head_closing    (head_closing),
    .head_group      (head_prb[8:3]),
    .prefetch_safe   (prefetch_safe),
    .prefetch_hold   (prefetch_hold),
    .write_request   (write_request),
    .write_addr      (write_addr),
    .write_group     (group_index),
    .score_request   (score_request),
    .score_stream    (score_stream),
    .score_addr      (score_addr),
    .score_grant     (score_grant),
    .score_data      (score_data),
    .reference       (reference),
    .mem_read        (chan_read),
    .mem_write       (chan_write),
    .mem_addr        (chan_addr),
    .mem_data        (chan_data)
  );

  tpmi_sram_256x64 u_chan0 (
    .clk       (clk_core),
    .read_en   (chan_read[0]),
    .write_en  (chan_write[0]),
    .addr      (chan_addr[7:0]),
    .write_data(write_data),
    .read_data (chan_data[63:0])
  );

  tpmi_sram_256x64 u_chan1 (
    .clk       (clk_core),
    .read_en   (chan_read[1]),
    .write_en  (chan_write[1]),
    .addr      (chan_addr[15:8]),
    .write_data(write_data),
    .read_data (chan_data[127:64])
  );

  tpmi_sram_256x64 u_chan2 (
    .clk       (clk_core),
    .read_en   (chan_read[2]),
    .write_en  (chan_write[2]),
    .addr      (chan_addr[23:16]),
    .write_data(write_data),
    .read_data (chan_data[191:128])
  );

  tpmi_sram_256x64 u_chan3 (
    .clk       (clk_core),
    .read_en   (chan_read[3]),
    .write_en  (chan_write[3]),
    .addr      (chan_addr[31:24]),
    .write_data(write_data),
    .read_data (chan_data[255:192])
  );

  // channel filter
  tpmi_lane_filter u_filter (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .occasion_start(occasion_start),
    .new_slot      (new_slot),
    .weight        (weight),
    .slot_base     (slot_base),
    .beat_valid    (beat_valid),
    .beat_stream   (beat_stream),
    .beat_index    (beat_index),
    .beat_y        (beat_y),
    .close_start   (close_start),
    .close_group   (head_prb[8:3]),
    .reference     (reference),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .job_push      (group_push),
    .job_group     (group_index),
    .job_first     (group_first),
    .blend_idle    (blend_idle),
    .no_group_yet  (no_group_yet)
  );

  // scorer
  tpmi_lane_scorer u_scorer (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .occasion_start  (occasion_start),
    .slot_base       (slot_base),
    .group_push      (group_push),
    .group_index     (group_index),
    .group_first     (group_first),
    .end_push        (end_push),
    .end_empty       (end_empty),
    .end_busy        (end_busy),
    .write_closing   (closing_next),
    .write_group     (head_prb[8:3]),
    .write_unsafe    (write_unsafe),
    .end_slot        (end_slot),
    .end_ue          (end_ue),
    .end_new         (end_new),
    .end_weight      (end_weight),
    .end_hysteresis  (end_hysteresis),
    .end_theta       (end_theta),
    .end_omega       (end_omega),
    .end_tau         (end_tau),
    .end_stamp       (end_stamp),
    .score_request   (score_request),
    .score_stream    (score_stream),
    .score_addr      (score_addr),
    .score_grant     (score_grant),
    .score_data      (score_data),
    .state_request   (scorer_state_request),
    .state_write     (scorer_state_write),
    .state_addr      (scorer_state_addr),
    .state_write_data(scorer_state_data),
    .state_grant     (scorer_state_grant),
    .state_read_data (state_data),
    .result_hold     (result_waiting & keep_q),
    .result_push     (result_push),
    .result_word     (result_word)
  );

  // state store port, occasion loads first
  assign scorer_state_grant = scorer_state_request & ~occasion_state_read;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state_read <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_read <= occasion_state_read | (scorer_state_grant & ~scorer_state_write);
      state_write <= scorer_state_grant & scorer_state_write;
    end
  end

  always_ff @(posedge clk_core) begin
    state_addr <= occasion_state_read ? occasion_state_addr : scorer_state_addr;
    if (scorer_state_grant)
      state_write_data <= scorer_state_data;
  end

  tpmi_sram_128x64 u_state (
    .clk       (clk_core),
    .read_en   (state_read),
    .write_en  (state_write),
    .addr      (state_addr),
    .write_data(state_write_data),
    .read_data (state_data)
  );

  // result port
  tpmi_lane_result u_result (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .push        (result_push),
    .word        (result_word),
    .abandon_drop(abandon_drop),
    .taken       (taken_q),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_drop (result_drop),
    .result_lost (result_lost),
    .waiting     (result_waiting)
  );

  // Scan chains are stitched after placement, so scan_in is unread here.
  assign scan_out = '0;

endmodule
