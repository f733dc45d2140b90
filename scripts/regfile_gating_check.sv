// ============================================================================
// regfile_gating_check.sv : register file clock gate checker
// ============================================================================

module regfile_gating_check #(
  parameter int MISMATCH_LIMIT = 10
) (
  input logic clk,
  input logic clock_test_enable,
  input logic read_enable,
  input logic write_enable,
  input logic read_clock,
  input logic write_clock
);

  logic           read_latched;
  logic           write_latched;
  logic           test_latched;
  logic           read_edge_enable;
  logic           write_edge_enable;
  logic           test_edge_enable;
  bit             edge_known;
  bit             armed;
  int unsigned    read_edges;
  int unsigned    write_edges;
  longint         cycles;
  longint         reads;
  longint         writes;
  longint         edges;
  int unsigned    mismatches;
  string          wrapper_path;

  // The copy of the enables is open while clk is low, as the gate's latch
  // is, so the value taken at the rising edge is never one that the edge's
  // own registers have already updated.
  always_latch begin
    if (!clk) begin
      read_latched  = read_enable;
      write_latched = write_enable;
      test_latched  = clock_test_enable;
    end
  end

  always @(posedge clk) begin
    read_edge_enable  = read_latched;
    write_edge_enable = write_latched;
    test_edge_enable  = test_latched;
    edge_known        = !$isunknown({read_latched, write_latched, test_latched});
    if (armed && !edge_known) begin
      $error("%m: enables: cycle %0d: read_enable %b, write_enable %b, clock_test_enable %b at the clk edge",
             cycles + 1, read_latched, write_latched, test_latched);
    end
  end

  // Gated clock edges
  always @(posedge read_clock) read_edges++;
  always @(posedge write_clock) write_edges++;

  // A cycle runs from one falling clk edge to the next, so that it holds the
  // one rising edge with the enables latched for it and no edge of the gate
  // can land on the boundary. Counting starts after the first cycle whose
  // latched enables are known and all low, which every file sees while the
  // partition's reset holds its enables low, so no unknown or random start
  // state is ever judged.
  always @(negedge clk) begin
    if (armed && edge_known) begin
      cycles++;
      reads  += read_edge_enable;
      writes += write_edge_enable;
      edges  += read_edges + write_edges;
      if (read_edges != 32'(read_edge_enable | test_edge_enable)) begin
        mismatches++;
        $error("%m: read_clock: cycle %0d: %0d rising edges, expected %0d (read_enable %b, clock_test_enable %b at the clk edge)",
               cycles, read_edges, read_edge_enable | test_edge_enable, read_edge_enable, test_edge_enable);
      end
      if (write_edges != 32'(write_edge_enable | test_edge_enable)) begin
        mismatches++;
        $error("%m: write_clock: cycle %0d: %0d rising edges, expected %0d (write_enable %b, clock_test_enable %b at the clk edge)",
               cycles, write_edges, write_edge_enable | test_edge_enable, write_edge_enable, test_edge_enable);
      end
      if (mismatches >= MISMATCH_LIMIT) begin
        $fatal(1, "%m: %0d clock gating mismatches, run stopped", mismatches);
      end
    end else if (edge_known && !read_edge_enable && !write_edge_enable && !test_edge_enable) begin
      armed = 1'b1;
    end
    read_edges  = 0;
    write_edges = 0;
  end

  // Rates of the run
  // The path is taken in a block without declarations, where %m names this
  // instance rather than a block inside it.
  initial begin
    wrapper_path = $sformatf("%m");
    for (int i = wrapper_path.len() - 1; i > 0; i--) begin
      if (wrapper_path[i] == ".") begin
        wrapper_path = wrapper_path.substr(0, i - 1);
        break;
      end
    end
  end

  final begin
    $display("regfile_gating %s cycles=%0d reads_per_1000=%0.1f writes_per_1000=%0.1f edges=%0d mismatches=%0d",
             wrapper_path, cycles,
             cycles > 0 ? 1000.0 * reads / cycles : 0.0,
             cycles > 0 ? 1000.0 * writes / cycles : 0.0,
             edges, mismatches);
  end

endmodule

bind ssu_regfile_128x64 regfile_gating_check u_gating_check (
  .clk               (clk),
  .clock_test_enable (clock_test_enable),
  .read_enable       (read_enable),
  .write_enable      (write_enable),
  .read_clock        (read_clock),
  .write_clock       (write_clock)
);
