// Configuration packet parser.
// A start beat checks the header and either queues a read or opens a write.
// Each write beat is passed on with the register window that it covers and its
// six words rotated so that the word for register r sits in position r mod 6,
// which lets every staging register take a fixed position without a select.
module tpmi_top_parser
  import tpmi_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       beat_valid,
  input  logic [BEAT_ENTRY_BITS-1:0] beat,
  output logic                       write_valid,
  output logic                       write_start,
  output logic                       write_done,
  output logic [5:0]                 write_low,
  output logic [5:0]                 write_high,
  output logic [BEAT_BITS-1:0]       write_words,
  output logic                       read_valid,
  output logic [4:0]                 read_first,
  output logic [5:0]                 read_length,
  output logic                       lost_packet,
  output logic                       bad_packet,
  output logic                       orphan_beat
);

  logic [TAG_BITS-1:0]  tag;
  logic [BEAT_BITS-1:0] data;
  logic                 config_beat;
  logic                 start_beat;
  logic                 more_beat;
  logic [1:0]           header_op;
  logic [7:0]           header_register;
  logic [7:0]           header_length;
  logic [8:0]           header_end;
  logic                 header_bad;
  logic                 header_read;
  logic                 open;
  logic [5:0]           packet_end;
  logic [5:0]           next_low;
  logic [2:0]           rotate;
  logic [2:0]           start_rotate;
  logic [2:0]           beat_rotate;
  logic [5:0]           beat_low;
  logic [5:0]           beat_window_end;
  logic [5:0]           beat_packet_end;
  logic [5:0]           beat_high;
  logic                 beat_done;
  logic                 beat_write;
  logic [BEAT_BITS-1:0] rotate_one;
  logic [BEAT_BITS-1:0] rotate_two;
  logic [BEAT_BITS-1:0] rotate_four;
  logic [BEAT_BITS-1:0] rotated;
  logic                 words_clk;

  assign tag = beat[BEAT_ENTRY_BITS-1:BEAT_BITS];
  assign data = beat[BEAT_BITS-1:0];
  assign config_beat = beat_valid & tag[TAG_KIND] & ~flush;
  assign start_beat = config_beat & tag[TAG_START];
  assign more_beat = config_beat & ~tag[TAG_START];

  // header
  assign header_op = data[191:190];
  assign header_register = data[183:176];
  assign header_length = data[175:168];
  assign header_end = {1'b0, header_register} + {1'b0, header_length};
  assign header_bad = ~header_op[1] || header_length == 8'd0 || header_end > 9'd32;
  assign header_read = header_op[0];

  // The first beat carries the header in word 0, so packet word j sits in beat
  // word j + 1. Rotating by (first register - 1) mod 6 puts every word of every
  // beat at the position given by its register number mod 6.
  always_comb begin
    case (header_register[4:0])
      5'd0, 5'd6, 5'd12, 5'd18, 5'd24, 5'd30: start_rotate = 3'd5;
      5'd1, 5'd7, 5'd13, 5'd19, 5'd25, 5'd31: start_rotate = 3'd0;
      5'd2, 5'd8, 5'd14, 5'd20, 5'd26: start_rotate = 3'd1;
      5'd3, 5'd9, 5'd15, 5'd21, 5'd27: start_rotate = 3'd2;
      5'd4, 5'd10, 5'd16, 5'd22, 5'd28: start_rotate = 3'd3;
      default: start_rotate = 3'd4;
    endcase
  end

  // window of this beat, chosen by the tag alone to keep valid and flush off the select
  assign beat_rotate = tag[TAG_START] ? start_rotate : rotate;
  assign beat_low = tag[TAG_START] ? header_register[5:0] : next_low;
  assign beat_window_end = tag[TAG_START] ? header_register[5:0] + 6'd5 : next_low + 6'd6;
  assign beat_packet_end = tag[TAG_START] ? header_end[5:0] : packet_end;
  assign beat_high = beat_window_end < beat_packet_end ? beat_window_end : beat_packet_end;
  assign beat_done = beat_window_end >= beat_packet_end;
  assign beat_write = (start_beat & ~header_bad & ~header_read) | (more_beat & open);

  // rotate right by 1, 2 and 4 words in turn
  always_comb begin
    rotate_one = beat_rotate[0] ? {data[31:0], data[BEAT_BITS-1:32]} : data;
    rotate_two = beat_rotate[1] ? {rotate_one[63:0], rotate_one[BEAT_BITS-1:64]} : rotate_one;
    rotate_four = beat_rotate[2] ? {rotate_two[127:0], rotate_two[BEAT_BITS-1:128]} : rotate_two;
    for (int m = 0; m < 6; m++) begin
      rotated[32*m +: 32] = rotate_four[BEAT_BITS-32-32*m +: 32];
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else if (flush || start_beat) begin
      open <= beat_write & ~beat_done;
    end else if (more_beat && open) begin
      open <= ~beat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      next_low <= beat_window_end;
    end
    if (start_beat) begin
      packet_end <= header_end[5:0];
      rotate <= start_rotate;
    end
  end

  // write beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_write;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      write_start <= start_beat;
      write_done <= beat_done;
      write_low <= beat_low;
      write_high <= beat_high;
    end
  end

  // Words load on every configuration beat, which keeps the header checks out
  // of the gate's enable.
  tpmi_clock_gate u_words_gate (
    .clk      (clk),
    .enable   (config_beat),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    write_words <= rotated;
  end

  // read request and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      lost_packet <= 1'b0;
      bad_packet <= 1'b0;
      orphan_beat <= 1'b0;
    end else begin
      read_valid <= start_beat & ~header_bad & header_read;
      lost_packet <= open & (flush | start_beat);
      bad_packet <= start_beat & header_bad;
      orphan_beat <= more_beat & ~open;
    end
  end

  always_ff @(posedge clk) begin
    if (start_beat) begin
      read_first <= header_register[4:0];
      read_length <= header_length[5:0];
    end
  end

endmodule
