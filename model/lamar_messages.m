-- Lamar-SF message model: cores, cluster-cache bank, one directory slice and the socket

const
  CORE_COUNT        : 2;
  LINE_COUNT        : 2;
  ID_COUNT          : 2;
  TABLE_SIZE        : 2;
  REPLAY_SIZE       : 2;
  UPDATE_QUEUE_SIZE : 1;
  PROBE_QUEUE_SIZE  : 1;
  PROBE_CREDITS     : 1;
  ANSWER_CREDITS    : 2;
  BUDGET            : 3;

type
  core_t   : scalarset(CORE_COUNT);
  line_t   : scalarset(LINE_COUNT);
  id_t     : scalarset(ID_COUNT);
  entry_t  : 0..TABLE_SIZE - 1;
  slot_t   : 0..REPLAY_SIZE - 1;
  ledger_t : 0..BUDGET - 1;

  cache_t   : enum { CACHE_I, CACHE_S, CACHE_X };
  grant_t   : enum { NO_GRANT, GRANT_S, GRANT_X, GRANT_UPGRADE };
  update_t  : enum { FILL_S, FILL_E, UPGRADE, EVICT };
  probe_t   : enum { SHR, INV, BINV };
  dstate_t  : enum { SHARED, OWNED };
  opkind_t  : enum { OP_UPDATE, OP_PROBE };

  mask_t : array [core_t] of boolean;

  op_t : record
    kind   : opkind_t;
    line   : line_t;
    update : update_t;
    core   : core_t;
    probe  : probe_t;
    id     : id_t;
  end;

  entry_r : record
    valid   : boolean;
    line    : line_t;
    kind    : probe_t;
    id      : id_t;
    waiting : mask_t;
    kept    : mask_t;
    sent    : boolean;
    deliver : mask_t;
  end;

  replay_r : record
    valid      : boolean;
    op         : op_t;
    wait_entry : boolean;
  end;

  queued_r : record
    valid : boolean;
    op    : op_t;
  end;

  answer_r : record
    valid : boolean;
    kept  : boolean;
  end;

  socket_r : record
    outstanding : boolean;
    line        : line_t;
    probe       : probe_t;
    holders     : mask_t;
    owners      : mask_t;
  end;

var
  -- CACHE_X stands for E and M: the directory cannot tell them apart
  cache   : array [core_t] of array [line_t] of cache_t;
  grant   : array [core_t] of array [line_t] of grant_t;

  -- the slice's set has one way, so a fill of one line victimises the other
  dir_valid : boolean;
  dir_tag   : line_t;
  dir_state : dstate_t;
  dir_mask  : mask_t;

  table        : array [entry_t] of entry_r;
  replay       : array [slot_t] of replay_r;
  update_queue : array [0..UPDATE_QUEUE_SIZE - 1] of queued_r;
  probe_queue  : array [0..PROBE_QUEUE_SIZE - 1] of queued_r;
  credits      : 0..PROBE_CREDITS;
  answers      : array [entry_t] of array [core_t] of answer_r;
  socket       : array [id_t] of socket_r;

  -- accepted operations that have not yet taken effect, oldest first
  ledger : array [ledger_t] of queued_r;

  -- operations that may still be accepted before the slice next goes quiet
  budget : 0..BUDGET;

-- Helpers

function same_op(a : op_t; b : op_t) : boolean;
begin
  if a.kind != b.kind | a.line != b.line then
    return false;
  end;
  if a.kind = OP_UPDATE then
    return a.update = b.update & a.core = b.core;
  end;
  return a.id = b.id;
end;

function holds(c : core_t; l : line_t) : boolean;
begin
  return cache[c][l] != CACHE_I | grant[c][l] != NO_GRANT;
end;

function owns(c : core_t; l : line_t) : boolean;
begin
  return cache[c][l] = CACHE_X | grant[c][l] = GRANT_X | grant[c][l] = GRANT_UPGRADE;
end;

function mask_empty(m : mask_t) : boolean;
begin
  return forall c : core_t do !m[c] end;
end;

function answers_in_flight() : 0..TABLE_SIZE * CORE_COUNT;
var n : 0..TABLE_SIZE * CORE_COUNT;
begin
  n := 0;
  for e : entry_t do
    for c : core_t do
      if answers[e][c].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function replay_free() : 0..REPLAY_SIZE;
var n : 0..REPLAY_SIZE;
begin
  n := 0;
  for s : slot_t do
    if !replay[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function table_free() : boolean;
begin
  return exists e : entry_t do !table[e].valid end;
end;

function line_in_table(l : line_t) : boolean;
begin
  return exists e : entry_t do table[e].valid & table[e].line = l end;
end;

-- replay entries older than slot limit (all of them for limit = REPLAY_SIZE)
function line_in_replay(l : line_t; limit : 0..REPLAY_SIZE) : boolean;
begin
  return exists s : slot_t do
    s < limit & replay[s].valid & replay[s].op.line = l
  end;
end;

function replay_ready(s : slot_t) : boolean;
begin
  return replay[s].valid
       & !line_in_table(replay[s].op.line)
       & !line_in_replay(replay[s].op.line, s)
       & (!replay[s].wait_entry | table_free());
end;

function update_waiting(l : line_t) : boolean;
begin
  return exists i : 0..UPDATE_QUEUE_SIZE - 1 do
    update_queue[i].valid & update_queue[i].op.line = l
  end;
end;

-- Ordering ledger

procedure ledger_append(op : op_t);
var placed : boolean;
begin
  placed := false;
  for i : ledger_t do
    if !placed & !ledger[i].valid then
      ledger[i].valid := true;
      ledger[i].op := op;
      placed := true;
    end;
  end;
  assert placed "ledger overflow";
end;

-- An update must not pass an older update of its line. A socket probe must
-- not pass an older probe of its line nor an update accepted before it.
procedure ledger_effect(op : op_t);
var found : boolean;
begin
  found := false;
  for i : ledger_t do
    if !found & ledger[i].valid then
      if same_op(ledger[i].op, op) then
        found := true;
        for j : ledger_t do
          if j > i then
            ledger[j - 1] := ledger[j];
          end;
        end;
        ledger[BUDGET - 1].valid := false;
        undefine ledger[BUDGET - 1].op;
      elsif ledger[i].op.line = op.line then
        if op.kind = OP_PROBE | ledger[i].op.kind = OP_UPDATE then
          error "operation took effect ahead of an older one of its line";
        end;
      end;
    end;
  end;
  assert found "operation took effect twice or was never accepted";
end;

function ledger_fill(c : core_t; l : line_t) : boolean;
begin
  return exists i : ledger_t do
    ledger[i].valid & ledger[i].op.kind = OP_UPDATE & ledger[i].op.line = l
    & ledger[i].op.core = c & ledger[i].op.update != EVICT
  end;
end;

-- Slice actions

procedure clear_entry(e : entry_t);
begin
  table[e].valid := false;
  undefine table[e].line;
  undefine table[e].kind;
  undefine table[e].id;
  undefine table[e].waiting;
  undefine table[e].kept;
  undefine table[e].sent;
  undefine table[e].deliver;
end;

procedure clear_directory();
begin
  dir_valid := false;
  undefine dir_tag;
  undefine dir_state;
  undefine dir_mask;
end;

function allocate(l : line_t; kind : probe_t; m : mask_t) : entry_t;
var done : boolean;
    index : entry_t;
begin
  done := false;
  for e : entry_t do
    if !done & !table[e].valid then
      done := true;
      index := e;
      table[e].valid := true;
      table[e].line := l;
      table[e].kind := kind;
      undefine table[e].id;
      table[e].waiting := m;
      for c : core_t do
        table[e].kept[c] := false;
        table[e].deliver[c] := false;
      end;
      table[e].sent := false;
    end;
  end;
  assert done "allocation without a free entry";
  return index;
end;

procedure respond(id : id_t);
begin
  assert socket[id].outstanding "socket response for an ID that is not outstanding";
  if socket[id].probe = INV then
    assert mask_empty(socket[id].holders) "INV answered while a core kept its copy";
  else
    assert mask_empty(socket[id].owners) "SHR answered while a core kept an exclusive copy";
  end;
  socket[id].outstanding := false;
  undefine socket[id].line;
  undefine socket[id].probe;
  undefine socket[id].holders;
  undefine socket[id].owners;
end;

procedure push_replay(op : op_t; wait_entry : boolean);
var done : boolean;
begin
  done := false;
  for s : slot_t do
    if !done & !replay[s].valid then
      done := true;
      replay[s].valid := true;
      replay[s].op := op;
      replay[s].wait_entry := wait_entry;
    end;
  end;
  assert done "replay queue overflow: operation lost";
end;

procedure drop_replay(s : slot_t);
begin
  for t : slot_t do
    if t > s then
      replay[t - 1] := replay[t];
    end;
  end;
  replay[REPLAY_SIZE - 1].valid := false;
  undefine replay[REPLAY_SIZE - 1].op;
  undefine replay[REPLAY_SIZE - 1].wait_entry;
end;

-- Returns true when the operation took effect, false when it must wait, in
-- which case wait_entry says what for.
function execute(op : op_t; older : 0..REPLAY_SIZE; var wait_entry : boolean) : boolean;
var hit : boolean;
    m : mask_t;
    victim : entry_t;
begin
  wait_entry := false;
  if line_in_table(op.line) | line_in_replay(op.line, older) then
    return false;
  end;

  hit := dir_valid & dir_tag = op.line;

  if op.kind = OP_PROBE then
    if !hit then
      ledger_effect(op);
      respond(op.id);
    elsif op.probe = SHR & dir_state = SHARED then
      ledger_effect(op);
      respond(op.id);
    elsif table_free() then
      ledger_effect(op);
      table[allocate(op.line, op.probe, dir_mask)].id := op.id;
    else
      wait_entry := true;
      return false;
    end;
    return true;
  end;

  if op.update = EVICT then
    ledger_effect(op);
    if hit then
      dir_mask[op.core] := false;
      if mask_empty(dir_mask) then
        clear_directory();
      end;
    end;
    return true;
  end;

  if hit then
    ledger_effect(op);
    dir_mask[op.core] := true;
    if op.update != FILL_S then
      dir_state := OWNED;
    end;
    return true;
  end;

  if dir_valid then
    if !table_free() then
      wait_entry := true;
      return false;
    end;
    victim := allocate(dir_tag, BINV, dir_mask);
  end;
  ledger_effect(op);
  dir_valid := true;
  dir_tag := op.line;
  for c : core_t do
    m[c] := c = op.core;
  end;
  dir_mask := m;
  if op.update = FILL_S then
    dir_state := SHARED;
  else
    dir_state := OWNED;
  end;
  return true;
end;

procedure core_loses(c : core_t; l : line_t);
begin
  for id : id_t do
    if socket[id].outstanding & socket[id].line = l then
      socket[id].holders[c] := false;
      socket[id].owners[c] := false;
    end;
  end;
end;

procedure core_shares(c : core_t; l : line_t);
begin
  for id : id_t do
    if socket[id].outstanding & socket[id].line = l then
      socket[id].owners[c] := false;
    end;
  end;
end;

startstate
  for c : core_t do
    for l : line_t do
      cache[c][l] := CACHE_I;
      grant[c][l] := NO_GRANT;
    end;
  end;
  clear_directory();
  for e : entry_t do
    clear_entry(e);
    for c : core_t do
      answers[e][c].valid := false;
      undefine answers[e][c].kept;
    end;
  end;
  for s : slot_t do
    replay[s].valid := false;
    undefine replay[s].op;
    undefine replay[s].wait_entry;
  end;
  for i : 0..UPDATE_QUEUE_SIZE - 1 do
    update_queue[i].valid := false;
    undefine update_queue[i].op;
  end;
  for i : 0..PROBE_QUEUE_SIZE - 1 do
    probe_queue[i].valid := false;
    undefine probe_queue[i].op;
  end;
  for i : ledger_t do
    ledger[i].valid := false;
    undefine ledger[i].op;
  end;
  credits := PROBE_CREDITS;
  budget := BUDGET;
  for id : id_t do
    socket[id].outstanding := false;
    undefine socket[id].line;
    undefine socket[id].probe;
    undefine socket[id].holders;
    undefine socket[id].owners;
  end;
end;

-- Cores and their bank

procedure accept_update(c : core_t; l : line_t; k : update_t);
var op : op_t;
    placed : boolean;
begin
  op.kind := OP_UPDATE;
  op.line := l;
  op.update := k;
  op.core := c;
  undefine op.probe;
  undefine op.id;
  placed := false;
  for i : 0..UPDATE_QUEUE_SIZE - 1 do
    if !placed & !update_queue[i].valid then
      update_queue[i].valid := true;
      update_queue[i].op := op;
      placed := true;
    end;
  end;
  ledger_append(op);
  budget := budget - 1;
end;

ruleset c : core_t; l : line_t do

  rule "bank grants a shared fill"
    cache[c][l] = CACHE_I & grant[c][l] = NO_GRANT
    & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
    & forall d : core_t do d != c -> !owns(d, l) end
  ==>
    accept_update(c, l, FILL_S);
    grant[c][l] := GRANT_S;
  end;

  rule "bank grants an exclusive fill"
    cache[c][l] = CACHE_I & grant[c][l] = NO_GRANT
    & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
    & forall d : core_t do d != c -> !holds(d, l) end
  ==>
    accept_update(c, l, FILL_E);
    grant[c][l] := GRANT_X;
  end;

  rule "bank grants an upgrade"
    cache[c][l] = CACHE_S & grant[c][l] = NO_GRANT
    & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
    & forall d : core_t do d != c -> !holds(d, l) end
  ==>
    accept_update(c, l, UPGRADE);
    grant[c][l] := GRANT_UPGRADE;
  end;

  rule "core writes back a modified line"
    cache[c][l] = CACHE_X & grant[c][l] = NO_GRANT
    & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
  ==>
    accept_update(c, l, EVICT);
    cache[c][l] := CACHE_I;
    core_loses(c, l);
  end;

  rule "core drops a clean line"
    cache[c][l] != CACHE_I & grant[c][l] = NO_GRANT
  ==>
    cache[c][l] := CACHE_I;
    core_loses(c, l);
  end;

  rule "core receives its grant"
    grant[c][l] != NO_GRANT
  ==>
    switch grant[c][l]
    case GRANT_S:
      assert cache[c][l] = CACHE_I "shared grant to a core that holds the line";
      cache[c][l] := CACHE_S;
    case GRANT_X:
      assert cache[c][l] = CACHE_I "exclusive grant to a core that holds the line";
      cache[c][l] := CACHE_X;
    case GRANT_UPGRADE:
      assert cache[c][l] = CACHE_S "upgrade grant to a core without a shared copy";
      cache[c][l] := CACHE_X;
    end;
    grant[c][l] := NO_GRANT;
  end;

end;

-- Multicast probes through the bank

rule "bank takes a multicast probe and returns its credit"
  credits < PROBE_CREDITS
==>
  credits := credits + 1;
end;

-- The bank delivers a multicast probe to a core only once that core holds
-- every fill of the line that the slice has accepted for it. Otherwise the
-- core answers NONE, gets its fill afterwards and keeps a copy that the
-- socket response or the back-invalidation says is gone.
ruleset e : entry_t; c : core_t do

  rule "core takes a multicast probe and answers"
    table[e].valid & table[e].deliver[c]
    & grant[c][table[e].line] = NO_GRANT
    & answers_in_flight() < ANSWER_CREDITS
  ==>
  var l : line_t;
      kept : boolean;
  begin
    l := table[e].line;
    kept := false;
    if table[e].kind = SHR then
      if cache[c][l] != CACHE_I then
        cache[c][l] := CACHE_S;
        kept := true;
        core_shares(c, l);
      end;
    else
      cache[c][l] := CACHE_I;
      core_loses(c, l);
    end;
    table[e].deliver[c] := false;
    answers[e][c].valid := true;
    answers[e][c].kept := kept;
  end;

  rule "slice merges a core answer"
    answers[e][c].valid
  ==>
    assert table[e].valid & table[e].waiting[c] "answer from a core that was not probed";
    table[e].waiting[c] := false;
    if answers[e][c].kept then
      table[e].kept[c] := true;
    end;
    answers[e][c].valid := false;
    undefine answers[e][c].kept;
  end;

end;

-- Socket probes

ruleset id : id_t; l : line_t; p : probe_t do

  rule "socket sends a probe"
    p != BINV & !socket[id].outstanding & !probe_queue[PROBE_QUEUE_SIZE - 1].valid
    & budget > 0
  ==>
  var op : op_t;
      placed : boolean;
  begin
    op.kind := OP_PROBE;
    op.line := l;
    undefine op.update;
    undefine op.core;
    op.probe := p;
    op.id := id;
    placed := false;
    for i : 0..PROBE_QUEUE_SIZE - 1 do
      if !placed & !probe_queue[i].valid then
        probe_queue[i].valid := true;
        probe_queue[i].op := op;
        placed := true;
      end;
    end;
    ledger_append(op);
    budget := budget - 1;
    socket[id].outstanding := true;
    socket[id].line := l;
    socket[id].probe := p;
    for c : core_t do
      socket[id].holders[c] := holds(c, l);
      socket[id].owners[c] := owns(c, l);
    end;
  end;

end;

-- Slice operations, one at a time in any order that the issue rules allow

rule "slice issues an update"
  update_queue[0].valid & replay_free() > 0
==>
var op : op_t;
    wait_entry : boolean;
begin
  op := update_queue[0].op;
  for i : 0..UPDATE_QUEUE_SIZE - 1 do
    if i > 0 then
      update_queue[i - 1] := update_queue[i];
    end;
  end;
  update_queue[UPDATE_QUEUE_SIZE - 1].valid := false;
  undefine update_queue[UPDATE_QUEUE_SIZE - 1].op;
  if !execute(op, REPLAY_SIZE, wait_entry) then
    push_replay(op, wait_entry);
  end;
end;

rule "slice issues a socket probe"
  probe_queue[0].valid & replay_free() > 0 & !update_waiting(probe_queue[0].op.line)
==>
var op : op_t;
    wait_entry : boolean;
begin
  op := probe_queue[0].op;
  for i : 0..PROBE_QUEUE_SIZE - 1 do
    if i > 0 then
      probe_queue[i - 1] := probe_queue[i];
    end;
  end;
  probe_queue[PROBE_QUEUE_SIZE - 1].valid := false;
  undefine probe_queue[PROBE_QUEUE_SIZE - 1].op;
  if !execute(op, REPLAY_SIZE, wait_entry) then
    push_replay(op, wait_entry);
  end;
end;

ruleset s : slot_t do

  rule "slice issues a replay"
    replay_ready(s) & !(exists t : slot_t do t < s & replay_ready(t) end)
  ==>
  var wait_entry : boolean;
  begin
    if execute(replay[s].op, s, wait_entry) then
      drop_replay(s);
    else
      replay[s].wait_entry := wait_entry;
    end;
  end;

end;

ruleset e : entry_t do

  rule "slice sends a multicast probe"
    table[e].valid & !table[e].sent & credits > 0
    & !(exists f : entry_t do f < e & table[f].valid & !table[f].sent end)
  ==>
    table[e].sent := true;
    table[e].deliver := table[e].waiting;
    credits := credits - 1;
  end;

  rule "slice completes an entry"
    table[e].valid & table[e].sent & mask_empty(table[e].waiting)
    & mask_empty(table[e].deliver)
  ==>
  var kept : boolean;
      hit : boolean;
  begin
    hit := dir_valid & dir_tag = table[e].line;
    kept := !mask_empty(table[e].kept);
    switch table[e].kind
    case SHR:
      if hit then
        if kept then
          dir_mask := table[e].kept;
          dir_state := SHARED;
        else
          clear_directory();
        end;
      end;
      respond(table[e].id);
    case INV:
      if hit then
        clear_directory();
      end;
      respond(table[e].id);
    case BINV:
    end;
    clear_entry(e);
  end;

end;

function quiet() : boolean;
begin
  return (forall id : id_t do !socket[id].outstanding end)
       & (forall e : entry_t do !table[e].valid end)
       & (forall s : slot_t do !replay[s].valid end)
       & (forall c : core_t do forall l : line_t do grant[c][l] = NO_GRANT end end)
       & !update_queue[0].valid & !probe_queue[0].valid & credits = PROBE_CREDITS;
end;

rule "slice is quiet: traffic may resume"
  budget = 0 & quiet()
==>
  budget := BUDGET;
end;

-- Invariants

invariant "inclusion: every holder is listed, probed or being filled"
  forall c : core_t do forall l : line_t do
    holds(c, l) ->
      ((dir_valid & dir_tag = l & dir_mask[c])
       | (exists e : entry_t do
            table[e].valid & table[e].line = l & table[e].waiting[c]
            & !answers[e][c].valid end)
       | ledger_fill(c, l))
  end end;

invariant "single writer"
  forall l : line_t do forall c : core_t do forall d : core_t do
    (c != d & cache[c][l] = CACHE_X) -> cache[d][l] = CACHE_I
  end end end;

invariant "an exclusive copy is never behind a SHARED entry"
  forall c : core_t do forall l : line_t do
    (cache[c][l] = CACHE_X & dir_valid & dir_tag = l
     & dir_state = SHARED) -> ledger_fill(c, l)
  end end;

liveness "every accepted operation completes"
  quiet();

-- Coverage of the races

cover "fill victimises a tracked line"
  exists e : entry_t do table[e].valid & table[e].kind = BINV end;

cover "evict waits behind a probe"
  exists s : slot_t do replay[s].valid & replay[s].op.kind = OP_UPDATE
    & replay[s].op.update = EVICT end;

cover "replay queue full"
  forall s : slot_t do replay[s].valid end;

cover "probe waits for a table entry"
  exists s : slot_t do replay[s].valid & replay[s].wait_entry
    & replay[s].op.kind = OP_PROBE end;

cover "upgrade accepted while its core is being probed"
  exists c : core_t do exists e : entry_t do
    table[e].valid & table[e].waiting[c] & grant[c][table[e].line] = GRANT_UPGRADE
  end end;

cover "a victim line already has a probe entry"
  exists e : entry_t do exists f : entry_t do
    e != f & table[e].valid & table[f].valid & table[e].line = table[f].line
  end end;
