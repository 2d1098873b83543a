// Simulation model of the fakeram7_128x64 macro: a write replaces the whole word, a read is registered and its data lasts one cycle
module fakeram7_128x64 (
  output reg  [63:0]  rd_out,
  input  wire [6:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 64'bx;
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

endmodule
