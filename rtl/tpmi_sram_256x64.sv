// Channel store macro; chip enable only on an access
module tpmi_sram_256x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk   (clk),
    .ce_in (read_en | write_en),
    .we_in (write_en),
    .addr_in(addr),
    .wd_in (write_data),
    .rd_out(read_data)
  );

endmodule
