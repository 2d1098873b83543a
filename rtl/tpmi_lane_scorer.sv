// Precoder scorer. For each written group it reads the four streams back from the channel stores and adds
// |x|^2 of the 16 precoders, four a cycle, to the occasion's sums. At the occasion's end it blends the sums
// into the slot's smoothed scores, ranks them, applies hysteresis to the stored choice, issues the result
// word and writes the scores and the state word back. Group jobs wait as one pending bit a group and are taken
// lowest first, so a burst of closing rows loses no job. When an occasion ends, its groups still pending move
// aside and go ahead of its end job, and the next occasion's groups collect behind it. A closing row waits while
// the scorer has still to read back the group that it would overwrite. A result word that the lane's register
// cannot take yet waits here while result_hold is set.
module tpmi_lane_scorer
  import tpmi_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // jobs
  input  logic        occasion_start,
  input  logic [7:0]  slot_base,
  input  logic        group_push,
  input  logic [5:0]  group_index,
  input  logic        group_first,
  input  logic        end_push,
  input  logic        end_empty,
  output logic        end_busy,

  // channel groups not yet read back
  input  logic        write_closing,
  input  logic [5:0]  write_group,
  output logic        write_unsafe,

  // the occasion that ended
  input  logic [2:0]  end_slot,
  input  logic [5:0]  end_ue,
  input  logic        end_new,
  input  logic [7:0]  end_weight,
  input  logic [15:0] end_hysteresis,
  input  logic [15:0] end_theta,
  input  logic [15:0] end_omega,
  input  logic [15:0] end_tau,
  input  logic [11:0] end_stamp,

  // channel store read-back
  output logic        score_request,
  output logic [1:0]  score_stream,
  output logic [7:0]  score_addr,
  input  logic        score_grant,
  input  logic [63:0] score_data,

  // state store
  output logic        state_request,
  output logic        state_write,
  output logic [6:0]  state_addr,
  output logic [63:0] state_write_data,
  input  logic        state_grant,
  input  logic [63:0] state_read_data,

  input  logic        result_hold,
  output logic        result_push,
  output logic [63:0] result_word
);

  localparam int SCORE_BITS = 28;

  typedef enum logic [4:0] {
    IDLE,
    GROUP_READ,
    GROUP_WAIT,
    GROUP_CAPTURE,
    GROUP_SCORE,
    GROUP_DRAIN,
    END_START,
    END_CURRENT_READ,
    END_CURRENT_WAIT,
    END_CURRENT_CAPTURE,
    END_WORD_READ,
    END_WORD_WAIT,
    END_WORD_LOW,
    END_WORD_HIGH,
    END_SMOOTH_DRAIN,
    END_RANK,
    END_CURRENT_SCORE,
    END_DECIDE,
    END_RESULT,
    END_WRITE,
    END_WRITE_STATE
  } step_t;

  step_t             step;
  logic [GROUPS-1:0] pending;
  logic              pending_first;
  logic [GROUPS-1:0] pending_left;
  logic [GROUPS-1:0] ended;
  logic              ended_first;
  logic [7:0]        ended_base;
  logic              end_waiting;
  logic              end_waiting_empty;
  logic              ended_groups;
  logic              take_ended;
  logic              job_reading;
  logic              same_slot;
  logic              write_known;
  logic              wait_ended;
  logic              wait_pending;
  logic              take_end;
  logic              take_group;
  logic [GROUPS-1:0] candidates;
  logic [5:0]        next_group;
  logic              job_flag;
  logic [1:0] stream;
  logic [1:0] cophase;
  logic [3:0] index;
  logic [1:0] drain_count;
  logic       score_clk;

  // scores
  logic [SCORE_BITS-1:0] sums [16];
  logic                  clear_sums;

  // group scoring pipeline
  logic [63:0]        operand;
  logic               x_valid;
  logic [1:0]         x_cophase;
  logic               x_load;
  logic signed [10:0] x_i [4];
  logic signed [10:0] x_q [4];
  logic               power_valid;
  logic [1:0]         power_cophase;
  logic               power_load;
  logic [19:0]        power [4];

  // smoothing pipeline
  logic                  smooth_valid;
  logic [3:0]            smooth_index;
  logic [SCORE_BITS-1:0] smooth_old;
  logic [SCORE_BITS-1:0] old_high;
  logic                  difference_valid;
  logic [3:0]            difference_index;
  logic signed [28:0]    difference;
  logic [SCORE_BITS-1:0] difference_old;
  logic                  smoothed_valid;
  logic [3:0]            smoothed_index;
  logic signed [37:0]    smoothed;

  // ranking and choice
  logic [3:0]            current;
  logic [SCORE_BITS-1:0] rank_value;
  logic [3:0]            best_index;
  logic [SCORE_BITS-1:0] best_value;
  logic [3:0]            second_index;
  logic [SCORE_BITS-1:0] second_value;
  logic                  second_valid;
  logic [11:0]           current_field;
  logic [SCORE_BITS:0]   current_limit;
  logic                  switch_choice;
  logic                  keep_second;
  logic [3:0]            chosen;
  logic [3:0]            runner;
  logic [11:0]           chosen_field;
  logic [11:0]           runner_field;

  // jobs: the ended occasion's groups, then its end job, then the open occasion's groups
  assign ended_groups = ended != '0;
  assign take_ended = step == IDLE && ended_groups;
  assign take_end = step == IDLE && !ended_groups && end_waiting;
  assign take_group = step == IDLE && !ended_groups && !end_waiting && pending != '0;
  assign candidates = ended_groups ? ended : pending;

  // A closing row that waits for its group has it scored next, once the jobs ahead of it allow.
  assign same_slot = ended_base == slot_base;
  assign write_known = write_closing && write_group < 6'(GROUPS);
  assign wait_ended = write_known && same_slot && ended[write_group];
  assign wait_pending = write_known && pending[write_group];

  always_comb begin
    next_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (candidates[g])
        next_group = 6'(g);
    if (ended_groups ? wait_ended : wait_pending)
      next_group = write_group;
  end

  always_comb begin
    pending_left = pending;
    if (take_group)
      pending_left[next_group] = 1'b0;
  end

  // An occasion that starts finds only the groups of an abandoned one, which no end job will use.
  always_ff @(posedge clk) begin
    if (!reset_n || occasion_start || end_push) begin
      pending <= '0;
    end else begin
      pending <= pending_left;
      if (group_push)
        pending[group_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || end_push)
      pending_first <= 1'b0;
    else if (group_push && group_first)
      pending_first <= 1'b1;
    else if (take_group)
      pending_first <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ended <= '0;
    else if (end_push)
      ended <= pending_left;
    else if (take_ended)
      ended[next_group] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (end_push) begin
      ended_first <= pending_first && !take_group;
      ended_base <= slot_base;
    end else if (take_ended) begin
      ended_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_waiting <= 1'b0;
    end else if (end_push) begin
      end_waiting <= 1'b1;
      end_waiting_empty <= end_empty;
    end else if (take_end) begin
      end_waiting <= 1'b0;
    end
  end

  // Waiting groups and the one being read are still needed in the channel store.
  assign job_reading = step inside {GROUP_READ, GROUP_WAIT, GROUP_CAPTURE, GROUP_SCORE};
  assign write_unsafe = write_group < 6'(GROUPS)
                        && ((same_slot && ended[write_group]) || pending[write_group]
                            || (job_reading && score_addr == slot_base + 8'(write_group)));

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
                   group_push |-> group_index < 6'(GROUPS) && !pending[group_index]);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
                   end_push |-> !end_busy && !ended_groups && !group_push);

  always_ff @(posedge clk) begin
    if (!reset_n)
      end_busy <= 1'b0;
    else if (end_push)
      end_busy <= 1'b1;
    else if (step == END_WRITE_STATE && state_grant)
      end_busy <= 1'b0;
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (take_end)
            step <= END_START;
          else if (take_ended || take_group)
            step <= GROUP_READ;
        end

        GROUP_READ:
          if (score_grant)
            step <= GROUP_WAIT;

        GROUP_WAIT:
          step <= GROUP_CAPTURE;

        GROUP_CAPTURE:
          step <= GROUP_SCORE;

        GROUP_SCORE:
          if (cophase == 2'd3)
            step <= (stream == 2'd3) ? GROUP_DRAIN : GROUP_READ;

        GROUP_DRAIN:
          if (drain_count == 2'd2)
            step <= IDLE;

        END_START:
          step <= end_new ? END_RANK : END_CURRENT_READ;

        END_CURRENT_READ:
          if (state_grant)
            step <= END_CURRENT_WAIT;

        END_CURRENT_WAIT:
          step <= END_CURRENT_CAPTURE;

        END_CURRENT_CAPTURE:
          step <= END_WORD_READ;

        END_WORD_READ:
          if (state_grant)
            step <= END_WORD_WAIT;

        END_WORD_WAIT:
          step <= END_WORD_LOW;

        END_WORD_LOW:
          step <= END_WORD_HIGH;

        END_WORD_HIGH:
          step <= (index[2:0] == 3'd7) ? END_SMOOTH_DRAIN : END_WORD_READ;

        END_SMOOTH_DRAIN:
          if (drain_count == 2'd2)
            step <= END_RANK;

        END_RANK:
          if (index == 4'd15)
            step <= END_CURRENT_SCORE;

        END_CURRENT_SCORE:
          step <= END_DECIDE;

        END_DECIDE:
          step <= END_RESULT;

        END_RESULT:
          if (!result_hold)
            step <= END_WRITE;

        END_WRITE:
          if (state_grant && index[2:0] == 3'd7)
            step <= END_WRITE_STATE;

        default:
          if (state_grant)
            step <= IDLE;
      endcase
    end
  end

  // counters
  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
        job_flag <= ended_groups ? ended_first : end_waiting ? end_waiting_empty : pending_first;
        stream <= '0;
        cophase <= '0;
        index <= '0;
        drain_count <= '0;
      end
      GROUP_SCORE: begin
        cophase <= cophase + 2'd1;
        if (cophase == 2'd3)
          stream <= stream + 2'd1;
      end
      GROUP_DRAIN, END_SMOOTH_DRAIN:
        drain_count <= drain_count + 2'd1;
      END_WORD_HIGH:
        index <= (index[2:0] == 3'd7) ? 4'd0 : index + 4'd1;
      END_RANK:
        index <= index + 4'd1;
      END_RESULT:
        index <= '0;
      END_WRITE:
        if (state_grant)
          index <= index + 4'd1;
      default: begin
      end
    endcase
  end

  // memory requests
  assign score_request = step == GROUP_READ;
  assign score_stream = stream;

  always_ff @(posedge clk) begin
    if (step == IDLE)
      score_addr <= (ended_groups ? ended_base : slot_base) + 8'(next_group);
  end

  always_comb begin
    state_request = 1'b0;
    state_write = 1'b0;
    state_addr = {end_slot, 4'd0};
    state_write_data = {end_theta, end_omega, end_tau, end_stamp, chosen};
    case (step)
      END_CURRENT_READ:
        state_request = 1'b1;
      END_WORD_READ: begin
        state_request = 1'b1;
        state_addr = {end_slot, 4'(index[2:0]) + 4'd1};
      end
      END_WRITE: begin
        state_request = 1'b1;
        state_write = 1'b1;
        state_addr = {end_slot, 4'(index[2:0]) + 4'd1};
        state_write_data = {4'd0, sums[{index[2:0], 1'b1}], 4'd0, sums[{index[2:0], 1'b0}]};
      end
      END_WRITE_STATE: begin
        state_request = 1'b1;
        state_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // datapath clock
  tpmi_clock_gate u_gate (
    .clk      (clk),
    .enable   (step != IDLE),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(score_clk)
  );

  // precoder outputs: x = c0 + u c1 + v c2 + u v c3, for the four u of one v
  always_ff @(posedge score_clk) begin
    if (step == GROUP_CAPTURE)
      operand <= score_data;
  end

  for (genvar u = 0; u < 4; u++) begin : g_inner
    logic signed [10:0] sum_i;
    logic signed [10:0] sum_q;
    logic signed [19:0] square_i;
    logic signed [19:0] square_q;

    always_comb begin
      sum_i = 11'(port_i(0));
      sum_q = 11'(port_q(0));
      sum_i = sum_i + 11'(turn_i(port_i(1), port_q(1), 2'(u)));
      sum_q = sum_q + 11'(turn_q(port_i(1), port_q(1), 2'(u)));
      sum_i = sum_i + 11'(turn_i(port_i(2), port_q(2), cophase));
      sum_q = sum_q + 11'(turn_q(port_i(2), port_q(2), cophase));
      sum_i = sum_i + 11'(turn_i(port_i(3), port_q(3), cophase + 2'(u)));
      sum_q = sum_q + 11'(turn_q(port_i(3), port_q(3), cophase + 2'(u)));
    end

    always_ff @(posedge score_clk) begin
      x_i[u] <= sum_i;
      x_q[u] <= sum_q;
    end

    assign square_i = x_i[u] * x_i[u];
    assign square_q = x_q[u] * x_q[u];

    always_ff @(posedge score_clk) begin
      power[u] <= 20'(square_i) + 20'(square_q);
    end
  end

  function automatic logic signed [7:0] port_i(int port);
    return operand[16 * port + 8 +: 8];
  endfunction

  function automatic logic signed [7:0] port_q(int port);
    return operand[16 * port +: 8];
  endfunction

  // (a + jb) times j^turn, I part
  function automatic logic signed [8:0] turn_i(logic signed [7:0] a, logic signed [7:0] b, logic [1:0] turn);
    case (turn)
      2'd0: return 9'(a);
      2'd1: return -9'(b);
      2'd2: return -9'(a);
      default: return 9'(b);
    endcase
  endfunction

  // (a + jb) times j^turn, Q part
  function automatic logic signed [8:0] turn_q(logic signed [7:0] a, logic signed [7:0] b, logic [1:0] turn);
    case (turn)
      2'd0: return 9'(b);
      2'd1: return 9'(a);
      2'd2: return -9'(b);
      default: return -9'(a);
    endcase
  endfunction

  always_ff @(posedge score_clk) begin
    if (!reset_n) begin
      x_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      x_valid <= step == GROUP_SCORE;
      power_valid <= x_valid;
    end
    x_cophase <= cophase;
    x_load <= job_flag && stream == 2'd0;
    power_cophase <= x_cophase;
    power_load <= x_load;
  end

  // smoothing: S + ((w * (sum - S) + 128) >>> 8)
  always_comb begin
    smooth_valid = step == END_WORD_LOW || step == END_WORD_HIGH;
    smooth_index = {index[2:0], step == END_WORD_HIGH};
    smooth_old = (step == END_WORD_HIGH) ? old_high : state_read_data[27:0];
  end

  always_ff @(posedge score_clk) begin
    if (step == END_WORD_LOW)
      old_high <= state_read_data[59:32];
    if (!reset_n) begin
      difference_valid <= 1'b0;
      smoothed_valid <= 1'b0;
    end else begin
      difference_valid <= smooth_valid;
      smoothed_valid <= difference_valid;
    end
    difference_index <= smooth_index;
    difference <= $signed({1'b0, sums[smooth_index]}) - $signed({1'b0, smooth_old});
    difference_old <= smooth_old;
    smoothed_index <= difference_index;
    smoothed <= difference * $signed({1'b0, end_weight}) + $signed({2'b0, difference_old, 8'd0}) + 38'sd128;
  end

  // score sums
  assign clear_sums = step == END_START && job_flag;

  always_ff @(posedge score_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (clear_sums)
        sums[i] <= '0;
      else if (power_valid && power_cophase == 2'(i / 4))
        sums[i] <= (power_load ? 28'd0 : sums[i]) + 28'(power[i % 4]);
      else if (smoothed_valid && smoothed_index == 4'(i))
        sums[i] <= smoothed[35:8];
    end
  end

  // best and second best, lowest index on a tie
  assign rank_value = sums[index];

  always_ff @(posedge score_clk) begin
    if (step == END_CURRENT_CAPTURE)
      current <= state_read_data[3:0];
    if (step == END_RANK) begin
      if (index == 4'd0) begin
        best_index <= index;
        best_value <= rank_value;
        second_valid <= 1'b0;
      end else if (rank_value > best_value) begin
        second_index <= best_index;
        second_value <= best_value;
        second_valid <= 1'b1;
        best_index <= index;
        best_value <= rank_value;
      end else if (!second_valid || rank_value > second_value) begin
        second_index <= index;
        second_value <= rank_value;
        second_valid <= 1'b1;
      end
    end
    if (step == END_CURRENT_SCORE) begin
      current_field <= sums[current][26:15];
      current_limit <= {1'b0, sums[current]} + 29'({end_hysteresis, 8'd0});
    end
    if (step == END_DECIDE) begin
      chosen <= switch_choice ? best_index : current;
      runner <= keep_second ? second_index : best_index;
      chosen_field <= switch_choice ? best_value[26:15] : current_field;
      runner_field <= keep_second ? second_value[26:15] : best_value[26:15];
    end
  end

  // The runner-up is the second best, unless the stored choice stays and is not the best.
  assign switch_choice = end_new || {1'b0, best_value} > current_limit;
  assign keep_second = switch_choice || current == best_index;

  // result
  assign result_push = step == END_RESULT && !result_hold;
  assign result_word = {1'b0, end_ue, chosen, runner, chosen_field, runner_field, end_theta[15:4],
                        end_tau[15:4], end_new};

endmodule
