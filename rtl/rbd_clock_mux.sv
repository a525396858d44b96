// Static clock select for the ring domain in test mode.
module rbd_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (func_clk),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
