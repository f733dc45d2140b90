// ============================================================================
// ssu_merge.sv : byte merge of the gathered window entries
// ============================================================================

module ssu_merge #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                                      clk,
  input  logic                                      reset,

  // Selection from the window
  input  logic                                      select_valid,
  input  logic [WINDOW_DEPTH-1:0]                   select_entry,
  input  logic [WINDOW_DEPTH-1:0]                   gather,

  // Entry state
  input  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older,
  input  logic [WINDOW_DEPTH-1:0][3:0]              entry_bank,
  input  logic [WINDOW_DEPTH-1:0][15:0]             entry_row,
  input  logic [WINDOW_DEPTH-1:0][5:0]              entry_col,
  input  logic [WINDOW_DEPTH-1:0][1:0]              entry_slot,
  input  logic [WINDOW_DEPTH-1:0][7:0]              entry_mask,
  input  logic [WINDOW_DEPTH-1:0][63:0]             entry_data,

  // Merged line
  output logic                                      line_valid,
  output logic [255:0]                              line_data,
  output logic [31:0]                               line_mask,
  output logic [25:0]                               line_command,
  output logic                                      line_has_bytes,
  output logic [WINDOW_DEPTH-1:0]                   merge_entries
);

  logic                                      merge_valid;
  logic [WINDOW_DEPTH-1:0]                   merge_select;
  logic [WINDOW_DEPTH-1:0]                   merge_gather;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] same_slot;
  logic [7:0][WINDOW_DEPTH-1:0]              lane_enable;
  logic [WINDOW_DEPTH-1:0][7:0]              byte_wins;
  logic [WINDOW_DEPTH-1:0]                   entry_has_bytes;

  // --------------------------------------------------------------------------
  // Captured selection
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_select <= select_entry;
    merge_gather <= gather;
  end

  // --------------------------------------------------------------------------
  // Youngest byte wins
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_slot_row
    for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_slot_col
      if (i < j) begin : g_pair
        assign same_slot[i][j] = entry_slot[i] == entry_slot[j];
        assign same_slot[j][i] = same_slot[i][j];
      end else if (i == j) begin : g_self
        assign same_slot[i][i] = 1'b1;
      end
    end
  end

  // A byte of entry i is dropped when a younger gathered entry of the same
  // slot also enables it.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        lane_enable[b][j] = merge_gather[j] && entry_mask[j][b];
      end
    end
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int b = 0; b < 8; b++) begin
        byte_wins[i][b] = lane_enable[b][i]
                       && !(|(lane_enable[b] & entry_older[i] & same_slot[i]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line assembly
  // --------------------------------------------------------------------------

  always_comb begin
    line_data = '0;
    line_mask = '0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
          logic lane_pick;
          lane_pick = byte_wins[i][b] && entry_slot[i] == 2'(s);
          line_mask[8*s+b]        = line_mask[8*s+b] | lane_pick;
          line_data[64*s+8*b +: 8] = line_data[64*s+8*b +: 8] | ({8{lane_pick}} & entry_data[i][8*b +: 8]);
        end
      end
    end
  end

  // Command layout: column [25:20], row [19:4], bank [3:0]
  always_comb begin
    line_command = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      line_command = line_command | ({26{merge_select[i]}} & {entry_col[i], entry_row[i], entry_bank[i]});
    end
  end

  // Taken from the entry masks rather than the merged mask, to keep it shallow
  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_has_bytes
    assign entry_has_bytes[j] = |entry_mask[j];
  end

  assign line_valid     = merge_valid;
  assign line_has_bytes = |(merge_gather & entry_has_bytes);
  assign merge_entries  = merge_gather;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset && merge_valid) begin
      assert ((merge_select & (merge_select - 1'b1)) == '0 && (merge_select & ~merge_gather) == '0)
        else $error("ssu_merge: selection %h outside gather %h", merge_select, merge_gather);
    end
  end

endmodule
