// Static clock select between the register clock and the test clock.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic scan_mode,
  output logic clk_out
);

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (func_clk),
    .A2 (!scan_mode),
    .B1 (test_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
