// Clock tree root select between the functional clock and scan_clk.
module rxe_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,   // static; changes only with the clocks stopped
  output logic clk
);

  logic func_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
