// Kit clock gate; the reset forces it open so that gated flops see their reset
module tpmi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_request;

  assign open_request = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open_request),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
