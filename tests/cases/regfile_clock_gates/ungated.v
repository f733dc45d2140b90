// ============================================================================
// ungated.v : macro clock pins on buffers, as in release 1.0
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
  wire clknet_macro_r0;
  wire clknet_macro_w0;
  wire clknet_macro_r1;
  wire clknet_macro_w1;
  wire clknet_macro_r2;
  wire clknet_macro_w2;

  BUFx24_ASAP7_75t_R clkbuf_macro_r0 (.A(clk),
    .Y(clknet_macro_r0));
  BUFx24_ASAP7_75t_R clkbuf_macro_w0 (.A(clk),
    .Y(clknet_macro_w0));
  fakeregfile_128x64 u_macro0 (.rclk(clknet_macro_r0),
    .ren_in(ren0),
    .raddr_in(addr),
    .rdata_out(),
    .wclk(clknet_macro_w0),
    .wen_in(wen0),
    .waddr_in(addr),
    .wdata_in(data),
    .wmask_in(data));
  BUFx24_ASAP7_75t_R clkbuf_macro_r1 (.A(clk),
    .Y(clknet_macro_r1));
  BUFx24_ASAP7_75t_R clkbuf_macro_w1 (.A(clk),
    .Y(clknet_macro_w1));
  fakeregfile_128x64 u_macro1 (.rclk(clknet_macro_r1),
    .ren_in(ren1),
    .raddr_in(addr),
    .rdata_out(),
    .wclk(clknet_macro_w1),
    .wen_in(wen1),
    .waddr_in(addr),
    .wdata_in(data),
    .wmask_in(data));
  BUFx24_ASAP7_75t_R clkbuf_macro_r2 (.A(clk),
    .Y(clknet_macro_r2));
  BUFx24_ASAP7_75t_R clkbuf_macro_w2 (.A(clk),
    .Y(clknet_macro_w2));
  fakeregfile_128x64 u_macro2 (.rclk(clknet_macro_r2),
    .ren_in(ren2),
    .raddr_in(addr),
    .rdata_out(),
    .wclk(clknet_macro_w2),
    .wen_in(wen2),
    .waddr_in(addr),
    .wdata_in(data),
    .wmask_in(data));
endmodule
