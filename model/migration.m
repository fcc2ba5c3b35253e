-- SIZES
const
  PATH_COUNT: 2;
  EVENT_DEPTH: 2;
  MIDDLE_STAGES: 1;  -- ADDR to MATCH folded into one register

type
  Path: 0 .. PATH_COUNT - 1;
  Table: 0 .. 1;
  Middle: 0 .. MIDDLE_STAGES - 1;
  Slot: 0 .. EVENT_DEPTH - 1;
  Fill: 0 .. EVENT_DEPTH;

  -- member writes land in one path's range or outside every range
  Region: enum { IN_PATH0, IN_PATH1, OUTSIDE };

  Kind: enum { LOOKUP, LOOKUP_FULL, MIGRATE, MEMBER_WRITE, DESC_WRITE, ANSWER };
  Status: enum { STATUS_RESULT, STATUS_DONE, STATUS_BUSY, STATUS_ERROR };
  Expect: enum { EXPECT_RESULT, EXPECT_DONE, EXPECT_BUSY, EXPECT_ERROR, EXPECT_DONE_OR_BUSY };
  WalkView: enum { STABLE, SENT, ACTIVE };
  EventType: enum { WALK_DONE, SET_OVERFLOW };

  Request: record
    valid: boolean;
    kind: Kind;
    path: Path;
    table: Table;
    region: Region;
    enable: boolean;
    expect: Expect;
  end;

  Op: record
    valid: boolean;
    kind: Kind;
    path: Path;
    migrating: boolean;  -- lookup read migrating as 1 at HASH
  end;

  Descriptor: record
    enable: boolean;
    sel: Table;
    migrating: boolean;
  end;

  Event: record
    kind: EventType;
    path: Path;
  end;

  -- request encoding for the rule parameter
  Choice: 0 .. 11;

var
  -- BLOCK
  desc: array [Path] of Descriptor;
  in_reg: Request;
  hash_reg: Op;
  middle: array [Middle] of Op;
  update_reg: Op;
  out_reg: Op;
  walk_active: boolean;
  walk_path: Path;
  event_waiting: boolean;
  waiting_path: Path;
  fifo: array [Slot] of Event;
  fifo_count: Fill;

  -- CONTROL PLANE
  view_walk: array [Path] of WalkView;
  view_enable: array [Path] of boolean;
  view_sel: array [Path] of Table;
  outstanding: 0 .. MIDDLE_STAGES + 4;

  -- CHECKER STATE
  unstamped: array [Path] of boolean;  -- open flows still follow the old table
  walks_owed: array [Path] of 0 .. 1;


-- HELPERS
procedure clear_op(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

function region_of(p: Path): Region;
begin
  if p = 0 then
    return IN_PATH0;
  end;
  return IN_PATH1;
end;

function carries_migrating(op: Op): boolean;
begin
  return op.valid & op.migrating;
end;

function walk_done_queued(): boolean;
begin
  for i: Slot do
    if i < fifo_count & fifo[i].kind = WALK_DONE then
      return true;
    end;
  end;
  return false;
end;

function any_migrating(): boolean;
begin
  for p: Path do
    if desc[p].migrating then
      return true;
    end;
  end;
  return false;
end;

-- requests still in flight that read migrating as 1
function migrating_in_flight(): boolean;
begin
  if carries_migrating(hash_reg) | carries_migrating(update_reg) | carries_migrating(out_reg) then
    return true;
  end;
  for i: Middle do
    if carries_migrating(middle[i]) then
      return true;
    end;
  end;
  return false;
end;


-- CONTROL PLANE REQUEST
-- Builds the request for a choice and the answer the control plane expects
-- from what it has sent and seen. Returns false for a request it does not
-- send in its present state.
function make_request(choice: Choice; var request: Request): boolean;
var
  p: Path;
  q: Path;
begin
  clear_request(request);
  if choice = 0 then
    return true;
  end;
  request.valid := true;

  -- lookups
  if choice <= 2 then
    request.kind := LOOKUP;
    request.path := choice - 1;
    request.expect := view_enable[request.path] ? EXPECT_RESULT : EXPECT_ERROR;
    return true;
  end;
  if choice = 3 then
    request.kind := LOOKUP_FULL;
    request.path := 0;
    request.expect := view_enable[0] ? EXPECT_RESULT : EXPECT_ERROR;
    return true;
  end;

  -- migrate
  if choice <= 5 then
    request.kind := MIGRATE;
    p := choice - 4;
    request.path := p;
    if !view_enable[p] then
      request.expect := EXPECT_ERROR;
      return true;
    end;
    for r: Path do
      if view_walk[r] != STABLE then
        request.expect := EXPECT_BUSY;
        return true;
      end;
    end;
    request.expect := EXPECT_DONE;
    return true;
  end;

  -- member write into one path's range
  if choice <= 9 then
    request.kind := MEMBER_WRITE;
    request.table := (choice - 6) / 2;
    request.region := (choice - 6) % 2 = 0 ? IN_PATH0 : IN_PATH1;
    request.expect := EXPECT_DONE;
    for r: Path do
      if request.region = region_of(r) & request.table != view_sel[r] then
        if view_walk[r] = SENT then
          request.expect := EXPECT_BUSY;
        elsif view_walk[r] = ACTIVE then
          request.expect := EXPECT_DONE_OR_BUSY;
        end;
      end;
    end;
    return true;
  end;

  -- descriptor write of path 1, never sent while its walk is running
  request.kind := DESC_WRITE;
  q := 1;
  request.path := q;
  request.enable := choice = 11;
  if view_walk[q] = ACTIVE then
    return false;
  end;
  request.expect := view_walk[q] = SENT ? EXPECT_ERROR : EXPECT_DONE;
  return true;
end;

procedure note_sent(request: Request);
begin
  if !request.valid then
    return;
  end;
  outstanding := outstanding + 1;
  if request.kind = MIGRATE & request.expect = EXPECT_DONE then
    view_walk[request.path] := SENT;
    view_sel[request.path] := 1 - view_sel[request.path];
  end;
  if request.kind = DESC_WRITE & request.expect = EXPECT_DONE then
    view_enable[request.path] := request.enable;
  end;
end;


-- HASH STAGE
-- Checks the answer against the control plane's expectation here, where it
-- is decided, and passes on only what later stages and the port need.
function hash_stage(request: Request): Op;
var
  op: Op;
  p: Path;
  status: Status;
begin
  clear_op(op);
  if !request.valid then
    return op;
  end;

  if request.kind = MEMBER_WRITE then
    status := STATUS_DONE;
    for r: Path do
      if desc[r].migrating & request.region = region_of(r) & request.table != desc[r].sel then
        status := STATUS_BUSY;
      end;
    end;
    for r: Path do
      assert !(status = STATUS_DONE & unstamped[r] & request.region = region_of(r) & request.table != desc[r].sel)
        "old-table write inside a migrating range accepted";
    end;
  else
    p := request.path;
    if !desc[p].enable & request.kind != DESC_WRITE then
      status := STATUS_ERROR;
    elsif request.kind = LOOKUP | request.kind = LOOKUP_FULL then
      status := STATUS_RESULT;
    elsif request.kind = MIGRATE then
      if any_migrating() | event_waiting | walk_done_queued() then
        status := STATUS_BUSY;
      else
        status := STATUS_DONE;
        assert !walk_active "migrate accepted while a walk runs";
        for r: Path do
          assert walks_owed[r] = 0 "second walk accepted before the first completed";
        end;
        desc[p].sel := 1 - desc[p].sel;
        desc[p].migrating := true;
        unstamped[p] := true;
        walks_owed[p] := 1;
      end;
    elsif desc[p].migrating then
      status := STATUS_ERROR;
    else
      status := STATUS_DONE;
      desc[p].enable := request.enable;
    end;
  end;

  switch request.expect
  case EXPECT_RESULT:
    assert status = STATUS_RESULT "lookup answered as a command";
  case EXPECT_DONE:
    assert status = STATUS_DONE "expected DONE";
  case EXPECT_BUSY:
    assert status = STATUS_BUSY "expected BUSY";
  case EXPECT_ERROR:
    assert status = STATUS_ERROR "expected ERROR";
  case EXPECT_DONE_OR_BUSY:
    assert status = STATUS_DONE | status = STATUS_BUSY "expected DONE or BUSY";
  end;

  -- reduced op
  op.valid := true;
  op.migrating := false;
  if status = STATUS_RESULT & request.kind = LOOKUP then
    op.kind := LOOKUP;
    op.path := p;
    op.migrating := desc[p].migrating;
  elsif status = STATUS_RESULT then
    op.kind := LOOKUP_FULL;
  elsif status = STATUS_DONE & request.kind = MIGRATE then
    op.kind := MIGRATE;
    op.path := p;
  else
    op.kind := ANSWER;
  end;
  return op;
end;


-- CONTROL PLANE RECEIVE
procedure take_result(op: Op);
begin
  if !op.valid then
    return;
  end;
  assert outstanding > 0 "answer with no request outstanding";
  outstanding := outstanding - 1;
  if op.kind = MIGRATE then
    assert view_walk[op.path] = SENT "migrate accepted that the control plane did not send";
    view_walk[op.path] := ACTIVE;
  end;
  -- a lookup that read migrating as 1 may take its member from the old table
  if op.kind = LOOKUP & op.migrating then
    assert view_walk[op.path] = ACTIVE "old-table result after the path's WALK_DONE";
  end;
end;

procedure take_event(event: Event);
begin
  if event.kind = WALK_DONE then
    assert view_walk[event.path] = ACTIVE "WALK_DONE for a path that is not walking";
    assert walks_owed[event.path] = 1 "WALK_DONE without an accepted migrate";
    view_walk[event.path] := STABLE;
    walks_owed[event.path] := 0;
  end;
end;


-- RESET
-- Path 0 starts enabled, as after its descriptor write. Path 1 is enabled and
-- disabled by the control plane.
startstate "reset"
begin
  for p: Path do
    desc[p].enable := p = 0;
    desc[p].sel := 0;
    desc[p].migrating := false;
    view_walk[p] := STABLE;
    view_enable[p] := p = 0;
    view_sel[p] := 0;
    unstamped[p] := false;
    walks_owed[p] := 0;
  end;
  clear_request(in_reg);
  clear_op(hash_reg);
  for i: Middle do
    clear_op(middle[i]);
  end;
  clear_op(update_reg);
  clear_op(out_reg);
  walk_active := false;
  undefine walk_path;
  event_waiting := false;
  undefine waiting_path;
  undefine fifo;
  fifo_count := 0;
  outstanding := 0;
end;


-- ONE CLOCK CYCLE
ruleset choice: Choice; evt_ready: boolean; walk_end: boolean do
rule "cycle"
var
  request: Request;
  taken: boolean;
  head: Event;
  next_hash: Op;
  start_walk: boolean;
  started_path: Path;
  push_walk: boolean;
  push_overflow: boolean;
  new_count: 0 .. EVENT_DEPTH + 2;
begin
  -- ports seen by the control plane
  take_result(out_reg);
  taken := evt_ready & fifo_count > 0;
  if taken then
    head := fifo[0];
    take_event(head);
  end;

  if !make_request(choice, request) then
    clear_request(request);
  end;
  note_sent(request);

  -- walk and event decisions from the registers before the edge
  start_walk := update_reg.valid & update_reg.kind = MIGRATE;
  if start_walk then
    started_path := update_reg.path;
  end;
  push_walk := event_waiting & !migrating_in_flight();
  push_overflow := middle[MIDDLE_STAGES - 1].valid & middle[MIDDLE_STAGES - 1].kind = LOOKUP_FULL;

  -- HASH reads the descriptors before the cursor clears migrating
  next_hash := hash_stage(in_reg);

  -- pipeline shift
  out_reg := update_reg;
  update_reg := middle[MIDDLE_STAGES - 1];
  for i: Middle do
    if i > 0 then
      middle[MIDDLE_STAGES - i] := middle[MIDDLE_STAGES - i - 1];
    end;
  end;
  middle[0] := hash_reg;
  hash_reg := next_hash;
  in_reg := request;

  -- event FIFO pop
  if taken then
    for i: Slot do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;

  -- walk-complete push, ahead of an overflow in the same cycle
  if push_walk & fifo_count < EVENT_DEPTH then
    fifo[fifo_count].kind := WALK_DONE;
    fifo[fifo_count].path := waiting_path;
    fifo_count := fifo_count + 1;
    event_waiting := false;
    undefine waiting_path;
  end;

  -- set-overflow push or drop
  if push_overflow & fifo_count < EVENT_DEPTH then
    fifo[fifo_count].kind := SET_OVERFLOW;
    undefine fifo[fifo_count].path;
    fifo_count := fifo_count + 1;
  end;

  -- cursor walk
  if walk_active & walk_end then
    desc[walk_path].migrating := false;
    unstamped[walk_path] := false;
    assert !event_waiting "walk ended while the previous walk-complete event waits";
    event_waiting := true;
    waiting_path := walk_path;
    walk_active := false;
    undefine walk_path;
  end;
  if start_walk then
    assert !walk_active "second walk started";
    walk_active := true;
    walk_path := started_path;
  end;
end;
end;


-- PROPERTIES
invariant "one walk at a time"
  (desc[0].migrating -> !desc[1].migrating) & (walk_active -> desc[walk_path].migrating);

invariant "walk-complete event waits for one walk only"
  event_waiting -> !walk_active;

-- every accepted migrate is answered by its own WALK_DONE
liveness "every walk completes"
  walks_owed[0] = 0 & walks_owed[1] = 0;
