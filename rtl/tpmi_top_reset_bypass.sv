// Scan bypass of one reset: reset_n = scan_mode ? test_n : func_n, built
// from two kit cells that synthesis keeps as they are. With scan_mode held
// at 0 the AND term of test_n is constant, so case analysis cuts the test
// input, and the functional reset is the synchronizer's alone. A mux left
// to synthesis was built with a hazard-cover term (test_n & func_n) that no
// constant on scan_mode removes.
module tpmi_top_reset_bypass (
  input  logic scan_mode,
  input  logic test_n,
  input  logic func_n,
  output logic reset_n
);

  logic func_select;

  INVx1_ASAP7_75t_R u_select (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(test_n),
    .B1(func_select),
    .B2(func_n),
    .Y (reset_n)
  );

endmodule
