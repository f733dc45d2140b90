// ============================================================================
// ssu_xbar.sv : bank credits, allocator and 4x8 crossbar
// ============================================================================

module ssu_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Input buffers
  input  logic [3:0][7:0]      request_next,
  input  logic [3:0][7:0][3:0] select_bank,
  input  logic [3:0][99:0]     send_payload,
  output logic [3:0][7:0]      match,
  output logic [127:0]         bank_offer_next,

  // Free return
  input  logic [7:0]           free_valid,
  input  logic [7:0][3:0]      free_bank,

  // Output registers
  output logic [7:0]           out_valid,
  output logic [7:0][99:0]     out_payload
);

  localparam int BANK_CREDITS = 16;

  // Lowest set bit
  function automatic logic [7:0] first_one(input logic [7:0] bits);
    logic [7:0] first;
    for (int k = 0; k < 8; k++) begin
      first[k] = bits[k] & ((bits & ((8'h01 << k) - 8'h01)) == 8'h00);
    end
    return first;
  endfunction

  // Round robin, with the pointer held as a mask of the positions at or
  // above it so that no decode sits in the allocation cycle
  function automatic logic [7:0] round_robin(input logic [7:0] candidates, input logic [7:0] mask);
    logic [7:0] above;
    above = candidates & mask;
    if (above != '0) begin
      return first_one(above);
    end
    return first_one(candidates);
  endfunction

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------

  logic [3:0][7:0] request;
  logic [7:0][3:0] grant_mask;
  logic [3:0][7:0] accept_mask;
  logic [7:0][3:0] first_grant;

  logic [3:0][7:0] first_offer;
  logic [3:0][7:0] first_accept;
  logic [3:0]      buffer_matched;
  logic [7:0]      channel_matched;
  logic [7:0][3:0] second_grant;
  logic [3:0][7:0] second_offer;
  logic [3:0][7:0] second_accept;

  always_comb begin
    // First iteration, grants registered a cycle ahead
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 8; c++) begin
        first_offer[i][c] = first_grant[c][i];
      end
      first_accept[i]   = round_robin(first_offer[i], accept_mask[i]);
      buffer_matched[i] = |first_offer[i];
    end

    // Channels taken in the first iteration
    for (int c = 0; c < 8; c++) begin
      channel_matched[c] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        channel_matched[c] = channel_matched[c] | first_accept[i][c];
      end
    end

    // Second iteration among the unmatched
    for (int c = 0; c < 8; c++) begin
      logic [3:0] column;
      for (int i = 0; i < 4; i++) begin
        column[i] = request[i][c] & !buffer_matched[i];
      end
      second_grant[c] = 4'(round_robin(8'(column), 8'(grant_mask[c]))) & {4{!channel_matched[c]}};
    end

    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 8; c++) begin
        second_offer[i][c] = second_grant[c][i];
      end
      second_accept[i] = round_robin(second_offer[i], accept_mask[i]);
      match[i]         = first_accept[i] | second_accept[i];
    end
  end

  // Pointers move past the partner of a first-iteration accept only. A
  // pointer that wraps to position 0 is a full mask.
  logic [7:0][3:0] grant_mask_next;
  logic [3:0][7:0] accept_mask_next;
  logic [7:0][3:0] first_grant_next;

  always_comb begin
    grant_mask_next  = grant_mask;
    accept_mask_next = accept_mask;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 8; c++) begin
        if (first_accept[i][c]) begin
          grant_mask_next[c]  = (i == 3) ? 4'hf : 4'(4'hf << (i + 1));
          accept_mask_next[i] = (c == 7) ? 8'hff : 8'(8'hff << (c + 1));
        end
      end
    end

    // First-iteration grants of the next cycle
    for (int c = 0; c < 8; c++) begin
      logic [3:0] column;
      for (int i = 0; i < 4; i++) begin
        column[i] = request_next[i][c];
      end
      first_grant_next[c] = 4'(round_robin(8'(column), 8'(grant_mask_next[c])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= '0;
      grant_mask  <= '1;
      accept_mask <= '1;
      first_grant <= '0;
    end else begin
      request     <= request_next;
      grant_mask  <= grant_mask_next;
      accept_mask <= accept_mask_next;
      first_grant <= first_grant_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank credits
  // --------------------------------------------------------------------------

  logic [7:0][15:0][4:0] bank_credit;
  logic [7:0][15:0]      consume;
  logic [7:0][15:0]      give;
  logic [7:0][15:0]      give_next;

  // Elements taken in this cycle
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 16; b++) begin
        consume[c][b] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          consume[c][b] = consume[c][b] | (match[i][c] & (select_bank[i][c] == 4'(b)));
        end
      end
    end
  end

  // Both outcomes are formed ahead of the late consume
  logic [7:0][15:0][4:0] credit_kept;
  logic [7:0][15:0][4:0] credit_taken;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 16; b++) begin
        credit_kept[c][b]  = bank_credit[c][b] + 5'(give[c][b]);
        credit_taken[c][b] = bank_credit[c][b] - 5'(!give[c][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 16; b++) begin
        if (!rst_n) begin
          bank_credit[c][b] <= 5'(BANK_CREDITS);
        end else if (consume[c][b]) begin
          bank_credit[c][b] <= credit_taken[c][b];
        end else begin
          bank_credit[c][b] <= credit_kept[c][b];
        end
      end
    end
  end

  // Free pulses from the transport stages are registered a second time here,
  // so the wire from the far partitions ends in a register
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 16; b++) begin
        give_next[c][b] = free_valid[c] & (free_bank[c] == 4'(b));
      end
    end
  end

  // A bank is offered for the next cycle when it keeps a credit whatever is
  // granted in this cycle: two credits left, or one with a free pulse now.
  // The last credit is then used only in a cycle that returns one, which
  // keeps the grants and selections of this cycle out of the request path.
  // Each input buffer registers the offer next to its lookups.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 16; b++) begin
        if (consume[c][b]) begin
          bank_offer_next[c * 16 + b] = (credit_taken[c][b] >= 5'd2) | give_next[c][b];
        end else begin
          bank_offer_next[c * 16 + b] = (credit_kept[c][b] >= 5'd2) | give_next[c][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give <= '0;
    end else begin
      give <= give_next;
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar and output registers
  // --------------------------------------------------------------------------

  logic [7:0]       out_valid_next;
  logic [7:0][99:0] out_payload_next;

  // 4:1 multiplexers
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      out_valid_next[c]   = 1'b0;
      out_payload_next[c] = '0;
      for (int i = 0; i < 4; i++) begin
        out_valid_next[c]   = out_valid_next[c] | match[i][c];
        out_payload_next[c] = out_payload_next[c] | ({100{match[i][c]}} & send_payload[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  // The payload clock runs whenever the channel is requested, a superset of
  // the match that is known at the start of the cycle
  for (genvar c = 0; c < 8; c++) begin : g_output
    logic        output_clk;
    logic [99:0] payload;
    logic        requested;

    assign requested = request[0][c] | request[1][c] | request[2][c] | request[3][c];

    ssu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (requested),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      payload <= out_payload_next[c];
    end

    assign out_payload[c] = payload;
  end

endmodule
