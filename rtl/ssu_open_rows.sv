// ============================================================================
// ssu_open_rows.sv : open row of each bank
// ============================================================================

module ssu_open_rows (
  input  logic              clk,
  input  logic              reset,

  // Precharge notice from the controller
  input  logic [4:0]        eg_pre,
  output logic              precharge_valid,
  output logic [3:0]        precharge_bank,

  // Selection
  input  logic              select_valid,
  input  logic [3:0]        select_bank,
  input  logic [15:0]       select_row,

  // Open rows
  output logic [15:0]       open_valid,
  output logic [15:0][15:0] open_row
);

  // --------------------------------------------------------------------------
  // Notice register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      precharge_valid <= 1'b0;
    end else begin
      precharge_valid <= eg_pre[4];
    end
  end

  always_ff @(posedge clk) begin
    precharge_bank <= eg_pre[3:0];
  end

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------

  // A selection in the bank of a notice wins, so the row it opens stays open
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        opened;
    logic        closed;
    logic        row_valid;
    logic [15:0] row;

    assign opened = select_valid && select_bank == 4'(b);
    assign closed = precharge_valid && precharge_bank == 4'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid <= 1'b0;
      end else if (opened) begin
        row_valid <= 1'b1;
      end else if (closed) begin
        row_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (opened) begin
        row <= select_row;
      end
    end

    assign open_valid[b] = row_valid;
    assign open_row[b]   = row;
  end

endmodule
