// Order fences of the result bus.
// When a UE's occasion goes to another lane than its last one, a fence takes
// the old lane's count of last beats as its end and the new lane's count as
// its start, each in the cycle in which the moving first beat passes that
// lane's tap. The new lane holds every result numbered after the start until
// the old lane has settled every number up to the end, and until every fence
// into the old lane that stood at that time has gone. No result of the UE can
// then overtake an older one, through any number of moves.
module tpmi_top_order_fences
  import tpmi_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  move_valid,
  input  logic [2:0]            move_from,
  input  logic [2:0]            move_to,
  output logic                  full,
  input  logic [ORDER_BITS-1:0] lasts_taken [LANES],
  input  logic [ORDER_BITS-1:0] settled [LANES],
  input  logic [ORDER_BITS-1:0] word_number [LANES],
  input  logic [LANES-1:0]      word_known,
  output logic [LANES-1:0]      fence_hold
);

  localparam int FENCES = 10;
  localparam int STAGES = LANES / 2;

  logic [FENCES-1:0]     fence_valid;
  logic [FENCES-1:0]     start_known;
  logic [FENCES-1:0]     end_known;
  logic [FENCES-1:0]     passed;
  logic [2:0]            fence_from [FENCES];
  logic [2:0]            fence_to [FENCES];
  logic [ORDER_BITS-1:0] fence_start [FENCES];
  logic [ORDER_BITS-1:0] fence_end [FENCES];
  logic [FENCES-1:0]     behind [FENCES];

  logic                  stage_valid [STAGES];
  logic [2:0]            stage_from [STAGES];
  logic [2:0]            stage_to [STAGES];
  logic [3:0]            stage_index [STAGES];
  logic                  pipe_valid [1:STAGES-1];
  logic [2:0]            pipe_from [1:STAGES-1];
  logic [2:0]            pipe_to [1:STAGES-1];
  logic [3:0]            pipe_index [1:STAGES-1];
  logic                  free_found;
  logic [3:0]            free_index;
  logic [3:0]            free_count;
  logic [FENCES-1:0]     reached;

  // Every lane keeps its numbers within a quarter of their range of its
  // oldest one still owed, so a difference below half the range means at or
  // after.
  function automatic logic not_before(logic [ORDER_BITS-1:0] number, logic [ORDER_BITS-1:0] mark);
    logic [ORDER_BITS-1:0] distance;
    distance = number - mark;
    return !distance[ORDER_BITS-1];
  endfunction

  // allocation
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    free_count = '0;
    for (int f = FENCES - 1; f >= 0; f--) begin
      if (!fence_valid[f]) begin
        free_found = 1'b1;
        free_index = 4'(f);
        free_count = free_count + 1'b1;
      end
    end
  end

  // The router reads the flag a cycle late, so it keeps one fence spare for
  // the move that it may be sending meanwhile.
  always_ff @(posedge clk) begin
    if (!reset_n)
      full <= 1'b0;
    else
      full <= free_count - 4'(move_valid) <= 4'd1;
  end

  // the move follows its first beat along the beat bus, one stage a cycle
  always_comb begin
    stage_valid[0] = move_valid;
    stage_from[0] = move_from;
    stage_to[0] = move_to;
    stage_index[0] = free_index;
    for (int s = 1; s < STAGES; s++) begin
      stage_valid[s] = pipe_valid[s];
      stage_from[s] = pipe_from[s];
      stage_to[s] = pipe_to[s];
      stage_index[s] = pipe_index[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 1; s < STAGES; s++)
        pipe_valid[s] <= 1'b0;
    end else begin
      for (int s = 1; s < STAGES; s++)
        pipe_valid[s] <= stage_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      pipe_from[s] <= stage_from[s-1];
      pipe_to[s] <= stage_to[s-1];
      pipe_index[s] <= stage_index[s-1];
    end
  end

  // fences
  for (genvar f = 0; f < FENCES; f++) begin : g_fence
    assign reached[f] = end_known[f] && not_before(settled[fence_from[f]], fence_end[f])
                        && (behind[f] & fence_valid) == '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fence_valid <= '0;
      start_known <= '0;
      end_known <= '0;
      passed <= '0;
    end else begin
      if (move_valid) begin
        fence_valid[free_index] <= 1'b1;
        fence_from[free_index] <= move_from;
        fence_to[free_index] <= move_to;
      end

      // A fence also waits for the fences into its old lane that stand when
      // it takes its end, because a result held by one of them is older.
      for (int s = 0; s < STAGES; s++) begin
        if (stage_valid[s] && stage_from[s][2:1] == 2'(s)) begin
          fence_end[stage_index[s]] <= lasts_taken[stage_from[s]];
          end_known[stage_index[s]] <= 1'b1;
          for (int g = 0; g < FENCES; g++)
            behind[stage_index[s]][g] <= fence_valid[g] && start_known[g] && fence_to[g] == stage_from[s];
        end
        if (stage_valid[s] && stage_to[s][2:1] == 2'(s)) begin
          fence_start[stage_index[s]] <= lasts_taken[stage_to[s]];
          start_known[stage_index[s]] <= 1'b1;
        end
      end

      // A fence goes once it is reached, and no other one waits for it.
      for (int f = 0; f < FENCES; f++) begin
        if (fence_valid[f] && start_known[f] && reached[f]) begin
          fence_valid[f] <= 1'b0;
          start_known[f] <= 1'b0;
          end_known[f] <= 1'b0;
          passed[f] <= 1'b0;
          for (int g = 0; g < FENCES; g++)
            behind[g][f] <= 1'b0;
        end else if (fence_valid[f] && start_known[f] && not_before(settled[fence_to[f]], fence_start[f])) begin
          passed[f] <= 1'b1;
        end
      end
    end
  end

  // Once the new lane has settled every number up to the start, any result
  // it shows is numbered after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fence_hold <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic stop_word;
        stop_word = 1'b0;
        for (int f = 0; f < FENCES; f++) begin
          if (fence_valid[f] && start_known[f] && fence_to[f] == 3'(l) && word_known[l]
              && (passed[f] || !not_before(fence_start[f], word_number[l])))
            stop_word = 1'b1;
        end
        fence_hold[l] <= stop_word;
      end
    end
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(move_valid && !free_found));

endmodule
