// ============================================================================
// ssu_reset.sv : reset synchronizers with test bypass
// ============================================================================

module ssu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic clk_rst_n,
  output logic reg_clk_rst_n
);

  logic clk_rst_sync_n;
  logic reg_clk_rst_sync_n;

  // Main clock domain
  ssu_sync u_clk_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (clk_rst_sync_n)
  );

  // Register port domain
  ssu_sync u_reg_clk_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_clk_rst_sync_n)
  );

  // Test bypass
  ssu_test_mux u_clk_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (clk_rst_sync_n),
    .selected   (clk_rst_n)
  );

  ssu_test_mux u_reg_clk_bypass (
    .test_mode  (test_mode),
    .test_value (reg_rst_n),
    .func_value (reg_clk_rst_sync_n),
    .selected   (reg_clk_rst_n)
  );

endmodule
