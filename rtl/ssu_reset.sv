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
  assign clk_rst_n     = test_mode ? rst_n : clk_rst_sync_n;
  assign reg_clk_rst_n = test_mode ? reg_rst_n : reg_clk_rst_sync_n;

endmodule
