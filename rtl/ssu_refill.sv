// ============================================================================
// ssu_refill.sv : bank queue to window refill
// ============================================================================

module ssu_refill #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    reset,

  // Bank queues
  input  logic [15:0]             queue_occupied,
  input  logic [15:0][3:0]        head_position,
  input  logic                    write_valid,
  input  logic [7:0]              write_index,
  output logic                    pop_valid,
  output logic [3:0]              pop_bank,

  // Queue read
  output logic                    read_valid,
  output logic [7:0]              read_index,

  // Window load
  input  logic [WINDOW_DEPTH-1:0] window_valid,
  input  logic [WINDOW_DEPTH-1:0] merge_entries,
  output logic                    load_valid,
  output logic [WINDOW_DEPTH-1:0] load_entry,
  output logic [3:0]              load_bank,

  // Free return
  output logic                    free_valid,
  output logic [3:0]              free_bank
);

  logic [15:0]             word_busy;
  logic [15:0]             request;
  logic [15:0]             request_after;
  logic [15:0]             request_pick;
  logic [15:1]             priority_after;
  logic [15:0]             grant;
  logic [3:0]              grant_bank;
  logic [3:0]              grant_position;
  logic [WINDOW_DEPTH-1:0] vacant;
  logic [WINDOW_DEPTH-1:0] entry_pick;
  logic                    refill_fire;

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // A head that shares its meta word with this cycle's ingest write is held
  // back for one cycle, because the memory gives no result for a read of the
  // word being written.
  for (genvar b = 0; b < 16; b++) begin : g_busy
    assign word_busy[b] = write_valid
                       && write_index[7:4] == 4'(b)
                       && write_index[3:1] == head_position[b][3:1];
  end

  assign request       = queue_occupied & ~word_busy;
  assign request_after = request & {priority_after, 1'b0};
  assign request_pick  = (|request_after) ? request_after : request;

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int b = 0; b < 16; b++) begin
      grant[b] = request_pick[b] && !taken;
      taken    = taken || request_pick[b];
    end
  end

  always_comb begin
    grant_bank     = 4'd0;
    grant_position = 4'd0;
    for (int b = 0; b < 16; b++) begin
      grant_bank     = grant_bank | ({4{grant[b]}} & 4'(b));
      grant_position = grant_position | ({4{grant[b]}} & head_position[b]);
    end
  end

  // Banks after the granted one go first next time
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_after <= 15'd0;
    end else if (refill_fire) begin
      for (int b = 1; b < 16; b++) begin
        priority_after[b] <= |(grant & ((16'd1 << b) - 16'd1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window entry
  // --------------------------------------------------------------------------

  assign vacant = ~window_valid & ~(load_valid ? load_entry : '0);

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      entry_pick[k] = vacant[k] && !taken;
      taken         = taken || vacant[k];
    end
  end

  // --------------------------------------------------------------------------
  // Read and load
  // --------------------------------------------------------------------------

  assign refill_fire = (|request) && (|vacant);

  assign pop_valid  = refill_fire;
  assign pop_bank   = grant_bank;
  assign read_valid = refill_fire;
  assign read_index = {grant_bank, grant_position};

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= refill_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_fire) begin
      load_entry <= entry_pick;
      load_bank  <= grant_bank;
    end
  end

  // The free pulse leaves with the load, one cycle after the pop
  assign free_valid = load_valid;
  assign free_bank  = load_bank;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A gathered entry is read by the merge in the next cycle. Vacancy comes
  // from the registered valid bits, so a load lands there one cycle later
  // still, and this checks that margin.
  always_ff @(posedge clk) begin
    if (!reset && load_valid) begin
      assert (!(|(load_entry & merge_entries)))
        else $error("ssu_refill: entry %h refilled while the merge reads it", load_entry);
    end
  end

endmodule
