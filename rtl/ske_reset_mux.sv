// Test-mode reset bypass for the clk domain
module ske_reset_mux (
  input  logic test_mode,
  input  logic test_reset_n,
  input  logic func_reset_n,
  output logic reset_n
);

  // The mux is built from kit cells so that synthesis cannot merge it into the
  // logic it feeds. An inferred mux was merged with a consensus term that let the
  // raw reset reach clk logic in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_ao22 (
    .A1 (test_mode),
    .A2 (test_reset_n),
    .B1 (test_mode_n),
    .B2 (func_reset_n),
    .Y  (reset_n)
  );

endmodule
