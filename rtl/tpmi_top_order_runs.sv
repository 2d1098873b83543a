// Order runs of every UE, beside the router.
// A UE's occasions form runs, one for each stay on a lane, and every first beat
// carries its run number to the tap. A result may leave only when its run is its
// UE's oldest one, so a run that is not is marked fenced. We ask the lane records
// in turn whether each UE's oldest run still has an occasion, and once none has
// one, the next run becomes the oldest and the records are told.
// A run whose occasions were all dropped keeps its number until the oldest run
// passes it, so a UE that moves often while its oldest result waits would run
// out of numbers. When the scan finds a UE's runs spanning ORDER_SWEEP_SPAN
// numbers, a sweep asks about each of them from the newest down and renumbers
// the live ones to sit right below the current run, which frees every number
// below them.
module tpmi_top_order_runs
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      alloc_valid,
  input  logic [5:0]                alloc_ue,
  input  logic                      alloc_move,
  output logic [ORDER_GEN_BITS-1:0] alloc_gen,
  output logic                      alloc_fenced,
  output logic                      message_valid,
  output logic [1:0]                message_kind,
  output logic [5:0]                message_ue,
  output logic [ORDER_GEN_BITS-1:0] message_gen,
  output logic [ORDER_GEN_BITS-1:0] message_to,
  input  logic                      answer_valid,
  input  logic                      answer_sweep,
  input  logic [5:0]                answer_ue,
  input  logic [ORDER_GEN_BITS-1:0] answer_gen,
  input  logic                      answer_found
);

  logic [ORDER_GEN_BITS-1:0] current [UES];
  logic [ORDER_GEN_BITS-1:0] oldest [UES];
  logic [5:0]                scan;
  logic [ORDER_GEN_BITS-1:0] next_gen;
  logic [ORDER_GEN_BITS-1:0] oldest_next;
  logic                      room;

  // sweep
  logic                      busy;
  logic                      finish;
  logic [5:0]                sweep_ue;
  logic [ORDER_GEN_BITS-1:0] ask_gen;
  logic [ORDER_GEN_BITS-1:0] asks_left;
  logic [ORDER_GEN_BITS-1:0] answers_left;
  logic [ORDER_GEN_BITS-1:0] target;

  logic                      advance;
  logic [ORDER_GEN_BITS-1:0] span;
  logic                      start;
  logic                      sweep_answer;
  logic                      renumber;
  logic                      send_finish;
  logic                      send_sweep;
  logic                      scan_turn;
  logic                      scan_skip;

  // A move opens a new run. The sweeps keep a number free for it; the
  // assertion below fires if none is.
  assign next_gen = current[alloc_ue] + 1'b1;
  assign room = next_gen != oldest[alloc_ue];
  assign alloc_gen = (alloc_move && room) ? next_gen : current[alloc_ue];
  assign alloc_fenced = alloc_gen != oldest[alloc_ue];

  // Answers come back in the order of the questions. A UE is asked once a
  // round of the scan, so its answer always names its oldest run.
  assign advance = answer_valid && !answer_sweep && !answer_found;
  assign sweep_answer = answer_valid & answer_sweep;
  assign renumber = sweep_answer && answer_found && answer_gen != target;

  // one message a cycle, in this order of priority
  assign send_finish = !advance && !renumber && finish;
  assign send_sweep = !advance && !renumber && !finish && busy && asks_left != '0;
  assign scan_turn = !advance && !renumber && !finish && !send_sweep;
  assign span = current[scan] - oldest[scan];
  assign start = scan_turn && !busy && span >= ORDER_GEN_BITS'(ORDER_SWEEP_SPAN);
  assign scan_skip = start || (busy && scan == sweep_ue);

  // each UE's two numbers behind their own clock gates
  assign oldest_next = advance ? answer_gen + 1'b1 : target + 1'b1;

  for (genvar u = 0; u < UES; u++) begin : g_ue
    logic                      current_clk;
    logic                      oldest_clk;
    logic [ORDER_GEN_BITS-1:0] current_gen;
    logic [ORDER_GEN_BITS-1:0] oldest_gen;

    tpmi_clock_gate u_current_gate (
      .clk      (clk),
      .enable   (alloc_valid && alloc_ue == 6'(u)),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(current_clk)
    );

    tpmi_clock_gate u_oldest_gate (
      .clk      (clk),
      .enable   ((advance && answer_ue == 6'(u)) || (send_finish && sweep_ue == 6'(u))),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(oldest_clk)
    );

    always_ff @(posedge current_clk) begin
      if (!reset_n)
        current_gen <= '0;
      else
        current_gen <= alloc_gen;
    end

    always_ff @(posedge oldest_clk) begin
      if (!reset_n)
        oldest_gen <= '0;
      else
        oldest_gen <= oldest_next;
    end

    assign current[u] = current_gen;
    assign oldest[u] = oldest_gen;
  end

  // The sweep asks from current - 1 down to the oldest run, and the answers
  // come back in that order. Each live run is renumbered to the target, the
  // highest number below the runs placed before it, and at the end the lowest
  // one placed becomes the oldest and is lifted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      asks_left <= '0;
      answers_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      sweep_ue <= scan;
      ask_gen <= current[scan] - 1'b1;
      target <= current[scan] - 1'b1;
      asks_left <= span;
      answers_left <= span;
    end else begin
      if (send_sweep) begin
        ask_gen <= ask_gen - 1'b1;
        asks_left <= asks_left - 1'b1;
      end
      if (sweep_answer) begin
        answers_left <= answers_left - 1'b1;
        if (answer_found)
          target <= target - 1'b1;
        if (answers_left == ORDER_GEN_BITS'(1))
          finish <= 1'b1;
      end
      if (send_finish) begin
        finish <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // messages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan <= '0;
      message_valid <= 1'b0;
    end else begin
      scan <= scan + 6'(scan_turn);
      message_valid <= advance || renumber || send_finish || send_sweep
                       || (scan_turn && !scan_skip && current[scan] != oldest[scan]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      message_kind <= ORDER_LIFT;
      message_ue <= answer_ue;
      message_gen <= answer_gen + 1'b1;
    end else if (renumber) begin
      message_kind <= ORDER_RENUMBER;
      message_ue <= sweep_ue;
      message_gen <= answer_gen;
    end else if (send_finish) begin
      message_kind <= ORDER_LIFT;
      message_ue <= sweep_ue;
      message_gen <= target + 1'b1;
    end else if (send_sweep) begin
      message_kind <= ORDER_SWEEP;
      message_ue <= sweep_ue;
      message_gen <= ask_gen;
    end else begin
      message_kind <= ORDER_ASK;
      message_ue <= scan;
      message_gen <= oldest[scan];
    end
    message_to <= target;
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // an answer names the oldest run, which never passes the current one, and a
  // move always finds a number
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(answer_valid && !answer_sweep && oldest[answer_ue] != answer_gen));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(advance && current[answer_ue] == answer_gen));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(alloc_valid && alloc_move && !room));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(sweep_answer && (!busy || answer_ue != sweep_ue)));

endmodule
