// Reset synchronizers and cross-domain reset views of the elastic buffer.
// Each pin is synchronized into its own domain and bypassed in scan mode.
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

  assign core_reset_n = scan_mode ? rst_core_n : core_synced_n;
  assign ing_reset_n = scan_mode ? rst_ing_n : ing_synced_n;

  // ingress reset seen in the core
  tpmi_sync u_ing_seen_sync (
    .clk(clk_core),
    .d  (ing_synced_n),
    .q  (ing_seen_synced_n)
  );

  assign ing_seen_n = scan_mode ? rst_ing_n : ing_seen_synced_n;
  assign flush = ~ing_seen_n;

  // read side of the buffer
  always_ff @(posedge clk_core) begin
    read_reset_q_n <= core_reset_n & ing_seen_n;
  end

  assign read_reset_n = scan_mode ? (rst_core_n & rst_ing_n) : read_reset_q_n;

  // read side seen in the ingress domain
  tpmi_sync u_read_seen_sync (
    .clk(clk_ing),
    .d  (read_reset_q_n),
    .q  (read_seen_synced_n)
  );

  assign buffer_reset_n = scan_mode ? (rst_core_n & rst_ing_n) : read_seen_synced_n;
  assign write_reset_n = ing_reset_n & buffer_reset_n;

endmodule
