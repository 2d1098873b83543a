// Tracking loop. A row starts once the estimate holds the updates of every row up to three before it, and its
// ports then pass PORTS_PER_CYCLE at a time through the rotation angle, rotator, derotation, correlation with
// the stored channel, phase detector and loop filter. A finished update waits until the third row after its
// own has started, so the loop delay is three rows at any row rate, and is applied at once while draining.
module tpmi_lane_tracker
  import tpmi_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  // next row
  input  logic                             head_allowed,
  input  logic [8:0]                       head_prb,
  input  logic [1:0]                       head_stream,
  output logic                             row_start,
  input  logic [95:0]                      data_row,
  output logic                             data_pop,

  // channel reference and group closing
  input  logic                             prefetch_hold,
  output logic [3:0]                       prefetch_safe,
  output logic                             close_start,
  input  logic [255:0]                     reference,

  // occasion
  input  logic [7:0]                       phase_gain,
  input  logic [7:0]                       slope_gain,
  input  logic                             new_slot,
  input  logic                             est_load,
  input  logic [15:0]                      load_theta,
  input  logic [15:0]                      load_tau,
  input  logic                             drain,
  output logic [15:0]                      est_theta,
  output logic [15:0]                      est_tau,
  output logic                             loop_idle,

  // derotated ports for the filter
  output logic                             beat_valid,
  output logic [1:0]                       beat_stream,
  output logic [1:0]                       beat_index,
  output logic [24*PORTS_PER_CYCLE-1:0]    beat_y
);

  localparam int P = PORTS_PER_CYCLE;
  localparam int R = CYCLES_PER_ROW;
  localparam int ROW_BEAT_BITS = (R > 1) ? $clog2(R) : 1;

  // loop filter update
  typedef struct packed {
    logic [15:0] theta;
    logic [15:0] tau;
  } update_t;

  logic               gated_clk;
  logic               pipeline_busy;

  // row start
  logic [3:0]         since_start;
  logic [3:0]         since_close;
  logic [3:0]         since_stream [4];
  logic [1:0]         lead;
  logic [1:0]         row_id;
  logic               head_closing;
  logic               stream_ready;
  logic               close_ready;

  // slope gain times offset of each row in flight, by row number modulo four
  logic signed [17:0] tag_slope [4];

  // angle and rotator
  logic signed [9:0]  offset;
  logic signed [25:0] slope_offset;
  logic [19:0]        angle_sum;
  logic signed [18:0] slope_gain_offset;
  logic               angle_valid;
  logic [1:0]         angle_row;
  logic [1:0]         angle_stream;
  logic [15:0]        angle_phi;
  logic signed [9:0]  rotator_cosine;
  logic signed [9:0]  rotator_sine;

  // derotation beats
  logic               fetch_valid;
  logic [1:0]         fetch_beat;
  logic               fetch_more;
  logic [1:0]         fetch_next;
  logic               derotate_valid;
  logic [1:0]         derotate_beat;
  logic [1:0]         derotate_row;
  logic [1:0]         derotate_stream;
  logic signed [9:0]  derotate_cosine;
  logic signed [9:0]  derotate_sine;
  logic [24*P-1:0]    derotate_samples;
  logic               round_valid;
  logic [1:0]         round_beat;
  logic [1:0]         round_row;
  logic [1:0]         round_stream;
  logic signed [11:0] y_i [P];
  logic signed [11:0] y_q [P];

  // correlation
  logic               correlate_valid;
  logic [1:0]         correlate_beat;
  logic [1:0]         correlate_row;
  logic [1:0]         correlate_stream;
  logic signed [7:0]  ref_i [P];
  logic signed [7:0]  ref_q [P];
  logic signed [19:0] prod_ii [P];
  logic signed [19:0] prod_qq [P];
  logic signed [19:0] prod_qi [P];
  logic signed [19:0] prod_iq [P];
  logic               sum_valid;
  logic [1:0]         sum_beat;
  logic [1:0]         sum_row;
  logic signed [22:0] corr_i;
  logic signed [22:0] corr_q;
  logic signed [22:0] row_i;
  logic signed [22:0] row_q;

  // detector and loop filter
  logic               detect_valid;
  logic [1:0]         detect_row;
  logic               normalise_valid;
  logic [1:0]         normalise_row;
  logic               filter_valid;
  logic signed [11:0] error;
  logic signed [17:0] filter_slope;
  logic signed [20:0] theta_product;
  logic signed [29:0] tau_product;
  logic               update_valid;
  update_t            update;

  // update queue and accumulators
  logic               queue_valid [2];
  update_t            queue [2];
  logic               candidate_valid;
  update_t            candidate;
  logic               apply;
  logic signed [16:0] tau_sum;

  // start conditions
  assign head_closing = head_stream == 2'd3 && head_prb[2:0] == 3'd7;
  assign stream_ready = since_stream[head_stream] >= 4'(R + 1);
  assign close_ready = head_closing ? (since_close >= 4'd8 && !prefetch_hold)
                                    : (since_close >= 4'(head_stream) + 4'd2);
  assign row_start = head_allowed && since_start >= 4'(R) && lead <= 2'd2
                     && stream_ready && close_ready;
  assign close_start = row_start && head_closing;

  for (genvar s = 0; s < 4; s++) begin : g_safe
    assign prefetch_safe[s] = since_stream[s] >= 4'(R + 2) && since_close >= 4'd8;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || est_load) begin
      since_start <= 4'hf;
      since_close <= 4'hf;
      for (int s = 0; s < 4; s++)
        since_stream[s] <= 4'hf;
      row_id <= '0;
    end else begin
      since_start <= row_start ? 4'd1 : saturating(since_start);
      since_close <= close_start ? 4'd1 : saturating(since_close);
      for (int s = 0; s < 4; s++)
        since_stream[s] <= (row_start && head_stream == 2'(s)) ? 4'd1 : saturating(since_stream[s]);
      row_id <= row_id + 2'(row_start);
    end
  end

  function automatic logic [3:0] saturating(logic [3:0] count);
    return (count == 4'hf) ? count : count + 4'd1;
  endfunction

  // pipeline clock
  assign pipeline_busy = row_start | angle_valid | fetch_more | derotate_valid | round_valid | correlate_valid | sum_valid
                         | detect_valid | normalise_valid | filter_valid;

  tpmi_clock_gate u_gate (
    .clk      (clk),
    .enable   (pipeline_busy),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      angle_valid <= 1'b0;
      fetch_more <= 1'b0;
      fetch_next <= '0;
      derotate_valid <= 1'b0;
      round_valid <= 1'b0;
      correlate_valid <= 1'b0;
      sum_valid <= 1'b0;
      detect_valid <= 1'b0;
      normalise_valid <= 1'b0;
      filter_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      angle_valid <= row_start;
      fetch_more <= fetch_valid && fetch_beat != 2'(R - 1);
      fetch_next <= fetch_beat + 2'd1;
      derotate_valid <= fetch_valid;
      round_valid <= derotate_valid;
      correlate_valid <= round_valid;
      sum_valid <= correlate_valid;
      detect_valid <= sum_valid && sum_beat == 2'(R - 1);
      normalise_valid <= detect_valid;
      filter_valid <= normalise_valid;
      update_valid <= filter_valid;
    end
  end

  // rotation angle: theta + (tau * offset) >>> 4
  assign offset = $signed({1'b0, head_prb}) - 10'sd132;
  assign slope_offset = $signed(est_tau) * offset;
  assign angle_sum = {est_theta, 4'b0} + slope_offset[19:0];
  assign slope_gain_offset = $signed({1'b0, slope_gain}) * offset;

  always_ff @(posedge gated_clk) begin
    angle_phi <= angle_sum[19:4];
    angle_row <= row_id;
    angle_stream <= head_stream;
    if (row_start)
      tag_slope[row_id] <= slope_gain_offset[17:0];
  end

  // rotator
  tpmi_lane_rotator u_rotator (
    .angle (angle_phi[15:8]),
    .cosine(rotator_cosine),
    .sine  (rotator_sine)
  );

  always_ff @(posedge gated_clk) begin
    if (angle_valid) begin
      derotate_cosine <= rotator_cosine;
      derotate_sine <= rotator_sine;
      derotate_row <= angle_row;
      derotate_stream <= angle_stream;
    end
  end

  // The ports of each beat are taken from the FIFO a cycle ahead of the derotators, in step with the rotator.
  assign fetch_valid = angle_valid | fetch_more;
  assign fetch_beat = angle_valid ? 2'd0 : fetch_next;
  assign data_pop = fetch_valid && fetch_beat == 2'(R - 1);

  // Beat numbers are two bits for every P, so only the bits that a row can use select the ports.
  logic [ROW_BEAT_BITS-1:0] fetch_slot;
  logic [ROW_BEAT_BITS-1:0] correlate_slot;

  assign fetch_slot = (R > 1) ? fetch_beat[ROW_BEAT_BITS-1:0] : '0;
  assign correlate_slot = (R > 1) ? correlate_beat[ROW_BEAT_BITS-1:0] : '0;

  always_ff @(posedge gated_clk) begin
    derotate_beat <= fetch_beat;
    derotate_samples <= data_row[24 * P * int'(fetch_slot) +: 24 * P];
  end

  // derotation
  for (genvar k = 0; k < P; k++) begin : g_port
    tpmi_lane_derotator u_derotator (
      .clk   (gated_clk),
      .sample(derotate_samples[24 * k +: 24]),
      .cosine(derotate_cosine),
      .sine  (derotate_sine),
      .out_i (y_i[k]),
      .out_q (y_q[k])
    );

    assign beat_y[24 * k +: 24] = {y_i[k], y_q[k]};

    // reference, zero while the slot has no history
    assign ref_i[k] = new_slot ? 8'sd0
                      : reference[64 * int'(correlate_stream) + 16 * (int'(correlate_slot) * P + k) + 8 +: 8];
    assign ref_q[k] = new_slot ? 8'sd0
                      : reference[64 * int'(correlate_stream) + 16 * (int'(correlate_slot) * P + k) +: 8];

    always_ff @(posedge gated_clk) begin
      prod_ii[k] <= y_i[k] * ref_i[k];
      prod_qq[k] <= y_q[k] * ref_q[k];
      prod_qi[k] <= y_q[k] * ref_i[k];
      prod_iq[k] <= y_i[k] * ref_q[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    round_beat <= derotate_beat;
    round_row <= derotate_row;
    round_stream <= derotate_stream;
    correlate_beat <= round_beat;
    correlate_row <= round_row;
    correlate_stream <= round_stream;
    sum_beat <= correlate_beat;
    sum_row <= correlate_row;
  end

  assign beat_valid = correlate_valid;
  assign beat_stream = correlate_stream;
  assign beat_index = correlate_beat;

  // correlation and the row's sum
  always_comb begin
    corr_i = (sum_beat == 2'd0) ? 23'sd0 : row_i;
    corr_q = (sum_beat == 2'd0) ? 23'sd0 : row_q;
    for (int k = 0; k < P; k++) begin
      corr_i = corr_i + 23'(prod_ii[k]) + 23'(prod_qq[k]);
      corr_q = corr_q + 23'(prod_qi[k]) - 23'(prod_iq[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    row_i <= corr_i;
    row_q <= corr_q;
    detect_row <= sum_row;
  end

  // phase detector
  tpmi_lane_detector u_detector (
    .clk   (gated_clk),
    .corr_i(row_i),
    .corr_q(row_q),
    .error (error)
  );

  always_ff @(posedge gated_clk) begin
    normalise_row <= detect_row;
    filter_slope <= tag_slope[normalise_row];
  end

  // loop filter
  assign theta_product = error * $signed({1'b0, phase_gain});
  assign tau_product = error * filter_slope;

  always_ff @(posedge gated_clk) begin
    update.theta <= theta_product[19:4];
    update.tau <= tau_product[27:12];
  end

  // Finished updates wait here until the third row after theirs has started.
  assign candidate_valid = queue_valid[0] | update_valid;
  assign candidate = queue_valid[0] ? queue[0] : update;
  assign apply = candidate_valid && (lead == 2'd3 || drain);

  always_ff @(posedge clk) begin
    if (!reset_n || est_load) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else if (queue_valid[0]) begin
      if (apply) begin
        queue_valid[0] <= queue_valid[1] | update_valid;
        queue[0] <= queue_valid[1] ? queue[1] : update;
        queue_valid[1] <= queue_valid[1] & update_valid;
        queue[1] <= update;
      end else if (update_valid) begin
        queue_valid[1] <= 1'b1;
        queue[1] <= update;
      end
    end else if (update_valid && !apply) begin
      queue_valid[0] <= 1'b1;
      queue[0] <= update;
    end
  end

  // In the slice, reset_n comes through the top's pipeline, which a random start can leave
  // high with nothing reset yet, so the check waits until reset has been seen low. Only the
  // assertion reads this flag, so synthesis removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
                   !(update_valid && queue_valid[0] && queue_valid[1] && !apply));

  // accumulators
  assign tau_sum = 17'($signed(est_tau)) + 17'($signed(candidate.tau));

  always_ff @(posedge clk) begin
    if (est_load) begin
      est_theta <= load_theta;
      est_tau <= load_tau;
    end else if (apply) begin
      est_theta <= est_theta + candidate.theta;
      if (tau_sum > 17'sd32767)
        est_tau <= 16'h7fff;
      else if (tau_sum < -17'sd32768)
        est_tau <= 16'h8000;
      else
        est_tau <= tau_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || est_load)
      lead <= '0;
    else
      lead <= lead + 2'(row_start) - 2'(apply);
  end

  assign loop_idle = lead == 2'd0;

endmodule
