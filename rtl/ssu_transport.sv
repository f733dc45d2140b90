// ============================================================================
// ssu_transport.sv : register stage between crossbar and partition
// ============================================================================

module ssu_transport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // From the crossbar
  input  logic        element_valid,
  input  logic [99:0] element_payload,
  input  logic [7:0]  starve_limit,

  // To the partition
  output logic        partition_rst_n,
  output logic        in_valid,
  output logic [3:0]  in_bank,
  output logic [15:0] in_row,
  output logic [5:0]  in_col,
  output logic [1:0]  in_slot,
  output logic [7:0]  in_be,
  output logic [63:0] in_data,
  output logic [7:0]  cfg_starve_limit,

  // Free return
  input  logic        partition_free_valid,
  input  logic [3:0]  partition_free_bank,
  output logic        free_valid,
  output logic [3:0]  free_bank,

  // Egress observation
  input  logic        eg_valid,
  input  logic        eg_ready,
  output logic        egress_valid,
  output logic        egress_write
);

  logic        reset_stage_n;
  logic        payload_clk;
  logic [99:0] payload;

  // Reset toward the partition
  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n;
  end

  // In test mode the reset reaches the partition as directly as the rest of
  // the domain, without the pipeline register
  ssu_test_mux u_reset_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (reset_stage_n),
    .selected   (partition_rst_n)
  );

  // Element stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= element_valid;
    end
  end

  // Payload, gated by the valid
  ssu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (element_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= element_payload;
  end

  // Element fields
  assign in_bank = payload[99:96];
  assign in_row  = payload[95:80];
  assign in_col  = payload[79:74];
  assign in_slot = payload[73:72];
  assign in_be   = payload[71:64];
  assign in_data = payload[63:0];

  // Configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_starve_limit <= 8'h20;
    end else begin
      cfg_starve_limit <= starve_limit;
    end
  end

  // Free return stage. The crossbar registers the pulse again and decodes
  // it there, so the long wire back carries five bits and no logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= partition_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_bank <= partition_free_bank;
  end

  // Egress status and write events are registered here, beside the
  // partition, because the register file is too far from the egress pins to
  // be reached in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      egress_write <= 1'b0;
    end else begin
      egress_valid <= eg_valid;
      egress_write <= eg_valid & eg_ready;
    end
  end

endmodule
