// ============================================================================
// ssu_tb.sv : self-checking testbench of ssu_top
// ============================================================================

`timescale 1ns/1ps

module ssu_tb;

  import ssu_ref_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_UNIFORM,
    TRAFFIC_DENSE,
    TRAFFIC_STREAM,
    TRAFFIC_RAW
  } traffic_t;

  typedef enum int {
    EXPECT_ACCEPT,
    EXPECT_OVERFLOW,
    EXPECT_IGNORED
  } outcome_t;

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_COUNT
  } ready_t;

  typedef struct {
    logic [63:0] address;
    logic [63:0] data;
    logic [7:0]  be;
    outcome_t    outcome;
  } stimulus_t;

  typedef struct {
    longint     due;
    logic [3:0] bank;
  } notice_t;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    int          id;
  } reg_command_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real         clk_period_ns = 1.176;
  real         reg_period_ns = 10.0;
  real         reg_phase_ns  = 0.0;
  int unsigned seed          = 1;
  string       test_name     = "workload";
  // +carries runs the long counter phases, which take each 32-bit event
  // counter past 65,535 (about 262,000 cycles a port in all)
  bit          carries       = 0;
  real         last_clk_rise_ns = 0.0;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  task automatic run_clocks();
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         ing_valid  [PORTS];
  logic [63:0]  ing_addr   [PORTS];
  logic [63:0]  ing_data   [PORTS];
  logic [7:0]   ing_be     [PORTS];
  logic         ing_credit [PORTS];

  logic         eg_valid [CHANNELS];
  logic [255:0] eg_data  [CHANNELS];
  logic [31:0]  eg_mask  [CHANNELS];
  logic [39:0]  eg_cmd   [CHANNELS];
  logic         eg_ready [CHANNELS];
  logic [4:0]   eg_pre   [CHANNELS];

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  ssu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),

    .ing0_valid  (ing_valid[0]),
    .ing0_addr   (ing_addr[0]),
    .ing0_data   (ing_data[0]),
    .ing0_be     (ing_be[0]),
    .ing0_credit (ing_credit[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_addr   (ing_addr[1]),
    .ing1_data   (ing_data[1]),
    .ing1_be     (ing_be[1]),
    .ing1_credit (ing_credit[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_addr   (ing_addr[2]),
    .ing2_data   (ing_data[2]),
    .ing2_be     (ing_be[2]),
    .ing2_credit (ing_credit[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_addr   (ing_addr[3]),
    .ing3_data   (ing_data[3]),
    .ing3_be     (ing_be[3]),
    .ing3_credit (ing_credit[3]),

    .eg0_valid   (eg_valid[0]),
    .eg0_data    (eg_data[0]),
    .eg0_mask    (eg_mask[0]),
    .eg0_cmd     (eg_cmd[0]),
    .eg0_ready   (eg_ready[0]),
    .eg0_pre     (eg_pre[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_data    (eg_data[1]),
    .eg1_mask    (eg_mask[1]),
    .eg1_cmd     (eg_cmd[1]),
    .eg1_ready   (eg_ready[1]),
    .eg1_pre     (eg_pre[1]),
    .eg2_valid   (eg_valid[2]),
    .eg2_data    (eg_data[2]),
    .eg2_mask    (eg_mask[2]),
    .eg2_cmd     (eg_cmd[2]),
    .eg2_ready   (eg_ready[2]),
    .eg2_pre     (eg_pre[2]),
    .eg3_valid   (eg_valid[3]),
    .eg3_data    (eg_data[3]),
    .eg3_mask    (eg_mask[3]),
    .eg3_cmd     (eg_cmd[3]),
    .eg3_ready   (eg_ready[3]),
    .eg3_pre     (eg_pre[3]),
    .eg4_valid   (eg_valid[4]),
    .eg4_data    (eg_data[4]),
    .eg4_mask    (eg_mask[4]),
    .eg4_cmd     (eg_cmd[4]),
    .eg4_ready   (eg_ready[4]),
    .eg4_pre     (eg_pre[4]),
    .eg5_valid   (eg_valid[5]),
    .eg5_data    (eg_data[5]),
    .eg5_mask    (eg_mask[5]),
    .eg5_cmd     (eg_cmd[5]),
    .eg5_ready   (eg_ready[5]),
    .eg5_pre     (eg_pre[5]),
    .eg6_valid   (eg_valid[6]),
    .eg6_data    (eg_data[6]),
    .eg6_mask    (eg_mask[6]),
    .eg6_cmd     (eg_cmd[6]),
    .eg6_ready   (eg_ready[6]),
    .eg6_pre     (eg_pre[6]),
    .eg7_valid   (eg_valid[7]),
    .eg7_data    (eg_data[7]),
    .eg7_mask    (eg_mask[7]),
    .eg7_cmd     (eg_cmd[7]),
    .eg7_ready   (eg_ready[7]),
    .eg7_pre     (eg_pre[7]),

    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),

    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ssu_ref_model model;

  bit          monitor_on = 0;
  longint      cycle      = 0;

  // Host side of the credit links
  traffic_t    traffic           [PORTS];
  int          offer_percent     [PORTS];
  int          turnaround        = 1;
  longint      credit_due        [PORTS][$];
  int          credits_ready     [PORTS];
  bit          credit_allowed    [PORTS];
  int          initial_credits   [PORTS];
  bit          initial_gap       [PORTS];
  longint      initial_first     [PORTS];
  longint      initial_last      [PORTS];
  longint      credits_seen      [PORTS];
  longint      last_credit_cycle [PORTS];
  longint      last_send_cycle   [PORTS];
  longint      sent              [PORTS];
  stimulus_t   directed          [PORTS][$];
  stimulus_t   forced            [PORTS][$];
  int          overflow_burst    [PORTS];

  // Events that take every counter past its low half
  localparam int COUNTER_EVENTS = 65600;
  localparam int CARRY_STRETCH  = 8192;

  // Traffic shape
  int          bad_percent     = 0;
  int          pool_percent    = 0;
  int          zero_be_percent = 1;
  logic [63:0] shared_pool     [$];
  logic [63:0] private_pool    [PORTS][$];
  int          dense_channel   = 0;
  int          dense_bank      = 0;
  logic [15:0] dense_rows      [$];
  int          dense_columns   = 4;
  int          stream_channel  [PORTS];
  int          stream_bank     [PORTS];
  logic [15:0] stream_row      [PORTS];
  int          stream_index    [PORTS];

  // Memory controller side
  ready_t      ready_mode        [CHANNELS];
  int          ready_percent     [CHANNELS];
  int          notice_percent    = 0;
  int          notice_follow     = 0;
  notice_t     notice_plan       [CHANNELS][$];
  longint      valid_rise_cycle  [CHANNELS];
  bit          valid_seen        [CHANNELS];
  bit          egress_quiet      = 1;
  int          ready_budget      [CHANNELS];

  // Directed writes and the open rows they leave
  bit          order_checked  [CHANNELS][BANKS];
  line_write_t order_expected [CHANNELS][BANKS][$];
  longint      order_matched  = 0;
  bit          row_open       [CHANNELS][BANKS];
  logic [15:0] open_row       [CHANNELS][BANKS];

  // Reset bookkeeping
  int          rst_low_edges       = 0;
  int          reg_high_edges      = 0;
  real         rst_release_ns      = 0.0;
  real         last_reset_event_ns = 0.0;

  // Register host
  reg_command_t reg_commands [$];
  reg_command_t reg_current;
  bit           reg_active     = 0;
  int           reg_cycles     = 0;
  real          reg_start_ns   = 0.0;
  int           reg_posted     = 0;
  int           reg_completed  = 0;
  bit           reg_done       [int];
  logic [31:0]  reg_rdata_of   [int];
  longint       last_ack_cycle = 0;
  bit           ack_previous   = 0;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  always @(posedge clk) begin
    cycle            <= cycle + 1;
    rst_low_edges    <= (rst_n === 1'b1) ? 0 : rst_low_edges + 1;
    last_clk_rise_ns <= $realtime;
  end

  always @(posedge reg_clk) begin
    reg_high_edges <= (reg_rst_n === 1'b1) ? reg_high_edges + 1 : 0;
  end

  // Edges with rst_n low, counting this one. The partitions' registers are
  // reset within five cycles of the pin, so egress valid is judged from the
  // sixth edge.
  function automatic int reset_edges();
    return (rst_n === 1'b1) ? 0 : rst_low_edges + 1;
  endfunction

  // In test mode every register sees rst_n directly, so the outputs are reset
  // from the second edge that samples it low.
  function automatic bit reset_reached(int edges, int func_edges);
    return (test_mode === 1'b1) ? edges >= 2 : edges >= func_edges;
  endfunction

  // A write waiting on an egress must still be offered at the next edge,
  // unless the partition's reset acts at it. That is the fifth edge that
  // samples rst_n low: the top's registers act at the third (two to three
  // cycles after the pin) and the partitions two cycles later. In test mode
  // it is the second.
  function automatic bit offer_kept(int edges);
    return edges == 0 || (test_mode !== 1'b1 && edges < 5);
  endfunction

  function automatic void note_rst_fall();
    $display("[%0t] rst_n asserted", $realtime);
    model.reset_asserted();
    foreach (credit_allowed[p]) begin
      credit_allowed[p] = 0;
      directed[p].delete();
    end
    egress_quiet        = 1;
    last_reset_event_ns = $realtime;
  endfunction

  function automatic void note_rst_release();
    $display("[%0t] rst_n released", $realtime);
    model.reset_released();
    rst_release_ns      = $realtime;
    last_reset_event_ns = $realtime;
  endfunction

  function automatic void note_reg_rst_event();
    last_reset_event_ns = $realtime;
  endfunction

  // ==========================================================================
  // Host models
  // ==========================================================================

  function automatic int host_held(int port);
    return credits_ready[port] + credit_due[port].size();
  endfunction

  function automatic logic [7:0] random_be();
    int pick;

    pick = $urandom_range(99);
    if (pick < zero_be_percent) return 8'h00;
    if (pick < 60) return 8'hFF;
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic logic [63:0] corrupt_address(logic [63:0] address);
    case ($urandom_range(2))
      0:       address[63:34] = 30'($urandom_range(32'h3FFF_FFFF, 1));
      1:       address[2:0]   = 3'($urandom_range(7, 1));
      default: begin
        address[63:34] = 30'($urandom);
        address[2:0]   = 3'($urandom_range(7, 1));
        if (address[63:34] == '0) address[63] = 1'b1;
      end
    endcase
    return address;
  endfunction

  function automatic logic [63:0] uniform_address();
    return encode($urandom_range(CHANNELS - 1), $urandom_range(BANKS - 1),
                  16'($urandom_range(63)), 6'($urandom_range(63)), 2'($urandom_range(3)),
                  model.masks);
  endfunction

  function automatic stimulus_t make_stimulus(int port);
    stimulus_t s;
    int        index;

    s.outcome = EXPECT_ACCEPT;
    s.data    = {$urandom, $urandom};
    s.be      = random_be();

    case (traffic[port])
      TRAFFIC_DENSE: begin
        s.address = encode(dense_channel, dense_bank,
                           dense_rows[$urandom_range(dense_rows.size() - 1)],
                           6'($urandom_range(dense_columns - 1)), 2'($urandom_range(3)),
                           model.masks);
      end
      TRAFFIC_STREAM: begin
        s.address = encode(stream_channel[port], stream_bank[port], stream_row[port],
                           6'(stream_index[port] >> 2), 2'(stream_index[port] & 3),
                           model.masks);
        stream_index[port]++;
        if (stream_index[port] == 256) begin
          stream_index[port] = 0;
          stream_row[port]++;
        end
      end
      TRAFFIC_RAW: begin
        s.address = {30'b0, 31'($urandom), 3'b000};
      end
      default: begin
        if (pool_percent > 0 && $urandom_range(99) < pool_percent &&
            (shared_pool.size() > 0 || private_pool[port].size() > 0)) begin
          if (private_pool[port].size() > 0 && (shared_pool.size() == 0 || $urandom_range(1) == 1)) begin
            index     = $urandom_range(private_pool[port].size() - 1);
            s.address = private_pool[port][index];
          end else begin
            index     = $urandom_range(shared_pool.size() - 1);
            s.address = shared_pool[index];
          end
        end else begin
          s.address = uniform_address();
        end
      end
    endcase

    if (bad_percent > 0 && $urandom_range(99) < bad_percent) begin
      s.address = corrupt_address(s.address);
    end
    return s;
  endfunction

  for (genvar gp = 0; gp < PORTS; gp++) begin : g_host
    always @(posedge clk) begin : host
      int        edges;
      bit        send;
      stimulus_t s;
      decode_t   d;

      edges = reset_edges();

      // Credit return
      if (monitor_on) begin
        if ($isunknown(ing_credit[gp])) begin
          report_error($sformatf("port %0d: ingp_credit is unknown", gp));
        end else if (ing_credit[gp]) begin
          if (reset_reached(edges, 5)) begin
            report_error($sformatf("port %0d: credit while the clk domain is in reset", gp));
          end else if (edges == 0) begin
            credits_seen[gp]++;
            last_credit_cycle[gp] = cycle;
            if (!credit_allowed[gp]) begin
              report_error($sformatf("port %0d: credit before the enable bit was written", gp));
            end else if (host_held(gp) >= BUFFER_ENTRIES) begin
              report_error($sformatf("port %0d: credit while the host already holds %0d",
                                     gp, host_held(gp)));
            end else begin
              credit_due[gp].push_back(cycle + turnaround);
            end
            if (initial_credits[gp] < BUFFER_ENTRIES) begin
              if (initial_credits[gp] == 0) initial_first[gp] = cycle;
              initial_last[gp] = cycle;
              initial_credits[gp]++;
            end
          end
        end else if (edges == 0 && initial_credits[gp] > 0 &&
                     initial_credits[gp] < BUFFER_ENTRIES && !initial_gap[gp]) begin
          initial_gap[gp] = 1;
          report_error($sformatf("port %0d: initial credits stop after %0d pulses",
                                 gp, initial_credits[gp]));
        end
      end

      // Host in reset
      if (edges > 0) begin
        credit_due[gp].delete();
        credits_ready[gp] = 0;
        ing_valid[gp] <= 1'b0;
      end else begin
        while (credit_due[gp].size() > 0 && credit_due[gp][0] <= cycle) begin
          void'(credit_due[gp].pop_front());
          credits_ready[gp]++;
        end

        send = 0;
        if (forced[gp].size() > 0) begin
          s    = forced[gp].pop_front();
          send = 1;
        end else if (overflow_burst[gp] > 0) begin
          s    = stimulus({$urandom, $urandom}, {$urandom, $urandom}, 8'($urandom), EXPECT_OVERFLOW);
          send = 1;
          overflow_burst[gp]--;
        end else if (credits_ready[gp] > 0) begin
          if (directed[gp].size() > 0) begin
            s    = directed[gp].pop_front();
            send = 1;
          end else if (traffic[gp] != TRAFFIC_IDLE &&
                       $urandom_range(99) < offer_percent[gp]) begin
            s    = make_stimulus(gp);
            send = 1;
          end
          if (send) credits_ready[gp]--;
        end

        if (send) begin
          ing_valid[gp] <= 1'b1;
          ing_addr[gp]  <= s.address;
          ing_data[gp]  <= s.data;
          ing_be[gp]    <= s.be;
          case (s.outcome)
            EXPECT_ACCEPT: begin
              d = model.accept(gp, s.address, s.data, s.be);
              if (d.legal) egress_quiet = 0;
              sent[gp]++;
              last_send_cycle[gp] = cycle;
            end
            EXPECT_OVERFLOW: model.discard(gp);
            default: ;
          endcase
        end else begin
          ing_valid[gp] <= 1'b0;
          ing_addr[gp]  <= {$urandom, $urandom};
          ing_data[gp]  <= {$urandom, $urandom};
          ing_be[gp]    <= 8'($urandom);
        end
      end
    end
  end

  // ==========================================================================
  // Memory controller models
  // ==========================================================================

  for (genvar gc = 0; gc < CHANNELS; gc++) begin : g_controller
    logic         stalled      = 1'b0;
    logic         valid_before = 1'b0;
    logic [255:0] held_data;
    logic [31:0]  held_mask;
    logic [39:0]  held_cmd;

    always @(posedge clk) begin : controller
      int edges;

      edges = reset_edges();

      // Transfer and valid/ready rules
      if (monitor_on) begin
        if ($isunknown(eg_valid[gc])) begin
          report_error($sformatf("egress %0d: valid is unknown", gc));
        end else begin
          if (eg_valid[gc] && (reset_reached(edges, 6) || (edges == 0 && egress_quiet))) begin
            report_error($sformatf("egress %0d: valid during or after rst_n before any element",
                                   gc));
          end
          if (stalled) begin
            if (!eg_valid[gc]) begin
              report_error($sformatf("egress %0d: valid dropped before the transfer", gc));
            end else if (eg_data[gc] !== held_data || eg_mask[gc] !== held_mask ||
                         eg_cmd[gc] !== held_cmd) begin
              report_error($sformatf("egress %0d: write changed while waiting for ready", gc));
            end
          end
          if (eg_valid[gc] && !valid_before) begin
            valid_rise_cycle[gc] = cycle;
            valid_seen[gc]       = 1;
          end
          if (eg_valid[gc] && eg_ready[gc]) begin
            model.egress(gc, eg_data[gc], eg_mask[gc], eg_cmd[gc]);
            check_order(gc, eg_data[gc], eg_mask[gc], eg_cmd[gc]);
            if (ready_budget[gc] > 0) ready_budget[gc]--;
          end
          stalled      = eg_valid[gc] && !eg_ready[gc] && offer_kept(edges);
          valid_before = eg_valid[gc];
          held_data    = eg_data[gc];
          held_mask    = eg_mask[gc];
          held_cmd     = eg_cmd[gc];
        end
      end

      // Ready for the next cycle
      case (ready_mode[gc])
        READY_ALWAYS: eg_ready[gc] <= 1'b1;
        READY_NEVER:  eg_ready[gc] <= 1'b0;
        READY_COUNT:  eg_ready[gc] <= (ready_budget[gc] > 0);
        default:      eg_ready[gc] <= ($urandom_range(99) < ready_percent[gc]);
      endcase

      // Precharge notice for the next cycle
      if (notice_plan[gc].size() > 0 && notice_plan[gc][0].due <= cycle) begin
        eg_pre[gc] <= {1'b1, notice_plan[gc][0].bank};
        void'(notice_plan[gc].pop_front());
      end else if (notice_follow > 0 && eg_valid[gc] === 1'b1 &&
                   $urandom_range(99) < notice_follow) begin
        eg_pre[gc] <= {1'b1, eg_cmd[gc][3:0]};
      end else if (notice_percent > 0 && $urandom_range(99) < notice_percent) begin
        eg_pre[gc] <= {1'b1, 4'($urandom)};
      end else begin
        eg_pre[gc] <= {1'b0, 4'($urandom)};
      end
    end
  end

  // Directed writes must match the expected list of their bank exactly
  function automatic void check_order(int channel, logic [255:0] data, logic [31:0] mask,
                                      logic [39:0] command);
    line_write_t  expected;
    logic [255:0] lanes;
    int           bank;

    if ($isunknown(command[3:0])) return;
    bank = command[3:0];
    if (!order_checked[channel][bank]) return;
    if (order_expected[channel][bank].size() == 0) begin
      report_error($sformatf("egress %0d: write %h to bank %0d after its expected writes",
                             channel, command, bank));
      return;
    end

    expected = order_expected[channel][bank].pop_front();
    foreach (mask[k]) lanes[8*k +: 8] = {8{expected.mask[k]}};
    if (command !== expected.command) begin
      report_error($sformatf("egress %0d: bank %0d wrote row 0x%04h column %0d, expected row 0x%04h column %0d",
                             channel, bank, command[19:4], command[25:20],
                             expected.command[19:4], expected.command[25:20]));
    end else if (mask !== expected.mask || (data & lanes) !== (expected.data & lanes)) begin
      report_error($sformatf("egress %0d: bank %0d row 0x%04h column %0d merged mask %h data %h, expected mask %h data %h",
                             channel, bank, command[19:4], command[25:20], mask, data,
                             expected.mask, expected.data & lanes));
    end else begin
      order_matched++;
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  always @(posedge reg_clk) begin : register_monitor
    if (monitor_on && reg_rst_n === 1'b1 && reg_high_edges >= 4) begin
      if ($isunknown(reg_ack)) begin
        report_error("register port: reg_ack is unknown");
      end else if (reg_ack) begin
        if (reg_req !== 1'b1) report_error("register port: reg_ack without a request");
        if (ack_previous)     report_error("register port: reg_ack high for two cycles");
      end
    end
    ack_previous = (reg_ack === 1'b1);
  end

  // Queued accesses go out back to back. An access abandoned at reg_rst_n
  // completes with done clear.
  always @(posedge reg_clk) begin : register_host
    if (reg_active) begin
      reg_cycles++;
      if (reg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        complete_access(0, '0);
      end else if (reg_ack === 1'b1) begin
        if (!reg_current.write && $isunknown(reg_rdata)) begin
          report_error($sformatf("register port: read of %h returned %h",
                                 reg_current.address, reg_rdata));
        end
        if (reg_cycles > 12 && last_reset_event_ns < reg_start_ns - 500.0) begin
          report_error($sformatf("register port: access to %h took %0d cycles of reg_clk",
                                 reg_current.address, reg_cycles));
        end
        last_ack_cycle = cycle;
        reg_req   <= 1'b0;
        reg_we    <= 1'b0;
        reg_addr  <= 16'($urandom);
        reg_wdata <= $urandom;
        complete_access(1, reg_rdata);
      end else if (reg_cycles >= 400) begin
        report_error($sformatf("register port: no reg_ack for address %h after %0d cycles",
                               reg_current.address, reg_cycles));
        reg_req <= 1'b0;
        complete_access(0, '0);
      end
    end

    if (!reg_active && reg_commands.size() > 0 && reg_rst_n === 1'b1) begin
      reg_current  = reg_commands.pop_front();
      reg_active   = 1;
      reg_cycles   = 0;
      reg_start_ns = $realtime;
      reg_req   <= 1'b1;
      reg_we    <= reg_current.write;
      reg_addr  <= reg_current.address;
      reg_wdata <= reg_current.wdata;
    end
  end

  function automatic void complete_access(bit done, logic [31:0] rdata);
    reg_done[reg_current.id]     = done;
    reg_rdata_of[reg_current.id] = rdata;
    reg_completed++;
    reg_active = 0;
  endfunction

  function automatic int post_access(bit write, logic [15:0] address, logic [31:0] wdata);
    reg_command_t command;

    command.write   = write;
    command.address = address;
    command.wdata   = wdata;
    command.id      = reg_posted++;
    reg_commands.push_back(command);
    return command.id;
  endfunction

  task automatic collect_access(input int id, output logic [31:0] rdata, output bit done);
    wait (reg_completed > id);
    rdata = reg_rdata_of[id];
    done  = reg_done[id];
    reg_rdata_of.delete(id);
    reg_done.delete(id);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit done);
    collect_access(post_access(write, address, wdata), rdata, done);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          done;

    reg_access(1'b1, address, data, rdata, done);
    if (done) model.register_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;

    reg_access(1'b0, address, '0, data, done);
    if (!done) report_error($sformatf("register port: read of %h was not completed", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what = "");
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("register %h%s reads %h, expected %h",
                             address, what, data, expected));
    end
  endtask

  task automatic reg_check(input logic [15:0] address);
    reg_expect(address, model.expected_read(address));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // Phase within the clk period
  function automatic real clk_phase(real time_ns);
    real cycles;

    cycles = (time_ns - last_clk_rise_ns) / clk_period_ns;
    return cycles - $floor(cycles);
  endfunction

  // Resets change away from the clk edges so that the bench and the design
  // agree on the edge at which the pin was first seen.
  task automatic wait_clk_midpoint();
    @(posedge clk);
    #(clk_period_ns * random_fraction(0.25, 0.75));
  endtask

  task automatic pulse_rst_n(real length_ns);
    real release_phase;

    wait_clk_midpoint();
    rst_n = 1'b0;
    note_rst_fall();
    release_phase = clk_phase($realtime + length_ns);
    if (release_phase < 0.1 || release_phase > 0.9) length_ns += 0.3 * clk_period_ns;
    #(length_ns);
    rst_n = 1'b1;
    note_rst_release();
  endtask

  task automatic pulse_reg_rst_n(real length_ns);
    @(posedge reg_clk);
    #(reg_period_ns * random_fraction(0.2, 0.8));
    reg_rst_n = 1'b0;
    note_reg_rst_event();
    #(length_ns);
    reg_rst_n = 1'b1;
    note_reg_rst_event();
  endtask

  task automatic pulse_both_resets(real rst_length_ns, real reg_length_ns);
    real offset;

    @(posedge reg_clk);
    offset = reg_period_ns * random_fraction(0.2, 0.8);
    while (clk_phase($realtime + offset) < 0.2 || clk_phase($realtime + offset) > 0.8) begin
      offset += 0.17;
    end
    #(offset);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    note_rst_fall();
    fork
      begin
        #(rst_length_ns);
        rst_n = 1'b1;
        note_rst_release();
      end
      begin
        #(reg_length_ns);
        reg_rst_n = 1'b1;
        note_reg_rst_event();
      end
    join
  endtask

  // Minimum reset lengths
  function automatic real rst_n_minimum_ns();
    real by_clk;
    real by_reg;

    by_clk = 16.0 * clk_period_ns;
    by_reg = 4.0 * reg_period_ns;
    return (by_clk > by_reg) ? by_clk : by_reg;
  endfunction

  function automatic real reg_rst_n_minimum_ns();
    return 4.0 * reg_period_ns;
  endfunction

  function automatic hash_masks_t random_masks();
    hash_masks_t masks;

    foreach (masks[i]) masks[i] = 16'($urandom);
    return masks;
  endfunction

  function automatic void set_traffic(traffic_t kind, int percent = 100);
    foreach (traffic[p]) begin
      traffic[p]       = kind;
      offer_percent[p] = percent;
    end
  endfunction

  function automatic void set_ready(ready_t mode, int percent = 100);
    foreach (ready_mode[c]) begin
      ready_mode[c]    = mode;
      ready_percent[c] = percent;
    end
  endfunction

  function automatic longint total_sent();
    longint total;

    total = 0;
    foreach (sent[p]) total += sent[p];
    return total;
  endfunction

  function automatic stimulus_t stimulus(logic [63:0] address, logic [63:0] data,
                                         logic [7:0] be, outcome_t outcome = EXPECT_ACCEPT);
    stimulus_t s;

    s.address = address;
    s.data    = data;
    s.be      = be;
    s.outcome = outcome;
    return s;
  endfunction

  function automatic bit queues_empty();
    foreach (directed[p]) begin
      if (directed[p].size() > 0 || forced[p].size() > 0 || overflow_burst[p] > 0) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  // Outputs are judged only after the reset has acted, so that a random start
  // state is never reported.
  task automatic power_on();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    monitor_on = 1;
    $asserton(0, dut);
    wait_clk_midpoint();
    rst_n = 1'b1;
    note_rst_release();
    #(reg_period_ns * random_fraction(0.2, 0.8));
    reg_rst_n = 1'b1;
    note_reg_rst_event();
    repeat (6) @(posedge reg_clk);
  endtask

  task automatic configure(hash_masks_t masks, logic [7:0] starve_limit);
    for (int i = 0; i < HASH_BITS; i++) begin
      reg_write(REG_HASH_MASK0 + 16'(4 * i), {16'h0, masks[i]});
    end
    reg_write(REG_STARVE_LIMIT, {24'h0, starve_limit});
    for (int i = 0; i < HASH_BITS; i++) begin
      reg_check(REG_HASH_MASK0 + 16'(4 * i));
    end
  endtask

  task automatic enable_ssu();
    int waited;
    bit complete;

    foreach (credit_allowed[p]) begin
      credit_allowed[p]  = 1;
      initial_credits[p] = 0;
      initial_gap[p]     = 0;
    end
    reg_write(REG_CTRL, 32'h1);

    waited = 0;
    do begin
      complete = 1;
      foreach (initial_credits[p]) begin
        if (initial_credits[p] < BUFFER_ENTRIES) complete = 0;
      end
      if (!complete) @(posedge clk);
      waited++;
    end while (!complete && waited < 1000);

    foreach (initial_credits[p]) begin
      if (initial_credits[p] != BUFFER_ENTRIES) begin
        report_error($sformatf("port %0d: %0d initial credits after the enable",
                               p, initial_credits[p]));
      end else if (initial_first[p] > last_ack_cycle + 8) begin
        report_error($sformatf("port %0d: first initial credit %0d cycles after the enable write completed",
                               p, initial_first[p] - last_ack_cycle));
      end
    end
  endtask

  // Wait for an idle subsystem
  task automatic drain(string phase, int quiet_needed = 64);
    int  quiet;
    int  waited;
    bit  idle;

    set_traffic(TRAFFIC_IDLE);
    set_ready(READY_ALWAYS);
    notice_percent = 0;
    notice_follow  = 0;
    quiet  = 0;
    waited = 0;
    while (quiet < quiet_needed && waited < 20000) begin
      @(posedge clk);
      waited++;
      idle = queues_empty();
      foreach (credits_ready[p]) begin
        if (credit_allowed[p] && host_held(p) != BUFFER_ENTRIES) idle = 0;
      end
      foreach (eg_valid[c]) begin
        if (eg_valid[c] !== 1'b0) idle = 0;
      end
      quiet = idle ? quiet + 1 : 0;
    end
    if (quiet < quiet_needed) begin
      report_error($sformatf("%s: traffic did not drain in %0d cycles", phase, waited));
      foreach (credits_ready[p]) begin
        $display("  port %0d holds %0d credits", p, host_held(p));
      end
    end
  endtask

  // Back-to-back reads of every counter
  task automatic check_counters();
    logic [15:0] addresses [$];
    int          ids       [$];
    logic [31:0] data;
    bit          done;

    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(REG_ACCEPTED0 + 16'(4 * p));
      addresses.push_back(REG_DROPPED0  + 16'(4 * p));
      addresses.push_back(REG_OVERFLOW0 + 16'(4 * p));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_WRITES0 + 16'(4 * c));
    end
    foreach (addresses[i]) ids.push_back(post_access(1'b0, addresses[i], '0));
    foreach (addresses[i]) begin
      collect_access(ids[i], data, done);
      if (!done) begin
        report_error($sformatf("register port: read of %h was not completed", addresses[i]));
      end else if (data !== model.expected_read(addresses[i])) begin
        report_error($sformatf("register %h reads %h, expected %h",
                               addresses[i], data, model.expected_read(addresses[i])));
      end
    end
  endtask

  // After a drain
  task automatic final_checks(string phase);
    model.check_final();
    foreach (credits_ready[p]) begin
      if (credit_allowed[p] && host_held(p) != BUFFER_ENTRIES) begin
        report_error($sformatf("%s: port %0d holds %0d credits after the drain",
                               phase, p, host_held(p)));
      end
    end
    check_counters();
    reg_expect(REG_STATUS, model.enabled ? 32'h3 : 32'h0, " (STATUS when idle)");
  endtask

  task automatic start_up(hash_masks_t masks, logic [7:0] starve_limit);
    power_on();
    configure(masks, starve_limit);
    enable_ssu();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint start_count;
    longint end_count;
    longint figure;
    int     window;

    window     = 20000;
    turnaround = 4;
    start_up(random_masks(), STARVE_LIMIT_RESET);
    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_UNIFORM);

    wait_cycles(1000);
    start_count = total_sent();
    wait_cycles(window);
    end_count = total_sent();

    figure = ((end_count - start_count) * 1000) / window;
    $display("FIGURE ingest_per_kcycle %0d", figure);
    if (figure < 3800) begin
      report_error($sformatf("workload: %0d elements per 1,000 cycles, below 3,800", figure));
    end
    if (carries) write_carry();
    else $display("workload: WRITES carry phase left out (+carries runs it)");

    drain("workload");
    final_checks("workload");
    $display("workload: %0d elements, %0d bytes checked", total_sent(), model.checked_bytes);
  endtask

  // ==========================================================================
  // Test: collisions and the input buffer ordering rule
  // ==========================================================================

  function automatic void build_pools();
    int          channel;
    int          bank;
    logic [15:0] row;
    logic [5:0]  column;

    shared_pool.delete();
    for (int line = 0; line < 4; line++) begin
      channel = $urandom_range(CHANNELS - 1);
      bank    = $urandom_range(BANKS - 1);
      row     = 16'($urandom_range(63));
      column  = 6'($urandom_range(63));
      for (int slot = 0; slot < 4; slot++) begin
        shared_pool.push_back(encode(channel, bank, row, column, 2'(slot), model.masks));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      private_pool[p].delete();
      for (int line = 0; line < 2; line++) begin
        channel = $urandom_range(CHANNELS - 1);
        bank    = $urandom_range(BANKS - 1);
        row     = 16'(1024 + 64 * p + $urandom_range(63));
        column  = 6'($urandom_range(63));
        for (int slot = 0; slot < 3; slot++) begin
          private_pool[p].push_back(encode(channel, bank, row, column, 2'($urandom_range(3)),
                                           model.masks));
        end
      end
    end
  endfunction

  // Repeats behind an exhausted bank
  task automatic ordering_with_exhausted_bank(int round);
    int          channel;
    int          bank;
    int          other;
    logic [63:0] target;
    logic [63:0] neighbour;
    logic [15:0] base_row;
    int          repeats;
    int          waiting;

    channel   = $urandom_range(CHANNELS - 1);
    bank      = $urandom_range(BANKS - 1);
    base_row  = 16'(2048 + 128 * round);
    target    = encode(channel, bank, base_row, 6'($urandom_range(63)), 2'($urandom_range(3)),
                       model.masks);
    neighbour = encode(channel, bank, base_row + 16'd1, 6'($urandom_range(63)),
                       2'($urandom_range(3)), model.masks);

    ready_mode[channel] = READY_NEVER;
    for (int p = 1; p < PORTS; p++) begin
      for (int i = 0; i < 24; i++) begin
        directed[p].push_back(stimulus(
          encode(channel, bank, base_row + 16'(2 + p), 6'(i), 2'($urandom_range(3)), model.masks),
          {$urandom, $urandom}, 8'hFF));
      end
    end
    wait_cycles(300);
    waiting = 0;
    for (int p = 1; p < PORTS; p++) waiting += BUFFER_ENTRIES - host_held(p);
    if (waiting == 0) begin
      report_error($sformatf("ordering round %0d: bank %0d of channel %0d never ran out of credits",
                             round, bank, channel));
    end

    // Move the buffer pointers so that the repeats wrap round the entries
    repeat ($urandom_range(11)) begin
      other = (channel + 1 + $urandom_range(CHANNELS - 2)) % CHANNELS;
      directed[0].push_back(stimulus(
        encode(other, $urandom_range(BANKS - 1), 16'($urandom_range(63)), 6'($urandom_range(63)),
               2'($urandom_range(3)), model.masks),
        {$urandom, $urandom}, random_be()));
    end
    repeats = 6 + $urandom_range(4);
    for (int i = 0; i < repeats; i++) begin
      directed[0].push_back(stimulus(target, {$urandom, $urandom},
                                     (i == repeats - 1) ? 8'hFF : 8'($urandom_range(255, 1))));
      case ($urandom_range(2))
        0: directed[0].push_back(stimulus(neighbour, {$urandom, $urandom}, random_be()));
        1: begin
          other = (channel + 1 + $urandom_range(CHANNELS - 2)) % CHANNELS;
          directed[0].push_back(stimulus(
            encode(other, bank, 16'($urandom_range(63)), 6'($urandom_range(63)),
                   2'($urandom_range(3)), model.masks),
            {$urandom, $urandom}, random_be()));
        end
        default: ;
      endcase
    end

    wait_cycles(200);
    ready_mode[channel] = READY_ALWAYS;
    drain($sformatf("ordering round %0d", round));
  endtask

  task automatic test_collisions();
    turnaround = $urandom_range(1, 4);
    start_up(random_masks(), 8'($urandom_range(1, 64)));

    // Address and line pools
    build_pools();
    pool_percent = 100;
    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_UNIFORM);
    wait_cycles(1000);
    set_ready(READY_RANDOM, 60);
    wait_cycles(1000);
    drain("pools");
    final_checks("pools");
    pool_percent = 0;

    // Dense same-line and other-line traffic in one bank, which exposes a
    // same-line bit left over from a gathered slot
    dense_channel = $urandom_range(CHANNELS - 1);
    dense_bank    = $urandom_range(BANKS - 1);
    dense_rows.delete();
    dense_rows.push_back(16'(4096 + $urandom_range(63)));
    dense_rows.push_back(dense_rows[0] + 16'd1);
    for (int phase = 0; phase < 3; phase++) begin
      dense_columns = 2 + phase;
      set_traffic(TRAFFIC_DENSE);
      set_ready(phase == 1 ? READY_RANDOM : READY_ALWAYS, 50);
      wait_cycles(700);
    end
    drain("dense bank");
    final_checks("dense bank");

    // Repeats behind an exhausted bank
    for (int round = 0; round < 4; round++) begin
      ordering_with_exhausted_bank(round);
    end
    final_checks("ordering");
  endtask

  // ==========================================================================
  // Test: streams into one bank
  // ==========================================================================

  task automatic check_latency();
    longint latency [CHANNELS];
    int     port;
    int     bank;
    int     waited;
    longint first;

    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        port = (c + round) % PORTS;
        bank = $urandom_range(BANKS - 1);
        valid_seen[c] = 0;
        directed[port].push_back(stimulus(
          encode(c, bank, 16'($urandom_range(63)), 6'($urandom_range(63)), 2'($urandom_range(3)),
                 model.masks),
          {$urandom, $urandom}, 8'hFF));
        waited = 0;
        while (!valid_seen[c] && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (!valid_seen[c]) begin
          report_error($sformatf("latency: no write on egress %0d", c));
          latency[c] = -1;
        end else begin
          latency[c] = valid_rise_cycle[c] - last_send_cycle[port];
        end
        wait_cycles(20);
      end
      first = latency[0];
      $display("latency: element to egress valid in %0d cycles on channel 0", first);
      foreach (latency[c]) begin
        if (latency[c] != first) begin
          report_error($sformatf("latency: channel %0d takes %0d cycles, channel 0 takes %0d",
                                 c, latency[c], first));
        end
      end
    end
  endtask

  task automatic test_streams();
    int channel;
    longint target;
    int gap;

    turnaround = 1;
    start_up(random_masks(), STARVE_LIMIT_RESET);
    set_ready(READY_ALWAYS);
    check_latency();

    // One stream into one bank
    for (int round = 0; round < 2; round++) begin
      traffic[0]        = TRAFFIC_STREAM;
      offer_percent[0]  = 100;
      stream_channel[0] = $urandom_range(CHANNELS - 1);
      stream_bank[0]    = $urandom_range(BANKS - 1);
      stream_row[0]     = 16'(8192 + 64 * round);
      stream_index[0]   = $urandom_range(255);
      set_ready(round == 0 ? READY_ALWAYS : READY_RANDOM, 70);
      target = sent[0] + 600;
      while (sent[0] < target) @(posedge clk);
      drain("stream");
    end

    // Four streams into one channel
    channel = $urandom_range(CHANNELS - 1);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p]        = TRAFFIC_STREAM;
      offer_percent[p]  = 100;
      stream_channel[p] = channel;
      stream_bank[p]    = (4 * p + $urandom_range(3)) % BANKS;
      stream_row[p]     = 16'(12288 + 64 * p);
      stream_index[p]   = $urandom_range(255);
    end
    set_ready(READY_RANDOM, 80);
    wait_cycles(800);
    drain("four streams");
    final_checks("streams");
    share_rounds();

    // Pairs into an empty queue
    for (int round = 0; round < 80; round++) begin
      logic [15:0] row;
      int          bank;
      int          count;

      channel = $urandom_range(CHANNELS - 1);
      bank    = $urandom_range(BANKS - 1);
      row     = 16'($urandom_range(63));
      if ($urandom_range(3) == 0) begin
        pair_across_ports(channel, bank, row);
      end else begin
        count = 1 + $urandom_range(2);
        for (int i = 0; i < count; i++) begin
          directed[0].push_back(stimulus(
            encode(channel, bank, row, 6'($urandom_range(63)), 2'($urandom_range(3)), model.masks),
            {$urandom, $urandom}, random_be()));
        end
      end
      gap = 15 + $urandom_range(45);
      wait_cycles(gap);
    end
    drain("pairs");
    final_checks("pairs");
  endtask

  // Same-cycle pair from two ports
  task automatic pair_across_ports(int channel, int bank, logic [15:0] row);
    wait (credits_ready[0] > 0 && credits_ready[1] > 0);
    @(posedge clk);
    directed[0].push_back(stimulus(
      encode(channel, bank, row, 6'($urandom_range(63)), 2'($urandom_range(3)), model.masks),
      {$urandom, $urandom}, random_be()));
    directed[1].push_back(stimulus(
      encode(channel, bank, row, 6'($urandom_range(63)), 2'($urandom_range(3)), model.masks),
      {$urandom, $urandom}, random_be()));
  endtask

  // ==========================================================================
  // Test: egress backpressure and precharge notices
  // ==========================================================================

  task automatic test_backpressure();
    logic [7:0] limits [5] = '{8'h00, 8'h01, 8'h04, 8'h20, 8'hFF};
    int         channel;
    int         bank;
    int         port;
    notice_t    notice;

    turnaround = $urandom_range(0, 4);
    start_up(random_masks(), limits[$urandom_range(4)]);

    // Random ready and random notices
    build_pools();
    pool_percent   = 25;
    notice_percent = 20;
    notice_follow  = 10;
    set_traffic(TRAFFIC_UNIFORM);
    for (int phase = 0; phase < 6; phase++) begin
      foreach (ready_mode[c]) begin
        ready_mode[c]    = READY_RANDOM;
        ready_percent[c] = 10 + $urandom_range(80);
      end
      if (phase == 2) reg_write(REG_CTRL, 32'h1);
      if (phase == 3) reg_write(REG_STARVE_LIMIT, {24'h0, limits[$urandom_range(4)]});
      wait_cycles(450);
    end
    drain("random ready");
    final_checks("random ready");

    // One element at a time, with a notice of its bank swept across the
    // cycles in which its write is formed
    set_ready(READY_ALWAYS);
    for (int round = 0; round < 160; round++) begin
      channel = $urandom_range(CHANNELS - 1);
      bank    = $urandom_range(BANKS - 1);
      port    = $urandom_range(PORTS - 1);
      directed[port].push_back(stimulus(
        encode(channel, bank, 16'($urandom_range(7)), 6'($urandom_range(63)),
               2'($urandom_range(3)), model.masks),
        {$urandom, $urandom}, random_be()));
      notice.due  = cycle + 4 + (round % 20);
      notice.bank = 4'(bank);
      notice_plan[channel].push_back(notice);
      wait_cycles(24);
    end

    // Notices following dense writes
    dense_channel = $urandom_range(CHANNELS - 1);
    dense_bank    = $urandom_range(BANKS - 1);
    dense_rows.delete();
    for (int i = 0; i < 3; i++) dense_rows.push_back(16'(20000 + i));
    dense_columns  = 4;
    notice_follow  = 50;
    set_traffic(TRAFFIC_DENSE);
    set_ready(READY_RANDOM, 70);
    wait_cycles(900);
    drain("notices");
    final_checks("notices");
    full_window_rounds();
  endtask

  // ==========================================================================
  // Test: one egress held for 2,000 cycles
  // ==========================================================================

  task automatic test_stall();
    int          held;
    longint      hold_start;
    longint      max_pending;
    longint      credits_before [PORTS];
    logic [31:0] status;
    bit          stopped;
    int          bound;

    turnaround = 1;
    start_up(random_masks(), STARVE_LIMIT_RESET);
    build_pools();
    shared_pool.delete();
    pool_percent = 10;
    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_UNIFORM);
    wait_cycles(500);

    held = $urandom_range(CHANNELS - 1);
    ready_mode[held] = READY_NEVER;
    hold_start  = cycle;
    max_pending = 0;

    // Fill until every port stops
    while (cycle < hold_start + 1500) begin
      @(posedge clk);
      if (model.pending[held] > max_pending) max_pending = model.pending[held];
    end

    stopped = 1;
    foreach (credits_ready[p]) begin
      if (host_held(p) != 0 || cycle - last_credit_cycle[p] < 200) stopped = 0;
    end
    if (!stopped) begin
      report_error($sformatf("stall: not every port stopped within 1,500 cycles of holding egress %0d",
                             held));
    end else begin
      // Overflow probe on every port
      for (int p = 0; p < PORTS; p++) begin
        forced[p].push_back(stimulus(
          encode((held + 1 + p) % CHANNELS, $urandom_range(BANKS - 1), 16'(30000 + p),
                 6'($urandom_range(63)), 2'($urandom_range(3)), model.masks),
          {$urandom, $urandom}, 8'hFF, EXPECT_OVERFLOW));
      end
    end

    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'hF || status[8 + held] != 1'b1 || status[1:0] != 2'b11 ||
        status[31:16] != '0) begin
      report_error($sformatf("stall: STATUS reads %h with egress %0d held and every port stopped",
                             status, held));
    end
    if (stopped && carries) overflow_carry();
    else if (!carries) $display("stall: OVERFLOW carry phase left out (+carries runs it)");

    while (cycle < hold_start + 2000) begin
      @(posedge clk);
      if (model.pending[held] > max_pending) max_pending = model.pending[held];
    end

    foreach (last_credit_cycle[p]) begin
      if (cycle - last_credit_cycle[p] < 300) begin
        report_error($sformatf("stall: port %0d received a credit %0d cycles before the release",
                               p, cycle - last_credit_cycle[p]));
      end
    end
    if (eg_valid[held] !== 1'b1) begin
      report_error($sformatf("stall: egress %0d has no write offered after 2,000 cycles without ready",
                             held));
    end
    // Bank queues, window and input buffers, and 16 more for the pipeline
    // registers and line buffers, whose count the bound leaves open
    bound = 256 + 16 + PORTS * BUFFER_ENTRIES + 16;
    $display("stall: at most %0d elements of channel %0d held, bound %0d", max_pending, held, bound);
    if (max_pending > bound) begin
      report_error($sformatf("stall: %0d elements of channel %0d held, above %0d",
                             max_pending, held, bound));
    end

    // Release and resume
    foreach (credits_seen[p]) credits_before[p] = credits_seen[p];
    ready_mode[held] = READY_ALWAYS;
    wait_cycles(400);
    foreach (credits_seen[p]) begin
      if (credits_seen[p] == credits_before[p]) begin
        report_error($sformatf("stall: port %0d did not resume after the release", p));
      end
    end
    wait_cycles(600);
    drain("stall");
    final_checks("stall");
  endtask

  // ==========================================================================
  // Held windows
  // ==========================================================================

  localparam logic [15:0] FILLER_ROW    = 16'hFFFF;
  localparam int          MERGE_ROUNDS  = 48;
  localparam int          SLOT_GROUP    = 6;

  typedef held_element_t element_list_t [$];

  // Loop bounds of the directed tests are variables, because the simulator
  // unrolls loops with constant bounds and inlines the calls in them, and the
  // bench then compiles for many minutes.
  int channel_count = CHANNELS;
  int bank_count    = BANKS;
  int port_count    = PORTS;
  int window_count  = WINDOW_DEPTH;
  int round_count   = 6;
  int hold_count    = 6;
  int probe_extra   = 1;

  function automatic void close_all_rows();
    for (int c = 0; c < channel_count; c++) begin
      for (int b = 0; b < bank_count; b++) row_open[c][b] = 0;
    end
  endfunction

  function automatic logic [15:0] fresh_row(int channel, int bank);
    logic [15:0] row;

    do row = 16'($urandom);
    while (row == FILLER_ROW || (row_open[channel][bank] && row == open_row[channel][bank]));
    return row;
  endfunction

  function automatic logic [15:0] near_row(logic [15:0] row);
    return row ^ (16'h1 << $urandom_range(15));
  endfunction

  function automatic logic [5:0] near_column(logic [5:0] column);
    return column ^ (6'h1 << $urandom_range(5));
  endfunction

  function automatic held_element_t held(int bank, logic [15:0] row, logic [5:0] column);
    held_element_t element;

    element.bank   = 4'(bank);
    element.row    = row;
    element.column = column;
    element.slot   = 2'($urandom_range(3));
    element.be     = 8'($urandom_range(255, 1));
    element.data   = {$urandom, $urandom};
    return element;
  endfunction

  // Every element of one channel goes through one port, so that the order of
  // each bank at the partition is the order of the list.
  function automatic void send_held(int channel, held_element_t element, int port = -1);
    if (port < 0) port = channel % PORTS;
    directed[port].push_back(stimulus(
      encode(channel, element.bank, element.row, element.column, element.slot, model.masks),
      element.data, element.be));
  endfunction

  function automatic void send_list(int channel, held_element_t elements[$]);
    foreach (elements[i]) send_held(channel, elements[i]);
  endfunction

  // Random merge of per-bank lists that keeps the order within each bank
  function automatic element_list_t interleave(element_list_t lists[$]);
    element_list_t merged;
    int            pick;
    int            left;

    left = 0;
    foreach (lists[i]) left += lists[i].size();
    while (left > 0) begin
      do pick = $urandom_range(lists.size() - 1);
      while (lists[pick].size() == 0);
      merged.push_back(lists[pick].pop_front());
      left--;
    end
    return merged;
  endfunction

  function automatic void expect_bank(int channel, int bank, held_element_t elements[$],
                                      int limit = 0);
    line_write_t writes[$];
    bit          open;
    logic [15:0] row;

    open = row_open[channel][bank];
    row  = open_row[channel][bank];
    select_order(elements, limit, open, row, writes);
    row_open[channel][bank]      = open;
    open_row[channel][bank]      = row;
    order_checked[channel][bank] = 1;
    foreach (writes[i]) order_expected[channel][bank].push_back(writes[i]);
  endfunction

  task automatic wait_sent(string phase);
    int waited;

    waited = 0;
    while (!queues_empty() && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!queues_empty()) report_error($sformatf("%s: directed elements not sent", phase));
  endtask

  // Six lines fill the egress and skid registers and the four line buffers of
  // every held egress, so that selection pauses. The lines in first count among
  // the six, and filler lines of the filler bank make up the rest.
  task automatic fill_pipeline(string phase, int filler_bank [CHANNELS],
                               element_list_t first [CHANNELS]);
    set_ready(READY_NEVER);
    for (int c = 0; c < channel_count; c++) begin
      send_list(c, first[c]);
      for (int i = first[c].size(); i < HELD_LINES; i++) begin
        send_held(c, held(filler_bank[c], FILLER_ROW, 6'(i)));
      end
      if (first[c].size() < HELD_LINES) begin
        row_open[c][filler_bank[c]] = 1;
        open_row[c][filler_bank[c]] = FILLER_ROW;
      end
    end
    wait_sent(phase);
    wait_cycles(24);
    for (int c = 0; c < channel_count; c++) begin
      if (eg_valid[c] !== 1'b1) report_error($sformatf("%s: egress %0d holds no write", phase, c));
    end
  endtask

  // Exactly count writes leave each egress, so that exactly count more lines
  // are selected before selection pauses again
  task automatic release_count(string phase, int count);
    int waited;
    bit done;

    if (count == 0) return;
    for (int c = 0; c < channel_count; c++) begin
      ready_budget[c] = count;
      ready_mode[c]   = READY_COUNT;
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int c = 0; c < channel_count; c++) if (ready_budget[c] > 0) done = 0;
    end while (!done && waited < 2000);
    if (!done) report_error($sformatf("%s: held writes did not leave", phase));
    set_ready(READY_NEVER);
    wait_cycles(24);
  endtask

  task automatic release_window(string phase);
    drain(phase, 16);
    for (int c = 0; c < channel_count; c++) begin
      for (int b = 0; b < bank_count; b++) begin
        if (order_checked[c][b] && order_expected[c][b].size() > 0) begin
          report_error($sformatf("%s: egress %0d is missing %0d writes of bank %0d",
                                 phase, c, order_expected[c][b].size(), b));
        end
        order_expected[c][b].delete();
        order_checked[c][b] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Test: selection order, starvation limit and merge
  // ==========================================================================

  // Per bank, A and C share a row and C is one column bit from A. Fresh rows,
  // with B one row bit away, give A, C, B through the same-row update. In the
  // later rounds A and C take the bank's open row and B arrives first, with
  // the complement of that row and then one row bit away. The order is again
  // A, C, B, now through the hit bits set at load, and a notice that closes
  // the row gives B, A, C.
  task automatic order_rounds();
    int            banks  [CHANNELS][BANKS];
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t lists  [$];
    element_list_t one;
    held_element_t a;
    held_element_t b;
    held_element_t c;
    logic [15:0]   row;
    int            noticed [CHANNELS][$];
    int            half;
    int            kind;
    int            bank;
    notice_t       notice;

    for (int ch = 0; ch < channel_count; ch++) begin
      for (int i = 0; i < bank_count; i++) banks[ch][i] = i;
      banks[ch].shuffle();
    end

    for (int round = 0; round < round_count; round++) begin
      half = round % 2;
      kind = round / 2;
      for (int ch = 0; ch < channel_count; ch++) begin
        filler[ch] = banks[ch][8 * (1 - half) + $urandom_range(7)];
      end
      fill_pipeline("order", filler, first);

      for (int ch = 0; ch < channel_count; ch++) begin
        lists.delete();
        for (int i = 0; i < bank_count / 2; i++) begin
          bank = banks[ch][8 * half + i];
          row  = (kind > 0 && row_open[ch][bank]) ? open_row[ch][bank] : fresh_row(ch, bank);
          a = held(bank, row, 6'($urandom_range(63)));
          c = held(bank, row, near_column(a.column));
          b = held(bank, (kind == 1) ? ~row : near_row(row), 6'($urandom_range(63)));
          if (kind == 0) one = '{a, b, c};
          else           one = '{b, a, c};
          lists.push_back(one);

          if (kind == 2 && $urandom_range(1) == 1) begin
            row_open[ch][bank] = 0;
            noticed[ch].push_back(bank);
          end
          expect_bank(ch, bank, one);
        end
        send_list(ch, interleave(lists));
      end

      // Notices once every element is in the window
      wait_sent("order");
      wait_cycles(24);
      for (int ch = 0; ch < channel_count; ch++) begin
        foreach (noticed[ch][i]) begin
          notice.due  = cycle;
          notice.bank = 4'(noticed[ch][i]);
          notice_plan[ch].push_back(notice);
        end
        noticed[ch].delete();
      end
      wait_cycles(24);
      release_window($sformatf("order round %0d", round));
    end
  endtask

  // A is selected while the pipeline fills, and B and C arrive after it, so C
  // hits through the open row that A set. The second pass uses the complement
  // of each bank's first row, so that every bit of every open row is seen at
  // both values.
  task automatic late_hit_rounds();
    int            banks  [CHANNELS][BANKS];
    logic [15:0]   rows   [CHANNELS][BANKS];
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t lists  [$];
    element_list_t one;
    held_element_t b;
    held_element_t c;
    int            bank;

    for (int ch = 0; ch < channel_count; ch++) begin
      for (int i = 0; i < bank_count; i++) banks[ch][i] = i;
      banks[ch].shuffle();
    end

    for (int hold = 0; hold < hold_count; hold++) begin
      for (int ch = 0; ch < channel_count; ch++) begin
        first[ch].delete();
        filler[ch] = banks[ch][(6 * (hold % 3) + 6) % BANKS];
        for (int i = 6 * (hold % 3); i < 6 * (hold % 3) + 6 && i < bank_count; i++) begin
          bank = banks[ch][i];
          rows[ch][bank] = (hold < 3) ? fresh_row(ch, bank) : ~rows[ch][bank];
          first[ch].push_back(held(bank, rows[ch][bank], 6'($urandom_range(63))));
          one = '{first[ch][$]};
          expect_bank(ch, bank, one);
        end
      end
      fill_pipeline("late hit", filler, first);

      for (int ch = 0; ch < channel_count; ch++) begin
        lists.delete();
        foreach (first[ch][i]) begin
          bank = first[ch][i].bank;
          c = held(bank, first[ch][i].row, near_column(first[ch][i].column));
          b = held(bank, near_row(first[ch][i].row), 6'($urandom_range(63)));
          one = '{b, c};
          lists.push_back(one);
          expect_bank(ch, bank, one);
        end
        send_list(ch, interleave(lists));
      end
      wait_sent("late hit");
      wait_cycles(24);
      release_window($sformatf("late hit %0d", hold));
    end
  endtask

  // A, then X in another row, then hits of A's row. X must be selected once
  // the limit of selections has passed it, or after every hit with limit 0.
  task automatic starvation_rounds();
    logic [7:0]    limits [$] = '{8'h20, 8'h00, 8'h05, 8'h1A};
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t list;
    int            columns [64];
    int            bank;
    logic [15:0]   row;
    logic [15:0]   other;

    foreach (limits[round]) begin
      reg_write(REG_STARVE_LIMIT, {24'h0, limits[round]});
      for (int ch = 0; ch < channel_count; ch++) begin
        filler[ch] = $urandom_range(BANKS - 1);
      end
      fill_pipeline("starvation", filler, first);

      for (int ch = 0; ch < channel_count; ch++) begin
        bank = (filler[ch] + 1 + $urandom_range(BANKS - 2)) % BANKS;
        row  = fresh_row(ch, bank);
        do other = fresh_row(ch, bank);
        while (other == row);
        for (int i = 0; i < 64; i++) columns[i] = i;
        columns.shuffle();

        list.delete();
        list.push_back(held(bank, row, 6'(columns[0])));
        list.push_back(held(bank, other, 6'(columns[1])));
        for (int i = 0; i < window_count + QUEUE_DEPTH - 2; i++) begin
          list.push_back(held(bank, row, 6'(columns[2 + i])));
        end
        expect_bank(ch, bank, list, limits[round]);
        send_list(ch, list);
      end
      wait_sent("starvation");
      wait_cycles(24);
      release_window($sformatf("starvation limit %0d", limits[round]));
    end
    reg_write(REG_STARVE_LIMIT, 32'h0);
  endtask

  // Every entry hits its bank's open row, so selection runs in age order and
  // each bank's writes leave in arrival order. Sixteen entries of one bank
  // come first, then one probe of each of four other banks, then one tail of
  // each probe bank. A selection that clears a probe's hit bit across banks
  // lets its tail go first, since nothing of the probe's bank is selected in
  // between to set the bit again. Blockers move the probes over the window
  // indices.
  task automatic hit_rounds();
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t list   [CHANNELS];
    element_list_t part;
    int            splits [$] = '{0, 4, 8, 12, 16, 20};
    int            picks  [$];
    int            tails  [$];
    int            count;
    int            bank;
    logic [5:0]    column;

    splits.shuffle();
    foreach (splits[round]) begin
      count = splits[round];
      for (int ch = 0; ch < channel_count; ch++) filler[ch] = $urandom_range(BANKS - 1);
      fill_pipeline("hits", filler, first);

      for (int ch = 0; ch < channel_count; ch++) begin
        picks.delete();
        for (int b = 0; b < bank_count; b++) begin
          if (b != filler[ch] && row_open[ch][b]) picks.push_back(b);
        end
        picks.shuffle();
        while (picks.size() > 5) void'(picks.pop_back());
        tails = '{1, 2, 3, 4};
        tails.shuffle();
        list[ch].delete();
        for (int t = 0; t < window_count; t++) begin
          if (t < window_count - 8) bank = picks[0];
          else if (t < window_count - 4) bank = picks[(t - window_count + 9) % picks.size()];
          else bank = picks[tails[t - window_count + 4] % picks.size()];
          column = 6'($urandom_range(63));
          foreach (list[ch][i]) begin
            if (list[ch][i].bank == bank && list[ch][i].column == column) column = near_column(column);
          end
          list[ch].push_back(held(bank, open_row[ch][bank], column));
        end
        foreach (picks[i]) begin
          part = list[ch].find(element) with (element.bank == picks[i]);
          expect_bank(ch, picks[i], part);
        end
        for (int i = 0; i < count; i++) send_held(ch, held(filler[ch], FILLER_ROW, 6'(8 + i)));
      end

      // The blockers must be older than every other entry, and the refill
      // serves the bank queues in turn, so they go ahead on their own
      wait_sent("hits");
      wait_cycles(16);
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int t = 0; t < window_count - count; t++) send_held(ch, list[ch][t]);
      end
      wait_sent("hits");
      wait_cycles(24);

      release_count("hits", count);
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int t = window_count - count; t < window_count; t++) send_held(ch, list[ch][t]);
      end
      wait_sent("hits");
      wait_cycles(24);
      release_window($sformatf("hit round %0d", round));
    end
  endtask

  // Arrival position of window entry index when the first count loads fill
  // entries count and up, and the rest refill entries 0 to count - 1
  function automatic int arrival_of(int index, int count);
    return (index - count + window_count) % window_count;
  endfunction

  // Entry older loads before entry younger for these splits
  function automatic bit split_orders(int older, int younger, int count);
    if (older < younger) return count <= older || count > younger;
    return count > younger && count <= older;
  endfunction

  // Every ordered pair of window entries, the older one's byte against the
  // younger one's in the same slot and lane. Per lane of a slot group, the pair
  // under test are the two youngest elements that enable it. Blockers move the
  // split between old and young entries so that age and index orders differ.
  task automatic merge_rounds();
    bit            tested [WINDOW_DEPTH][WINDOW_DEPTH];
    int            slot_of [WINDOW_DEPTH];
    int            members [4];
    int            lanes   [4];
    int            pair_a  [4][8];
    int            pair_b  [4][8];
    int            pairs [$];
    int            untested [$];
    int            per_split [WINDOW_DEPTH + 1];
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t list   [CHANNELS];
    held_element_t element;
    int            banks  [CHANNELS];
    logic [15:0]   rows   [CHANNELS];
    logic [5:0]    cols   [CHANNELS];
    logic [7:0]    be     [WINDOW_DEPTH];
    int            count;
    int            best;
    int            found;
    int            left;
    int            a;
    int            b;
    int            group;
    int            round;

    for (int i = 0; i < window_count; i++) begin
      for (int j = 0; j < window_count; j++) begin
        tested[i][j] = (i == j);
        if (i != j) untested.push_back(i * window_count + j);
      end
    end
    left  = window_count * (window_count - 1);
    round = 0;
    while (left > 0 && round < MERGE_ROUNDS) begin

      // Split with the most pairs left, counted over ranges of splits
      for (int split = 0; split <= window_count; split++) per_split[split] = 0;
      foreach (untested[k]) begin
        a = untested[k] / window_count;
        b = untested[k] % window_count;
        if (a < b) begin
          per_split[0]++;
          per_split[a + 1]--;
          per_split[b + 1]++;
        end else begin
          per_split[b + 1]++;
          per_split[a + 1]--;
        end
      end
      best  = -1;
      count = 0;
      found = 0;
      for (int split = 0; split < window_count; split++) begin
        found += per_split[split];
        if (found > best) begin
          best  = found;
          count = split;
        end
      end

      // Slot groups and the pair of each lane
      pairs.delete();
      foreach (untested[k]) begin
        a = untested[k] / window_count;
        b = untested[k] % window_count;
        if (split_orders(a, b, count)) begin
          pairs.push_back(arrival_of(a, count) * window_count + arrival_of(b, count));
        end
      end
      pairs.shuffle();
      for (int t = 0; t < window_count; t++) slot_of[t] = -1;
      for (int g = 0; g < 4; g++) begin
        members[g] = 0;
        lanes[g]   = 0;
      end
      foreach (pairs[k]) begin
        a = pairs[k] / window_count;
        b = pairs[k] % window_count;
        group = -1;
        if (slot_of[a] < 0 && slot_of[b] < 0) begin
          for (int g = 0; g < 4; g++) begin
            if (members[g] + 2 <= SLOT_GROUP && lanes[g] < 8 &&
                (group < 0 || members[g] < members[group])) group = g;
          end
          if (group >= 0) begin
            slot_of[a] = group;
            slot_of[b] = group;
            members[group] += 2;
          end
        end else if (slot_of[a] < 0 || slot_of[b] < 0) begin
          group = (slot_of[a] < 0) ? slot_of[b] : slot_of[a];
          if (members[group] < SLOT_GROUP && lanes[group] < 8) begin
            slot_of[a] = group;
            slot_of[b] = group;
            members[group]++;
          end else begin
            group = -1;
          end
        end else if (slot_of[a] == slot_of[b] && lanes[slot_of[a]] < 8) begin
          group = slot_of[a];
        end
        if (group >= 0 && lanes[group] < 8) begin
          pair_a[group][lanes[group]] = a;
          pair_b[group][lanes[group]] = b;
          lanes[group]++;
          tested[(a + count) % window_count][(b + count) % window_count] = 1;
          left--;
        end
      end
      for (int t = 0; t < window_count; t++) if (slot_of[t] < 0) slot_of[t] = $urandom_range(3);
      untested = untested.find(pair) with (!tested[pair / window_count][pair % window_count]);

      // Byte enables, by arrival position
      for (int t = 0; t < window_count; t++) be[t] = 8'($urandom);
      for (int g = 0; g < 4; g++) begin
        for (int lane = 0; lane < lanes[g]; lane++) begin
          a = pair_a[g][lane];
          b = pair_b[g][lane];
          for (int t = a + 1; t < window_count; t++) begin
            if (slot_of[t] == g) be[t][lane] = (t == b);
          end
          be[a][lane] = 1'b1;
        end
      end

      // Blockers and the older part of the line
      for (int ch = 0; ch < channel_count; ch++) begin
        filler[ch] = $urandom_range(BANKS - 1);
        banks[ch]  = (filler[ch] + 1 + $urandom_range(BANKS - 2)) % BANKS;
        rows[ch]   = fresh_row(ch, banks[ch]);
        cols[ch]   = 6'($urandom_range(63));
        list[ch].delete();
        for (int t = 0; t < window_count; t++) begin
          element      = held(banks[ch], rows[ch], cols[ch]);
          element.slot = 2'(slot_of[t]);
          element.be   = be[t];
          list[ch].push_back(element);
        end
      end
      fill_pipeline("merge", filler, first);
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int i = 0; i < count; i++) send_held(ch, held(filler[ch], FILLER_ROW, 6'(8 + i)));
        expect_bank(ch, banks[ch], list[ch]);
      end
      wait_sent("merge");
      wait_cycles(16);
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int t = 0; t < window_count - count; t++) send_held(ch, list[ch][t]);
      end
      wait_sent("merge");
      wait_cycles(24);

      // The younger part refills the entries that the blockers leave
      release_count("merge", count);
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int t = window_count - count; t < window_count; t++) send_held(ch, list[ch][t]);
      end
      wait_sent("merge");
      wait_cycles(24);
      release_window($sformatf("merge round %0d", round));
      round++;
    end
    $display("merge: %0d of %0d ordered entry pairs tested in %0d rounds",
             window_count * (window_count - 1) - left, window_count * (window_count - 1), round);
    if (left > 0) report_error($sformatf("merge: %0d entry pairs left untested", left));
  endtask

  // Lines of one row whose columns follow a Gray code, so that each entry
  // differs from the next one in a single column bit. Every bit follows every
  // entry once over the six rounds.
  task automatic column_rounds();
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t list;
    int            bank;
    logic [15:0]   row;
    logic [5:0]    base;
    logic [5:0]    gray;

    for (int round = 0; round < round_count; round++) begin
      for (int ch = 0; ch < channel_count; ch++) filler[ch] = $urandom_range(BANKS - 1);
      fill_pipeline("columns", filler, first);
      for (int ch = 0; ch < channel_count; ch++) begin
        bank = (filler[ch] + 1 + $urandom_range(BANKS - 2)) % BANKS;
        row  = fresh_row(ch, bank);
        base = 6'($urandom_range(63));
        list.delete();
        for (int t = 0; t < window_count; t++) begin
          gray = 6'(t ^ (t >> 1));
          gray = 6'({gray, gray} >> (6 - round));
          list.push_back(held(bank, row, base ^ gray));
        end
        expect_bank(ch, bank, list);
        send_list(ch, list);
      end
      wait_sent("columns");
      wait_cycles(24);
      release_window($sformatf("column round %0d", round));
    end
  endtask

  // Entries of one bank paired in a round-robin schedule, each pair in a row of
  // its own with columns one bit apart. The younger of a pair hits once the
  // older is selected and goes right after it. Over 23 rounds every pair of
  // the first 23 entries meets once. An entry of another bank loads last.
  task automatic pair_rounds();
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t list;
    element_list_t foreign;
    logic [15:0]   rows    [WINDOW_DEPTH];
    logic [5:0]    columns [WINDOW_DEPTH];
    int            partner [WINDOW_DEPTH];
    int            players;
    int            bank;
    int            other;
    int            a;
    int            b;

    players = window_count - 1;
    for (int round = 0; round < players; round++) begin
      for (int t = 0; t < players; t++) partner[t] = -1;
      for (int d = 1; d <= players / 2; d++) begin
        a = (round + d) % players;
        b = (round - d + players) % players;
        partner[a] = b;
        partner[b] = a;
      end

      for (int ch = 0; ch < channel_count; ch++) filler[ch] = $urandom_range(BANKS - 1);
      fill_pipeline("pairs", filler, first);
      for (int ch = 0; ch < channel_count; ch++) begin
        bank  = (filler[ch] + 1 + $urandom_range(BANKS - 2)) % BANKS;
        other = (bank + 1 + $urandom_range(BANKS - 2)) % BANKS;
        if (other == filler[ch]) other = (bank + BANKS - 1) % BANKS;
        if (other == filler[ch]) other = (bank + 1) % BANKS;
        list.delete();
        for (int t = 0; t < players; t++) begin
          if (partner[t] < 0 || partner[t] > t) begin
            rows[t]    = fresh_row(ch, bank);
            columns[t] = 6'($urandom_range(63));
          end else begin
            rows[t]    = rows[partner[t]];
            columns[t] = near_column(columns[partner[t]]);
          end
          list.push_back(held(bank, rows[t], columns[t]));
        end
        foreign = '{held(other, fresh_row(ch, other), 6'($urandom_range(63)))};
        expect_bank(ch, bank, list);
        expect_bank(ch, other, foreign);
        send_list(ch, list);
        send_list(ch, foreign);
      end
      wait_sent("pairs");
      wait_cycles(24);
      release_window($sformatf("pair round %0d", round));
    end
  endtask

  task automatic test_scheduling();
    turnaround = $urandom_range(0, 2);
    start_up(random_masks(), 8'h00);
    close_all_rows();

    order_rounds();
    late_hit_rounds();
    starvation_rounds();
    hit_rounds();
    merge_rounds();
    column_rounds();
    pair_rounds();
    mixed_rounds();
    isolation_rounds();
    drain("scheduling");
    final_checks("scheduling");
    $display("scheduling: %0d directed writes matched", order_matched);
  endtask

  // ==========================================================================
  // Test: bank credits with every egress held
  // ==========================================================================

  // With the window full and selection paused, a bank accepts at most its 16
  // credits. Each port sends 17 elements to each of six banks, so at least one
  // of each waits in its input buffer until the egress is released. Over the
  // rounds every port meets every bank of every channel.
  task automatic test_credits();
    int            relabel [CHANNELS][BANKS];
    bit            probed  [CHANNELS][BANKS];
    int            banks   [PORTS];
    int            filler  [CHANNELS];
    element_list_t first   [CHANNELS];
    logic [5:0]    columns [3];
    logic [15:0]   row;
    int            value;
    int            channel;
    int            bank;
    int            waiting;

    turnaround = $urandom_range(0, 2);
    start_up(random_masks(), STARVE_LIMIT_RESET);
    for (int ch = 0; ch < channel_count; ch++) begin
      for (int i = 0; i < bank_count; i++) relabel[ch][i] = i;
      relabel[ch].shuffle();
    end

    for (int round = 0; 6 * round < channel_count * bank_count; round++) begin

      // Probed banks, none shared between ports in a round
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int i = 0; i < bank_count; i++) probed[ch][i] = 0;
      end
      for (int p = 0; p < port_count; p++) begin
        banks[p] = 0;
        for (int i = 6 * round; i < 6 * round + 6 && i < channel_count * bank_count; i++) begin
          value = (32 * p + i) % (channel_count * bank_count);
          probed[value % channel_count][relabel[value % channel_count][value / channel_count]] = 1;
          banks[p]++;
        end
      end
      for (int ch = 0; ch < channel_count; ch++) begin
        do filler[ch] = $urandom_range(BANKS - 1);
        while (probed[ch][filler[ch]]);
      end

      // Pipeline and window full
      fill_pipeline("credits", filler, first);
      for (int ch = 0; ch < channel_count; ch++) begin
        for (int i = 0; i < window_count; i++) begin
          send_held(ch, held(filler[ch], FILLER_ROW, 6'(16 + i % 4)));
        end
      end
      wait_sent("credits");
      wait_cycles(24);

      // Probes
      for (int p = 0; p < port_count; p++) begin
        for (int i = 6 * round; i < 6 * round + 6 && i < channel_count * bank_count; i++) begin
          value   = (32 * p + i) % (channel_count * bank_count);
          channel = value % channel_count;
          bank    = relabel[channel][value / channel_count];
          row     = 16'($urandom);
          foreach (columns[k]) columns[k] = 6'($urandom_range(63));
          for (int k = 0; k < QUEUE_DEPTH + probe_extra; k++) begin
            send_held(channel, held(bank, row, columns[k % 3]), p);
          end
        end
      end
      wait_sent("credits");
      wait_cycles(40);
      for (int p = 0; p < port_count; p++) begin
        waiting = BUFFER_ENTRIES - host_held(p);
        if (waiting < banks[p]) begin
          report_error($sformatf("credits round %0d: port %0d has %0d elements waiting for %0d banks without credits",
                                 round, p, waiting, banks[p]));
        end
      end
      release_window($sformatf("credits round %0d", round));
    end

    drain("credits");
    final_checks("credits");
  endtask

  // ==========================================================================
  // Test: bad addresses in full traffic
  // ==========================================================================

  task automatic test_badaddr();
    turnaround = $urandom_range(0, 4);
    start_up(random_masks(), STARVE_LIMIT_RESET);
    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_UNIFORM);
    bad_percent = 20;
    wait_cycles(1500);

    // One port with mostly bad addresses
    bad_percent = 50;
    traffic[0]  = TRAFFIC_RAW;
    wait_cycles(300);
    bad_percent = 100;
    wait_cycles(200);
    traffic[0]  = TRAFFIC_UNIFORM;
    bad_percent = 15;
    set_ready(READY_RANDOM, 60);
    wait_cycles(1500);
    bad_percent = 0;

    drain("bad addresses");
    final_checks("bad addresses");
    foreach (model.dropped[p]) begin
      if (model.dropped[p] == 0) report_error($sformatf("bad addresses: port %0d dropped nothing", p));
    end
    if (carries) counter_carry();
    else $display("bad addresses: ACCEPTED and DROPPED carry phase left out (+carries runs it)");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic check_settings();
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_STARVE_LIMIT);
    for (int i = 0; i < HASH_BITS; i++) reg_check(REG_HASH_MASK0 + 16'(4 * i));
  endtask

  task automatic check_all_registers();
    check_settings();
    check_counters();
  endtask

  task automatic check_unmapped();
    logic [15:0] unmapped [$];

    unmapped = '{16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0070, 16'h0074,
                 16'h0078, 16'h007C, 16'h00A0, 16'h00FC, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    repeat (4) unmapped.push_back(16'h00A0 + 16'($urandom_range(16'hFF5F)));
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, " (unmapped)");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    longint      credits_before [PORTS];
    hash_masks_t masks;
    hash_masks_t ignored;
    int          held;

    turnaround = $urandom_range(0, 4);
    power_on();

    // Reset values
    check_all_registers();
    reg_expect(REG_STATUS, 32'h0, " (STATUS after reset)");
    check_unmapped();

    // Address bits [1:0] are ignored
    reg_expect(16'h0001, ID_VALUE, " (ID with address bit 0 set)");
    reg_expect(16'h0003, ID_VALUE, " (ID with address bits 1:0 set)");
    value = 32'($urandom);
    reg_write(16'h0016, value);
    reg_expect(REG_HASH_MASK0 + 16'h4, {16'h0, value[15:0]}, " (HASH_MASK1 written at 0x16)");

    // Field widths
    reg_write(REG_HASH_MASK0, 32'hFFFF_A5C3);
    reg_check(REG_HASH_MASK0);
    reg_write(REG_STARVE_LIMIT, 32'hFFFF_FF5A);
    reg_check(REG_STARVE_LIMIT);

    // Read-only and unmapped registers ignore writes
    reg_write(REG_ID, ~ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ACCEPTED0 + 16'h4, 32'h1234_5678);
    reg_write(REG_DROPPED0, 32'h0000_0055);
    reg_write(REG_OVERFLOW0 + 16'hC, 32'h0000_0101);
    reg_write(REG_WRITES0 + 16'h14, 32'h0000_0707);
    reg_write(16'h0030, 32'hDEAD_BEEF);
    reg_write(16'h00A0, 32'hFFFF_FFFF);
    reg_write(16'hFFFC, 32'hFFFF_FFFF);
    check_all_registers();
    reg_expect(REG_STATUS, 32'h0, " (STATUS before the enable)");
    check_unmapped();

    // Writing 0 to the enable bit does nothing
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL);

    // Elements before the credits
    for (int p = 0; p < PORTS; p++) begin
      forced[p].push_back(stimulus(uniform_address(), {$urandom, $urandom}, 8'hFF,
                                   EXPECT_OVERFLOW));
    end
    wait_cycles(200);
    check_counters();

    // Masks and enable
    masks = random_masks();
    configure(masks, 8'($urandom_range(1, 255)));
    enable_ssu();
    reg_check(REG_CTRL);
    reg_expect(REG_STATUS, 32'h3, " (STATUS after the initial credits)");

    // Enable written again
    foreach (credits_seen[p]) credits_before[p] = credits_seen[p];
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    wait_cycles(300);
    reg_check(REG_CTRL);
    foreach (credits_seen[p]) begin
      if (credits_seen[p] != credits_before[p]) begin
        report_error($sformatf("registers: port %0d received %0d credits after the enable was written again",
                               p, credits_seen[p] - credits_before[p]));
      end
    end

    // Mask writes while enabled
    ignored = random_masks();
    for (int i = 0; i < HASH_BITS; i++) begin
      reg_write(REG_HASH_MASK0 + 16'(4 * i), {16'h0, ignored[i]});
    end
    for (int i = 0; i < HASH_BITS; i++) begin
      reg_expect(REG_HASH_MASK0 + 16'(4 * i), {16'h0, masks[i]}, " (written while enabled)");
    end

    // Counters and STATUS in traffic
    bad_percent = 10;
    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_UNIFORM);
    wait_cycles(500);
    held = $urandom_range(CHANNELS - 1);
    ready_mode[held] = READY_NEVER;
    wait_cycles(400);
    reg_read(REG_STATUS, value);
    if (value[8 + held] != 1'b1 || value[1:0] != 2'b11 || value[31:16] != '0) begin
      report_error($sformatf("registers: STATUS reads %h with egress %0d held", value, held));
    end
    ready_mode[held] = READY_ALWAYS;
    wait_cycles(500);
    bad_percent = 0;
    drain("registers");
    final_checks("registers");
    check_all_registers();
    check_unmapped();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Elements at the first edge after rst_n ends are ignored, since the domain
  // is still held for two to three edges. Later ones meet no credit.
  task automatic elements_after_rst_release();
    @(posedge rst_n);
    for (int p = 0; p < PORTS; p++) begin
      forced[p].push_back(stimulus(uniform_address(), {$urandom, $urandom}, 8'hFF,
                                   EXPECT_IGNORED));
    end
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      forced[p].push_back(stimulus(uniform_address(), {$urandom, $urandom}, 8'hFF,
                                   EXPECT_OVERFLOW));
    end
  endtask

  // Access right after a reset
  task automatic access_after_release(bit clk_domain);
    logic [31:0] data;
    bit          done;

    if (clk_domain) @(posedge rst_n);
    else            @(posedge reg_rst_n);
    reg_access(1'b0, REG_ID, '0, data, done);
    if (!done || data !== ID_VALUE) begin
      report_error($sformatf("resets: first access after the %s reset read %h",
                             clk_domain ? "clk" : "reg_clk", data));
    end
  endtask

  task automatic check_after_rst(string what);
    reg_check(REG_CTRL);
    reg_expect(REG_STATUS, 32'h0, {" (STATUS after ", what, ")"});
    check_all_registers();
  endtask

  task automatic traffic_phase(int cycles);
    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_UNIFORM);
    wait_cycles(cycles);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_limit;
    logic [31:0] new_limit;
    bit          done;
    real         delay;
    real         ack_ns;

    turnaround = $urandom_range(1, 4);
    start_up(random_masks(), STARVE_LIMIT_RESET);
    build_pools();
    pool_percent = 20;
    traffic_phase(500);

    // rst_n alone in traffic
    fork
      pulse_rst_n(rst_n_minimum_ns());
      elements_after_rst_release();
      access_after_release(1'b1);
    join
    set_traffic(TRAFFIC_IDLE);
    wait_cycles(300);
    check_after_rst("rst_n in traffic");
    configure(random_masks(), 8'h10);
    enable_ssu();
    build_pools();
    traffic_phase(500);

    // reg_rst_n during a write
    old_limit = {24'h0, model.starve_limit};
    new_limit = {24'h0, 8'(old_limit + 8'd7)};
    delay     = random_fraction(0.0, 60.0);
    fork
      reg_access(1'b1, REG_STARVE_LIMIT, new_limit, data, done);
      begin
        #(delay);
        pulse_reg_rst_n(reg_rst_n_minimum_ns());
      end
      access_after_release(1'b0);
    join
    if (done) model.register_write(REG_STARVE_LIMIT, new_limit);
    reg_read(REG_STARVE_LIMIT, data);
    if (data === new_limit) model.starve_limit = new_limit[7:0];
    else if (data !== old_limit) begin
      report_error($sformatf("resets: STARVE_LIMIT reads %h after reg_rst_n, expected %h or %h",
                             data, old_limit, new_limit));
    end

    // reg_rst_n during a read
    fork
      reg_access(1'b0, REG_HASH_MASK0, '0, data, done);
      begin
        #(random_fraction(5.0, 50.0));
        pulse_reg_rst_n(reg_rst_n_minimum_ns() + random_fraction(0.0, 30.0));
      end
    join
    if (done && data !== model.expected_read(REG_HASH_MASK0)) begin
      report_error($sformatf("resets: read completed across reg_rst_n returned %h", data));
    end
    check_settings();
    reg_expect(REG_CTRL, 32'h1, " (enable after reg_rst_n)");
    wait_cycles(500);
    drain("reg_rst_n");
    final_checks("reg_rst_n");

    // Both resets in traffic
    traffic_phase(500);
    fork
      pulse_both_resets(rst_n_minimum_ns(), reg_rst_n_minimum_ns());
      elements_after_rst_release();
      access_after_release(1'b1);
    join
    set_traffic(TRAFFIC_IDLE);
    wait_cycles(300);
    check_after_rst("both resets");

    // reg_rst_n alone while idle
    pulse_reg_rst_n(reg_rst_n_minimum_ns());
    check_all_registers();

    // Access raised during rst_n
    fork
      pulse_rst_n(400.0);
      begin
        #(120.0);
        reg_access(1'b1, REG_HASH_MASK0 + 16'h8, 32'h0000_3C5A, data, done);
        ack_ns = $realtime;
      end
    join
    if (done) model.register_write(REG_HASH_MASK0 + 16'h8, 32'h0000_3C5A);
    if (ack_ns < rst_release_ns) begin
      report_error("resets: access raised during rst_n completed before its release");
    end
    reg_check(REG_HASH_MASK0 + 16'h8);

    // Traffic with new masks
    configure(random_masks(), 8'h20);
    enable_ssu();
    pool_percent = 0;
    traffic_phase(500);

    // rst_n alone in traffic again
    pulse_rst_n(rst_n_minimum_ns());
    wait_cycles(100);
    check_after_rst("rst_n at its minimum");
    configure(random_masks(), 8'h08);
    enable_ssu();
    traffic_phase(500);

    // rst_n with every egress held, which stays held until after the enable
    set_ready(READY_NEVER);
    wait_cycles(200);
    foreach (eg_valid[c]) begin
      if (eg_valid[c] !== 1'b1) report_error($sformatf("resets: egress %0d holds no write before rst_n", c));
    end
    pulse_rst_n(rst_n_minimum_ns());
    wait_cycles(40);
    configure(random_masks(), 8'h20);
    enable_ssu();
    traffic_phase(500);
    drain("resets");
    final_checks("resets");

    // Both resets in test mode, with every egress held, then a little traffic
    // under the reset masks. The simulator runs test mode several times
    // slower, so the longer traffic after it is functional.
    test_mode = 1'b1;
    traffic_phase(100);
    set_ready(READY_NEVER);
    wait_cycles(60);
    pulse_rst_n(rst_n_minimum_ns());
    pulse_reg_rst_n(reg_rst_n_minimum_ns());
    wait_cycles(20);
    reg_expect(REG_CTRL, 32'h0, " (CTRL after rst_n in test mode)");
    reg_expect(REG_STATUS, 32'h0, " (STATUS after rst_n in test mode)");
    enable_ssu();
    traffic_phase(150);
    drain("test mode");
    model.check_final();
    test_mode = 1'b0;
    pulse_rst_n(rst_n_minimum_ns());
    wait_cycles(20);
    configure(random_masks(), 8'h20);
    enable_ssu();
    traffic_phase(300);
    drain("after test mode");
    final_checks("after test mode");
  endtask

  // ==========================================================================
  // Test: rst_n during a register access
  // ==========================================================================

  // The access is pending when rst_n falls unless reg_ack came first. A reg_ack
  // within four cycles of each clock after the fall may still carry the clk
  // domain's answer, because that answer was already crossing back.
  task automatic access_across_rst(input bit write, input real offset_ns, input real length_ns,
                                   output int outcome);
    logic [31:0] data;
    logic [31:0] mask_value;
    bit          done;
    real         fall_ns;
    real         release_ns;
    real         ack_ns;
    real         grace_ns;
    real         phase;

    mask_value = {16'h0, 16'($urandom_range(16'hFFFF, 1))};
    if (!write) reg_write(REG_HASH_MASK0, mask_value);
    foreach (credit_allowed[p]) begin
      credit_allowed[p]  = write;
      initial_credits[p] = BUFFER_ENTRIES;
    end

    fork
      begin
        if (write) reg_access(1'b1, REG_CTRL, 32'h1, data, done);
        else       reg_access(1'b0, REG_HASH_MASK0, '0, data, done);
        ack_ns = $realtime;
      end
      begin
        wait (reg_req === 1'b1);
        phase = clk_phase($realtime + offset_ns);
        if (phase < 0.15 || phase > 0.85) offset_ns += 0.4 * clk_period_ns;
        #(offset_ns);
        rst_n   = 1'b0;
        fall_ns = $realtime;
        note_rst_fall();
        #(length_ns);
        rst_n      = 1'b1;
        release_ns = $realtime;
        note_rst_release();
      end
    join

    grace_ns = 4.0 * reg_period_ns + 4.0 * clk_period_ns;
    outcome  = (ack_ns < fall_ns) ? 0 : (ack_ns <= fall_ns + grace_ns) ? 1 : 2;
    if (!done) begin
      report_error("rst_n sweep: access not completed");
    end else if (ack_ns < fall_ns) begin
      if (!write && data !== mask_value) begin
        report_error($sformatf("rst_n sweep: read before the reset returned %h, expected %h",
                               data, mask_value));
      end
    end else if (ack_ns <= fall_ns + grace_ns) begin
      if (!write && data !== mask_value && data !== 32'h0) begin
        report_error($sformatf("rst_n sweep: read at the reset returned %h", data));
      end
    end else begin
      if (ack_ns < release_ns) begin
        report_error($sformatf("rst_n sweep: reg_ack %0.1f ns after rst_n fell, while it was held",
                               ack_ns - fall_ns));
      end
      if (data !== 32'h0) begin
        report_error($sformatf("rst_n sweep: interrupted %s completed with reg_rdata %h",
                               write ? "write" : "read", data));
      end
    end

    // No enable with reset masks
    wait_cycles(40);
    expect_idle_after_rst();
  endtask

  task automatic expect_idle_after_rst();
    logic [15:0] addresses [3];
    int          ids       [3];
    logic [31:0] data;
    bit          done;

    addresses = '{REG_CTRL, REG_STATUS, REG_HASH_MASK0};
    foreach (addresses[i]) ids[i] = post_access(1'b0, addresses[i], '0);
    foreach (addresses[i]) begin
      collect_access(ids[i], data, done);
      if (!done || data !== 32'h0) begin
        report_error($sformatf("rst_n sweep: register %h reads %h after the reset", addresses[i], data));
      end
    end
  endtask

  task automatic test_regsweep();
    logic [31:0] data;
    bit          done;
    real         start_ns;
    real         span_ns;
    real         offset_ns;
    real         step_ns;
    int          steps;
    int          outcome;
    int          outcomes [3];

    turnaround = 1;
    power_on();

    // Length of a read
    reg_write(REG_HASH_MASK0, 32'h1);
    fork
      reg_access(1'b0, REG_HASH_MASK0, '0, data, done);
      begin
        wait (reg_req === 1'b1);
        start_ns = $realtime;
      end
    join
    span_ns = $realtime - start_ns + reg_period_ns;
    $display("rst_n sweep: a read takes %0.1f ns", span_ns - reg_period_ns);

    // Sweep over the transfer
    steps    = 0;
    outcomes = '{0, 0, 0};
    for (int write = 1; write >= 0; write--) begin
      step_ns   = (write == 1) ? clk_period_ns : 3.0 * clk_period_ns;
      offset_ns = random_fraction(0.0, 0.5);
      while (offset_ns < span_ns) begin
        access_across_rst(write[0], offset_ns,
                          (steps % 3 == 0) ? rst_n_minimum_ns() : rst_n_minimum_ns() + 45.0,
                          outcome);
        outcomes[outcome]++;
        offset_ns += step_ns + random_fraction(0.0, 0.1);
        steps++;
      end
    end
    $display("rst_n sweep: %0d accesses, %0d acknowledged before rst_n, %0d at it, %0d after it",
             steps, outcomes[0], outcomes[1], outcomes[2]);

    // Traffic after the sweep
    configure(random_masks(), 8'h20);
    enable_ssu();
    traffic_phase(1000);
    drain("after the sweep");
    final_checks("after the sweep");
  endtask

  // ==========================================================================
  // Test: hash decode with non-zero masks
  // ==========================================================================

  task automatic test_hash();
    hash_masks_t masks;
    hash_masks_t ignored;

    turnaround = $urandom_range(0, 4);
    power_on();
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        pulse_rst_n(rst_n_minimum_ns());
        wait_cycles(20);
      end
      case (round)
        0: masks = random_masks();
        1: foreach (masks[i]) masks[i] = 16'h1 << $urandom_range(15);
        2: foreach (masks[i]) masks[i] = 16'hFFFF;
        default: foreach (masks[i]) masks[i] = 16'($urandom) | 16'($urandom);
      endcase

      // Mask rewritten before enable
      reg_write(REG_HASH_MASK0 + 16'd12, 32'($urandom));
      configure(masks, STARVE_LIMIT_RESET);
      enable_ssu();
      ignored = random_masks();
      for (int i = 0; i < HASH_BITS; i++) begin
        reg_write(REG_HASH_MASK0 + 16'(4 * i), {16'h0, ignored[i]});
      end
      for (int i = 0; i < HASH_BITS; i++) reg_check(REG_HASH_MASK0 + 16'(4 * i));

      bad_percent = 10;
      set_traffic(TRAFFIC_RAW);
      set_ready(READY_RANDOM, 80);
      wait_cycles(500);
      bad_percent = 0;
      drain($sformatf("hash round %0d", round));
      final_checks($sformatf("hash round %0d", round));
    end
  endtask

  // ==========================================================================
  // Allocator shares under contention
  // ==========================================================================

  localparam int SHARE_CYCLES = 800;

  // Four streams into one channel, each in a bank of its own so that bank
  // credits never bind. Round-robin output pointers then give every port one
  // grant in four.
  task automatic share_rounds();
    longint sent_before [PORTS];
    longint share       [PORTS];
    longint total;

    set_ready(READY_ALWAYS);

    for (int channel = 0; channel < channel_count; channel++) begin
      for (int p = 0; p < port_count; p++) begin
        traffic[p]        = TRAFFIC_STREAM;
        offer_percent[p]  = 100;
        stream_channel[p] = channel;
        stream_bank[p]    = (4 * p + $urandom_range(3)) % BANKS;
        stream_row[p]     = 16'(16384 + 256 * channel + 64 * p);
        stream_index[p]   = 0;
      end
      wait_cycles(100);
      foreach (sent[p]) sent_before[p] = sent[p];
      wait_cycles(SHARE_CYCLES);

      total = 0;
      foreach (sent[p]) begin
        share[p] = sent[p] - sent_before[p];
        total += share[p];
      end
      $display("shares: channel %0d took %0d elements, %0d %0d %0d %0d by port",
               channel, total, share[0], share[1], share[2], share[3]);
      foreach (share[p]) begin
        if (100 * share[p] < 22 * total || 100 * share[p] > 28 * total) begin
          report_error($sformatf("shares: port %0d has %0d of %0d elements into channel %0d",
                                 p, share[p], total, channel));
        end
      end
    end

    drain("shares");
    final_checks("shares");
  endtask

  // ==========================================================================
  // Counters past their low 16 bits
  // ==========================================================================

  function automatic bit every_port_dropped(int count);
    foreach (model.dropped[p]) begin
      if (model.dropped[p] < count) return 0;
    end
    return 1;
  endfunction

  function automatic bit every_port_overflowed(int count);
    foreach (model.overflow[p]) begin
      if (model.overflow[p] < count) return 0;
    end
    return 1;
  endfunction

  function automatic bit every_channel_wrote(int count);
    foreach (model.writes[c]) begin
      if (model.writes[c] < count) return 0;
    end
    return 1;
  endfunction

  // Bad addresses on every port until ACCEPTED and DROPPED carry into their
  // upper halves
  task automatic counter_carry();
    int waited;

    set_ready(READY_ALWAYS);
    set_traffic(TRAFFIC_RAW);
    bad_percent = 100;
    waited = 0;
    while (!every_port_dropped(COUNTER_EVENTS) && waited < 4 * COUNTER_EVENTS) begin
      @(posedge clk);
      waited++;
    end
    bad_percent = 0;
    set_traffic(TRAFFIC_IDLE);
    if (!every_port_dropped(COUNTER_EVENTS)) begin
      report_error($sformatf("counters: fewer than %0d drops on a port after %0d cycles",
                             COUNTER_EVENTS, waited));
    end
    drain("counter carry");
    final_checks("counter carry");
  endtask

  // Elements on every port while every input buffer is full, until OVERFLOW
  // carries into its upper half. Their addresses are random and mostly
  // illegal, which DROPPED must not count.
  task automatic overflow_carry();
    int waited;

    foreach (overflow_burst[p]) overflow_burst[p] = COUNTER_EVENTS;
    waited = 0;
    while (!every_port_overflowed(COUNTER_EVENTS) && waited < 2 * COUNTER_EVENTS) begin
      @(posedge clk);
      waited++;
    end
    foreach (overflow_burst[p]) overflow_burst[p] = 0;
    if (!every_port_overflowed(COUNTER_EVENTS)) begin
      report_error($sformatf("counters: fewer than %0d discards on a port after %0d cycles",
                             COUNTER_EVENTS, waited));
    end
  endtask

  // Uniform traffic until WRITES carries into its upper half on every egress.
  // The memory image is checked and the model's line table emptied after each
  // stretch, because the table otherwise grows to every line of every bank.
  task automatic write_carry();
    int waited;

    waited = 0;
    while (!every_channel_wrote(COUNTER_EVENTS) && waited < 4 * COUNTER_EVENTS) begin
      wait_cycles(CARRY_STRETCH);
      waited += CARRY_STRETCH;
      drain("write carry");
      model.check_final();
      model.forget_lines();
      set_traffic(TRAFFIC_UNIFORM);
    end
    if (!every_channel_wrote(COUNTER_EVENTS)) begin
      report_error($sformatf("counters: fewer than %0d writes on an egress after %0d cycles",
                             COUNTER_EVENTS, waited));
    end
  endtask

  // ==========================================================================
  // Full windows with open-row hits
  // ==========================================================================

  // All ports into one channel at a time, with most of each bank's elements in
  // one row so that loads hit an open row, and egress slower than ingress so
  // that selections are made from a full window
  task automatic full_window_rounds();
    foreach (private_pool[p]) private_pool[p].delete();
    pool_percent   = 100;
    notice_percent = 3;
    set_traffic(TRAFFIC_UNIFORM);

    for (int channel = 0; channel < channel_count; channel++) begin
      shared_pool.delete();
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int i = 0; i < 16; i++) begin
          shared_pool.push_back(encode(channel, bank, 16'(40000 + 2 * bank + (i % 4 == 3)),
                                       6'($urandom_range(63)), 2'($urandom_range(3)), model.masks));
        end
      end
      ready_mode[channel] = READY_NEVER;
      wait_cycles(100);
      ready_mode[channel]    = READY_RANDOM;
      ready_percent[channel] = 60 + 5 * (channel % 4);
      wait_cycles(1500);
      ready_mode[channel] = READY_ALWAYS;
    end

    pool_percent = 0;
    drain("full windows");
    final_checks("full windows");
  endtask

  // ==========================================================================
  // Held windows of mixed banks
  // ==========================================================================

  localparam int MIXED_ROUNDS = 40;
  localparam int MIXED_BANKS  = 6;

  // Each window holds four elements in each of six banks, three of them on the
  // bank's open row, in a random arrival order that keeps each bank's order.
  // Most entries then hit when the window is released.
  task automatic mixed_rounds();
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t lists  [$];
    element_list_t one;
    int            picks  [$];
    logic [15:0]   rows   [2];
    int            bank;

    for (int round = 0; round < MIXED_ROUNDS; round++) begin
      for (int ch = 0; ch < channel_count; ch++) filler[ch] = $urandom_range(BANKS - 1);
      fill_pipeline("mixed", filler, first);

      for (int ch = 0; ch < channel_count; ch++) begin
        picks.delete();
        for (int b = 0; b < bank_count; b++) begin
          if (b != filler[ch]) picks.push_back(b);
        end
        picks.shuffle();
        lists.delete();
        for (int k = 0; k < MIXED_BANKS; k++) begin
          bank = picks[k];
          if (row_open[ch][bank]) rows[0] = open_row[ch][bank];
          else rows[0] = fresh_row(ch, bank);
          do rows[1] = fresh_row(ch, bank);
          while (rows[1] == rows[0]);
          one.delete();
          for (int i = 0; i < window_count / MIXED_BANKS; i++) begin
            one.push_back(held(bank, rows[$urandom_range(3) == 0], 6'($urandom_range(63))));
          end
          expect_bank(ch, bank, one);
          lists.push_back(one);
        end
        send_list(ch, interleave(lists));
      end

      wait_sent("mixed");
      wait_cycles(24);
      release_window($sformatf("mixed round %0d", round));
    end
  endtask

  // Bank A fills the window on one row, except for two hits J and Y of bank B,
  // J at position 1 to 22 in turn and Y later. Every A entry older than J is
  // selected while J waits, and none of them may clear J's hit, or Y would be
  // written before J.
  task automatic isolation_rounds();
    int            filler [CHANNELS];
    element_list_t first  [CHANNELS];
    element_list_t list   [CHANNELS];
    element_list_t part;
    int            picks  [$];
    int            bank_a;
    int            bank_b;
    int            j_at;
    int            y_at;
    logic [15:0]   row_a;
    logic [15:0]   row_b;

    for (int round = 0; round < 2 * (window_count - 2); round++) begin
      j_at = 1 + round % (window_count - 2);
      for (int ch = 0; ch < channel_count; ch++) filler[ch] = $urandom_range(BANKS - 1);
      fill_pipeline("isolation", filler, first);

      for (int ch = 0; ch < channel_count; ch++) begin
        picks.delete();
        for (int b = 0; b < bank_count; b++) begin
          if (b != filler[ch] && row_open[ch][b]) picks.push_back(b);
        end
        if (picks.size() == 0) begin
          for (int b = 0; b < bank_count; b++) if (b != filler[ch]) picks.push_back(b);
        end
        bank_b = picks[$urandom_range(picks.size() - 1)];
        do bank_a = $urandom_range(BANKS - 1);
        while (bank_a == bank_b || bank_a == filler[ch]);
        row_a = row_open[ch][bank_a] ? open_row[ch][bank_a] : fresh_row(ch, bank_a);
        row_b = row_open[ch][bank_b] ? open_row[ch][bank_b] : fresh_row(ch, bank_b);
        y_at  = j_at + 1 + $urandom_range(window_count - 2 - j_at);

        list[ch].delete();
        for (int t = 0; t < window_count; t++) begin
          if (t == j_at || t == y_at) list[ch].push_back(held(bank_b, row_b, 6'(t)));
          else list[ch].push_back(held(bank_a, row_a, 6'(t)));
        end
        part = list[ch].find(element) with (element.bank == bank_a);
        expect_bank(ch, bank_a, part);
        part = list[ch].find(element) with (element.bank == bank_b);
        expect_bank(ch, bank_b, part);
        send_list(ch, list[ch]);
      end

      wait_sent("isolation");
      wait_cycles(24);
      release_window($sformatf("isolation round %0d", round));
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin : main
    real watchdog_us;

    // Bench state at time zero
    model = new();
    error_count = 0;
    foreach (traffic[p]) begin
      traffic[p]           = TRAFFIC_IDLE;
      offer_percent[p]     = 100;
      credits_ready[p]     = 0;
      credit_allowed[p]    = 0;
      initial_credits[p]   = 0;
      initial_gap[p]       = 0;
      initial_first[p]     = 0;
      initial_last[p]      = 0;
      credits_seen[p]      = 0;
      last_credit_cycle[p] = 0;
      last_send_cycle[p]   = 0;
      sent[p]              = 0;
      overflow_burst[p]    = 0;
      stream_channel[p]    = 0;
      stream_bank[p]       = 0;
      stream_row[p]        = '0;
      stream_index[p]      = 0;
      ing_valid[p]         = 1'b0;
      ing_addr[p]          = '0;
      ing_data[p]          = '0;
      ing_be[p]            = '0;
    end
    egress_quiet = 1;
    foreach (ready_mode[c]) begin
      ready_mode[c]       = READY_ALWAYS;
      ready_percent[c]    = 100;
      valid_rise_cycle[c] = 0;
      valid_seen[c]       = 0;
      ready_budget[c]     = 0;
      eg_ready[c]         = 1'b1;
      eg_pre[c]           = '0;
      for (int b = 0; b < BANKS; b++) begin
        order_checked[c][b] = 0;
        row_open[c][b]      = 0;
        open_row[c][b]      = '0;
      end
    end

    // Plusargs
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    carries = $test$plusargs("carries");
    void'($urandom(seed));
    reg_phase_ns = random_fraction(0.5, 9.5);
    watchdog_us  = (test_name == "regsweep" || test_name == "resets" ||
                    test_name == "workload") ? 400.0 : 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed,
             clk_period_ns, reg_period_ns);

    // The design's own assertions wait for the first reset, because a random
    // start state breaks their invariants until then.
    $assertoff(0, dut);

    run_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        report_error($sformatf("watchdog: test %s still running after %0.0f us",
                               test_name, watchdog_us));
        finish_run();
      end
      begin
        wait (error_count >= 40);
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "collisions":   test_collisions();
      "streams":      test_streams();
      "backpressure": test_backpressure();
      "stall":        test_stall();
      "badaddr":      test_badaddr();
      "registers":    test_registers();
      "resets":       test_resets();
      "regsweep":     test_regsweep();
      "hash":         test_hash();
      "scheduling":   test_scheduling();
      "credits":      test_credits();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
