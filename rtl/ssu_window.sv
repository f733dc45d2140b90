// ============================================================================
// ssu_window.sv : scheduling window with age select and line gather
// ============================================================================

module ssu_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      clock_test_enable,
  input  logic [7:0]                                cfg_starve_limit,

  // Load from the refill
  input  logic                                      load_valid,
  input  logic [WINDOW_DEPTH-1:0]                   load_entry,
  input  logic [3:0]                                load_bank,
  input  logic [31:0]                               load_meta,
  input  logic [63:0]                               load_data,

  // Open rows and precharge notices
  input  logic [15:0]                               open_valid,
  input  logic [15:0][15:0]                         open_row,
  input  logic                                      precharge_valid,
  input  logic [3:0]                                precharge_bank,

  // Selection
  input  logic                                      line_ready,
  output logic                                      select_valid,
  output logic [WINDOW_DEPTH-1:0]                   select_entry,
  output logic [WINDOW_DEPTH-1:0]                   gather,
  output logic [3:0]                                select_bank,
  output logic [15:0]                               select_row,

  // Entry state
  output logic [WINDOW_DEPTH-1:0]                   entry_valid,
  output logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older,
  output logic [WINDOW_DEPTH-1:0][3:0]              entry_bank,
  output logic [WINDOW_DEPTH-1:0][15:0]             entry_row,
  output logic [WINDOW_DEPTH-1:0][5:0]              entry_col,
  output logic [WINDOW_DEPTH-1:0][1:0]              entry_slot,
  output logic [WINDOW_DEPTH-1:0][7:0]              entry_mask,
  output logic [WINDOW_DEPTH-1:0][63:0]             entry_data
);

  logic [15:0]                               load_row;
  logic [5:0]                                load_col;
  logic [1:0]                                load_slot;
  logic [7:0]                                load_mask;

  logic [WINDOW_DEPTH-1:0]                   valid;
  logic [WINDOW_DEPTH-1:0]                   hit;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] same_bank;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] same_row;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] same_line;

  logic [WINDOW_DEPTH-1:0]                   bank_match;
  logic [WINDOW_DEPTH-1:0]                   row_match;
  logic [WINDOW_DEPTH-1:0]                   line_match;
  logic [WINDOW_DEPTH-1:0]                   stay_valid;
  logic                                      open_hit;
  logic                                      load_hit;

  logic [WINDOW_DEPTH-1:0]                   hitting;
  logic [WINDOW_DEPTH-1:0]                   oldest;
  logic [WINDOW_DEPTH-1:0]                   oldest_hit;
  logic                                      starve_force;
  logic [7:0]                                starve_limit;
  logic [7:0]                                starve_count;

  logic [WINDOW_DEPTH-1:0]                   selected_bank;
  logic [WINDOW_DEPTH-1:0]                   selected_row;
  logic [WINDOW_DEPTH-1:0]                   precharge_match;

  assign load_row  = load_meta[15:0];
  assign load_col  = load_meta[21:16];
  assign load_slot = load_meta[23:22];
  assign load_mask = load_meta[31:24];

  // --------------------------------------------------------------------------
  // Entry payload
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [3:0]  bank;
    logic [15:0] row;
    logic [5:0]  col;
    logic [1:0]  slot;
    logic [7:0]  mask;
    logic [63:0] data;

    ssu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_valid && load_entry[k]),
      .scan_en   (clock_test_enable),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      bank <= load_bank;
      row  <= load_row;
      col  <= load_col;
      slot <= load_slot;
      mask <= load_mask;
      data <= load_data;
    end

    assign entry_bank[k] = bank;
    assign entry_row[k]  = row;
    assign entry_col[k]  = col;
    assign entry_slot[k] = slot;
    assign entry_mask[k] = mask;
    assign entry_data[k] = data;
  end

  // --------------------------------------------------------------------------
  // Load compare
  // --------------------------------------------------------------------------

  // Only entries that stay valid after this cycle's gather take part, so a
  // pair bit never links a new entry to a slot that is about to be refilled.
  assign stay_valid = valid & ~gather;

  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_match
    assign bank_match[j] = entry_bank[j] == load_bank;
    assign row_match[j]  = bank_match[j] && entry_row[j] == load_row;
    assign line_match[j] = row_match[j] && entry_col[j] == load_col;
  end

  // Hit against the open row after this cycle: a selection in the bank opens
  // its own row, else a notice closes the bank, else the row stays.
  assign open_hit = open_valid[load_bank] && open_row[load_bank] == load_row;

  always_comb begin
    if (|(select_entry & bank_match)) begin
      load_hit = |(select_entry & row_match);
    end else if (precharge_valid && precharge_bank == load_bank) begin
      load_hit = 1'b0;
    end else begin
      load_hit = open_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Pair matrices
  // --------------------------------------------------------------------------

  // One flop per pair, the upper triangle holds i older than j
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_pair_row
    for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_pair_col
      if (i < j) begin : g_pair
        logic older_bit;
        logic bank_bit;
        logic row_bit;
        logic line_bit;

        always_ff @(posedge clk) begin
          if (load_valid && load_entry[i]) begin
            older_bit <= 1'b0;
            bank_bit  <= bank_match[j] && stay_valid[j];
            row_bit   <= row_match[j] && stay_valid[j];
            line_bit  <= line_match[j] && stay_valid[j];
          end else if (load_valid && load_entry[j]) begin
            older_bit <= 1'b1;
            bank_bit  <= bank_match[i] && stay_valid[i];
            row_bit   <= row_match[i] && stay_valid[i];
            line_bit  <= line_match[i] && stay_valid[i];
          end
        end

        assign older[i][j]     = older_bit;
        assign older[j][i]     = ~older_bit;
        assign same_bank[i][j] = bank_bit;
        assign same_bank[j][i] = bank_bit;
        assign same_row[i][j]  = row_bit;
        assign same_row[j][i]  = row_bit;
        assign same_line[i][j] = line_bit;
        assign same_line[j][i] = line_bit;
      end else if (i == j) begin : g_self
        assign older[i][i]     = 1'b0;
        assign same_bank[i][i] = 1'b1;
        assign same_row[i][i]  = 1'b1;
        assign same_line[i][i] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age select
  // --------------------------------------------------------------------------

  assign hitting = valid & hit;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic older_valid;
      logic older_hitting;
      older_valid   = 1'b0;
      older_hitting = 1'b0;
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        older_valid   = older_valid || (valid[j] && older[j][i]);
        older_hitting = older_hitting || (hitting[j] && older[j][i]);
      end
      oldest[i]     = valid[i] && !older_valid;
      oldest_hit[i] = hitting[i] && !older_hitting;
    end
  end

  assign starve_force = starve_limit != 8'd0 && starve_count >= starve_limit;
  assign select_valid = line_ready && (|valid);

  always_comb begin
    if (!select_valid) begin
      select_entry = '0;
    end else if (starve_force || !(|hitting)) begin
      select_entry = oldest;
    end else begin
      select_entry = oldest_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Gather
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_gather
    assign gather[j] = valid[j] && (|(select_entry & same_line[j]));
  end

  always_comb begin
    select_bank = 4'd0;
    select_row  = 16'd0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      select_bank = select_bank | ({4{select_entry[k]}} & entry_bank[k]);
      select_row  = select_row | ({16{select_entry[k]}} & entry_row[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Window update
  // --------------------------------------------------------------------------

  // The notice match is formed from registered values outside the loop
  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_update
    assign selected_bank[j]   = |(select_entry & same_bank[j]);
    assign selected_row[j]    = |(select_entry & same_row[j]);
    assign precharge_match[j] = precharge_valid && entry_bank[j] == precharge_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      hit   <= '0;
    end else begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (load_valid && load_entry[j]) begin
          valid[j] <= 1'b1;
          hit[j]   <= load_hit;
        end else begin
          valid[j] <= stay_valid[j];
          if (selected_bank[j]) begin
            hit[j] <= selected_row[j];
          end else if (precharge_match[j]) begin
            hit[j] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Starvation counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    starve_limit <= cfg_starve_limit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      starve_count <= 8'd0;
    end else if (select_valid) begin
      if (|(oldest & gather)) begin
        starve_count <= 8'd0;
      end else if (starve_count != 8'hff) begin
        starve_count <= starve_count + 8'd1;
      end
    end
  end

  assign entry_valid = valid;
  assign entry_older = older;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Open-row hits recomputed from rows and open rows
  logic [WINDOW_DEPTH-1:0] row_open;
  logic [WINDOW_DEPTH-1:0] oldest_open;

  always_comb begin
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      row_open[j] = valid[j]
                 && open_valid[entry_bank[j]]
                 && open_row[entry_bank[j]] == entry_row[j];
    end
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic older_open;
      older_open = 1'b0;
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        older_open = older_open || (row_open[j] && older[j][i]);
      end
      oldest_open[i] = row_open[i] && !older_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (hitting == row_open)
        else $error("ssu_window: hit bits %h differ from open rows %h", hitting, row_open);
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (valid[i]) begin
          assert (!(|(same_line[i] & ~valid)))
            else $error("ssu_window: same-line bits of entry %0d reach invalid entries %h", i, same_line[i] & ~valid);
        end
      end
      if (select_valid && !starve_force && (|row_open)) begin
        assert (select_entry == oldest_open)
          else $error("ssu_window: selected %h, oldest open-row entry is %h", select_entry, oldest_open);
      end
      if (load_valid) begin
        assert (load_entry != '0 && (load_entry & (load_entry - 1'b1)) == '0)
          else $error("ssu_window: load entry %h is not one-hot", load_entry);
        assert (!(|(load_entry & valid)))
          else $error("ssu_window: load into valid entry %h", load_entry);
      end
    end
  end

endmodule
