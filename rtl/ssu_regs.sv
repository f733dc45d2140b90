// ============================================================================
// ssu_regs.sv : register file in the main clock domain
// ============================================================================

module ssu_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Access from the register port
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  // Configuration
  output logic             enable,
  output logic [6:0][15:0] hash_mask,
  output logic [7:0]       starve_limit,

  // Status
  input  logic [3:0]       credits_done,
  input  logic [3:0]       buffer_busy,
  input  logic [7:0]       egress_valid,
  input  logic [7:0]       egress_ready,

  // Counter events
  input  logic [3:0]       count_accepted,
  input  logic [3:0]       count_dropped,
  input  logic [3:0]       count_overflow
);

  localparam logic [31:0] ID_VALUE = 32'h5353_0001;

  // Word addresses
  localparam logic [13:0] ADDR_ID           = 14'h000;
  localparam logic [13:0] ADDR_CTRL         = 14'h001;
  localparam logic [13:0] ADDR_STATUS       = 14'h002;
  localparam logic [13:0] ADDR_STARVE_LIMIT = 14'h003;
  localparam logic [13:0] ADDR_HASH_MASK    = 14'h004;
  localparam logic [13:0] ADDR_ACCEPTED     = 14'h010;
  localparam logic [13:0] ADDR_DROPPED      = 14'h014;
  localparam logic [13:0] ADDR_OVERFLOW     = 14'h018;
  localparam logic [13:0] ADDR_WRITES       = 14'h020;

  // Access decode
  logic [13:0] word;
  logic        write;

  assign word  = access_addr[15:2];
  assign write = access_valid & access_write;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      starve_limit <= 8'h20;
      hash_mask    <= '0;
    end else if (write) begin
      if (word == ADDR_CTRL && access_wdata[0]) begin
        enable <= 1'b1;
      end
      if (word == ADDR_STARVE_LIMIT) begin
        starve_limit <= access_wdata[7:0];
      end
      // Masks are frozen once traffic is enabled
      for (int i = 0; i < 7; i++) begin
        if (word == ADDR_HASH_MASK + 14'(i) && !enable) begin
          hash_mask[i] <= access_wdata[15:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Counter order: ACCEPTED[0:3], DROPPED[0:3], OVERFLOW[0:3], WRITES[0:7]
  localparam int COUNTERS = 20;

  // Events are registered first to keep the pins and the ingress decode off
  // the counters. Each counter is two halves with the carry between them
  // registered, and a read adds a carry still in flight.
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       count_carry;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      count_carry <= '0;
      count_low   <= '0;
      count_high  <= '0;
    end else begin
      count_event <= {egress_valid & egress_ready, count_overflow, count_dropped, count_accepted};
      for (int k = 0; k < COUNTERS; k++) begin
        count_low[k]   <= count_low[k] + 16'(count_event[k]);
        count_carry[k] <= count_event[k] & (count_low[k] == 16'hffff);
        count_high[k]  <= count_high[k] + 16'(count_carry[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic        counter_read;
  logic [4:0]  counter_index;
  logic [31:0] counter_value;

  assign status = {16'h0, egress_valid, buffer_busy, 2'b00, &credits_done, enable};

  always_comb begin
    counter_read  = 1'b0;
    counter_index = '0;
    for (int p = 0; p < 4; p++) begin
      if (word == ADDR_ACCEPTED + 14'(p)) begin
        counter_read  = 1'b1;
        counter_index = 5'(p);
      end
      if (word == ADDR_DROPPED + 14'(p)) begin
        counter_read  = 1'b1;
        counter_index = 5'(4 + p);
      end
      if (word == ADDR_OVERFLOW + 14'(p)) begin
        counter_read  = 1'b1;
        counter_index = 5'(8 + p);
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (word == ADDR_WRITES + 14'(c)) begin
        counter_read  = 1'b1;
        counter_index = 5'(12 + c);
      end
    end
    counter_value = {count_high[counter_index] + 16'(count_carry[counter_index]), count_low[counter_index]};
  end

  always_comb begin
    access_rdata = '0;
    if (word == ADDR_ID) begin
      access_rdata = ID_VALUE;
    end
    if (word == ADDR_CTRL) begin
      access_rdata = {31'h0, enable};
    end
    if (word == ADDR_STATUS) begin
      access_rdata = status;
    end
    if (word == ADDR_STARVE_LIMIT) begin
      access_rdata = {24'h0, starve_limit};
    end
    for (int i = 0; i < 7; i++) begin
      if (word == ADDR_HASH_MASK + 14'(i)) begin
        access_rdata = {16'h0, hash_mask[i]};
      end
    end
    if (counter_read) begin
      access_rdata = counter_value;
    end
  end

endmodule
