// Reset synchronizers and cross-domain reset views of the elastic buffer.
// Each pin is synchronized into its own domain and bypassed in scan mode
// by a kept bypass cell (tpmi_top_reset_bypass).
// The read side of the buffer is held while either reset is seen in the core,
// and the write side is held until the ingress domain sees the read side free,
// so no beat is written while either side is in reset.
module tpmi_top_reset (
  input  logic clk_core,
  input  logic clk_ing,
  input  logic rst_core_n,
  input  logic rst_ing_n,
  input  logic scan_mode,
  output logic core_reset_n,
  output logic read_reset_n,
  output logic flush,
  output logic write_reset_n,
  output logic buffer_reset_n
);

  logic core_synced_n;
  logic ing_synced_n;
  logic ing_seen_synced_n;
  logic read_seen_synced_n;
  logic ing_reset_n;
  logic ing_seen_n;
  logic read_reset_q_n;
  logic both_test_n;

  // own domains
  tpmi_sync u_core_sync (
    .clk(clk_core),
    .d  (rst_core_n),
    .q  (core_synced_n)
  );

  tpmi_sync u_ing_sync (
    .clk(clk_ing),
    .d  (rst_ing_n),
    .q  (ing_synced_n)
  );

  tpmi_top_reset_bypass u_core_bypass (
    .scan_mode(scan_mode),
    .test_n   (rst_core_n),
    .func_n   (core_synced_n),
    .reset_n  (core_reset_n)
  );

  tpmi_top_reset_bypass u_ing_bypass (
    .scan_mode(scan_mode),
    .test_n   (rst_ing_n),
    .func_n   (ing_synced_n),
    .reset_n  (ing_reset_n)
  );

  // ingress reset seen in the core
  tpmi_sync u_ing_seen_sync (
    .clk(clk_core),
    .d  (ing_synced_n),
    .q  (ing_seen_synced_n)
  );

  tpmi_top_reset_bypass u_ing_seen_bypass (
    .scan_mode(scan_mode),
    .test_n   (rst_ing_n),
    .func_n   (ing_seen_synced_n),
    .reset_n  (ing_seen_n)
  );
  assign flush = ~ing_seen_n;

  // read side of the buffer
  always_ff @(posedge clk_core) begin
    read_reset_q_n <= core_reset_n & ing_seen_n;
  end

  assign both_test_n = rst_core_n & rst_ing_n;

  tpmi_top_reset_bypass u_read_bypass (
    .scan_mode(scan_mode),
    .test_n   (both_test_n),
    .func_n   (read_reset_q_n),
    .reset_n  (read_reset_n)
  );

  // read side seen in the ingress domain
  tpmi_sync u_read_seen_sync (
    .clk(clk_ing),
    .d  (read_reset_q_n),
    .q  (read_seen_synced_n)
  );

  tpmi_top_reset_bypass u_buffer_bypass (
    .scan_mode(scan_mode),
    .test_n   (both_test_n),
    .func_n   (read_seen_synced_n),
    .reset_n  (buffer_reset_n)
  );
  assign write_reset_n = ing_reset_n & buffer_reset_n;

endmodule
