// ============================================================================
// scan_shift_tb.sv : scan shift testbench for a final netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 2;
`endif

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [Chains-1:0] scan_in   = '0;
  wire  [Chains-1:0] scan_out;

  // Both clocks come from one source. Each chain holds registers of one
  // domain, so the phase between them does not matter while shifting.
`ifdef SCAN_TOP
  ssu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (clk),
    .reg_rst_n (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ssu_channel dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // Shift and record
  initial begin
    int    cycles;
    int    seed;
    int    dump;
    string file;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", file)) begin
      $fatal(1, "scan_shift_tb: +cycles and +dump are required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    dump = $fopen(file, "w");
    if (dump == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", file);
    end

    // Each bit is applied after a falling edge and the outputs are sampled
    // 1 ns before the next rising edge.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = Chains'($urandom);
      #4;
      $fdisplay(dump, "%b %b", scan_in, scan_out);
      @(negedge clk);
    end

    $fclose(dump);
    $finish;
  end

endmodule
