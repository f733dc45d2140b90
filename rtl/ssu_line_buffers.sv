// ============================================================================
// ssu_line_buffers.sv : four line buffers issued in allocation order
// ============================================================================

module ssu_line_buffers (
  input  logic         clk,
  input  logic         reset,
  input  logic         clock_test_enable,

  // Allocation at selection
  input  logic         select_valid,
  output logic         line_ready,

  // Merged line
  input  logic         line_valid,
  input  logic [255:0] line_data,
  input  logic [31:0]  line_mask,
  input  logic [25:0]  line_command,
  input  logic         line_has_bytes,

  // Issue to the egress
  input  logic         egress_ready,
  output logic         issue_valid,
  output logic [255:0] issue_data,
  output logic [31:0]  issue_mask,
  output logic [25:0]  issue_command
);

  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         reserved_count;
  logic [2:0]         reserved_next;
  logic [3:0]         filled;
  logic [3:0]         has_bytes;
  logic [3:0][255:0]  buffer_data;
  logic [3:0][31:0]   buffer_mask;
  logic [3:0][25:0]   buffer_command;
  logic               head_filled;
  logic               head_has_bytes;
  logic               head_release;

  // --------------------------------------------------------------------------
  // Buffer storage
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic         buffer_clock;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [25:0]  command;
    logic         nonzero;

    ssu_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_valid && write_pointer == 2'(k)),
      .scan_en   (clock_test_enable),
      .gated_clk (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      data    <= line_data;
      mask    <= line_mask;
      command <= line_command;
      nonzero <= line_has_bytes;
    end

    assign buffer_data[k]    = data;
    assign buffer_mask[k]    = mask;
    assign buffer_command[k] = command;
    assign has_bytes[k]      = nonzero;
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // A line whose gathered elements enable no byte is released without a write
  assign head_filled    = filled[read_pointer];
  assign head_has_bytes = has_bytes[read_pointer];
  assign head_release   = head_filled && (!head_has_bytes || egress_ready);

  assign issue_valid   = head_filled && head_has_bytes && egress_ready;
  assign issue_data    = buffer_data[read_pointer];
  assign issue_mask    = buffer_mask[read_pointer];
  assign issue_command = buffer_command[read_pointer];

  // --------------------------------------------------------------------------
  // Pointers and reservation
  // --------------------------------------------------------------------------

  // A buffer is reserved at selection and written by the merge a cycle later
  assign reserved_next = reserved_count + 3'(select_valid) - 3'(head_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= 2'd0;
      read_pointer   <= 2'd0;
      reserved_count <= 3'd0;
      line_ready     <= 1'b1;
      filled         <= 4'd0;
    end else begin
      reserved_count <= reserved_next;
      line_ready     <= reserved_next != 3'd4;
      if (line_valid) begin
        write_pointer <= write_pointer + 2'd1;
        filled[write_pointer] <= 1'b1;
      end
      if (head_release) begin
        read_pointer <= read_pointer + 2'd1;
        filled[read_pointer] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (reserved_count <= 3'd4 && !(select_valid && !line_ready))
        else $error("ssu_line_buffers: selection without a free line buffer");
      if (line_valid) begin
        assert (!filled[write_pointer])
          else $error("ssu_line_buffers: merge into filled buffer %0d", write_pointer);
      end
    end
  end

endmodule
