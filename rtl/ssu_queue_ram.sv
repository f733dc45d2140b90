// ============================================================================
// ssu_queue_ram.sv : bank queue data and meta memories
// ============================================================================

module ssu_queue_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        clock_test_enable,

  // Write from the ingest
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [31:0] write_meta,
  input  logic [63:0] write_data,

  // Read for the refill
  input  logic        read_valid,
  input  logic [7:0]  read_index,
  output logic [31:0] read_meta,
  output logic [63:0] read_data
);

  logic [1:0][63:0] data_word;
  logic [63:0]      meta_word;
  logic [63:0]      meta_mask;
  logic             read_odd;
  logic             read_enable;
  logic             write_enable;

  // Enables are held low in reset, before the queue state has settled
  assign read_enable  = read_valid && !reset;
  assign write_enable = write_valid && !reset;

  // --------------------------------------------------------------------------
  // Data memories
  // --------------------------------------------------------------------------

  // Entry index bit 0 picks the memory, bits [7:1] give the word
  for (genvar m = 0; m < 2; m++) begin : g_data
    ssu_regfile_128x64 u_data (
      .clk               (clk),
      .clock_test_enable (clock_test_enable),
      .read_enable       (read_enable && read_index[0] == 1'(m)),
      .read_addr         (read_index[7:1]),
      .read_data         (data_word[m]),
      .write_enable      (write_enable && write_index[0] == 1'(m)),
      .write_addr        (write_index[7:1]),
      .write_data        (write_data),
      .write_mask        ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Meta memory
  // --------------------------------------------------------------------------

  // Two neighbouring entries share one word, even entry in the low half
  assign meta_mask = write_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ssu_regfile_128x64 u_meta (
    .clk               (clk),
    .clock_test_enable (clock_test_enable),
    .read_enable       (read_enable),
    .read_addr         (read_index[7:1]),
    .read_data         (meta_word),
    .write_enable      (write_enable),
    .write_addr        (write_index[7:1]),
    .write_data        ({write_meta, write_meta}),
    .write_mask        (meta_mask)
  );

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_odd <= read_index[0];
    end
  end

  assign read_meta = read_odd ? meta_word[63:32] : meta_word[31:0];
  assign read_data = data_word[read_odd];

endmodule
