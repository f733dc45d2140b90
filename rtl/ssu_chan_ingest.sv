// ============================================================================
// ssu_chan_ingest.sv : element input register and bank queue pointers
// ============================================================================

module ssu_chan_ingest (
  input  logic             clk,
  input  logic             reset,
  input  logic             clock_test_enable,

  // Element from the crossbar
  input  logic             in_valid,
  input  logic [3:0]       in_bank,
  input  logic [15:0]      in_row,
  input  logic [5:0]       in_col,
  input  logic [1:0]       in_slot,
  input  logic [7:0]       in_be,
  input  logic [63:0]      in_data,

  // Queue write
  output logic             write_valid,
  output logic [7:0]       write_index,
  output logic [31:0]      write_meta,
  output logic [63:0]      write_data,

  // Queue heads
  output logic [15:0]      queue_occupied,
  output logic [15:0][3:0] head_position,
  input  logic             pop_valid,
  input  logic [3:0]       pop_bank
);

  logic             element_clock;
  logic             element_valid;
  logic [3:0]       element_bank;
  logic [15:0]      element_row;
  logic [5:0]       element_col;
  logic [1:0]       element_slot;
  logic [7:0]       element_be;
  logic [63:0]      element_data;
  logic [15:0][3:0] tail_position;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  ssu_clock_gate u_element_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (clock_test_enable),
    .gated_clk (element_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= in_valid;
    end
  end

  always_ff @(posedge element_clock) begin
    element_bank <= in_bank;
    element_row  <= in_row;
    element_col  <= in_col;
    element_slot <= in_slot;
    element_be   <= in_be;
    element_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------

  // Meta entry: byte mask [31:24], slot [23:22], column [21:16], row [15:0]
  assign write_valid = element_valid;
  assign write_index = {element_bank, tail_position[element_bank]};
  assign write_meta  = {element_be, element_slot, element_col, element_row};
  assign write_data  = element_data;

  // --------------------------------------------------------------------------
  // Queue pointers
  // --------------------------------------------------------------------------

  // Pointers carry a wrap bit, so a queue of 16 entries reads as full
  for (genvar b = 0; b < 16; b++) begin : g_queue
    logic [4:0] head;
    logic [4:0] tail;
    logic       push;
    logic       pop;

    assign push = element_valid && element_bank == 4'(b);
    assign pop  = pop_valid && pop_bank == 4'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        head <= 5'd0;
        tail <= 5'd0;
      end else begin
        if (pop) begin
          head <= head + 5'd1;
        end
        if (push) begin
          tail <= tail + 5'd1;
        end
      end
    end

    assign queue_occupied[b] = head != tail;
    assign head_position[b]  = head[3:0];
    assign tail_position[b]  = tail[3:0];

    // Bank credits
    always_ff @(posedge clk) begin
      if (!reset && push) begin
        assert (tail - head != 5'd16)
          else $error("ssu_chan_ingest: element for full bank queue %0d", b);
      end
      if (!reset && pop) begin
        assert (head != tail)
          else $error("ssu_chan_ingest: pop of empty bank queue %0d", b);
      end
    end
  end

endmodule
