-- SIZES
const
  ROWS: 2;
  WAYS: 2;
  FLOWS: 2;
  LOOKUP_ENTRIES: 2;
  CURSOR_LIMIT: 1;   -- cursor places, also the cursor entries
  STARVE_LIMIT: 6;   -- cycles the head bucket may wait on traffic of its own row

type
  Row: 0 .. ROWS - 1;
  Way: 0 .. WAYS - 1;
  Flow: 0 .. FLOWS - 1;
  Group: 0 .. ROWS;  -- ROWS once every group is issued
  Sequence: 0 .. 1;

  -- 0 empty, else 1 + 3 * flow + state
  -- state 0 old epoch unpinned, 1 old epoch pinned (stamped), 2 path epoch unpinned
  Entry: 0 .. 3 * FLOWS;
  RowData: array [Way] of Entry;

  Lane: enum { LOOKUP_LANE, CURSOR_LANE };
  Kind: enum { INSERT, CLOSE, STAMP };
  Copy: enum { ONE_AHEAD, QUEUE, MACRO };

  Op: record
    valid: boolean;
    lane: Lane;
    kind: Kind;
    flow: Flow;
    row: Row;
    stamp: boolean;     -- lookup took the head bucket over
    sequence: Sequence; -- BANK-edge order
    copy: Copy;         -- select registered with the read data
    data: RowData;      -- read data at MATCH, new row at UPDATE
    changed: boolean;
  end;

  QueueEntry: record
    valid: boolean;
    row: Row;
    data: RowData;
    cursor_place: boolean;  -- a cursor operation waits for this write
  end;

  BankWrite: record
    valid: boolean;
    row: Row;
    data: RowData;
  end;

  -- request at ADDR: 0 none, else a new-flow lookup of flow 0 or 1, or a
  -- close of flow 0, on either row
  Choice: 0 .. 3 * ROWS;

var
  macro: array [Row] of RowData;
  -- stage an op is in during the cycle, named as in the pipeline table
  at_addr: Op;
  at_bank: Op;
  at_sram: Op;
  at_read: Op;
  at_match: Op;
  at_update: Op;
  write_reg: BankWrite;
  lookup_entry: array [0 .. LOOKUP_ENTRIES - 1] of QueueEntry;
  cursor_entry: array [0 .. CURSOR_LIMIT - 1] of QueueEntry;

  -- CURSOR
  head: Group;
  walk_done: boolean;

  -- CHECKER STATE
  shadow: array [Row] of RowData;
  next_sequence: Sequence;
  done_sequence: Sequence;
  starved: 0 .. STARVE_LIMIT;


-- ENTRY ARITHMETIC
function entry_flow(e: Entry): Flow;
begin
  return (e - 1) / 3;
end;

function entry_state(e: Entry): 0 .. 2;
begin
  return (e - 1) % 3;
end;

function apply_op(data: RowData; kind: Kind; flow: Flow; stamp: boolean): RowData;
var
  result: RowData;
  found: boolean;
  placed: boolean;
begin
  result := data;

  -- stamp before the lookup
  if stamp | kind = STAMP then
    for w: Way do
      if result[w] != 0 & entry_state(result[w]) = 0 then
        result[w] := result[w] + 1;
      end;
    end;
  end;

  found := false;
  for w: Way do
    if result[w] != 0 & entry_flow(result[w]) = flow then
      found := true;
      if kind = CLOSE then
        result[w] := 0;
      end;
    end;
  end;

  -- insert in the first free way
  if kind = INSERT & !found then
    placed := false;
    for w: Way do
      if !placed & result[w] = 0 then
        result[w] := 1 + 3 * flow + 2;
        placed := true;
      end;
    end;
  end;
  return result;
end;


-- HELPERS
procedure clear_op(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var entry: QueueEntry);
begin
  undefine entry;
  entry.valid := false;
end;

function holds_row(op: Op; r: Row): boolean;
begin
  return op.valid & op.row = r;
end;

function may_write(op: Op): boolean;
begin
  return op.valid & op.lane = LOOKUP_LANE;
end;

function is_walk_op(op: Op): boolean;
begin
  return op.valid & (op.lane = CURSOR_LANE | op.stamp);
end;

-- first rule of the newest-copy choice
function row_held(r: Row): boolean;
begin
  return holds_row(at_addr, r) | holds_row(at_bank, r) | holds_row(at_sram, r)
         | holds_row(at_read, r) | holds_row(at_match, r);
end;

function lookup_entries_used(): 0 .. LOOKUP_ENTRIES;
var
  count: 0 .. LOOKUP_ENTRIES;
begin
  count := 0;
  for i: 0 .. LOOKUP_ENTRIES - 1 do
    if lookup_entry[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function cursor_places(): 0 .. CURSOR_LIMIT + 4;
var
  count: 0 .. CURSOR_LIMIT + 4;
begin
  count := 0;
  if at_sram.valid & at_sram.lane = CURSOR_LANE then count := count + 1; end;
  if at_read.valid & at_read.lane = CURSOR_LANE then count := count + 1; end;
  if at_match.valid & at_match.lane = CURSOR_LANE then count := count + 1; end;
  if at_update.valid & at_update.lane = CURSOR_LANE then count := count + 1; end;
  for i: 0 .. LOOKUP_ENTRIES - 1 do
    if lookup_entry[i].valid & lookup_entry[i].cursor_place then count := count + 1; end;
  end;
  for i: 0 .. CURSOR_LIMIT - 1 do
    if cursor_entry[i].valid & cursor_entry[i].cursor_place then count := count + 1; end;
  end;
  return count;
end;

function queue_has_row(r: Row): boolean;
begin
  for i: 0 .. LOOKUP_ENTRIES - 1 do
    if lookup_entry[i].valid & lookup_entry[i].row = r then return true; end;
  end;
  for i: 0 .. CURSOR_LIMIT - 1 do
    if cursor_entry[i].valid & cursor_entry[i].row = r then return true; end;
  end;
  return false;
end;

function queue_row(r: Row): RowData;
begin
  for i: 0 .. LOOKUP_ENTRIES - 1 do
    if lookup_entry[i].valid & lookup_entry[i].row = r then return lookup_entry[i].data; end;
  end;
  for i: 0 .. CURSOR_LIMIT - 1 do
    if cursor_entry[i].valid & cursor_entry[i].row = r then return cursor_entry[i].data; end;
  end;
  error "queue entry missing";
end;

function pipeline_empty(): boolean;
begin
  return !at_addr.valid & !at_bank.valid & !at_sram.valid & !at_read.valid
         & !at_match.valid & !at_update.valid & !write_reg.valid;
end;

function queue_empty(): boolean;
begin
  for i: 0 .. LOOKUP_ENTRIES - 1 do
    if lookup_entry[i].valid then return false; end;
  end;
  for i: 0 .. CURSOR_LIMIT - 1 do
    if cursor_entry[i].valid then return false; end;
  end;
  return true;
end;

function walk_ops_in_flight(): boolean;
begin
  return is_walk_op(at_addr) | is_walk_op(at_bank) | is_walk_op(at_sram) | is_walk_op(at_read)
         | is_walk_op(at_match) | is_walk_op(at_update);
end;


-- RESET
-- Both rows hold open flows of the old epoch when the walk starts.
startstate "walk start"
begin
  for r: Row do
    for w: Way do
      macro[r][w] := 0;
    end;
  end;
  macro[0][0] := 1 + 3 * 1;
  macro[1][0] := 1;
  macro[1][1] := 1 + 3 * 1;
  shadow := macro;
  clear_op(at_addr);
  clear_op(at_bank);
  clear_op(at_sram);
  clear_op(at_read);
  clear_op(at_match);
  clear_op(at_update);
  undefine write_reg;
  write_reg.valid := false;
  for i: 0 .. LOOKUP_ENTRIES - 1 do
    clear_entry(lookup_entry[i]);
  end;
  for i: 0 .. CURSOR_LIMIT - 1 do
    clear_entry(cursor_entry[i]);
  end;
  head := 0;
  walk_done := false;
  next_sequence := 0;
  done_sequence := 0;
  starved := 0;
end;


-- ONE CLOCK CYCLE
ruleset choice: Choice do
rule "cycle"
var
  bubble: boolean;
  in_flight: 0 .. 8;
  issue_lookup: -1 .. LOOKUP_ENTRIES - 1;
  issue_cursor: -1 .. CURSOR_LIMIT - 1;
  issue_stamp: boolean;
  bank_to_head_row: boolean;
  copy: RowData;
  new_row: RowData;
  next_op: Op;
  merged: boolean;
  placed: boolean;
  select: Copy;
  read_data: RowData;
begin
  -- LOOKUP STAMP TAKEOVER
  if at_addr.valid & head < ROWS & at_addr.row = head & !at_addr.stamp then
    at_addr.stamp := true;
    head := head + 1;
  end;

  -- BUBBLE AT ADDR
  bubble := false;
  if may_write(at_addr) then
    in_flight := lookup_entries_used();
    if may_write(at_bank) then in_flight := in_flight + 1; end;
    if may_write(at_sram) then in_flight := in_flight + 1; end;
    if may_write(at_read) then in_flight := in_flight + 1; end;
    if may_write(at_match) then in_flight := in_flight + 1; end;
    if may_write(at_update) then in_flight := in_flight + 1; end;
    bubble := in_flight >= LOOKUP_ENTRIES;
  end;

  -- BANK SLOT: lookup, then queue write, then cursor read
  issue_lookup := -1;
  issue_cursor := -1;
  issue_stamp := false;
  if !at_bank.valid then
    for i: 0 .. LOOKUP_ENTRIES - 1 do
      if issue_lookup = -1 & lookup_entry[i].valid & !row_held(lookup_entry[i].row) then
        issue_lookup := i;
      end;
    end;
    if issue_lookup = -1 then
      for i: 0 .. CURSOR_LIMIT - 1 do
        if issue_cursor = -1 & cursor_entry[i].valid & !row_held(cursor_entry[i].row) then
          issue_cursor := i;
        end;
      end;
    end;
    if issue_lookup = -1 & issue_cursor = -1 & head < ROWS & cursor_places() < CURSOR_LIMIT then
      issue_stamp := true;
    end;
  end;

  -- head bucket kept out by traffic of its own row or by queue writes
  bank_to_head_row := head < ROWS & !issue_stamp
                      & ((at_bank.valid & at_bank.row = head) | issue_lookup != -1 | issue_cursor != -1);
  if bank_to_head_row then
    assert starved < STARVE_LIMIT "cursor starved by lookups of its own row";
    starved := starved + 1;
  else
    starved := 0;
  end;

  -- READ: copy select registered with the read data
  if at_read.valid then
    if holds_row(at_match, at_read.row) then
      select := ONE_AHEAD;
    elsif queue_has_row(at_read.row) | (at_update.valid & at_update.changed & at_update.row = at_read.row) then
      select := QUEUE;
    else
      select := MACRO;
    end;
    read_data := macro[at_read.row];
    assert !(write_reg.valid & write_reg.row = at_read.row) "read and write of one row in one cycle";
  end;

  -- MATCH: newest copy against the sequential table
  if at_match.valid then
    switch at_match.copy
    case ONE_AHEAD:
      assert holds_row(at_update, at_match.row) "op one ahead left";
      copy := at_update.data;
    case QUEUE:
      assert queue_has_row(at_match.row) "selected queue entry left";
      copy := queue_row(at_match.row);
    case MACRO:
      copy := at_match.data;
    end;
    assert copy = shadow[at_match.row] "MATCH took a stale copy";
    new_row := apply_op(copy, at_match.kind, at_match.flow, at_match.stamp);
    shadow[at_match.row] := new_row;
  end;

  -- UPDATE: leave in BANK-edge order
  if at_update.valid then
    assert at_update.sequence = done_sequence "operations left out of order";
    done_sequence := (done_sequence + 1) % 2;
  end;

  -- MACRO WRITE
  if write_reg.valid then
    macro[write_reg.row] := write_reg.data;
  end;
  undefine write_reg;
  write_reg.valid := false;

  -- QUEUE ISSUE
  if issue_lookup != -1 then
    write_reg.valid := true;
    write_reg.row := lookup_entry[issue_lookup].row;
    write_reg.data := lookup_entry[issue_lookup].data;
    clear_entry(lookup_entry[issue_lookup]);
  end;
  if issue_cursor != -1 then
    write_reg.valid := true;
    write_reg.row := cursor_entry[issue_cursor].row;
    write_reg.data := cursor_entry[issue_cursor].data;
    clear_entry(cursor_entry[issue_cursor]);
  end;

  -- QUEUE MERGE OR ALLOCATE
  if at_update.valid & at_update.changed then
    merged := false;
    for i: 0 .. LOOKUP_ENTRIES - 1 do
      if lookup_entry[i].valid & lookup_entry[i].row = at_update.row then
        lookup_entry[i].data := at_update.data;
        lookup_entry[i].cursor_place := lookup_entry[i].cursor_place | at_update.lane = CURSOR_LANE;
        merged := true;
      end;
    end;
    for i: 0 .. CURSOR_LIMIT - 1 do
      if cursor_entry[i].valid & cursor_entry[i].row = at_update.row then
        cursor_entry[i].data := at_update.data;
        cursor_entry[i].cursor_place := cursor_entry[i].cursor_place | at_update.lane = CURSOR_LANE;
        merged := true;
      end;
    end;
    placed := merged;
    if !merged & at_update.lane = LOOKUP_LANE then
      for i: 0 .. LOOKUP_ENTRIES - 1 do
        if !placed & !lookup_entry[i].valid then
          lookup_entry[i].valid := true;
          lookup_entry[i].row := at_update.row;
          lookup_entry[i].data := at_update.data;
          lookup_entry[i].cursor_place := false;
          placed := true;
        end;
      end;
    end;
    if !merged & at_update.lane = CURSOR_LANE then
      for i: 0 .. CURSOR_LIMIT - 1 do
        if !placed & !cursor_entry[i].valid then
          cursor_entry[i].valid := true;
          cursor_entry[i].row := at_update.row;
          cursor_entry[i].data := at_update.data;
          cursor_entry[i].cursor_place := true;
          placed := true;
        end;
      end;
    end;
    assert placed "write-back queue overflow";
  end;

  -- PIPELINE SHIFT
  if at_match.valid then
    next_op := at_match;
    next_op.data := new_row;
    next_op.changed := new_row != copy;
    undefine next_op.copy;
    at_update := next_op;
  else
    clear_op(at_update);
  end;
  if at_read.valid then
    next_op := at_read;
    next_op.copy := select;
    if select = MACRO then
      next_op.data := read_data;
    end;
    at_match := next_op;
  else
    clear_op(at_match);
  end;
  at_read := at_sram;
  if at_bank.valid then
    at_sram := at_bank;
    at_sram.sequence := next_sequence;
    next_sequence := (next_sequence + 1) % 2;
  elsif issue_stamp then
    clear_op(at_sram);
    at_sram.valid := true;
    at_sram.lane := CURSOR_LANE;
    at_sram.kind := STAMP;
    at_sram.flow := 0;
    at_sram.row := head;
    at_sram.stamp := false;
    at_sram.sequence := next_sequence;
    next_sequence := (next_sequence + 1) % 2;
    head := head + 1;
  else
    clear_op(at_sram);
  end;

  -- ADDR and the request behind it
  if bubble then
    clear_op(at_bank);
  else
    at_bank := at_addr;
    clear_op(at_addr);
    if choice != 0 then
      at_addr.valid := true;
      at_addr.lane := LOOKUP_LANE;
      at_addr.row := (choice - 1) % ROWS;
      at_addr.stamp := false;
      at_addr.kind := (choice - 1) / ROWS = 2 ? CLOSE : INSERT;
      at_addr.flow := (choice - 1) / ROWS = 1 ? 1 : 0;
    end;
  end;

  -- WALK END
  if head = ROWS & !walk_done & !walk_ops_in_flight() then
    walk_done := true;
  end;
end;
end;


-- PROPERTIES
invariant "no change lost"
  (pipeline_empty() & queue_empty()) -> macro = shadow;

invariant "walk stamps every open flow"
  walk_done -> forall r: Row do forall w: Way do
    shadow[r][w] = 0 | entry_state(shadow[r][w]) != 0 end end;

invariant "cursor within its places"
  cursor_places() <= CURSOR_LIMIT;

liveness "queue drains"
  pipeline_empty() & queue_empty();

liveness "walk ends"
  walk_done;
