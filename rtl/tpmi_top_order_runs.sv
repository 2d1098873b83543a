// Order runs of every UE, beside the router.
// A UE's occasions form runs, one for each stay on a lane, and every first beat
// carries its run number to the tap. A result may leave only when its run is its
// UE's oldest one, so a run that is not is marked fenced. We ask the lane records
// in turn whether each UE's oldest run still has an occasion, and once none has
// one, the next run becomes the oldest and the records are told. A question and
// that news share one message a cycle, and the news goes first.
module tpmi_top_order_runs
  import tpmi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      alloc_valid,
  input  logic [5:0]                alloc_ue,
  input  logic                      alloc_move,
  output logic [ORDER_GEN_BITS-1:0] alloc_gen,
  output logic                      alloc_fenced,
  output logic                      message_valid,
  output logic                      message_lift,
  output logic [5:0]                message_ue,
  output logic [ORDER_GEN_BITS-1:0] message_gen,
  input  logic                      answer_valid,
  input  logic [5:0]                answer_ue,
  input  logic [ORDER_GEN_BITS-1:0] answer_gen,
  input  logic                      answer_found
);

  logic [ORDER_GEN_BITS-1:0] current [UES];
  logic [ORDER_GEN_BITS-1:0] oldest [UES];
  logic [5:0]                scan;
  logic [ORDER_GEN_BITS-1:0] next_gen;
  logic                      room;
  logic                      advance;

  // A move opens a new run. With every run number in use, which needs a UE to
  // move fifteen times while its oldest result waits, it stays in the last run.
  assign next_gen = current[alloc_ue] + 1'b1;
  assign room = next_gen != oldest[alloc_ue];
  assign alloc_gen = (alloc_move && room) ? next_gen : current[alloc_ue];
  assign alloc_fenced = alloc_gen != oldest[alloc_ue];

  assign advance = answer_valid && !answer_found && oldest[answer_ue] == answer_gen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int u = 0; u < UES; u++) begin
        current[u] <= '0;
        oldest[u] <= '0;
      end
    end else begin
      if (alloc_valid)
        current[alloc_ue] <= alloc_gen;
      if (advance)
        oldest[answer_ue] <= answer_gen + 1'b1;
    end
  end

  // one UE asked each cycle, unless a run became the oldest
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan <= '0;
      message_valid <= 1'b0;
      message_lift <= 1'b0;
    end else begin
      scan <= scan + 6'(!advance);
      message_valid <= advance || current[scan] != oldest[scan];
      message_lift <= advance;
    end
  end

  always_ff @(posedge clk) begin
    message_ue <= advance ? answer_ue : scan;
    message_gen <= advance ? answer_gen + 1'b1 : oldest[scan];
  end

  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // an oldest run never passes the current one
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(advance && current[answer_ue] == answer_gen));

endmodule
