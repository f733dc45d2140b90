-- ============================================================================
-- ssu_select.m : partition select pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  WINDOW          : 3;
  BANKS           : 2;
  QUEUE           : 2;
  LINE_BUFFERS    : 2;
  ELEMENTS        : 5;
  STARVE_LIMIT    : 2;
  LINES           : 4;
  NONE            : ELEMENTS;

  -- The refill takes its window entry when it reads the bank queue, from
  -- the registered valid bits. False takes it at the load instead, which
  -- reuses a gathered entry one cycle earlier.
  RESERVE_AT_READ : false;

  -- Each switch restores one fault of the unfixed plan.
  FAULT_R2        : false;
  FAULT_R4        : false;
  FAULT_R4_NOTICE : false;

type
  slot_t     : 0..WINDOW-1;
  bank_t     : 0..BANKS-1;
  row_t      : 0..1;
  line_t     : 0..LINES-1;
  byte_t     : 0..1;
  be_t       : 1..3;
  id_t       : 0..ELEMENTS-1;
  count_t    : 0..ELEMENTS;
  cell_t     : 0..ELEMENTS;
  qindex_t   : 0..QUEUE-1;
  buffer_t   : 0..LINE_BUFFERS-1;
  rank_t     : 0..16*ELEMENTS;

  element_t : record
    line : line_t;
    be   : be_t;
    id   : id_t;
  end;

  queue_t : record
    head  : qindex_t;
    count : 0..QUEUE;
    entry : array [qindex_t] of element_t;
  end;

  open_t : record
    valid : boolean;
    row   : row_t;
  end;

  write_t : record
    line : line_t;
    mask : array [byte_t] of boolean;
    data : array [byte_t] of cell_t;
  end;

  vector_t : array [slot_t] of boolean;
  matrix_t : array [slot_t] of vector_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Bank queues and refill read register
  sent           : count_t;
  queue          : array [bank_t] of queue_t;
  refill_valid   : boolean;
  refill_element : element_t;
  refill_target  : slot_t;

  -- Window tables
  valid          : vector_t;
  entry          : array [slot_t] of element_t;
  hit            : vector_t;
  age            : matrix_t;
  same_row       : matrix_t;
  same_line      : matrix_t;
  open           : array [bank_t] of open_t;
  starve         : 0..STARVE_LIMIT;

  -- Captured gather for the merge
  merge_valid    : boolean;
  merge_line     : line_t;
  gather         : vector_t;

  -- Line buffers, oldest first, the oldest driving the egress
  buffers        : array [buffer_t] of write_t;
  buffer_count   : 0..LINE_BUFFERS;

  -- Reference state, not hardware
  stamp          : array [slot_t] of id_t;
  loads          : count_t;
  passes         : 0..STARVE_LIMIT;
  reference      : array [line_t] of array [byte_t] of cell_t;
  memory         : array [line_t] of array [byte_t] of cell_t;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

-- Lines 0 and 1 share row 0 of bank 0, line 2 is row 1 of bank 0, and
-- line 3 is row 0 of bank 1.
function BankOf(line : line_t) : bank_t;
begin
  if line = 3 then return 1; endif;
  return 0;
end;

function RowOf(line : line_t) : row_t;
begin
  if line = 2 then return 1; endif;
  return 0;
end;

function Enables(be : be_t; k : byte_t) : boolean;
begin
  return (k = 0 & be != 2) | (k = 1 & be != 1);
end;

function Hits(rows : array [bank_t] of open_t; line : line_t) : boolean;
begin
  return rows[BankOf(line)].valid & rows[BankOf(line)].row = RowOf(line);
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Oldest(set : vector_t) : slot_t;
begin
  for i : slot_t do
    if set[i] & !(exists j : slot_t do set[j] & j != i & age[j][i] endexists) then
      return i;
    endif;
  endfor;
  error "age matrix has no oldest entry";
  return 0;
end;

function FirstStamp(set : vector_t) : slot_t;
var
  found : boolean;
  best  : slot_t;
begin
  found := false;
  for i : slot_t do
    if set[i] & (!found | stamp[i] < stamp[best]) then
      best := i;
      found := true;
    endif;
  endfor;
  return best;
end;

function FirstQueue() : bank_t;
begin
  for b : bank_t do
    if queue[b].count > 0 then return b; endif;
  endfor;
  return 0;
end;

-- Weights fall along the path, so a cycle that moves anything lowers it.
function Rank() : rank_t;
var
  total : rank_t;
begin
  total := buffer_count + (refill_valid ? 6 : 0);
  for b : bank_t do total := total + 7 * queue[b].count; endfor;
  for i : slot_t do
    if valid[i] then total := total + 5; endif;
    if merge_valid & gather[i] then total := total + 3; endif;
  endfor;
  return total;
end;

function Drained() : boolean;
begin
  return sent = ELEMENTS & Rank() = 0;
end;

procedure ClearSlot(i : slot_t);
begin
  hit[i] := false;
  for j : slot_t do
    age[i][j] := false;        age[j][i] := false;
    same_row[i][j] := false;   same_row[j][i] := false;
    same_line[i][j] := false;  same_line[j][i] := false;
  endfor;
  undefine entry[i];
  undefine stamp[i];
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- The pins' input registers are folded into the choices: arrive is the
-- element written to its bank queue and pre the registered notice, where 0
-- is no notice and b + 1 closes bank b.
procedure Cycle(arrive : 0..LINES; be : be_t; ready : boolean;
                pre : 0..BANKS; pick : bank_t);
var
  select, load, read, any_hit : boolean;
  sel, oldest, target, reserve : slot_t;
  set, stay, compare, next_gather, next_hit, was_valid : vector_t;
  next_open, load_open : array [bank_t] of open_t;
  merged : write_t;
  element : element_t;
  buffers_at_start : 0..LINE_BUFFERS;
  youngest : cell_t;
  winners : 0..WINDOW;
  bank : bank_t;
  tail : qindex_t;
begin
  buffers_at_start := buffer_count;
  was_valid := valid;

  -- Egress transfer of the oldest line buffer
  if buffer_count > 0 & ready then
    for k : byte_t do
      if buffers[0].mask[k] then
        assert memory[buffers[0].line][k] = NONE
               | memory[buffers[0].line][k] < buffers[0].data[k]
               "egress writes a byte again or over a younger write";
        memory[buffers[0].line][k] := buffers[0].data[k];
      endif;
    endfor;
    for b : buffer_t do
      if b + 1 < buffer_count then buffers[b] := buffers[b + 1]; endif;
    endfor;
    undefine buffers[buffer_count - 1];
    buffer_count := buffer_count - 1;
  endif;

  -- Merge of last cycle's gather, youngest byte by the age matrix
  if merge_valid then
    merged.line := merge_line;
    for k : byte_t do
      merged.mask[k] := false;
      merged.data[k] := NONE;
      youngest := NONE;
      winners := 0;
      for g : slot_t do
        if gather[g] & Enables(entry[g].be, k) then
          merged.mask[k] := true;
          if !(exists h : slot_t do
                 h != g & gather[h] & Enables(entry[h].be, k) & age[g][h]
               endexists) then
            merged.data[k] := entry[g].id;
            winners := winners + 1;
          endif;
          if entry[g].line = merge_line & (youngest = NONE | entry[g].id > youngest) then
            youngest := entry[g].id;
          endif;
        endif;
      endfor;
      assert winners <= 1 "age matrix names two youngest entries";
      assert merged.data[k] = youngest "merged byte is not the youngest write of its line";
    endfor;
    buffers[buffer_count] := merged;
    buffer_count := buffer_count + 1;
  endif;

  -- A selection needs a line buffer that stays free after the merge of this
  -- cycle. The count is taken at the start of the cycle, so the ready pin
  -- does not reach the select loop.
  select := (exists i : slot_t do valid[i] endexists)
            & buffers_at_start + (merge_valid ? 1 : 0) < LINE_BUFFERS;
  stay := valid;
  next_hit := hit;
  next_open := open;
  for i : slot_t do next_gather[i] := false; endfor;

  if select then

    -- Qualify and age select
    oldest := Oldest(valid);
    any_hit := false;
    for i : slot_t do
      set[i] := valid[i] & hit[i];
      any_hit := any_hit | set[i];
    endfor;
    if (STARVE_LIMIT > 0 & starve = STARVE_LIMIT) | !any_hit then
      sel := oldest;
    else
      sel := Oldest(set);
    endif;

    -- Reference selection from rows, open rows and load order
    any_hit := false;
    for i : slot_t do
      set[i] := valid[i] & Hits(open, entry[i].line);
      any_hit := any_hit | set[i];
    endfor;
    if (STARVE_LIMIT > 0 & passes = STARVE_LIMIT) | !any_hit then
      assert sel = FirstStamp(valid) "selection is not the oldest entry";
    else
      assert sel = FirstStamp(set) "selection is not the oldest hitting entry";
    endif;

    -- Gather the selected row of the same-line matrix
    for i : slot_t do
      next_gather[i] := (i = sel | same_line[sel][i]) & (FAULT_R2 | valid[i]);
      stay[i] := valid[i] & !next_gather[i];
    endfor;

    -- Starvation counter
    if next_gather[oldest] then
      starve := 0;
    elsif starve < STARVE_LIMIT then
      starve := starve + 1;
    endif;
    if next_gather[FirstStamp(valid)] then
      passes := 0;
    elsif passes < STARVE_LIMIT then
      passes := passes + 1;
    endif;
  endif;

  -- Precharge notice first, then the selection opens its row
  if pre > 0 then
    next_open[pre - 1].valid := false;
    undefine next_open[pre - 1].row;
    if !FAULT_R4_NOTICE then
      for i : slot_t do
        if valid[i] & BankOf(entry[i].line) = pre - 1 then next_hit[i] := false; endif;
      endfor;
    endif;
  endif;
  if select then
    bank := BankOf(entry[sel].line);
    next_open[bank].valid := true;
    next_open[bank].row := RowOf(entry[sel].line);
    for i : slot_t do
      if valid[i] & BankOf(entry[i].line) = bank then next_hit[i] := same_row[sel][i]; endif;
    endfor;
  endif;

  -- Refill load into the lowest free slot
  load := false;
  if refill_valid & RESERVE_AT_READ then
    target := refill_target;
    load := true;
  elsif refill_valid then
    for i : slot_t do
      if !valid[i] & !load then
        target := i;
        load := true;
      endif;
    endfor;
  endif;

  -- Refill read. A bank whose head shares its meta word with this cycle's
  -- ingest write is not read.
  read := false;
  if (!refill_valid | load) & queue[pick].count > 0 then
    tail := (queue[pick].head + queue[pick].count) % QUEUE;
    read := !(arrive < LINES & BankOf(arrive) = pick & queue[pick].head / 2 = tail / 2);
  endif;
  if read & RESERVE_AT_READ then
    read := false;
    for i : slot_t do
      if !was_valid[i] & !(load & i = target) & !read then
        read := true;
        reserve := i;
      endif;
    endfor;
  endif;

  -- Window update
  valid := stay;
  hit := next_hit;
  gather := next_gather;
  merge_valid := select;
  if select then merge_line := entry[sel].line; else undefine merge_line; endif;

  if load then
    element := refill_element;
    if FAULT_R4 then load_open := open; else load_open := next_open; endif;
    for j : slot_t do
      if FAULT_R2 then compare[j] := was_valid[j]; else compare[j] := stay[j]; endif;
    endfor;
    for j : slot_t do
      age[j][target] := compare[j];
      age[target][j] := false;
      same_row[j][target] := compare[j] & BankOf(entry[j].line) = BankOf(element.line)
                             & RowOf(entry[j].line) = RowOf(element.line);
      same_row[target][j] := same_row[j][target];
      same_line[j][target] := compare[j] & entry[j].line = element.line;
      same_line[target][j] := same_line[j][target];
    endfor;
    valid[target] := true;
    entry[target] := element;
    hit[target] := Hits(load_open, element.line);
    stamp[target] := loads;
    loads := loads + 1;
    refill_valid := false;
    undefine refill_element;
    undefine refill_target;
  endif;
  open := next_open;

  -- Dead table bits of free slots are cleared to bound the state space.
  -- This is exact for the fixed design, which never reads them.
  for i : slot_t do
    if !valid[i] & !gather[i] then ClearSlot(i); endif;
  endfor;

  -- Bank queue read, which also sends the free pulse
  if read then
    refill_valid := true;
    refill_element := queue[pick].entry[queue[pick].head];
    if RESERVE_AT_READ then refill_target := reserve; endif;
    undefine queue[pick].entry[queue[pick].head];
    queue[pick].head := (queue[pick].head + 1) % QUEUE;
    queue[pick].count := queue[pick].count - 1;
  endif;

  -- Ingest write at the queue tail
  if arrive < LINES then
    element.line := arrive;
    element.be := be;
    element.id := sent;
    bank := BankOf(arrive);
    tail := (queue[bank].head + queue[bank].count) % QUEUE;
    queue[bank].entry[tail] := element;
    queue[bank].count := queue[bank].count + 1;
    for k : byte_t do
      if Enables(be, k) then reference[arrive][k] := sent; endif;
    endfor;
    sent := sent + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  sent := 0;
  for b : bank_t do
    queue[b].head := 0;
    queue[b].count := 0;
    undefine queue[b].entry;
    open[b].valid := false;
    undefine open[b].row;
  endfor;
  refill_valid := false;
  undefine refill_element;
  undefine refill_target;
  for i : slot_t do
    valid[i] := false;
    gather[i] := false;
    ClearSlot(i);
  endfor;
  starve := 0;
  passes := 0;
  loads := 0;
  merge_valid := false;
  undefine merge_line;
  buffer_count := 0;
  undefine buffers;
  for l : line_t do
    for k : byte_t do
      reference[l][k] := NONE;
      memory[l][k] := NONE;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------------

-- The top sends only to a bank queue that had a free entry at the start of
-- the cycle. Partial byte enables are limited to line 0 to bound the state
-- space. The refill's bank choice is left free.
ruleset arrive : 0..LINES; be : be_t; ready : boolean; pre : 0..BANKS; pick : bank_t do
  rule "cycle"
    (be = 3 | be = 1 & arrive = 0)
    & (arrive = LINES & be = 3
       | arrive < LINES & sent < ELEMENTS & queue[BankOf(arrive)].count < QUEUE)
    & (ready | buffer_count > 0)
    & (queue[pick].count > 0 | pick = FirstQueue())
  ==>
  var
    rank : rank_t;
    fair : boolean;
  begin
    fair := arrive = LINES & ready & pre = 0 & pick = FirstQueue();
    rank := Rank();
    Cycle(arrive, be, ready, pre, pick);
    if fair & rank > 0 then
      assert Rank() < rank "a cycle with egress ready and no input makes no progress";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "repeated index ends with its last write"
  Drained() -> (forall l : line_t do forall k : byte_t do
                  memory[l][k] = reference[l][k]
                endforall endforall);
