// ============================================================================
// shared_gate.v : read and write clocks of one file on one gate
// ============================================================================

module ssu_channel (clk,
    scan_en,
    ren0, ren1, ren2,
    wen0, wen1, wen2,
    addr,
    data);
  input clk;
  input scan_en;
  input ren0;
  input ren1;
  input ren2;
  input wen0;
  input wen1;
  input wen2;
  input [6:0] addr;
  input [63:0] data;
  wire gated_r0;
  wire gated_w0;
  wire gated_clock1;
  wire gated_r2;
  wire gated_w2;

  ICGx8DC_ASAP7_75t_R u_gate_r0 (.CLK(clk),
    .ENA(ren0),
    .SE(scan_en),
    .GCLK(gated_r0));
  ICGx8DC_ASAP7_75t_R u_gate_w0 (.CLK(clk),
    .ENA(wen0),
    .SE(scan_en),
    .GCLK(gated_w0));
  fakeregfile_128x64 u_macro0 (.rclk(gated_r0),
    .ren_in(ren0),
    .raddr_in(addr),
    .rdata_out(),
    .wclk(gated_w0),
    .wen_in(wen0),
    .waddr_in(addr),
    .wdata_in(data),
    .wmask_in(data));
  ICGx8DC_ASAP7_75t_R u_gate1 (.CLK(clk),
    .ENA(ren1),
    .SE(scan_en),
    .GCLK(gated_clock1));
  fakeregfile_128x64 u_macro1 (.rclk(gated_clock1),
    .ren_in(ren1),
    .raddr_in(addr),
    .rdata_out(),
    .wclk(gated_clock1),
    .wen_in(wen1),
    .waddr_in(addr),
    .wdata_in(data),
    .wmask_in(data));
  ICGx8DC_ASAP7_75t_R u_gate_r2 (.CLK(clk),
    .ENA(ren2),
    .SE(scan_en),
    .GCLK(gated_r2));
  ICGx8DC_ASAP7_75t_R u_gate_w2 (.CLK(clk),
    .ENA(wen2),
    .SE(scan_en),
    .GCLK(gated_w2));
  fakeregfile_128x64 u_macro2 (.rclk(gated_r2),
    .ren_in(ren2),
    .raddr_in(addr),
    .rdata_out(),
    .wclk(gated_w2),
    .wen_in(wen2),
    .waddr_in(addr),
    .wdata_in(data),
    .wmask_in(data));
endmodule
