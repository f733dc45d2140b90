// ============================================================================
// ssu_ref_model.sv : reference model of the scatter scheduler
// ============================================================================

`timescale 1ns/1ps

package ssu_ref_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PORTS          = 4;
  localparam int CHANNELS       = 8;
  localparam int BANKS          = 16;
  localparam int BUFFER_ENTRIES = 12;
  localparam int HASH_BITS      = 7;
  localparam int WINDOW_DEPTH   = 24;
  localparam int QUEUE_DEPTH    = 16;
  localparam int HELD_LINES     = 6;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_STARVE_LIMIT = 16'h000C;
  localparam logic [15:0] REG_HASH_MASK0   = 16'h0010;
  localparam logic [15:0] REG_ACCEPTED0    = 16'h0040;
  localparam logic [15:0] REG_DROPPED0     = 16'h0050;
  localparam logic [15:0] REG_OVERFLOW0    = 16'h0060;
  localparam logic [15:0] REG_WRITES0      = 16'h0080;

  localparam logic [31:0] ID_VALUE           = 32'h5353_0001;
  localparam logic [7:0]  STARVE_LIMIT_RESET = 8'h20;

  typedef logic [HASH_BITS-1:0][15:0] hash_masks_t;

  typedef struct packed {
    logic        legal;
    logic [2:0]  channel;
    logic [3:0]  bank;
    logic [15:0] row;
    logic [5:0]  column;
    logic [1:0]  slot;
  } decode_t;

  typedef struct {
    logic [3:0]  bank;
    logic [15:0] row;
    logic [5:0]  column;
    logic [1:0]  slot;
    logic [7:0]  be;
    logic [63:0] data;
  } held_element_t;

  typedef struct {
    logic [39:0]  command;
    logic [31:0]  mask;
    logic [255:0] data;
  } line_write_t;

  typedef struct {
    int          port;
    int          epoch;
    logic [1:0]  slot;
    logic [7:0]  be;
    logic [63:0] data;
  } element_t;

  // ==========================================================================
  // Error count
  // ==========================================================================

  int unsigned error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Address decode
  // ==========================================================================

  function automatic decode_t decode(logic [63:0] address, hash_masks_t masks);
    decode_t     result;
    logic [6:0]  hash;
    logic [15:0] row;

    row = address[33:18];
    for (int i = 0; i < HASH_BITS; i++) begin
      hash[i] = address[11 + i] ^ (^(row & masks[i]));
    end

    result.legal   = (address[63:34] == '0) && (address[2:0] == '0);
    result.channel = hash[2:0];
    result.bank    = hash[6:3];
    result.row     = row;
    result.column  = address[10:5];
    result.slot    = address[4:3];
    return result;
  endfunction

  // Inverse of the decode for a legal address
  function automatic logic [63:0] encode(int channel, int bank, logic [15:0] row,
                                         logic [5:0] column, logic [1:0] slot,
                                         hash_masks_t masks);
    logic [6:0] wanted;
    logic [6:0] bits;

    wanted = {bank[3:0], channel[2:0]};
    for (int i = 0; i < HASH_BITS; i++) begin
      bits[i] = wanted[i] ^ (^(row & masks[i]));
    end
    return {30'b0, row, bits, column, slot, 3'b000};
  endfunction

  function automatic logic [28:0] line_key(int channel, logic [3:0] bank,
                                           logic [15:0] row, logic [5:0] column);
    logic [2:0] channel_bits;

    channel_bits = channel[2:0];
    return {channel_bits, bank, row, column};
  endfunction

  function automatic string line_name(logic [28:0] key);
    return $sformatf("channel %0d bank %0d row 0x%04h column %0d",
                     key[28:26], key[25:22], key[21:6], key[5:0]);
  endfunction

  // ==========================================================================
  // Selection order of a held window
  // ==========================================================================

  // Writes formed from the elements of one bank that all stand in the window
  // before the first selection, oldest first. The order within a bank does not
  // depend on other banks unless the starvation limit forces a selection, so a
  // caller with several banks in the window passes each bank with a limit of 0.
  function automatic void select_order(input held_element_t elements[$], input int limit,
                                       inout bit row_open, inout logic [15:0] open_row,
                                       output line_write_t writes[$]);
    held_element_t remaining[$];
    held_element_t kept[$];
    held_element_t chosen;
    line_write_t   write;
    int            pick;
    int            passed;
    bit            oldest_taken;

    remaining = elements;
    writes.delete();
    passed = 0;
    while (remaining.size() > 0) begin

      // Qualify and select
      pick = -1;
      if (limit != 0 && passed >= limit) begin
        pick = 0;
      end else begin
        if (row_open) begin
          foreach (remaining[i]) begin
            if (pick < 0 && remaining[i].row == open_row) pick = i;
          end
        end
        if (pick < 0) pick = 0;
      end
      chosen = remaining[pick];

      // Gather and merge, youngest byte last
      write.command = {14'b0, chosen.column, chosen.row, chosen.bank};
      write.mask    = '0;
      write.data    = '0;
      oldest_taken  = 0;
      kept.delete();
      foreach (remaining[i]) begin
        if (remaining[i].bank == chosen.bank && remaining[i].row == chosen.row &&
            remaining[i].column == chosen.column) begin
          if (i == 0) oldest_taken = 1;
          for (int b = 0; b < 8; b++) begin
            if (remaining[i].be[b]) begin
              write.mask[8 * remaining[i].slot + b]           = 1'b1;
              write.data[64 * remaining[i].slot + 8 * b +: 8] = remaining[i].data[8 * b +: 8];
            end
          end
        end else begin
          kept.push_back(remaining[i]);
        end
      end
      remaining = kept;
      if (write.mask != '0) writes.push_back(write);

      // Window update
      row_open = 1;
      open_row = chosen.row;
      if (oldest_taken) passed = 0;
      else if (passed < 255) passed++;
    end
  endfunction

  // ==========================================================================
  // One line of memory
  // ==========================================================================

  class ssu_line;
    logic [255:0] image;
    logic [31:0]  written;
    int           writes;
    int           unretired;
    element_t     elements[$];

    function new();
      image     = '0;
      written   = '0;
      writes    = 0;
      unretired = 0;
    endfunction
  endclass

  // ==========================================================================
  // Model of the subsystem
  // ==========================================================================

  class ssu_ref_model;
    hash_masks_t masks;
    logic [7:0]  starve_limit;
    bit          enabled;
    int          epoch;
    longint      accepted [PORTS];
    longint      dropped  [PORTS];
    longint      overflow [PORTS];
    longint      writes   [CHANNELS];
    longint      pending  [CHANNELS];
    longint      legal_elements;
    longint      checked_bytes;
    ssu_line     lines [logic [28:0]];

    function new();
      epoch          = 0;
      legal_elements = 0;
      checked_bytes  = 0;
      clear_registers();
      foreach (pending[c]) pending[c] = 0;
    endfunction

    // Register file after rst_n
    function void clear_registers();
      masks        = '0;
      starve_limit = STARVE_LIMIT_RESET;
      enabled      = 0;
      foreach (accepted[p]) begin
        accepted[p] = 0;
        dropped[p]  = 0;
        overflow[p] = 0;
      end
      foreach (writes[c]) writes[c] = 0;
    endfunction

    // Elements held in the SSU are lost from the moment rst_n is asserted.
    function void reset_asserted();
      epoch++;
      foreach (pending[c]) pending[c] = 0;
      foreach (lines[key]) lines[key].unretired = 0;
    endfunction

    // Line records after a drain and a final check, so that a long run keeps
    // its table small
    function void forget_lines();
      lines.delete();
    endfunction

    // Counters count until the domain reset acts, so they are cleared at the release.
    function void reset_released();
      clear_registers();
    endfunction

    function decode_t decode_address(logic [63:0] address);
      return decode(address, masks);
    endfunction

    // Register writes that took effect
    function void register_write(logic [15:0] address, logic [31:0] data);
      logic [15:0] word;
      int          index;

      word = {address[15:2], 2'b00};
      if (word == REG_CTRL) begin
        if (data[0]) enabled = 1;
      end else if (word == REG_STARVE_LIMIT) begin
        starve_limit = data[7:0];
      end else if (word >= REG_HASH_MASK0 && word < REG_HASH_MASK0 + 16'd28) begin
        index = (word - REG_HASH_MASK0) >> 2;
        if (!enabled) masks[index] = data[15:0];
      end
    endfunction

    // Expected reads, STATUS aside
    function logic [31:0] expected_read(logic [15:0] address);
      logic [15:0] word;
      int          index;

      word = {address[15:2], 2'b00};
      if (word == REG_ID) return ID_VALUE;
      if (word == REG_CTRL) return {31'b0, enabled};
      if (word == REG_STARVE_LIMIT) return {24'b0, starve_limit};
      if (word >= REG_HASH_MASK0 && word < REG_HASH_MASK0 + 16'd28) begin
        index = (word - REG_HASH_MASK0) >> 2;
        return {16'b0, masks[index]};
      end
      if (word >= REG_ACCEPTED0 && word < REG_ACCEPTED0 + 16'd16) begin
        return accepted[(word - REG_ACCEPTED0) >> 2][31:0];
      end
      if (word >= REG_DROPPED0 && word < REG_DROPPED0 + 16'd16) begin
        return dropped[(word - REG_DROPPED0) >> 2][31:0];
      end
      if (word >= REG_OVERFLOW0 && word < REG_OVERFLOW0 + 16'd16) begin
        return overflow[(word - REG_OVERFLOW0) >> 2][31:0];
      end
      if (word >= REG_WRITES0 && word < REG_WRITES0 + 16'd32) begin
        return writes[(word - REG_WRITES0) >> 2][31:0];
      end
      return 32'h0;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    // An element captured with a free entry
    function decode_t accept(int port, logic [63:0] address, logic [63:0] data,
                             logic [7:0] be);
      decode_t     d;
      logic [28:0] key;
      element_t    element;

      d = decode(address, masks);
      accepted[port]++;
      if (!d.legal) begin
        dropped[port]++;
        return d;
      end

      key = line_key(d.channel, d.bank, d.row, d.column);
      if (!lines.exists(key)) lines[key] = new();
      element.port  = port;
      element.epoch = epoch;
      element.slot  = d.slot;
      element.be    = be;
      element.data  = data;
      lines[key].elements.push_back(element);
      lines[key].unretired++;
      pending[d.channel]++;
      legal_elements++;
      return d;
    endfunction

    // An element captured without a free entry
    function void discard(int port);
      accepted[port]++;
      overflow[port]++;
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    function void egress(int channel, logic [255:0] data, logic [31:0] mask,
                         logic [39:0] command);
      logic [28:0] key;
      ssu_line     line;
      logic [7:0]  value;
      bit          found;
      int          slot;
      int          lane;

      writes[channel]++;
      if ($isunknown(command) || $isunknown(mask)) begin
        report_error($sformatf("egress %0d: unknown bits in command %h or mask %h",
                               channel, command, mask));
        return;
      end
      if (command[39:26] != '0) begin
        report_error($sformatf("egress %0d: reserved command bits set, command %h",
                               channel, command));
      end
      if (mask == '0) begin
        report_error($sformatf("egress %0d: transfer with a zero mask", channel));
      end

      key = line_key(channel, command[3:0], command[19:4], command[25:20]);
      if (!lines.exists(key)) begin
        report_error($sformatf("egress %0d: write to %s, which no element addressed",
                               channel, line_name(key)));
        return;
      end

      line = lines[key];
      line.writes++;
      if (line.writes > line.elements.size()) begin
        report_error($sformatf("egress %0d: write %0d to %s, which only %0d elements addressed",
                               channel, line.writes, line_name(key), line.elements.size()));
      end
      pending[channel] -= line.unretired;
      line.unretired = 0;

      for (int k = 0; k < 32; k++) begin
        if (!mask[k]) continue;
        value = data[8*k +: 8];
        slot  = k / 8;
        lane  = k % 8;
        found = 0;
        foreach (line.elements[i]) begin
          if (line.elements[i].slot == slot && line.elements[i].be[lane] &&
              line.elements[i].data[8*lane +: 8] === value) begin
            found = 1;
          end
        end
        if (!found) begin
          report_error($sformatf("egress %0d: byte %0d of %s is %h, which no element wrote",
                                 channel, k, line_name(key), value));
        end
        line.image[8*k +: 8] = value;
        line.written[k]      = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Final image
    // ------------------------------------------------------------------------

    // Each byte written since the last rst_n holds the last write to it from
    // one of the ports that wrote it, which is exact when only one port did.
    function void check_final();
      ssu_line    line;
      logic [7:0] last_value [PORTS];
      bit         wrote      [PORTS];
      bit         any;
      bit         match;
      int         slot;
      int         lane;
      string      choices;

      foreach (lines[key]) begin
        line = lines[key];
        for (int k = 0; k < 32; k++) begin
          slot = k / 8;
          lane = k % 8;
          any  = 0;
          foreach (wrote[p]) wrote[p] = 0;
          foreach (line.elements[i]) begin
            if (line.elements[i].epoch == epoch && line.elements[i].slot == slot &&
                line.elements[i].be[lane]) begin
              last_value[line.elements[i].port] = line.elements[i].data[8*lane +: 8];
              wrote[line.elements[i].port]      = 1;
              any                               = 1;
            end
          end
          if (!any) continue;

          checked_bytes++;
          if (!line.written[k]) begin
            report_error($sformatf("byte %0d of %s was never written", k, line_name(key)));
            continue;
          end
          match   = 0;
          choices = "";
          foreach (wrote[p]) begin
            if (wrote[p]) begin
              if (last_value[p] === line.image[8*k +: 8]) match = 1;
              choices = {choices, $sformatf(" port %0d: %h", p, last_value[p])};
            end
          end
          if (!match) begin
            report_error($sformatf("byte %0d of %s holds %h, last writes were%s",
                                   k, line_name(key), line.image[8*k +: 8], choices));
          end
        end
      end
    endfunction
  endclass

endpackage
