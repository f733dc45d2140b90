// ============================================================================
// ssu_xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ssu_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string mode          = "func";
  real   clk_period_ns = 1.176;
  real   reg_period_ns = 10.0;
  int    idle_cycles   = 300;
  int    flush_cycles  = 0;
  int    errors        = 0;
  int    cycles        = 0;
  int    samples       = 0;
  int    credit_pulses = 0;
  bit    checking      = 1'b0;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef XCHECK_PARTITION

  // Partition alone: the element and egress inputs are idle
  logic [1:0] scan_out;
  logic       free_valid;
  logic [3:0] free_bank;
  logic       eg_valid;

  ssu_channel dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .in_valid         (1'b0),
    .in_bank          (4'h0),
    .in_row           (16'h0),
    .in_col           (6'h0),
    .in_slot          (2'h0),
    .in_be            (8'h0),
    .in_data          (64'h0),
    .free_valid       (free_valid),
    .free_bank        (free_bank),
    .cfg_starve_limit (8'h20),
    .eg_valid         (eg_valid),
    .eg_data          (),
    .eg_mask          (),
    .eg_cmd           (),
    .eg_ready         (1'b1),
    .eg_pre           (5'h0)
  );

  function automatic logic [31:0] control_outputs();
    return {29'h0, free_valid, eg_valid, 1'b0};
  endfunction

  function automatic string control_names(logic [31:0] value);
    return $sformatf("free_valid=%b eg_valid=%b", value[2], value[1]);
  endfunction

`else

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;
  logic [3:0]  credit;
  logic [7:0]  egress_valid;

`define INGRESS(p) \
    .ing``p``_valid (1'b0), \
    .ing``p``_addr  (64'h0), \
    .ing``p``_data  (64'h0), \
    .ing``p``_be    (8'h0), \
    .ing``p``_credit(credit[p]),

`define EGRESS(c) \
    .eg``c``_valid (egress_valid[c]), \
    .eg``c``_data  (), \
    .eg``c``_mask  (), \
    .eg``c``_cmd   (), \
    .eg``c``_ready (1'b1), \
    .eg``c``_pre   (5'h0),

  ssu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    `INGRESS(0)
    `INGRESS(1)
    `INGRESS(2)
    `INGRESS(3)
    `EGRESS(0)
    `EGRESS(1)
    `EGRESS(2)
    `EGRESS(3)
    `EGRESS(4)
    `EGRESS(5)
    `EGRESS(6)
    `EGRESS(7)
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (20'h0),
    .scan_out  (scan_out)
  );

`undef INGRESS
`undef EGRESS

  function automatic logic [31:0] control_outputs();
    return {19'h0, credit, egress_valid, reg_ack};
  endfunction

  function automatic string control_names(logic [31:0] value);
    return $sformatf("ingp_credit=%b egc_valid=%b reg_ack=%b", value[12:9], value[8:1], value[0]);
  endfunction

`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("flush=%d", flush_cycles));
    if (mode == "shift") begin
      clk_period_ns = 10.0;
      test_mode     = 1'b1;
      scan_en       = 1'b1;
    end else if (mode != "func") begin
      $fatal(1, "ssu_xcheck_tb: unknown mode '%s'", mode);
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    join_none
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Sampled a quarter period before each rising edge of clk, once the
  // resets are over. A netlist's chains hold unknown values in shift until
  // the zeros shifted in from scan_in have filled them, so the first flush
  // cycles are skipped.
  always @(negedge clk) begin
    if (checking) begin
      logic [31:0] value;

      #(clk_period_ns / 4.0);
      cycles++;
      if (cycles > flush_cycles) begin
        value = control_outputs();
        samples++;
        if ($isunknown(value)) begin
          errors++;
          if (errors <= 10) $error("xcheck: unknown control output at %0.1f ns: %s", $realtime, control_names(value));
        end
        if (mode == "shift" && $isunknown(scan_out)) begin
          errors++;
          if (errors <= 10) $error("xcheck: unknown scan_out at %0.1f ns: %b", $realtime, scan_out);
        end
`ifndef XCHECK_PARTITION
        if (credit[0] === 1'b1) credit_pulses++;
        if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
          errors++;
          if (errors <= 10) $error("xcheck: unknown reg_rdata with reg_ack at %0.1f ns: %h", $realtime, reg_rdata);
        end
`endif
      end
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

`ifndef XCHECK_PARTITION
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 50);
    if (reg_ack !== 1'b1) begin
      errors++;
      $error("xcheck: no reg_ack for %s of %h within 50 cycles", write ? "write" : "read", address);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are held from time 0 for their minimum length (rst_n for 16
  // cycles of clk and 4 of reg_clk, reg_rst_n for 4 of reg_clk) and released
  // between clock edges.
  initial begin
    real reset_ns;

    #1;
    reset_ns = 16.0 * clk_period_ns > 4.0 * reg_period_ns ? 16.0 * clk_period_ns : 4.0 * reg_period_ns;
    #(reset_ns);
    @(negedge reg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checking  = 1'b1;

    // Idle
    repeat (idle_cycles) @(posedge clk);

`ifndef XCHECK_PARTITION
    // A few accesses, among them the enable that starts the credits
    if (mode == "func") begin
      reg_access(1'b0, 16'h0000, '0);
      reg_access(1'b1, 16'h000C, 32'h10);
      reg_access(1'b1, 16'h0010, 32'h00FF);
      reg_access(1'b0, 16'h0010, '0);
      reg_access(1'b0, 16'h0008, '0);
      reg_access(1'b1, 16'h0004, 32'h1);
      reg_access(1'b0, 16'h0040, '0);
      repeat (idle_cycles) @(posedge clk);

      // The enable must have released the 12 initial credits of each port,
      // or the run has not reached the logic it is meant to check.
      if (credit_pulses != 12) begin
        $error("xcheck: %0d initial credits on port 0, 12 expected", credit_pulses);
        errors++;
      end
    end
`endif

    checking = 1'b0;
    if (samples == 0) begin
      $error("xcheck: no samples taken");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS %s: %0d cycles checked, none with an unknown control output", mode, samples);
    end else begin
      $display("XCHECK FAIL %s: %0d unknown outputs in %0d cycles checked", mode, errors, samples);
    end
    $finish;
  end

endmodule
