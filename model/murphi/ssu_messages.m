-- ============================================================================
-- ssu_messages.m : credit links, crossbar, queues and egress messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  PORTS          : 2;
  CHANNELS       : 2;
  BANKS          : 1;
  DEPTH          : 2;
  PER_PORT       : 2;
  BANK_CREDITS   : 1;
  WINDOW         : 2;
  LINE_BUFFERS   : 2;
  ADDRESSES      : 4;
  HOLDS          : 1;

  -- Any entry with a bank credit may leave the input buffer.
  FAULT_IB_ANY   : false;
  -- A second write of the enable bit issues the initial credits again.
  FAULT_REISSUE  : false;

type
  port_t     : scalarset(PORTS);
  channel_t  : 0..CHANNELS-1;
  bank_t     : 0..BANKS-1;
  row_t      : 0..1;
  address_t  : 0..ADDRESSES-1;
  index_t    : 0..PER_PORT-1;
  count_t    : 0..PER_PORT;
  credit_t   : 0..2*DEPTH;
  entry_t    : 0..DEPTH-1;
  link_t     : 0..BANKS*BANK_CREDITS-1;
  queue_t    : 0..BANK_CREDITS-1;
  slot_t     : 0..WINDOW-1;
  buffer_t   : 0..LINE_BUFFERS-1;

  -- The element's identity stands for its data.
  element_t : record
    port  : port_t;
    index : index_t;
  end;

  write_t : record
    address : address_t;
    data    : element_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Software and host
  enable         : boolean;
  rewritten      : boolean;
  host_credits   : array [port_t] of credit_t;
  sent           : array [port_t] of count_t;
  address        : array [port_t] of array [index_t] of address_t;

  -- Input buffers, oldest first, and owed credits
  buffer_count   : array [port_t] of 0..DEPTH;
  buffer_entry   : array [port_t] of array [entry_t] of element_t;
  owed           : array [port_t] of credit_t;

  -- Crossbar, transport and free return
  bank_credit    : array [channel_t] of array [bank_t] of 0..BANK_CREDITS;
  link_count     : array [channel_t] of 0..BANKS*BANK_CREDITS;
  link_entry     : array [channel_t] of array [link_t] of element_t;
  free_pulses    : array [channel_t] of array [bank_t] of 0..BANK_CREDITS;

  -- Partitions
  queue_count    : array [channel_t] of array [bank_t] of 0..BANK_CREDITS;
  queue_entry    : array [channel_t] of array [bank_t] of array [queue_t] of element_t;
  window_count   : array [channel_t] of 0..WINDOW;
  window_entry   : array [channel_t] of array [slot_t] of element_t;
  open           : array [channel_t] of array [bank_t] of boolean;
  open_row       : array [channel_t] of array [bank_t] of row_t;
  lines_count    : array [channel_t] of 0..LINE_BUFFERS;
  lines_entry    : array [channel_t] of array [buffer_t] of write_t;

  -- Controller
  held           : boolean;
  holds_left     : 0..HOLDS;

  -- Reference state, not hardware
  retired        : array [port_t] of array [index_t] of boolean;
  memory         : array [address_t] of element_t;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

-- Addresses 0 and 1 are rows 0 and 1 of one bank of channel 0, address 2 is
-- in channel 1, and address 3 has a bit set in [63:34] and is dropped. Each
-- address stands for its own line.
function Legal(a : address_t) : boolean;
begin
  return a != 3;
end;

function ChannelOf(a : address_t) : channel_t;
begin
  if a = 2 then return 1; endif;
  return 0;
end;

function BankOf(a : address_t) : bank_t;
begin
  return 0;
end;

function RowOf(a : address_t) : row_t;
begin
  if a = 1 then return 1; endif;
  return 0;
end;

function AddressOf(e : element_t) : address_t;
begin
  return address[e.port][e.index];
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

function Holders(p0 : port_t; k : index_t) : 0..8;
var
  n : 0..8;
  e : element_t;
begin
  e.port := p0;
  e.index := k;
  n := 0;
  for p : port_t do
    for i : entry_t do
      if i < buffer_count[p] & buffer_entry[p][i] = e then n := n + 1; endif;
    endfor;
  endfor;
  for c : channel_t do
    for i : link_t do
      if i < link_count[c] & link_entry[c][i] = e then n := n + 1; endif;
    endfor;
    for b : bank_t do
      for i : queue_t do
        if i < queue_count[c][b] & queue_entry[c][b][i] = e then n := n + 1; endif;
      endfor;
    endfor;
    for i : slot_t do
      if i < window_count[c] & window_entry[c][i] = e then n := n + 1; endif;
    endfor;
  endfor;
  if retired[e.port][e.index] then n := n + 1; endif;
  return n;
end;

function InTransport(c : channel_t; b : bank_t) : 0..BANKS*BANK_CREDITS;
var
  n : 0..BANKS*BANK_CREDITS;
begin
  n := 0;
  for i : link_t do
    if i < link_count[c] & BankOf(AddressOf(link_entry[c][i])) = b then n := n + 1; endif;
  endfor;
  return n;
end;

-- Index of the last element that port p sent to address a, or PER_PORT
function LastOf(p : port_t; a : address_t) : count_t;
var
  last : count_t;
begin
  last := PER_PORT;
  for k : index_t do
    if k < sent[p] & address[p][k] = a then last := k; endif;
  endfor;
  return last;
end;

function Drained() : boolean;
begin
  return (forall p : port_t do sent[p] = PER_PORT & host_credits[p] = DEPTH endforall)
         & (forall c : channel_t do
              window_count[c] = 0 & lines_count[c] = 0 & link_count[c] = 0
              & (forall b : bank_t do queue_count[c][b] = 0 & free_pulses[c][b] = 0 endforall)
            endforall);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  enable := false;
  rewritten := false;
  held := false;
  holds_left := HOLDS;
  for p : port_t do
    host_credits[p] := 0;
    sent[p] := 0;
    buffer_count[p] := 0;
    undefine buffer_entry[p];
    owed[p] := 0;
  endfor;
  for c : channel_t do
    link_count[c] := 0;
    undefine link_entry[c];
    for b : bank_t do
      bank_credit[c][b] := BANK_CREDITS;
      free_pulses[c][b] := 0;
      queue_count[c][b] := 0;
      undefine queue_entry[c][b];
      open[c][b] := false;
      undefine open_row[c][b];
    endfor;
    window_count[c] := 0;
    undefine window_entry[c];
    lines_count[c] := 0;
    undefine lines_entry[c];
  endfor;
  for p : port_t do
    for k : index_t do
      undefine address[p][k];
      retired[p][k] := false;
    endfor;
  endfor;
  undefine memory;
end;

-- ----------------------------------------------------------------------------
-- Software and host
-- ----------------------------------------------------------------------------

-- A later write of 1 to CTRL has no effect, so only the first is modelled
-- unless the fault switch asks for a second.
rule "software sets enable"
  !enable | FAULT_REISSUE & !rewritten
==>
begin
  if enable then rewritten := true; endif;
  if !enable | FAULT_REISSUE then
    for p : port_t do owed[p] := owed[p] + DEPTH; endfor;
  endif;
  enable := true;
end;

-- The element goes straight into the ingress register and address check.
ruleset p : port_t; a : address_t do
  rule "host sends an element"
    host_credits[p] > 0 & sent[p] < PER_PORT
  ==>
  var
    e : element_t;
  begin
    e.port := p;
    e.index := sent[p];
    address[p][e.index] := a;
    host_credits[p] := host_credits[p] - 1;
    sent[p] := sent[p] + 1;

    assert enable "element before the initial credits";
    if !Legal(a) then
      owed[p] := owed[p] + 1;
      retired[p][e.index] := true;
    else
      assert buffer_count[p] < DEPTH "element without a free input buffer entry";
      buffer_entry[p][buffer_count[p]] := e;
      buffer_count[p] := buffer_count[p] + 1;
    endif;
  end;
end;

ruleset p : port_t do
  rule "ingress returns a credit"
    owed[p] > 0
  ==>
  begin
    assert host_credits[p] < DEPTH "credit beyond the input buffer depth";
    owed[p] := owed[p] - 1;
    host_credits[p] := host_credits[p] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossbar
-- ----------------------------------------------------------------------------

function Target(p : port_t; i : entry_t) : channel_t;
begin
  return ChannelOf(AddressOf(buffer_entry[p][i]));
end;

function TargetBank(p : port_t; i : entry_t) : bank_t;
begin
  return BankOf(AddressOf(buffer_entry[p][i]));
end;

-- Only the oldest waiting element of a channel and bank may request.
ruleset p : port_t; i : entry_t do
  rule "crossbar grants an entry"
    i < buffer_count[p]
    & bank_credit[Target(p, i)][TargetBank(p, i)] > 0
    & (FAULT_IB_ANY
       | !(exists j : entry_t do
             j < i & Target(p, j) = Target(p, i) & TargetBank(p, j) = TargetBank(p, i)
           endexists))
  ==>
  var
    e : element_t;
    c : channel_t;
    b : bank_t;
  begin
    e := buffer_entry[p][i];
    c := Target(p, i);
    b := TargetBank(p, i);
    for j : entry_t do
      if j >= i & j + 1 < buffer_count[p] then buffer_entry[p][j] := buffer_entry[p][j + 1]; endif;
    endfor;
    undefine buffer_entry[p][buffer_count[p] - 1];
    buffer_count[p] := buffer_count[p] - 1;
    owed[p] := owed[p] + 1;

    bank_credit[c][b] := bank_credit[c][b] - 1;
    link_entry[c][link_count[c]] := e;
    link_count[c] := link_count[c] + 1;
  end;
end;

ruleset c : channel_t; b : bank_t do
  rule "crossbar takes a free pulse"
    free_pulses[c][b] > 0
  ==>
  begin
    assert bank_credit[c][b] < BANK_CREDITS "free pulse beyond the bank credits";
    free_pulses[c][b] := free_pulses[c][b] - 1;
    bank_credit[c][b] := bank_credit[c][b] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset c : channel_t do
  rule "partition takes an element"
    link_count[c] > 0
  ==>
  var
    e : element_t;
    b : bank_t;
  begin
    e := link_entry[c][0];
    for i : link_t do
      if i + 1 < link_count[c] then link_entry[c][i] := link_entry[c][i + 1]; endif;
    endfor;
    undefine link_entry[c][link_count[c] - 1];
    link_count[c] := link_count[c] - 1;

    b := BankOf(AddressOf(e));
    assert queue_count[c][b] < BANK_CREDITS "element for a full bank queue";
    queue_entry[c][b][queue_count[c][b]] := e;
    queue_count[c][b] := queue_count[c][b] + 1;
  end;
end;

ruleset c : channel_t; b : bank_t do
  rule "refill moves an entry to the window"
    queue_count[c][b] > 0 & window_count[c] < WINDOW
  ==>
  begin
    window_entry[c][window_count[c]] := queue_entry[c][b][0];
    window_count[c] := window_count[c] + 1;
    for i : queue_t do
      if i + 1 < queue_count[c][b] then queue_entry[c][b][i] := queue_entry[c][b][i + 1]; endif;
    endfor;
    undefine queue_entry[c][b][queue_count[c][b] - 1];
    queue_count[c][b] := queue_count[c][b] - 1;
    free_pulses[c][b] := free_pulses[c][b] + 1;
  end;
end;

-- The oldest hitting entry, else the oldest, gathers its whole line and the
-- youngest write wins.
ruleset c : channel_t do
  rule "window selects and merges a line"
    window_count[c] > 0 & lines_count[c] < LINE_BUFFERS
  ==>
  var
    sel : 0..WINDOW;
    kept : 0..WINDOW;
    e : element_t;
    line : address_t;
    merged : write_t;
  begin
    sel := WINDOW;
    for i : slot_t do
      if sel = WINDOW & i < window_count[c] then
        e := window_entry[c][i];
        if open[c][BankOf(AddressOf(e))] & open_row[c][BankOf(AddressOf(e))] = RowOf(AddressOf(e)) then
          sel := i;
        endif;
      endif;
    endfor;
    if sel = WINDOW then sel := 0; endif;
    line := AddressOf(window_entry[c][sel]);
    open[c][BankOf(line)] := true;
    open_row[c][BankOf(line)] := RowOf(line);

    merged.address := line;
    kept := 0;
    for i : slot_t do
      if i < window_count[c] then
        e := window_entry[c][i];
        if AddressOf(e) = line then
          merged.data := e;
          retired[e.port][e.index] := true;
        else
          window_entry[c][kept] := e;
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i : slot_t do
      if i >= kept & i < window_count[c] then undefine window_entry[c][i]; endif;
    endfor;
    window_count[c] := kept;

    lines_entry[c][lines_count[c]] := merged;
    lines_count[c] := lines_count[c] + 1;
  end;
end;

ruleset c : channel_t do
  rule "egress transfers the oldest line buffer"
    lines_count[c] > 0 & !(c = 0 & held)
  ==>
  var
    w : write_t;
  begin
    w := lines_entry[c][0];
    for i : buffer_t do
      if i + 1 < lines_count[c] then lines_entry[c][i] := lines_entry[c][i + 1]; endif;
    endfor;
    undefine lines_entry[c][lines_count[c] - 1];
    lines_count[c] := lines_count[c] - 1;

    assert isundefined(memory[w.address].port)
           | memory[w.address].port != w.data.port | memory[w.address].index < w.data.index
           "write lands after a younger write of the same port";
    memory[w.address] := w.data;
  end;
end;

-- ----------------------------------------------------------------------------
-- Controller: egress ready and precharge notices
-- ----------------------------------------------------------------------------

rule "controller holds egress 0"
  !held & holds_left > 0
==>
begin
  held := true;
  holds_left := holds_left - 1;
end;

rule "controller releases egress 0"
  held
==>
begin
  held := false;
end;

-- Channel 1 has one row, so only channel 0 gets notices.
ruleset b : bank_t do
  rule "controller sends a precharge notice"
    open[0][b]
  ==>
  begin
    open[0][b] := false;
    undefine open_row[0][b];
  end;
end;

-- Every other rule moves an element or a credit forward or uses up a
-- finite budget, so a state with nothing enabled but this one is drained
-- and any other state with nothing enabled is a deadlock.
rule "drained"
  Drained()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every element has exactly one owner"
  forall p : port_t do forall k : index_t do
    Holders(p, k) = (k < sent[p] ? 1 : 0)
  endforall endforall;

invariant "host credits, buffer entries and owed credits add up to the depth"
  forall p : port_t do
    host_credits[p] + buffer_count[p] + owed[p] = (enable ? DEPTH : 0)
  endforall;

invariant "bank credits, transport, queues and free pulses add up"
  forall c : channel_t do forall b : bank_t do
    bank_credit[c][b] + InTransport(c, b) + queue_count[c][b] + free_pulses[c][b]
    = BANK_CREDITS
  endforall endforall;

invariant "memory ends with the last write of some port"
  Drained() ->
    forall a : address_t do
      Legal(a) ->
        ((isundefined(memory[a].port) & forall p : port_t do LastOf(p, a) = PER_PORT endforall)
         | (!isundefined(memory[a].port) & memory[a].index = LastOf(memory[a].port, a)))
    endforall;
