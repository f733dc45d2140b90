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

  // Counter events
  input  logic [7:0]       egress_write,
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
  // the counters. Each counter is two halves, and a flag registered a cycle
  // ahead tells that the low half is full, so the high half steps at the
  // same edge as the low half wraps and a read needs no adder.
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       low_full;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      low_full    <= '0;
      count_low   <= '0;
      count_high  <= '0;
    end else begin
      count_event <= {egress_write, count_overflow, count_dropped, count_accepted};
      for (int k = 0; k < COUNTERS; k++) begin
        if (count_event[k]) begin
          count_low[k] <= count_low[k] + 1'b1;
          low_full[k]  <= (count_low[k] == 16'hfffe);
        end
        if (count_event[k] && low_full[k]) begin
          count_high[k] <= count_high[k] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [7:0]          egress_status;
  logic [31:0]         status;
  logic                select_id;
  logic                select_ctrl;
  logic                select_status;
  logic                select_starve;
  logic [6:0]          select_mask;
  logic [COUNTERS-1:0] select_counter;

  // The egress valid bits come from the transport stages, one register
  // beside each partition, and are registered again here before the read
  // multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_status <= '0;
    end else begin
      egress_status <= egress_valid;
    end
  end

  assign status = {16'h0, egress_status, buffer_busy, 2'b00, &credits_done, enable};

  // Read selects, at most one set
  always_comb begin
    select_id     = (word == ADDR_ID);
    select_ctrl   = (word == ADDR_CTRL);
    select_status = (word == ADDR_STATUS);
    select_starve = (word == ADDR_STARVE_LIMIT);
    for (int i = 0; i < 7; i++) begin
      select_mask[i] = (word == ADDR_HASH_MASK + 14'(i));
    end
    for (int p = 0; p < 4; p++) begin
      select_counter[p]     = (word == ADDR_ACCEPTED + 14'(p));
      select_counter[4 + p] = (word == ADDR_DROPPED + 14'(p));
      select_counter[8 + p] = (word == ADDR_OVERFLOW + 14'(p));
    end
    for (int c = 0; c < 8; c++) begin
      select_counter[12 + c] = (word == ADDR_WRITES + 14'(c));
    end
  end

  // Read multiplexer as one AND-OR level
  always_comb begin
    access_rdata = ({32{select_id}} & ID_VALUE)
                 | ({32{select_ctrl}} & {31'h0, enable})
                 | ({32{select_status}} & status)
                 | ({32{select_starve}} & {24'h0, starve_limit});
    for (int i = 0; i < 7; i++) begin
      access_rdata = access_rdata | ({32{select_mask[i]}} & {16'h0, hash_mask[i]});
    end
    for (int k = 0; k < COUNTERS; k++) begin
      access_rdata = access_rdata | ({32{select_counter[k]}} & {count_high[k], count_low[k]});
    end
  end

endmodule
