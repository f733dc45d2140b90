// ============================================================================
// gate_lemma.sv : clock gate wrapper against a register enable
// ============================================================================

module gate_lemma (
  input logic       clk,
  input logic       enable,
  input logic       scan_en,
  input logic [7:0] data
);

  logic       gated_clk;
  logic [7:0] gated_register;
  logic [7:0] enabled_register;

  ssu_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_register <= data;
  end

  always_ff @(posedge clk) begin
    if (enable || scan_en) begin
      enabled_register <= data;
    end
  end

  // Equal up to the first clock edge, with no bound on when inputs change
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (gated_register == enabled_register);
    end else begin
      assert (gated_register == enabled_register);
    end
  end

endmodule
