// ============================================================================
// ssu_channel.sv : channel partition, bank queues to merged line writes
// ============================================================================

module ssu_channel #(
  parameter int WINDOW_DEPTH = 24
) (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // Element from the crossbar
  input  logic         in_valid,
  input  logic [3:0]   in_bank,
  input  logic [15:0]  in_row,
  input  logic [5:0]   in_col,
  input  logic [1:0]   in_slot,
  input  logic [7:0]   in_be,
  input  logic [63:0]  in_data,

  // Free return
  output logic         free_valid,
  output logic [3:0]   free_bank,

  // Configuration
  input  logic [7:0]   cfg_starve_limit,

  // Egress
  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic [31:0]  eg_mask,
  output logic [39:0]  eg_cmd,
  input  logic         eg_ready,
  input  logic [4:0]   eg_pre
);

  localparam int DEPTH = WINDOW_DEPTH;

  logic                        reset;
  logic                        reset_stage;
  logic                        clock_test_enable;

  logic                        write_valid;
  logic [7:0]                  write_index;
  logic [31:0]                 write_meta;
  logic [63:0]                 write_data;
  logic [15:0]                 queue_occupied;
  logic [15:0][3:0]            head_position;
  logic                        pop_valid;
  logic [3:0]                  pop_bank;
  logic                        read_valid;
  logic [7:0]                  read_index;
  logic [31:0]                 read_meta;
  logic [63:0]                 read_data;

  logic                        load_valid;
  logic [DEPTH-1:0]            load_entry;
  logic [3:0]                  load_bank;

  logic                        precharge_valid;
  logic [3:0]                  precharge_bank;
  logic [15:0]                 open_valid;
  logic [15:0][15:0]           open_row;

  logic                        line_ready;
  logic                        select_valid;
  logic [DEPTH-1:0]            select_entry;
  logic [DEPTH-1:0]            gather;
  logic [3:0]                  select_bank;
  logic [15:0]                 select_row;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;
  logic [DEPTH-1:0][3:0]       entry_bank;
  logic [DEPTH-1:0][15:0]      entry_row;
  logic [DEPTH-1:0][5:0]       entry_col;
  logic [DEPTH-1:0][1:0]       entry_slot;
  logic [DEPTH-1:0][7:0]       entry_mask;
  logic [DEPTH-1:0][63:0]      entry_data;

  logic                        line_valid;
  logic [255:0]                line_data;
  logic [31:0]                 line_mask;
  logic [25:0]                 line_command;
  logic                        line_has_bytes;
  logic [DEPTH-1:0]            merge_entries;

  logic                        egress_ready;
  logic                        issue_valid;
  logic [255:0]                issue_data;
  logic [31:0]                 issue_mask;
  logic [25:0]                 issue_command;

  // --------------------------------------------------------------------------
  // Reset and test
  // --------------------------------------------------------------------------

  // One register stage on rst_n, so the reset tree starts inside the partition
  always_ff @(posedge clk) begin
    reset_stage <= !rst_n;
  end

  // In test mode the reset pin acts directly, so scan capture controls it
  ssu_test_mux u_reset_bypass (
    .test_mode  (test_mode),
    .test_value (!rst_n),
    .func_value (reset_stage),
    .selected   (reset)
  );

  // The chains are stitched by the flow, so scan_out is tied low here
  assign clock_test_enable = scan_en;
  assign scan_out          = 2'b00;

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------

  ssu_chan_ingest u_ingest (
    .clk               (clk),
    .reset             (reset),
    .clock_test_enable (clock_test_enable),
    .in_valid          (in_valid),
    .in_bank           (in_bank),
    .in_row            (in_row),
    .in_col            (in_col),
    .in_slot           (in_slot),
    .in_be             (in_be),
    .in_data           (in_data),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_meta        (write_meta),
    .write_data        (write_data),
    .queue_occupied    (queue_occupied),
    .head_position     (head_position),
    .pop_valid         (pop_valid),
    .pop_bank          (pop_bank)
  );

  ssu_queue_ram u_queue_ram (
    .clk               (clk),
    .reset             (reset),
    .clock_test_enable (clock_test_enable),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_meta        (write_meta),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_meta         (read_meta),
    .read_data         (read_data)
  );

  ssu_refill #(
    .WINDOW_DEPTH (DEPTH)
  ) u_refill (
    .clk            (clk),
    .reset          (reset),
    .queue_occupied (queue_occupied),
    .head_position  (head_position),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .pop_valid      (pop_valid),
    .pop_bank       (pop_bank),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .window_valid   (entry_valid),
    .merge_entries  (merge_entries),
    .load_valid     (load_valid),
    .load_entry     (load_entry),
    .load_bank      (load_bank),
    .free_valid     (free_valid),
    .free_bank      (free_bank)
  );

  // --------------------------------------------------------------------------
  // Window and open rows
  // --------------------------------------------------------------------------

  ssu_window #(
    .WINDOW_DEPTH (DEPTH)
  ) u_window (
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
    .select_valid      (select_valid),
    .select_entry      (select_entry),
    .gather            (gather),
    .select_bank       (select_bank),
    .select_row        (select_row),
    .entry_valid       (entry_valid),
    .entry_older       (entry_older),
    .entry_bank        (entry_bank),
    .entry_row         (entry_row),
    .entry_col         (entry_col),
    .entry_slot        (entry_slot),
    .entry_mask        (entry_mask),
    .entry_data        (entry_data)
  );

  ssu_open_rows u_open_rows (
    .clk             (clk),
    .reset           (reset),
    .eg_pre          (eg_pre),
    .precharge_valid (precharge_valid),
    .precharge_bank  (precharge_bank),
    .select_valid    (select_valid),
    .select_bank     (select_bank),
    .select_row      (select_row),
    .open_valid      (open_valid),
    .open_row        (open_row)
  );

  // --------------------------------------------------------------------------
  // Merge and egress
  // --------------------------------------------------------------------------

  ssu_merge #(
    .WINDOW_DEPTH (DEPTH)
  ) u_merge (
    .clk            (clk),
    .reset          (reset),
    .select_valid   (select_valid),
    .select_entry   (select_entry),
    .gather         (gather),
    .entry_older    (entry_older),
    .entry_bank     (entry_bank),
    .entry_row      (entry_row),
    .entry_col      (entry_col),
    .entry_slot     (entry_slot),
    .entry_mask     (entry_mask),
    .entry_data     (entry_data),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_mask      (line_mask),
    .line_command   (line_command),
    .line_has_bytes (line_has_bytes),
    .merge_entries  (merge_entries)
  );

  ssu_line_buffers u_line_buffers (
    .clk               (clk),
    .reset             (reset),
    .clock_test_enable (clock_test_enable),
    .select_valid      (select_valid),
    .line_ready        (line_ready),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_mask         (line_mask),
    .line_command      (line_command),
    .line_has_bytes    (line_has_bytes),
    .egress_ready      (egress_ready),
    .issue_valid       (issue_valid),
    .issue_data        (issue_data),
    .issue_mask        (issue_mask),
    .issue_command     (issue_command)
  );

  ssu_egress u_egress (
    .clk               (clk),
    .reset             (reset),
    .clock_test_enable (clock_test_enable),
    .issue_valid       (issue_valid),
    .issue_data        (issue_data),
    .issue_mask        (issue_mask),
    .issue_command     (issue_command),
    .egress_ready      (egress_ready),
    .eg_valid          (eg_valid),
    .eg_data           (eg_data),
    .eg_mask           (eg_mask),
    .eg_cmd            (eg_cmd),
    .eg_ready          (eg_ready)
  );

endmodule
