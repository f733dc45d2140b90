// ============================================================================
// ssu_test_mux.sv : reset bypass multiplexer for test mode
// ============================================================================

module ssu_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic test_mode_n;

  // Kit cells rather than an inferred mux, so that case analysis on test_mode
  // cuts every path from test_value in functional mode.
  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (test_mode_n),
    .B2 (func_value),
    .Y  (selected)
  );

endmodule
