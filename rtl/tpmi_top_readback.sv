// Register readback into the west end of the result bus.
// A read is taken only if its words fit in the 32-word buffer beside every word
// already reserved, else it is dropped whole. Each taken read copies the whole
// register view into a frame in one cycle, then moves its words into the buffer
// one a cycle, while later reads wait in a short request queue.
module tpmi_top_readback
  import tpmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   read_valid,
  input  logic [4:0]             read_first,
  input  logic [5:0]             read_length,
  input  logic [7:0]             phase_gain,
  input  logic [7:0]             slope_gain,
  input  logic [7:0]             rate_gain,
  input  logic [7:0]             filter_weight,
  input  logic [15:0]            hysteresis,
  input  logic [7:0]             status,
  input  logic [16*6-1:0]        counts,
  input  logic [32*16-1:0]       map,
  input  logic                   almost_full,
  input  logic                   urgent,
  output logic                   word_valid,
  output logic [RESULT_BITS-1:0] word,
  output logic                   read_drop
);

  localparam int VIEW_BITS = 4 * 8 + 16 + 8 + 16 * 6 + 32 * 16;

  logic [VIEW_BITS-1:0] view;
  logic [VIEW_BITS-1:0] frame;
  logic                 frame_clk;

  logic [4:0] request_first [READ_REQUESTS];
  logic [5:0] request_length [READ_REQUESTS];
  logic [3:0] request_write;
  logic [3:0] request_read;
  logic [4:0] request_count;
  logic       fits;
  logic [6:0] reserved;
  logic       accept;
  logic       start;

  logic       copy_active;
  logic [4:0] copy_address;
  logic [5:0] copy_left;
  logic       copy_last;

  logic [36:0]               entry [READBACK_WORDS];
  logic [READBACK_WORDS-1:0] entry_clk;
  logic [4:0]                write_pointer;
  logic [4:0]                read_pointer;
  logic [5:0]                stored;
  logic                      unload;
  logic                      head_valid;
  logic [36:0]               head;
  logic                      head_clk;
  logic                      stop;

  // Register value from a frame of the view, by address.
  function automatic logic [31:0] value_of(input logic [VIEW_BITS-1:0] view_bits, input logic [4:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      5'd0: value = ID_VALUE;
      5'd1: value[7:0] = view_bits[0 +: 8];
      5'd2: value[7:0] = view_bits[8 +: 8];
      5'd3: value[7:0] = view_bits[16 +: 8];
      5'd4: value[7:0] = view_bits[24 +: 8];
      5'd5: value[15:0] = view_bits[32 +: 16];
      5'd6: value[7:0] = view_bits[48 +: 8];
      5'd7: value[15:0] = view_bits[56 +: 16];
      5'd8: value[15:0] = view_bits[72 +: 16];
      5'd9: value[15:0] = view_bits[88 +: 16];
      5'd10: value[15:0] = view_bits[104 +: 16];
      5'd11: value[15:0] = view_bits[120 +: 16];
      5'd12: value[15:0] = view_bits[136 +: 16];
      5'd13, 5'd14, 5'd15: value = '0;
      default: value = view_bits[152 + 32*(int'(address[3:0])) +: 32];
    endcase
    return value;
  endfunction

  assign view = {map, counts, status, hysteresis, filter_weight, rate_gain, slope_gain, phase_gain};

  // admission
  assign fits = reserved + {1'b0, read_length} <= 7'(READBACK_WORDS);
  assign accept = read_valid && fits && request_count != 5'(READ_REQUESTS);
  assign start = request_count != 5'd0 && (!copy_active || copy_last);
  assign copy_last = copy_active && copy_left == 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_drop <= 1'b0;
      reserved <= '0;
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
    end else begin
      read_drop <= read_valid & ~accept;
      reserved <= reserved + (accept ? {1'b0, read_length} : 7'd0) - {6'd0, word_valid};
      if (accept) begin
        request_write <= request_write + 1'b1;
      end
      if (start) begin
        request_read <= request_read + 1'b1;
      end
      request_count <= request_count + {4'd0, accept} - {4'd0, start};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_first[request_write] <= read_first;
      request_length[request_write] <= read_length;
    end
  end

  // A random start state can break these checks before reset has acted, and reset_n
  // can start high, so they wait until it has been seen low. Only the assertions read
  // this flag, so synthesis removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // Reads come at most one an ingress cycle and each copy moves a word a cycle,
  // so sixteen waiting requests are more than a full buffer can queue.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) reserved <= 7'(READBACK_WORDS));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(read_valid && fits && request_count == 5'(READ_REQUESTS)));

  // frame and copy
  tpmi_clock_gate u_frame_gate (
    .clk      (clk),
    .enable   (start),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= view;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_active <= 1'b0;
    end else begin
      copy_active <= start | (copy_active & ~copy_last);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      copy_address <= request_first[request_read];
      copy_left <= request_length[request_read];
    end else if (copy_active) begin
      copy_address <= copy_address + 1'b1;
      copy_left <= copy_left - 1'b1;
    end
  end

  // buffer
  for (genvar i = 0; i < READBACK_WORDS; i++) begin : g_entry
    tpmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (copy_active && write_pointer == i),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [36:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= {copy_address, value_of(frame, copy_address)};
    end

    assign entry[i] = held;
  end

  assign unload = (~head_valid | word_valid) & (stored != 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      stop <= 1'b0;
    end else begin
      stop <= almost_full;
      if (copy_active) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + {5'd0, copy_active} - {5'd0, unload};
      head_valid <= unload | (head_valid & ~word_valid);
    end
  end

  // head word, inserted while the bus is free of stops and urgent lanes
  tpmi_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (unload),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[read_pointer];
  end

  assign word_valid = head_valid & ~stop & ~urgent;
  assign word = {1'b1, 26'd0, head};

endmodule
