// ============================================================================
// ssu_ingress.sv : ingress port, address decode and input buffer
// ============================================================================

module ssu_ingress #(
  parameter int INGRESS_DEPTH = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Host credit link
  input  logic                ing_valid,
  input  logic [63:0]         ing_addr,
  input  logic [63:0]         ing_data,
  input  logic [7:0]          ing_be,
  output logic                ing_credit,

  // Configuration
  input  logic                enable,
  input  logic [6:0][15:0]    hash_mask,

  // Crossbar
  output logic [7:0]          request_next,
  output logic [7:0][3:0]     select_bank,
  input  logic [127:0]        bank_offer_next,
  input  logic [7:0]          match,
  output logic [99:0]         send_payload,

  // Counters and status
  output logic                count_accepted,
  output logic                count_dropped,
  output logic                count_overflow,
  output logic                buffer_busy,
  output logic                credits_done
);

  localparam int DEPTH       = INGRESS_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int PAIRS       = DEPTH * (DEPTH - 1) / 2;
  localparam int OWED_WIDTH  = 5;

  // Position of the age bit of entries low < high
  function automatic int pair_index(input int low, input int high);
    return low * DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------

  logic        capture_valid;
  logic        capture_allowed;
  logic [63:0] capture_addr;
  logic [63:0] capture_data;
  logic [7:0]  capture_be;
  logic        credit_seen;

  // An element is taken as sent on a credit only if ingp_credit rose at
  // least two edges before its capture, the earliest a host can answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      capture_allowed <= 1'b0;
    end else begin
      capture_valid   <= ing_valid;
      capture_allowed <= credit_seen;
    end
  end

  always_ff @(posedge clk) begin
    capture_addr <= ing_addr;
    capture_data <= ing_data;
    capture_be   <= ing_be;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [2:0]  new_channel;
  logic [3:0]  new_bank;
  logic [15:0] new_row;
  logic [5:0]  new_column;
  logic [1:0]  new_slot;
  logic        new_legal;
  logic [99:0] new_payload;

  ssu_hash u_hash (
    .addr      (capture_addr),
    .hash_mask (hash_mask),
    .channel   (new_channel),
    .bank      (new_bank),
    .row       (new_row),
    .column    (new_column),
    .slot      (new_slot),
    .legal     (new_legal)
  );

  assign new_payload = {new_bank, new_row, new_column, new_slot, capture_be, capture_data};

  // --------------------------------------------------------------------------
  // Bank offer
  // --------------------------------------------------------------------------

  logic [7:0][15:0] bank_offer;
  logic [7:0]       channel_offered;

  // Each input buffer keeps its own copy of the crossbar's bank offer, so
  // that one register drives only this buffer's lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_offer <= '1;
    end else begin
      bank_offer <= bank_offer_next;
    end
  end

  // A channel whose banks are all offered lets a newly decoded element
  // request without a lookup by bank
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      channel_offered[c] = &bank_offer[c];
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer state
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_selected;
  logic [DEPTH-1:0][2:0]  entry_channel;
  logic [DEPTH-1:0][99:0] entry_payload;
  logic [PAIRS-1:0]       age_order;

  logic [DEPTH-1:0][3:0]       entry_bank;
  logic [DEPTH-1:0][7:0]       entry_channel_onehot;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  always_comb begin
    // Entry fields
    for (int e = 0; e < DEPTH; e++) begin
      entry_bank[e]           = entry_payload[e][99:96];
      entry_channel_onehot[e] = 8'b1 << entry_channel[e];
    end

    // Age matrix, older[f][e] set when f arrived before e
    for (int f = 0; f < DEPTH; f++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (f < e) begin
          older[f][e] = age_order[pair_index(f, e)];
        end else if (f > e) begin
          older[f][e] = !age_order[pair_index(e, f)];
        end else begin
          older[f][e] = 1'b0;
        end
      end
    end

    // Bank of each selected entry
    for (int c = 0; c < 8; c++) begin
      select_bank[c] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        select_bank[c] = select_bank[c] | ({4{entry_selected[e] & entry_channel_onehot[e][c]}} & entry_bank[e]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Departure
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] matched;
  logic [DEPTH-1:0] depart;
  logic [DEPTH-1:0] stay;
  logic [DEPTH-1:0] entry_credit;

  // Bank offer of each entry, by bank within each channel and then by channel
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [15:0] bank_onehot;
      bank_onehot     = 16'b1 << entry_bank[e];
      entry_credit[e] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        entry_credit[e] = entry_credit[e] | (entry_channel_onehot[e][c] & (|(bank_onehot & bank_offer[c])));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      matched[e] = |(match & entry_channel_onehot[e]);
      depart[e]  = entry_selected[e] & matched[e];
      stay[e]    = entry_valid[e] & !depart[e];
    end

    // Departing element
    send_payload = '0;
    for (int e = 0; e < DEPTH; e++) begin
      send_payload = send_payload | ({100{depart[e]}} & entry_payload[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Arrival
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] free_entry;
  logic [DEPTH-1:0] arrive_slot;
  logic [DEPTH-1:0] arrive;
  logic             overflow;
  logic             drop;
  logic             accept;
  logic [7:0]       new_channel_onehot;

  // Lowest free entry
  assign free_entry  = ~entry_valid;
  assign arrive_slot = free_entry & ~(free_entry - 1'b1);

  // An element with no free entry, or sent before any credit could have
  // reached the host, breaks the protocol. It is discarded ahead of the
  // address check, so it never earns a credit.
  assign overflow    = capture_valid & (!capture_allowed | (free_entry == '0));
  assign drop        = capture_valid & !overflow & !new_legal;
  assign accept      = capture_valid & !overflow & new_legal;
  assign arrive      = {DEPTH{accept}} & arrive_slot;

  // A newcomer requests on arrival only when every bank of its channel is
  // offered. A lookup by bank behind the hash does not fit the cycle, so an
  // element for a channel with a bank short of credits requests one cycle
  // later, from the buffer.
  assign new_channel_onehot = 8'b1 << new_channel;

  // --------------------------------------------------------------------------
  // Requests and selection for the next cycle
  // --------------------------------------------------------------------------

  // Entries of one channel and bank share their bank offer and request
  // together, and the oldest requesting entry of a channel is the one
  // selected. A younger element of a channel and bank therefore never passes
  // an older one of the same port.
  logic [DEPTH-1:0] requesting;
  logic [DEPTH-1:0] other_requesting;
  logic [DEPTH-1:0] selected_if_kept;
  logic [DEPTH-1:0] selected_if_sent;
  logic [DEPTH-1:0] selected_next;
  logic [7:0]       other_request;
  logic [7:0]       selected_request;
  logic [7:0]       channel_request;
  logic [7:0]       newcomer_open;
  logic             newcomer_selected;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      requesting[e]       = entry_valid[e] & entry_credit[e];
      other_requesting[e] = requesting[e] & !entry_selected[e];
    end

    // Oldest requesting entry of each channel, formed both for a channel
    // whose selected entry stays and for one whose selected entry leaves, so
    // that the match only picks between them
    for (int e = 0; e < DEPTH; e++) begin
      logic blocked_kept;
      logic blocked_sent;
      blocked_kept = 1'b0;
      blocked_sent = 1'b0;
      for (int f = 0; f < DEPTH; f++) begin
        if (f != e) begin
          blocked_kept = blocked_kept | (requesting[f] & older[f][e] & (entry_channel[f] == entry_channel[e]));
          blocked_sent = blocked_sent | (other_requesting[f] & older[f][e] & (entry_channel[f] == entry_channel[e]));
        end
      end
      selected_if_kept[e] = requesting[e] & !blocked_kept;
      selected_if_sent[e] = other_requesting[e] & !blocked_sent;
      selected_next[e]    = matched[e] ? selected_if_sent[e] : selected_if_kept[e];
    end

    // Only the selected entry of the matched channel can leave, so each
    // channel request is formed ahead of the match and corrected once
    for (int c = 0; c < 8; c++) begin
      other_request[c]    = 1'b0;
      selected_request[c] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        other_request[c]    = other_request[c] | (other_requesting[e] & entry_channel_onehot[e][c]);
        selected_request[c] = selected_request[c] | (entry_selected[e] & entry_credit[e] & entry_channel_onehot[e][c]);
      end
      channel_request[c] = other_request[c] | (selected_request[c] & !match[c]);
      request_next[c]    = channel_request[c] | (accept & new_channel_onehot[c] & channel_offered[c]);
      newcomer_open[c]   = channel_offered[c] & !channel_request[c];
    end

    // The newcomer is the youngest entry, selected only when no other entry
    // of its channel requests. Its slot is free, so the terms above are zero
    // for it.
    newcomer_selected = |(new_channel_onehot & newcomer_open);
    for (int e = 0; e < DEPTH; e++) begin
      selected_next[e] = selected_next[e] | (arrive[e] & newcomer_selected);
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_selected <= '0;
    end else begin
      entry_valid    <= stay | arrive;
      entry_selected <= selected_next;
    end
  end

  // Arrival order, no reset as the valid bits qualify it
  always_ff @(posedge clk) begin
    for (int low = 0; low < DEPTH; low++) begin
      for (int high = low + 1; high < DEPTH; high++) begin
        if (arrive[low]) begin
          age_order[pair_index(low, high)] <= 1'b0;
        end else if (arrive[high]) begin
          age_order[pair_index(low, high)] <= 1'b1;
        end
      end
    end
  end

  // Payload, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [99:0] payload;
    logic [2:0]  channel;

    ssu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (arrive[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= new_payload;
      channel <= new_channel;
    end

    assign entry_payload[e] = payload;
    assign entry_channel[e] = channel;
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  logic                   issue_started;
  logic [COUNT_WIDTH-1:0] initial_left;
  logic [OWED_WIDTH-1:0]  credit_owed;
  logic                   credit_started;
  logic                   send_credit;
  logic [7:0]             selected_channel;
  logic                   leaving;
  logic [OWED_WIDTH:0]    owed_base;
  logic [OWED_WIDTH:0]    owed_more;
  logic [OWED_WIDTH-1:0]  owed_kept;
  logic [OWED_WIDTH-1:0]  owed_sent;
  logic [OWED_WIDTH-1:0]  owed_next;

  // Initial credits first, then owed ones, one a cycle
  assign send_credit = (initial_left != '0) | (credit_owed != '0);

  // An entry leaves when its channel is matched
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      selected_channel[c] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        selected_channel[c] = selected_channel[c] | (entry_selected[e] & entry_channel_onehot[e][c]);
      end
    end
  end

  assign leaving = |(match & selected_channel);

  // The count saturates so that a host ignoring its credits cannot wrap it.
  // Both counts are formed ahead of the late departure.
  always_comb begin
    owed_base = {1'b0, credit_owed} + (OWED_WIDTH + 1)'(drop);
    if (send_credit && initial_left == '0) begin
      owed_base = owed_base - 1'b1;
    end
    owed_more = owed_base + 1'b1;
    owed_kept = owed_base[OWED_WIDTH] ? '1 : owed_base[OWED_WIDTH-1:0];
    owed_sent = owed_more[OWED_WIDTH] ? '1 : owed_more[OWED_WIDTH-1:0];
    owed_next = leaving ? owed_sent : owed_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_started  <= 1'b0;
      initial_left   <= '0;
      credit_owed    <= '0;
      credit_started <= 1'b0;
      credit_seen    <= 1'b0;
      ing_credit     <= 1'b0;
    end else begin
      // Once for each reset
      if (enable && !issue_started) begin
        issue_started <= 1'b1;
        initial_left  <= COUNT_WIDTH'(DEPTH);
      end else if (initial_left != '0) begin
        initial_left <= initial_left - 1'b1;
      end
      credit_owed    <= owed_next;
      credit_started <= credit_started | send_credit;
      credit_seen    <= credit_started;
      ing_credit     <= send_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Counters and status
  // --------------------------------------------------------------------------

  assign count_accepted = capture_valid;
  assign count_dropped  = drop;
  assign count_overflow = overflow;
  assign buffer_busy    = |entry_valid;
  assign credits_done   = issue_started & (initial_left == '0);

endmodule
