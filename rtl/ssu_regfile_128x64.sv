// ============================================================================
// ssu_regfile_128x64.sv : two-port 128x64 register file wrapper
// ============================================================================
//
// Each clock of the register file passes its own clock gate: the read clock
// ticks only in a cycle with a read, the write clock only in a cycle with a
// write, and both in every cycle of scan shift. The kit's register file costs
// the same energy at a clock edge whether or not it reads or writes, so the
// gates save that energy in every idle cycle. The macro acts on a clock edge
// only while its enable is set, so the gates change no read data and no
// stored word (Tickhill-SSU Specification, section 6.4).

module ssu_regfile_128x64 (
  input  logic        clk,
  input  logic        clock_test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  ssu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (clock_test_enable),
    .gated_clk (read_clock)
  );

  ssu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (clock_test_enable),
    .gated_clk (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
