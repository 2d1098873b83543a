// Channel store ports and the per-stream reference registers. Each of the four stores is read into its
// reference register when a row of a new group arrives on its stream, written by the filter after a group
// closes, and read back for the scorer in cycles that neither needs. A read that meets a filter write on its
// port goes one cycle later, which the reference register still absorbs. A filter write to the group that a
// reference register holds marks it stale, so that a later row of that group reads the written value.
module tpmi_lane_channel (
  input  logic         clk,
  input  logic         reset_n,

  // occasion
  input  logic         occasion_start,
  input  logic         new_slot,
  input  logic [7:0]   slot_base,

  // rows as they start
  input  logic         row_start,
  input  logic [1:0]   row_stream,
  input  logic [5:0]   row_group,

  // a closing row waiting at the head
  input  logic         head_closing,
  input  logic [5:0]   head_group,
  input  logic [3:0]   prefetch_safe,
  output logic         prefetch_hold,

  // filter writes
  input  logic [3:0]   write_request,
  input  logic [7:0]   write_addr,
  input  logic [5:0]   write_group,

  // scorer read-back
  input  logic         score_request,
  input  logic [1:0]   score_stream,
  input  logic [7:0]   score_addr,
  output logic         score_grant,
  output logic [63:0]  score_data,

  output logic [255:0] reference,

  // the four channel stores
  output logic [3:0]   mem_read,
  output logic [3:0]   mem_write,
  output logic [31:0]  mem_addr,
  input  logic [255:0] mem_data
);

  logic [5:0] loaded_group [4];
  logic [3:0] loaded_valid;
  logic [3:0] primary;
  logic [3:0] prefetch_need;
  logic [3:0] prefetch;
  logic [3:0] stale;
  logic [3:0] ref_read;
  logic [3:0] score_read;
  logic [3:0] retry;
  logic [7:0] retry_addr [4];
  logic [3:0] ref_issued;
  logic [3:0] ref_arrives;
  logic [1:0] score_stream_issued;
  logic [1:0] score_stream_arrives;
  logic [7:0] row_addr;
  logic [7:0] head_addr;

  assign row_addr = slot_base + 8'(row_group);
  assign head_addr = slot_base + 8'(head_group);

  // requests, filter writes first
  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign primary[s] = row_start && row_stream == 2'(s) && !new_slot
                        && !(loaded_valid[s] && loaded_group[s] == row_group);
    assign prefetch_need[s] = s < 3 && head_closing && !new_slot
                              && !(loaded_valid[s] && loaded_group[s] == head_group);
    assign prefetch[s] = prefetch_need[s] && prefetch_safe[s] && !retry[s];
    assign stale[s] = write_request[s] && loaded_group[s] == write_group;
    assign ref_read[s] = !write_request[s] && (retry[s] || primary[s] || prefetch[s]);
    assign score_read[s] = score_request && score_stream == 2'(s) && !write_request[s]
                           && !retry[s] && !primary[s] && !prefetch[s];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        mem_read[s] <= 1'b0;
        mem_write[s] <= 1'b0;
        retry[s] <= 1'b0;
        ref_issued[s] <= 1'b0;
        ref_arrives[s] <= 1'b0;
      end else begin
        mem_read[s] <= ref_read[s] | score_read[s];
        mem_write[s] <= write_request[s];
        retry[s] <= primary[s] & write_request[s];
        ref_issued[s] <= ref_read[s];
        ref_arrives[s] <= ref_issued[s];
      end
    end

    always_ff @(posedge clk) begin
      if (write_request[s])
        mem_addr[8 * s +: 8] <= write_addr;
      else if (retry[s])
        mem_addr[8 * s +: 8] <= retry_addr[s];
      else if (primary[s])
        mem_addr[8 * s +: 8] <= row_addr;
      else if (prefetch[s])
        mem_addr[8 * s +: 8] <= head_addr;
      else
        mem_addr[8 * s +: 8] <= score_addr;
      if (primary[s])
        retry_addr[s] <= row_addr;
    end

    // The reference register takes the read data in the cycle it is valid.
    always_ff @(posedge clk) begin
      if (ref_arrives[s])
        reference[64 * s +: 64] <= mem_data[64 * s +: 64];
    end

    always_ff @(posedge clk) begin
      if (!reset_n || occasion_start)
        loaded_valid[s] <= 1'b0;
      else if (primary[s] || prefetch[s])
        loaded_valid[s] <= 1'b1;
      else if (stale[s])
        loaded_valid[s] <= 1'b0;
      if (primary[s])
        loaded_group[s] <= row_group;
      else if (prefetch[s])
        loaded_group[s] <= head_group;
    end
  end

  assign prefetch_hold = |prefetch_need;

  // scorer read-back
  assign score_grant = |score_read;

  always_ff @(posedge clk) begin
    score_stream_issued <= score_stream;
    score_stream_arrives <= score_stream_issued;
  end

  assign score_data = mem_data[64 * score_stream_arrives +: 64];

endmodule
