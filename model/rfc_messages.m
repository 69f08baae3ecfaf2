const
  TILES: 2;
  REQUESTS: 3;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  RSP_CREDITS: 1;
  FILL_CREDITS: 1;
  REFS: 2;
  QUOTA0: 1;
  QUOTA1: 2;

  -- a FLUSH write waits while FLUSH_BUSY reads 1. false keeps only the wait
  -- for the acknowledge of the previous COMMIT or FLUSH.
  HOLD_FLUSH: true;

type
  tile_t: 0..TILES-1;
  req_t: 0..REQUESTS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: scalarset(ENTRIES);
  ref_t: 0..REFS-1;
  mask_t: array[ref_t] of boolean;

  data_t: record
    zero: boolean;
    line: line_t;
  end;

  request_t: record
    busy: boolean;
    line: line_t;
    zero_ok: boolean;
  end;

  response_t: record
    req: req_t;
    data: data_t;
  end;

  tag_t: record
    valid: boolean;
    owner: tile_t;
    line: line_t;
    stale: boolean;
  end;

  -- an entry waits for AXI, sits in the R register, and then delivers to
  -- its waiters from the fill buffer after the tag write
  entry_state_t: enum { M_FREE, M_WAIT, M_RETURNED, M_DELIVER };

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

  kind_t: enum { K_BLOCK, K_HIT, K_MERGE, K_ALLOC };
  xfer_kind_t: enum { X_COMMIT, X_FLUSH };

var
  req: array[req_t] of request_t;
  lookup_queue: array[0..REQUESTS-1] of req_t;
  lookup_count: 0..REQUESTS;
  response_queue: array[0..RSP_CREDITS-1] of response_t;
  response_count: 0..RSP_CREDITS;

  way: array[way_t] of tag_t;
  lru: way_t;
  occupancy: array[tile_t] of 0..WAYS;
  pending: array[tile_t] of 0..ENTRIES;
  mt: array[entry_t] of entry_rec_t;
  fill_buffer: array[0..FILL_CREDITS-1] of entry_t;
  fill_count: 0..FILL_CREDITS;
  flushing: boolean;
  flush_mask: mask_t;
  r_full: boolean;
  r_entry: entry_t;

  req_toggle: boolean;
  ack_toggle: boolean;
  xfer_kind: xfer_kind_t;
  xfer_mask: mask_t;
  flush_busy: boolean;

-- helpers

-- requests 0 and 1 belong to tile 0 and request 2 to tile 1. lines 0 and 1
-- are in reference slot 0 and line 2 in slot 1.

function tile_of(r: req_t): tile_t;
begin
  if r = REQUESTS - 1 then
    return 1;
  end;
  return 0;
end;

function ref_of(l: line_t): ref_t;
begin
  if l = LINES - 1 then
    return 1;
  end;
  return 0;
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

function rsp_credit(): boolean;
begin
  return response_count < RSP_CREDITS;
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

function read_failed(e: entry_t): boolean;
begin
  if mt[e].state = M_WAIT then
    return false;
  end;
  return mt[e].failed;
end;

function decide(l: line_t): kind_t;
var
  free: boolean;
  candidate: boolean;
begin
  for w: way_t do
    if way[w].valid & way[w].line = l then
      if rsp_credit() then
        return K_HIT;
      end;
      return K_BLOCK;
    end;
  end;

  for e: entry_t do
    if mt[e].state != M_FREE & mt[e].line = l then
      if mt[e].count < WAITERS then
        return K_MERGE;
      end;
      return K_BLOCK;
    end;
  end;

  free := false;
  for e: entry_t do
    if mt[e].state = M_FREE then
      free := true;
    end;
  end;
  candidate := false;
  for w: way_t do
    if !is_victim(w) then
      candidate := true;
    end;
  end;
  if free & candidate then
    return K_ALLOC;
  end;
  return K_BLOCK;
end;

procedure push_response(r: req_t; d: data_t);
begin
  assert response_count < RSP_CREDITS "response without a credit";
  response_queue[response_count].req := r;
  response_queue[response_count].data := d;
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
end;

procedure free_entry(e: entry_t);
begin
  undefine mt[e];
  mt[e].state := M_FREE;
end;

-- reset

startstate "reset"
begin
  for r: req_t do
    undefine req[r];
    req[r].busy := false;
  end;
  undefine lookup_queue;
  lookup_count := 0;
  undefine response_queue;
  response_count := 0;

  for w: way_t do
    undefine way[w];
    way[w].valid := false;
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
  flushing := false;
  undefine flush_mask;
  r_full := false;
  undefine r_entry;

  req_toggle := false;
  ack_toggle := false;
  undefine xfer_kind;
  undefine xfer_mask;
  flush_busy := false;
end;

-- cores

ruleset r: req_t; l: line_t do
  rule "core sends a request"
    !req[r].busy
  ==>
  begin
    req[r].busy := true;
    req[r].line := l;
    req[r].zero_ok := false;
    lookup_queue[lookup_count] := r;
    lookup_count := lookup_count + 1;
  end;
end;

rule "core takes a response"
  response_count > 0
==>
var
  r: req_t;
  d: data_t;
begin
  r := response_queue[0].req;
  d := response_queue[0].data;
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

  for i: 0..RSP_CREDITS-1 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_queue[response_count];
end;

-- bank lookups

rule "lookup hits"
  lookup_count > 0 & !flushing & decide(req[lookup_queue[0]].line) = K_HIT
==>
var
  r: req_t;
  d: data_t;
begin
  r := lookup_queue[0];
  for w: way_t do
    if way[w].valid & way[w].line = req[r].line then
      d.zero := false;
      d.line := way[w].line;
      push_response(r, d);
      lru := other(w);
    end;
  end;
  pop_lookup();
end;

rule "lookup merges"
  lookup_count > 0 & !flushing & decide(req[lookup_queue[0]].line) = K_MERGE
==>
var
  r: req_t;
  n: 0..WAITERS;
begin
  r := lookup_queue[0];
  for e: entry_t do
    if mt[e].state != M_FREE & mt[e].line = req[r].line then
      n := mt[e].count;
      mt[e].waiter[n] := r;
      mt[e].count := n + 1;

      -- a waiter that joins after the read failed also gets zero
      if read_failed(e) then
        req[r].zero_ok := true;
      end;
    end;
  end;
  pop_lookup();
end;

ruleset e: entry_t do
  rule "lookup allocates"
    lookup_count > 0 & !flushing & mt[e].state = M_FREE
    & decide(req[lookup_queue[0]].line) = K_ALLOC
  ==>
  var
    r: req_t;
    t: tile_t;
    l: line_t;
    room: boolean;
    found: boolean;
    v: way_t;
  begin
    r := lookup_queue[0];
    t := tile_of(r);
    l := req[r].line;
    room := occupancy[t] + pending[t] < quota(t);
    found := false;

    -- first invalid way
    if room then
      for w: way_t do
        if !found & !way[w].valid & !is_victim(w) then
          found := true;
          v := w;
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
end;

-- AXI and fill engine

ruleset e: entry_t; bad: boolean do
  rule "AXI returns read data"
    mt[e].state = M_WAIT & !r_full
  ==>
  begin
    mt[e].state := M_RETURNED;
    mt[e].failed := bad;
    if bad then
      for k: 0..WAITERS-1 do
        if k < mt[e].count then
          req[mt[e].waiter[k]].zero_ok := true;
        end;
      end;
    end;
    r_full := true;
    r_entry := e;
  end;
end;

rule "fill engine sends a fill"
  r_full & fill_count < FILL_CREDITS
==>
var
  e: entry_t;
  v: way_t;
  t: tile_t;
begin
  e := r_entry;
  if mt[e].state != M_RETURNED then
    error "fill for an entry that is not waiting";
  end;
  fill_buffer[fill_count] := e;
  fill_count := fill_count + 1;
  r_full := false;
  undefine r_entry;

  -- tag write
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
  end;
  mt[e].state := M_DELIVER;
end;

-- fill sequencer

rule "fill delivers to a waiter"
  fill_count > 0 & mt[fill_buffer[0]].state = M_DELIVER & rsp_credit()
==>
var
  e: entry_t;
  d: data_t;
begin
  e := fill_buffer[0];
  assert mt[e].count > 0 "entry delivering with no waiter";
  d.zero := mt[e].failed;
  if !mt[e].failed then
    d.line := mt[e].line;
  end;
  push_response(mt[e].waiter[0], d);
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
    for k: 0..FILL_CREDITS-1 do
      if k + 1 < fill_count then
        fill_buffer[k] := fill_buffer[k + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fill_buffer[fill_count];
  end;
end;

-- flush walk

rule "bank walks for a flush"
  flushing & table_empty()
==>
begin
  for w: way_t do
    if way[w].valid & flush_mask[ref_of(way[w].line)] then
      occupancy[way[w].owner] := occupancy[way[w].owner] - 1;
      undefine way[w];
      way[w].valid := false;
    end;
  end;

  -- done crosses and software reads FLUSH_BUSY as 0 at once
  if !flush_busy then
    error "flush done with no flush outstanding";
  end;
  flush_busy := false;
  flushing := false;
  undefine flush_mask;
end;

-- register crossing

-- a write loads the held copy and flips the request toggle. a write while
-- the acknowledge toggle differs waits with HREADYOUT low.

function xfer_busy(): boolean;
begin
  return req_toggle != ack_toggle;
end;

rule "software writes COMMIT"
  !xfer_busy()
==>
begin
  xfer_kind := X_COMMIT;
  req_toggle := !req_toggle;
end;

-- slot 0 is flushed and slot 1 must keep its line
rule "software writes FLUSH"
  !xfer_busy() & (!HOLD_FLUSH | !flush_busy)
==>
begin
  xfer_kind := X_FLUSH;
  req_toggle := !req_toggle;
  xfer_mask[0] := true;
  xfer_mask[1] := false;
  flush_busy := true;
end;

rule "core side takes the set"
  xfer_busy()
==>
begin
  if xfer_kind = X_FLUSH then
    if flushing then
      error "flush command while the bank is flushing";
    end;
    flushing := true;
    flush_mask := xfer_mask;

    -- ghost: content fetched before the command
    for w: way_t do
      if way[w].valid & flush_mask[ref_of(way[w].line)] then
        way[w].stale := true;
      end;
    end;
    for e: entry_t do
      if mt[e].state != M_FREE & flush_mask[ref_of(mt[e].line)] then
        mt[e].stale := true;
      end;
    end;
  end;
  ack_toggle := req_toggle;
  undefine xfer_kind;
  undefine xfer_mask;
end;

-- ownership

function owned(t: tile_t): 0..WAYS;
var
  n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if way[w].valid & way[w].owner = t then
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
  for i: 0..RSP_CREDITS-1 do
    if i < response_count & response_queue[i].req = r then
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
  forall w: way_t do
    way[w].valid -> !(way[other(w)].valid & way[other(w)].line = way[w].line)
  end;

invariant "a line has one miss entry"
  forall e: entry_t do forall f: entry_t do
    (e != f & mt[e].state != M_FREE & mt[f].state != M_FREE) -> mt[e].line != mt[f].line
  end end;

invariant "a line waiting for its fill is not cached"
  forall e: entry_t do forall w: way_t do
    (mt[e].state != M_FREE & mt[e].state != M_DELIVER & way[w].valid) -> way[w].line != mt[e].line
  end end;

invariant "no content fetched before a finished flush"
  !flushing ->
    (forall w: way_t do way[w].valid -> !way[w].stale end
     & forall e: entry_t do mt[e].state != M_FREE -> !mt[e].stale end);

invariant "every outstanding request is in exactly one place"
  forall r: req_t do
    places(r) = (req[r].busy ? 1 : 0)
  end;

-- deadlock

liveness "every request is answered and every flush finishes"
  !flush_busy & forall r: req_t do !req[r].busy end;
