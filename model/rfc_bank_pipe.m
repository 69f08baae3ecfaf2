const
  REQUESTS: 3;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  RSP_CREDITS: 1;
  FILL_BUFFER: 1;
  QUOTA0: 1;
  QUOTA1: 2;

  -- the flush walk covers set 0, which holds the lines, and one empty set
  WALK_SETS: 2;

  -- false gives the earlier rules, in which a squashed lookup waits for a
  -- miss entry to retire and a walk starts as soon as the miss table is empty
  LEVEL_REPLAY: true;
  WALK_AFTER_DECISIONS: true;

type
  tile_t: 0..1;
  req_t: 0..REQUESTS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: scalarset(ENTRIES);
  walk_t: 0..WALK_SETS-1;

  data_t: record
    zero: boolean;
    line: line_t;
  end;

  request_t: record
    busy: boolean;
    line: line_t;
    zero_ok: boolean;
  end;

  tag_t: record
    valid: boolean;
    owner: tile_t;
    line: line_t;
    stale: boolean;
  end;

  -- an entry waits for AXI, sits in the fill buffer, has its tag read
  -- issued, and then delivers to its waiters after the tag write
  entry_state_t: enum { M_FREE, M_WAIT, M_FILLED, M_RMW, M_DELIVER };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    owner: tile_t;
    alloc: boolean;
    victim: way_t;
    counted: boolean;
    count: 0..WAITERS;
    waiter: array[0..WAITERS-1] of req_t;
    failed: boolean;
    stale: boolean;
  end;

  -- tag port and issue slot
  op_kind_t: enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_DELIVER, OP_WALK, OP_WRITE };

  op_t: record
    kind: op_kind_t;
    req: req_t;
    entry: entry_t;
    set: walk_t;
  end;

  -- decision register
  result_kind_t: enum { D_NONE, D_HIT, D_FILL, D_DELIVER };

  result_t: record
    kind: result_kind_t;
    req: req_t;
    way: way_t;
    data: data_t;
  end;

  cause_t: enum { C_CREDIT, C_TABLE, C_WAITERS, C_VICTIM };
  flush_state_t: enum { F_IDLE, F_STOP, F_WALK };

var
  req: array[req_t] of request_t;

  lookup_queue: array[0..REQUESTS-1] of req_t;
  lookup_count: 0..REQUESTS;
  lookup_issued: 0..REQUESTS;
  blocked: boolean;
  cause: cause_t;

  issue_stage: op_t;
  read_stage: op_t;
  decision: result_t;

  way: array[way_t] of tag_t;
  data: array[way_t] of data_t;
  lru: way_t;
  occupancy: array[tile_t] of 0..WAYS;
  pending: array[tile_t] of 0..ENTRIES;
  mt: array[entry_t] of entry_rec_t;
  fill_buffer: array[0..FILL_BUFFER-1] of entry_t;
  fill_count: 0..FILL_BUFFER;

  credits: 0..RSP_CREDITS;
  response_count: 0..RSP_CREDITS;

  flush_state: flush_state_t;
  walk_next: 0..WALK_SETS;
  settle: boolean;

-- helpers

-- requests 0 and 1 belong to tile 0 and request 2 to tile 1. lines 0 and 1
-- are in the flushed reference slot and line 2 in the other one.

function tile_of(r: req_t): tile_t;
begin
  if r = REQUESTS - 1 then
    return 1;
  end;
  return 0;
end;

function flushed(l: line_t): boolean;
begin
  return l != LINES - 1;
end;

function quota(t: tile_t): 0..WAYS;
begin
  if t = 0 then
    return QUOTA0;
  end;
  return QUOTA1;
end;

function other(w: way_t): way_t;
begin
  return WAYS - 1 - w;
end;

function is_victim(w: way_t): boolean;
begin
  for e: entry_t do
    if mt[e].state != M_FREE & mt[e].alloc & mt[e].victim = w then
      return true;
    end;
  end;
  return false;
end;

function table_empty(): boolean;
begin
  for e: entry_t do
    if mt[e].state != M_FREE then
      return false;
    end;
  end;
  return true;
end;

function table_full(): boolean;
begin
  for e: entry_t do
    if mt[e].state = M_FREE then
      return false;
    end;
  end;
  return true;
end;

function all_victims(): boolean;
begin
  for w: way_t do
    if !is_victim(w) then
      return false;
    end;
  end;
  return true;
end;

function hit_way(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if way[w].valid & way[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function entry_full(l: line_t): boolean;
begin
  for e: entry_t do
    if mt[e].state != M_FREE & mt[e].line = l then
      return mt[e].count = WAITERS;
    end;
  end;
  return false;
end;

function has_entry(l: line_t): boolean;
begin
  for e: entry_t do
    if mt[e].state != M_FREE & mt[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function deliveries_in_flight(e: entry_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if issue_stage.kind = OP_DELIVER & issue_stage.entry = e then
    n := n + 1;
  end;
  if read_stage.kind = OP_DELIVER & read_stage.entry = e then
    n := n + 1;
  end;
  return n;
end;

function lookup_in_flight(): boolean;
begin
  return issue_stage.kind = OP_LOOKUP | read_stage.kind = OP_LOOKUP;
end;

-- the condition that squashed the head lookup, tested on registered state
function cause_clear(): boolean;
var
  l: line_t;
begin
  l := req[lookup_queue[0]].line;
  switch cause
  case C_CREDIT:
    return credits > 0;
  case C_TABLE:
    return !table_full();
  case C_WAITERS:
    return !entry_full(l);
  case C_VICTIM:
    return !all_victims();
  end;
  return false;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := OP_NONE;
end;

procedure free_entry(e: entry_t);
begin
  undefine mt[e];
  mt[e].state := M_FREE;
end;

procedure respond(r: req_t; d: data_t);
begin
  if !req[r].busy then
    error "response to a request that is not outstanding";
  end;
  if d.zero then
    assert req[r].zero_ok "zero data for a request whose read did not fail";
  else
    assert d.line = req[r].line "response carries another line";
  end;
  undefine req[r];
  req[r].busy := false;
  assert response_count < RSP_CREDITS "response queue overflow";
  response_count := response_count + 1;
end;

procedure pop_lookup();
begin
  for i: 0..REQUESTS-1 do
    if i + 1 < lookup_count then
      lookup_queue[i] := lookup_queue[i + 1];
    end;
  end;
  lookup_count := lookup_count - 1;
  undefine lookup_queue[lookup_count];
  lookup_issued := lookup_issued - 1;
end;

-- reset, after the tag walk

startstate "reset"
begin
  for r: req_t do
    undefine req[r];
    req[r].busy := false;
  end;
  undefine lookup_queue;
  lookup_count := 0;
  lookup_issued := 0;
  blocked := false;
  undefine cause;

  clear_op(issue_stage);
  clear_op(read_stage);
  undefine decision;
  decision.kind := D_NONE;

  for w: way_t do
    undefine way[w];
    way[w].valid := false;
    undefine data[w];
  end;
  lru := 0;
  for t: tile_t do
    occupancy[t] := 0;
    pending[t] := 0;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine fill_buffer;
  fill_count := 0;

  credits := RSP_CREDITS;
  response_count := 0;
  flush_state := F_IDLE;
  undefine walk_next;
  settle := false;
end;

-- one edge of clk. its inputs are a lookup from the crossbar (0 for none,
-- else request and line), a fill from the fill engine (0 for none, 1 for
-- data, 2 for an AXI error), the crossbar's response queue giving its head to
-- the core, and a flush command.

procedure edge(arrival: 0..REQUESTS*LINES; fill_entry: entry_t; fill: 0..2;
               drain: boolean; flush: boolean);
var
  next: op_t;
  squash: boolean;
  retired: boolean;
  start_walk: boolean;
  fill_wants: boolean;
  e: entry_t;
  r: req_t;
  l: line_t;
  t: tile_t;
  v: way_t;
  w: 0..WAYS;
  room: boolean;
  found: boolean;
begin
  squash := false;
  retired := false;
  clear_op(next);

  -- issue choice, from registered state
  fill_wants := false;
  if fill_count > 0 then
    e := fill_buffer[0];
    if mt[e].state = M_FILLED then
      fill_wants := true;
      next.kind := OP_FILL;
      next.entry := e;
    elsif mt[e].state = M_DELIVER & mt[e].count > deliveries_in_flight(e) then
      fill_wants := true;
      next.kind := OP_DELIVER;
      next.entry := e;
    end;
  end;
  if read_stage.kind = OP_FILL | read_stage.kind = OP_WALK then
    clear_op(next);
    next.kind := OP_WRITE;
  elsif flush_state = F_WALK & walk_next < WALK_SETS then
    if fill_wants then
      error "fill operation wants the tag port during a flush walk";
    end;
    clear_op(next);
    next.kind := OP_WALK;
    next.set := walk_next;
  elsif !fill_wants & flush_state = F_IDLE & lookup_issued < lookup_count then
    if blocked & LEVEL_REPLAY then
      if cause_clear() then
        blocked := false;
        undefine cause;
      end;
    end;
    if !blocked then
      next.kind := OP_LOOKUP;
      next.req := lookup_queue[lookup_issued];
    end;
  end;

  start_walk := flush_state = F_STOP & table_empty()
                & (!WALK_AFTER_DECISIONS | !lookup_in_flight());

  -- data stage and response out
  switch decision.kind
  case D_HIT:
    respond(decision.req, data[decision.way]);
  case D_FILL:
    data[decision.way] := decision.data;
  case D_DELIVER:
    respond(decision.req, decision.data);
  end;
  undefine decision;
  decision.kind := D_NONE;

  -- decision
  switch read_stage.kind
  case OP_LOOKUP:
    r := read_stage.req;
    l := req[r].line;
    t := tile_of(r);
    assert lookup_count > 0 & lookup_queue[0] = r "lookup decided out of order";
    w := hit_way(l);

    if w < WAYS then
      if credits > 0 then
        assert !way[w].stale | flush_state != F_IDLE "hit on content fetched before a finished flush";
        credits := credits - 1;
        decision.kind := D_HIT;
        decision.req := r;
        decision.way := w;
        lru := other(w);
        pop_lookup();
      else
        squash := true;
        cause := C_CREDIT;
      end;

    elsif has_entry(l) then
      if entry_full(l) then
        squash := true;
        cause := C_WAITERS;
      else
        for f: entry_t do
          if mt[f].state != M_FREE & mt[f].line = l then
            mt[f].waiter[mt[f].count] := r;
            mt[f].count := mt[f].count + 1;
            if mt[f].state != M_WAIT & mt[f].failed then
              req[r].zero_ok := true;
            end;
          end;
        end;
        pop_lookup();
      end;

    elsif table_full() then
      squash := true;
      cause := C_TABLE;

    elsif all_victims() then
      squash := true;
      cause := C_VICTIM;

    else
      room := occupancy[t] + pending[t] < quota(t);
      found := false;

      -- first invalid way
      if room then
        for x: way_t do
          if !found & !way[x].valid & !is_victim(x) then
            found := true;
            v := x;
          end;
        end;
      end;

      -- pseudo-LRU way
      if room & !found then
        found := true;
        if !is_victim(lru) then
          v := lru;
        else
          v := other(lru);
        end;
      end;

      -- pseudo-LRU way among own lines
      if !room then
        if !is_victim(lru) & way[lru].valid & way[lru].owner = t then
          found := true;
          v := lru;
        elsif !is_victim(other(lru)) & way[other(lru)].valid & way[other(lru)].owner = t then
          found := true;
          v := other(lru);
        end;
      end;

      -- any free entry, since free entries are alike
      undefine e;
      for f: entry_t do
        if mt[f].state = M_FREE then
          e := f;
        end;
      end;

      mt[e].state := M_WAIT;
      mt[e].line := l;
      mt[e].owner := t;
      mt[e].alloc := found;
      mt[e].count := 1;
      mt[e].waiter[0] := r;
      mt[e].stale := false;
      if found then
        mt[e].victim := v;
        mt[e].counted := !(way[v].valid & way[v].owner = t);
        lru := other(v);
      else
        mt[e].counted := false;
      end;
      if mt[e].counted then
        pending[t] := pending[t] + 1;
      end;
      pop_lookup();
    end;

    if squash then
      blocked := true;
      lookup_issued := 0;
    end;

  case OP_FILL:
    e := read_stage.entry;
    assert mt[e].state = M_RMW "fill decision for an entry not in its read";
    t := mt[e].owner;
    if mt[e].counted then
      pending[t] := pending[t] - 1;
    end;
    if mt[e].alloc & !mt[e].failed then
      v := mt[e].victim;
      if way[v].valid then
        occupancy[way[v].owner] := occupancy[way[v].owner] - 1;
      end;
      occupancy[t] := occupancy[t] + 1;
      way[v].valid := true;
      way[v].owner := t;
      way[v].line := mt[e].line;
      way[v].stale := mt[e].stale;
      decision.kind := D_FILL;
      decision.way := v;
      decision.data.zero := false;
      decision.data.line := mt[e].line;
    end;
    mt[e].state := M_DELIVER;

  case OP_DELIVER:
    e := read_stage.entry;
    assert mt[e].state = M_DELIVER & mt[e].count > 0 "delivery for an entry with no waiter";
    if credits > 0 then
      assert !mt[e].stale | flush_state != F_IDLE "delivery of content fetched before a finished flush";
      credits := credits - 1;
      decision.kind := D_DELIVER;
      decision.req := mt[e].waiter[0];
      decision.data.zero := mt[e].failed;
      if !mt[e].failed then
        decision.data.line := mt[e].line;
      end;
      for k: 0..WAITERS-1 do
        if k + 1 < mt[e].count then
          mt[e].waiter[k] := mt[e].waiter[k + 1];
        end;
      end;
      mt[e].count := mt[e].count - 1;
      undefine mt[e].waiter[mt[e].count];

      -- retire
      if mt[e].count = 0 then
        free_entry(e);
        for k: 0..FILL_BUFFER-1 do
          if k + 1 < fill_count then
            fill_buffer[k] := fill_buffer[k + 1];
          end;
        end;
        fill_count := fill_count - 1;
        undefine fill_buffer[fill_count];
        retired := true;
      end;
    end;

  case OP_WALK:
    if read_stage.set = 0 then
      for x: way_t do
        if way[x].valid & flushed(way[x].line) then
          occupancy[way[x].owner] := occupancy[way[x].owner] - 1;
          undefine way[x];
          way[x].valid := false;
          undefine data[x];
        end;
      end;
    end;
    if read_stage.set = WALK_SETS - 1 then
      flush_state := F_IDLE;
      undefine walk_next;
    end;
  end;

  -- read stage, where a squash cancels every younger lookup
  if squash & issue_stage.kind = OP_LOOKUP then
    clear_op(read_stage);
  else
    read_stage := issue_stage;
  end;

  -- issue
  if squash & next.kind = OP_LOOKUP then
    clear_op(next);
  end;
  switch next.kind
  case OP_LOOKUP:
    lookup_issued := lookup_issued + 1;
  case OP_FILL:
    mt[next.entry].state := M_RMW;
  case OP_WALK:
    walk_next := walk_next + 1;
  end;
  issue_stage := next;

  if start_walk then
    flush_state := F_WALK;
    walk_next := 0;
  end;

  -- the earlier rule lets a squashed lookup issue again after a retire
  if retired & !LEVEL_REPLAY then
    blocked := false;
    undefine cause;
  end;

  -- crossbar response queue
  if drain then
    response_count := response_count - 1;
    credits := credits + 1;
  end;

  -- inputs
  if arrival > 0 then
    r := (arrival - 1) / LINES;
    req[r].busy := true;
    req[r].line := (arrival - 1) % LINES;
    req[r].zero_ok := false;
    lookup_queue[lookup_count] := r;
    lookup_count := lookup_count + 1;
  end;

  if fill > 0 then
    mt[fill_entry].state := M_FILLED;
    mt[fill_entry].failed := fill = 2;
    if fill = 2 then
      for k: 0..WAITERS-1 do
        if k < mt[fill_entry].count then
          req[mt[fill_entry].waiter[k]].zero_ok := true;
        end;
      end;
    end;
    fill_buffer[fill_count] := fill_entry;
    fill_count := fill_count + 1;
  end;

  if flush then
    flush_state := F_STOP;

    -- ghost: content fetched before the command
    for x: way_t do
      if way[x].valid & flushed(way[x].line) then
        way[x].stale := true;
      end;
    end;
    for f: entry_t do
      if mt[f].state != M_FREE & flushed(mt[f].line) then
        mt[f].stale := true;
      end;
    end;
  end;
end;

-- tile 0 asks for lines 0 and 1, tile 1 for lines 0 and 2
function may_request(r: req_t; l: line_t): boolean;
begin
  if tile_of(r) = 0 then
    return l != 2;
  end;
  return l != 1;
end;

function fill_ready(e: entry_t): boolean;
begin
  return mt[e].state = M_WAIT & fill_count < FILL_BUFFER;
end;

function idle(): boolean;
begin
  for r: req_t do
    if req[r].busy then
      return false;
    end;
  end;
  return flush_state = F_IDLE;
end;

ruleset arrival: 0..REQUESTS*LINES; fill_entry: entry_t; fill: 0..2;
        drain: boolean; flush: boolean do
  rule "clock edge"
    !settle
    & (arrival = 0 | (!req[(arrival - 1) / LINES].busy
                      & may_request((arrival - 1) / LINES, (arrival - 1) % LINES)))
    & (fill = 0 | fill_ready(fill_entry))
    & (!drain | response_count > 0)
    & (!flush | flush_state = F_IDLE)
  ==>
  begin
    edge(arrival, fill_entry, fill, drain, flush);
  end;
end;

-- from any state the environment can stop sending and then answer every
-- read and take every response at once. the bank must then reach idle, and
-- an edge that changes nothing before that is reported as a deadlock.

rule "environment settles"
  !settle & !idle()
==>
begin
  settle := true;
end;

ruleset fill_entry: entry_t; fill: 0..2 do
  rule "clock edge, settled environment"
    settle
    & (fill = 0 -> forall f: entry_t do !fill_ready(f) end)
    & (fill > 0 -> fill_ready(fill_entry))
  ==>
  begin
    edge(0, fill_entry, fill, response_count > 0, false);
    if idle() then
      settle := false;
    end;
  end;
end;

-- ownership

function owned(t: tile_t): 0..WAYS;
var
  n: 0..WAYS;
begin
  n := 0;
  for x: way_t do
    if way[x].valid & way[x].owner = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function counted_entries(t: tile_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if mt[e].state != M_FREE & mt[e].state != M_DELIVER & mt[e].counted & mt[e].owner = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function places(r: req_t): 0..REQUESTS;
var
  n: 0..REQUESTS;
begin
  n := 0;
  for i: 0..REQUESTS-1 do
    if i < lookup_count & lookup_queue[i] = r then
      n := n + 1;
    end;
  end;
  for e: entry_t do
    for k: 0..WAITERS-1 do
      if mt[e].state != M_FREE & k < mt[e].count & mt[e].waiter[k] = r then
        n := n + 1;
      end;
    end;
  end;
  if (decision.kind = D_HIT | decision.kind = D_DELIVER) & decision.req = r then
    n := n + 1;
  end;
  return n;
end;

invariant "occupancy counts the lines a tile owns"
  forall t: tile_t do
    occupancy[t] = owned(t)
  end;

invariant "pending counts the allocations that add a line"
  forall t: tile_t do
    pending[t] = counted_entries(t)
  end;

invariant "occupancy with pending stays within the quota"
  forall t: tile_t do
    occupancy[t] + pending[t] <= quota(t)
  end;

invariant "a line has one copy"
  forall x: way_t do
    way[x].valid -> !(way[other(x)].valid & way[other(x)].line = way[x].line)
  end;

invariant "a line has one miss entry"
  forall e: entry_t do forall f: entry_t do
    (e != f & mt[e].state != M_FREE & mt[f].state != M_FREE) -> mt[e].line != mt[f].line
  end end;

invariant "a line waiting for its fill is not cached"
  forall e: entry_t do forall x: way_t do
    (mt[e].state != M_FREE & mt[e].state != M_DELIVER & way[x].valid) -> way[x].line != mt[e].line
  end end;

invariant "every outstanding request is in exactly one place"
  forall r: req_t do
    places(r) = (req[r].busy ? 1 : 0)
  end;

invariant "response credits are conserved"
  credits + response_count
    + ((decision.kind = D_HIT | decision.kind = D_DELIVER) ? 1 : 0) = RSP_CREDITS;

invariant "the miss table is empty while the walker runs"
  flush_state = F_WALK -> table_empty();

invariant "no content fetched before a finished flush"
  flush_state = F_IDLE ->
    (forall x: way_t do way[x].valid -> !way[x].stale end
     & forall e: entry_t do mt[e].state != M_FREE -> !mt[e].stale end);
