// ============================================================================
// ssu_egress.sv : egress register with skid buffer
// ============================================================================

module ssu_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         clock_test_enable,

  // Line from the line buffers
  input  logic         issue_valid,
  input  logic [255:0] issue_data,
  input  logic [31:0]  issue_mask,
  input  logic [25:0]  issue_command,
  output logic         egress_ready,

  // Egress port
  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic [31:0]  eg_mask,
  output logic [39:0]  eg_cmd,
  input  logic         eg_ready
);

  logic         out_clock;
  logic         out_valid;
  logic         out_load;
  logic         out_fill;
  logic [255:0] out_data;
  logic [31:0]  out_mask;
  logic [25:0]  out_command;

  logic         skid_clock;
  logic         skid_valid;
  logic         skid_load;
  logic [255:0] skid_data;
  logic [31:0]  skid_mask;
  logic [25:0]  skid_command;

  // --------------------------------------------------------------------------
  // Load conditions
  // --------------------------------------------------------------------------

  // eg_ready only steers the load enables here. The line buffers see the
  // registered skid state, so the port never reaches back into the core.
  assign out_load     = !out_valid || eg_ready;
  assign out_fill     = out_load && (skid_valid || issue_valid);
  assign skid_load    = issue_valid && out_valid && !eg_ready;
  assign egress_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || issue_valid;
      end
      if (skid_valid) begin
        skid_valid <= !out_load;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  ssu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_fill),
    .scan_en   (clock_test_enable),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (skid_valid) begin
      out_data    <= skid_data;
      out_mask    <= skid_mask;
      out_command <= skid_command;
    end else begin
      out_data    <= issue_data;
      out_mask    <= issue_mask;
      out_command <= issue_command;
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  ssu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (clock_test_enable),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data    <= issue_data;
    skid_mask    <= issue_mask;
    skid_command <= issue_command;
  end

  // --------------------------------------------------------------------------
  // Egress port
  // --------------------------------------------------------------------------

  assign eg_valid = out_valid;
  assign eg_data  = out_data;
  assign eg_mask  = out_mask;
  assign eg_cmd   = {14'd0, out_command};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(issue_valid && skid_valid))
        else $error("ssu_egress: line issued while the skid register is full");
      if (out_valid) begin
        assert (out_mask != 32'd0)
          else $error("ssu_egress: write offered with an empty mask");
      end
    end
  end

endmodule
