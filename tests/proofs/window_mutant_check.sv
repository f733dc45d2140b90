// ============================================================================
// window_mutant_check.sv : partition window against its entry 14 mutant
// ============================================================================

module window_mutant_check #(
  parameter int WINDOW_DEPTH = 24,
  parameter int ENTRY        = 14
) (
  input logic                                      clk,
  input logic                                      reset,
  input logic                                      clock_test_enable,
  input logic [7:0]                                cfg_starve_limit,

  // Window inputs
  input logic                                      load_valid,
  input logic [WINDOW_DEPTH-1:0]                   load_entry,
  input logic [3:0]                                load_bank,
  input logic [31:0]                               read_meta,
  input logic [63:0]                               read_data,
  input logic [15:0]                               open_valid,
  input logic [15:0][15:0]                         open_row,
  input logic                                      precharge_valid,
  input logic [3:0]                                precharge_bank,
  input logic                                      line_ready,

  // Original window outputs
  input logic                                      select_valid,
  input logic [WINDOW_DEPTH-1:0]                   select_entry,
  input logic [WINDOW_DEPTH-1:0]                   gather,
  input logic [3:0]                                select_bank,
  input logic [15:0]                               select_row,
  input logic [WINDOW_DEPTH-1:0]                   entry_valid,
  input logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older,
  input logic [WINDOW_DEPTH-1:0][3:0]              entry_bank,
  input logic [WINDOW_DEPTH-1:0][15:0]             entry_row,
  input logic [WINDOW_DEPTH-1:0][5:0]              entry_col,
  input logic [WINDOW_DEPTH-1:0][1:0]              entry_slot,
  input logic [WINDOW_DEPTH-1:0][7:0]              entry_mask,
  input logic [WINDOW_DEPTH-1:0][63:0]             entry_data,

  // Original merge outputs
  input logic                                      line_valid,
  input logic [255:0]                              line_data,
  input logic [31:0]                               line_mask,
  input logic [25:0]                               line_command,
  input logic                                      line_has_bytes,
  input logic [WINDOW_DEPTH-1:0]                   merge_entries
);

  logic                                      mutant_select_valid;
  logic [WINDOW_DEPTH-1:0]                   mutant_select_entry;
  logic [WINDOW_DEPTH-1:0]                   mutant_gather;
  logic [3:0]                                mutant_select_bank;
  logic [15:0]                               mutant_select_row;
  logic [WINDOW_DEPTH-1:0]                   mutant_entry_valid;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] mutant_entry_older;
  logic [WINDOW_DEPTH-1:0][3:0]              mutant_entry_bank;
  logic [WINDOW_DEPTH-1:0][15:0]             mutant_entry_row;
  logic [WINDOW_DEPTH-1:0][5:0]              mutant_entry_col;
  logic [WINDOW_DEPTH-1:0][1:0]              mutant_entry_slot;
  logic [WINDOW_DEPTH-1:0][7:0]              mutant_entry_mask;
  logic [WINDOW_DEPTH-1:0][63:0]             mutant_entry_data;

  logic                                      mutant_line_valid;
  logic [255:0]                              mutant_line_data;
  logic [31:0]                               mutant_line_mask;
  logic [25:0]                               mutant_line_command;
  logic                                      mutant_line_has_bytes;
  logic [WINDOW_DEPTH-1:0]                   mutant_merge_entries;

  // --------------------------------------------------------------------------
  // Mutated window and its merge
  // --------------------------------------------------------------------------

  // Both take the partition's own nets, so everything outside the window and
  // the merge is shared. Equal outputs towards the rest of the partition in
  // every cycle then make the mutated partition act as the original.
  ssu_window_mutant #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window_mutant (
    .clk               (clk),
    .reset             (reset),
    .clock_test_enable (clock_test_enable),
    .cfg_starve_limit  (cfg_starve_limit),
    .load_valid        (load_valid),
    .load_entry        (load_entry),
    .load_bank         (load_bank),
    .load_meta         (read_meta),
    .load_data         (read_data),
    .open_valid        (open_valid),
    .open_row          (open_row),
    .precharge_valid   (precharge_valid),
    .precharge_bank    (precharge_bank),
    .line_ready        (line_ready),
    .select_valid      (mutant_select_valid),
    .select_entry      (mutant_select_entry),
    .gather            (mutant_gather),
    .select_bank       (mutant_select_bank),
    .select_row        (mutant_select_row),
    .entry_valid       (mutant_entry_valid),
    .entry_older       (mutant_entry_older),
    .entry_bank        (mutant_entry_bank),
    .entry_row         (mutant_entry_row),
    .entry_col         (mutant_entry_col),
    .entry_slot        (mutant_entry_slot),
    .entry_mask        (mutant_entry_mask),
    .entry_data        (mutant_entry_data)
  );

  ssu_merge #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_merge_mutant (
    .clk            (clk),
    .reset          (reset),
    .select_valid   (mutant_select_valid),
    .select_entry   (mutant_select_entry),
    .gather         (mutant_gather),
    .entry_older    (mutant_entry_older),
    .entry_bank     (mutant_entry_bank),
    .entry_row      (mutant_entry_row),
    .entry_col      (mutant_entry_col),
    .entry_slot     (mutant_entry_slot),
    .entry_mask     (mutant_entry_mask),
    .entry_data     (mutant_entry_data),
    .line_valid     (mutant_line_valid),
    .line_data      (mutant_line_data),
    .line_mask      (mutant_line_mask),
    .line_command   (mutant_line_command),
    .line_has_bytes (mutant_line_has_bytes),
    .merge_entries  (mutant_merge_entries)
  );

  // --------------------------------------------------------------------------
  // State comparison
  // --------------------------------------------------------------------------

  logic [WINDOW_DEPTH-1:0] other_entries;
  logic                    shared_state;
  logic                    payload_match;
  logic                    hit_match;
  logic                    payload_unused;
  logic                    payload_loaded;

  assign other_entries = ~(WINDOW_DEPTH'(1) << ENTRY);

  // Everything but the mutated entry's payload and hit bit
  always_comb begin
    shared_state = u_window_mutant.valid == u_window.valid
                && (u_window_mutant.hit & other_entries) == (u_window.hit & other_entries)
                && u_window_mutant.older == u_window.older
                && u_window_mutant.same_bank == u_window.same_bank
                && u_window_mutant.same_row == u_window.same_row
                && u_window_mutant.same_line == u_window.same_line
                && u_window_mutant.starve_count == u_window.starve_count
                && u_window_mutant.starve_limit == u_window.starve_limit
                && u_merge_mutant.merge_valid == u_merge.merge_valid
                && u_merge_mutant.merge_select == u_merge.merge_select
                && u_merge_mutant.merge_gather == u_merge.merge_gather;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      if (k != ENTRY) begin
        shared_state = shared_state
                    && mutant_entry_bank[k] == entry_bank[k]
                    && mutant_entry_row[k] == entry_row[k]
                    && mutant_entry_col[k] == entry_col[k]
                    && mutant_entry_slot[k] == entry_slot[k]
                    && mutant_entry_mask[k] == entry_mask[k]
                    && mutant_entry_data[k] == entry_data[k];
      end
    end
  end

  assign payload_match = mutant_entry_bank[ENTRY] == entry_bank[ENTRY]
                      && mutant_entry_row[ENTRY] == entry_row[ENTRY]
                      && mutant_entry_col[ENTRY] == entry_col[ENTRY]
                      && mutant_entry_slot[ENTRY] == entry_slot[ENTRY]
                      && mutant_entry_mask[ENTRY] == entry_mask[ENTRY]
                      && mutant_entry_data[ENTRY] == entry_data[ENTRY];

  assign hit_match = u_window_mutant.hit[ENTRY] == u_window.hit[ENTRY];

  // Neither valid nor read by the merge in this cycle
  assign payload_unused = !entry_valid[ENTRY]
                       && !u_merge.merge_gather[ENTRY]
                       && !u_merge.merge_select[ENTRY];

  // The refill's load register and the queue memory's read register still
  // hold what was last loaded into the entry
  assign payload_loaded = load_bank == entry_bank[ENTRY]
                       && read_meta == {entry_mask[ENTRY], entry_slot[ENTRY],
                                        entry_col[ENTRY], entry_row[ENTRY]}
                       && read_data == entry_data[ENTRY];

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    // Outputs towards the refill, open rows and line buffers
    assert (mutant_select_valid == select_valid);
    assert (mutant_select_bank == select_bank);
    assert (mutant_select_row == select_row);
    assert (mutant_entry_valid == entry_valid);
    assert (mutant_line_valid == line_valid);
    assert (mutant_merge_entries == merge_entries);
    assert (mutant_line_data == line_data);
    assert (mutant_line_mask == line_mask);
    assert (mutant_line_command == line_command);
    assert (mutant_line_has_bytes == line_has_bytes);

    // Invariants for the induction
    assert (shared_state);
    assert (payload_match || payload_unused);
    assert (hit_match || !entry_valid[ENTRY]);
    assert (!(entry_valid[ENTRY] && !load_valid && load_entry[ENTRY]) || payload_loaded);
  end

endmodule

bind ssu_channel window_mutant_check #(
  .WINDOW_DEPTH (WINDOW_DEPTH)
) u_window_mutant_check (.*);
