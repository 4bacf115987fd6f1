-- Lamar-SF slice pipeline model, one rule firing per clock edge

const
  CORE_COUNT        : 2;
  LINE_COUNT        : 4;
  SET0_LINES        : 3;
  SET_COUNT         : 2;
  WAY_COUNT         : 2;
  BUFFER_DEPTH      : 1;
  TABLE_SIZE        : 2;
  REPLAY_SIZE       : 2;
  RESPONSE_SIZE     : 1;
  UPDATE_QUEUE_SIZE : 1;
  PROBE_QUEUE_SIZE  : 1;
  ANSWER_QUEUE_SIZE : 2;
  ID_COUNT          : 2;
  BUDGET            : 4;

type
  core_t   : scalarset(CORE_COUNT);
  id_t     : scalarset(ID_COUNT);
  line_t   : 0..LINE_COUNT - 1;
  set_t    : 0..SET_COUNT - 1;
  way_t    : 0..WAY_COUNT - 1;
  depth_t  : 0..BUFFER_DEPTH - 1;
  entry_t  : 0..TABLE_SIZE - 1;
  slot_t   : 0..REPLAY_SIZE - 1;
  ledger_t : 0..BUDGET - 1;
  answer_t : 0..ANSWER_QUEUE_SIZE - 1;

  cache_t  : enum { CACHE_I, CACHE_S, CACHE_X };
  update_t : enum { FILL_S, FILL_E, UPGRADE, EVICT };
  probe_t  : enum { SHR, INV, BINV };
  dstate_t : enum { SHARED, OWNED };
  opkind_t : enum { OP_UPDATE, OP_PROBE, OP_COMPLETION };

  mask_t : array [core_t] of boolean;

  -- Way w of every set is word (set) of SRAM w, so a write is one word.
  word_t : record
    valid : boolean;
    tag   : line_t;
    state : dstate_t;
    mask  : mask_t;
  end;

  words_t : array [way_t] of word_t;

  op_t : record
    kind     : opkind_t;
    line     : line_t;
    update   : update_t;
    core     : core_t;
    probe    : probe_t;
    id       : id_t;
    entry    : entry_t;
    replay   : boolean;
    slot     : slot_t;
    reserved : boolean;
  end;

  stage1_t : record
    valid   : boolean;
    op      : op_t;
    skipped : boolean;
    data    : words_t;
  end;

  stage2_t : record
    valid : boolean;
    op    : op_t;
    data  : words_t;
  end;

  stage3_t : record
    valid   : boolean;
    op      : op_t;
    data    : words_t;
    pending : boolean;
    victim  : way_t;
  end;

  posted_t : record
    valid : boolean;
    set   : set_t;
    word  : word_t;
  end;

  post_t : record
    valid : boolean;
    way   : way_t;
    set   : set_t;
    word  : word_t;
  end;

  entry_r : record
    valid   : boolean;
    line    : line_t;
    kind    : probe_t;
    id      : id_t;
    waiting : mask_t;
    kept    : mask_t;
    sent    : boolean;
    issued  : boolean;
    deliver : mask_t;
  end;

  replay_r : record
    valid      : boolean;
    op         : op_t;
    wait_entry : boolean;
    in_flight  : boolean;
  end;

  queued_r : record
    valid : boolean;
    op    : op_t;
  end;

  answer_r : record
    valid : boolean;
    entry : entry_t;
    core  : core_t;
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
  cache : array [core_t] of array [line_t] of cache_t;

  -- SRAM contents, write buffer, last two drains and the directory as S3 left it
  sram    : array [way_t] of array [set_t] of word_t;
  buffer  : array [way_t] of array [depth_t] of posted_t;
  drained : array [way_t] of array [0..1] of posted_t;
  shadow  : array [way_t] of array [set_t] of word_t;

  stage1 : stage1_t;
  stage2 : stage2_t;
  stage3 : stage3_t;

  table        : array [entry_t] of entry_r;
  replay       : array [slot_t] of replay_r;
  update_queue : array [0..UPDATE_QUEUE_SIZE - 1] of queued_r;
  probe_queue  : array [0..PROBE_QUEUE_SIZE - 1] of queued_r;
  answers      : array [answer_t] of answer_r;
  responses    : 0..RESPONSE_SIZE;
  last_update  : boolean;

  socket : array [id_t] of socket_r;
  ledger : array [ledger_t] of queued_r;
  budget : 0..BUDGET;

-- Small helpers

function set_of(l : line_t) : set_t;
begin
  if l >= SET0_LINES then
    return 1;
  end;
  return 0;
end;

function mask_empty(m : mask_t) : boolean;
begin
  return forall c : core_t do !m[c] end;
end;

function word_equal(a : word_t; b : word_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.state = b.state
       & forall c : core_t do a.mask[c] = b.mask[c] end;
end;

procedure invalidate(var w : word_t);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.state;
  undefine w.mask;
end;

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

function is_new(op : op_t) : boolean;
begin
  return op.kind != OP_COMPLETION & !op.replay;
end;

function new_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if stage1.valid & is_new(stage1.op) then n := n + 1; end;
  if stage2.valid & is_new(stage2.op) then n := n + 1; end;
  if stage3.valid & is_new(stage3.op) then n := n + 1; end;
  return n;
end;

function reserved_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if stage1.valid & stage1.op.reserved then n := n + 1; end;
  if stage2.valid & stage2.op.reserved then n := n + 1; end;
  if stage3.valid & stage3.op.reserved then n := n + 1; end;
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

function line_in_replay(l : line_t; limit : 0..REPLAY_SIZE) : boolean;
begin
  return exists s : slot_t do
    s < limit & replay[s].valid & replay[s].op.line = l
  end;
end;

function replay_ready(s : slot_t) : boolean;
begin
  return replay[s].valid & !replay[s].in_flight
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

function buffer_full(w : way_t) : boolean;
begin
  return forall d : depth_t do buffer[w][d].valid end;
end;

function buffer_holds(w : way_t; s : set_t) : boolean;
begin
  return exists d : depth_t do buffer[w][d].valid & buffer[w][d].set = s end;
end;

function hit_way(words : words_t; l : line_t; var way : way_t) : boolean;
var found : boolean;
begin
  found := false;
  for w : way_t do
    if !found & words[w].valid & words[w].tag = l then
      found := true;
      way := w;
    end;
  end;
  return found;
end;

function quiet() : boolean;
begin
  return (forall id : id_t do !socket[id].outstanding end)
       & (forall e : entry_t do !table[e].valid end)
       & (forall s : slot_t do !replay[s].valid end)
       & (forall a : answer_t do !answers[a].valid end)
       & (forall w : way_t do !buffer[w][0].valid & !drained[w][0].valid
                            & !drained[w][1].valid end)
       & !stage1.valid & !stage2.valid & !stage3.valid
       & !update_queue[0].valid & !probe_queue[0].valid
       & responses = 0;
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

-- S3 helpers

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
  assert responses < RESPONSE_SIZE "response queue overflow: response lost";
  responses := responses + 1;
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
      end;
      table[e].sent := false;
      table[e].issued := false;
      undefine table[e].deliver;
    end;
  end;
  assert done "allocation without a free entry";
  return index;
end;

procedure retire(e : entry_t);
begin
  table[e].valid := false;
  undefine table[e].line;
  undefine table[e].kind;
  undefine table[e].id;
  undefine table[e].waiting;
  undefine table[e].kept;
  undefine table[e].sent;
  undefine table[e].issued;
  undefine table[e].deliver;
end;

-- Removing a slot moves the younger entries up, and every replay in flight
-- follows its entry.
procedure drop_replay(s : slot_t; var chosen : slot_t);
begin
  for t : slot_t do
    if t > s then
      replay[t - 1] := replay[t];
    end;
  end;
  replay[REPLAY_SIZE - 1].valid := false;
  undefine replay[REPLAY_SIZE - 1].op;
  undefine replay[REPLAY_SIZE - 1].wait_entry;
  undefine replay[REPLAY_SIZE - 1].in_flight;
  if stage1.valid & stage1.op.replay & stage1.op.slot > s then
    stage1.op.slot := stage1.op.slot - 1;
  end;
  if stage2.valid & stage2.op.replay & stage2.op.slot > s then
    stage2.op.slot := stage2.op.slot - 1;
  end;
  if !isundefined(chosen) then
    if chosen > s then
      chosen := chosen - 1;
    end;
  end;
end;

procedure push_replay(op : op_t; wait_entry : boolean);
var done : boolean;
    stored : op_t;
begin
  stored := op;
  stored.replay := false;
  undefine stored.slot;
  stored.reserved := false;
  done := false;
  for s : slot_t do
    if !done & !replay[s].valid then
      done := true;
      replay[s].valid := true;
      replay[s].op := stored;
      replay[s].wait_entry := wait_entry;
      replay[s].in_flight := false;
    end;
  end;
  assert done "replay queue overflow: operation lost";
end;

-- What S3 writes this cycle, worked out ahead of its other actions because
-- S0 needs it for the buffer stall and S2 for the bypass.
function stage3_post() : post_t;
var post : post_t;
    way : way_t;
    hit : boolean;
    op : op_t;
    word : word_t;
    e : entry_t;
begin
  post.valid := false;
  undefine post.way;
  undefine post.set;
  undefine post.word;
  if !stage3.valid | stage3.pending then
    return post;
  end;
  op := stage3.op;
  hit := hit_way(stage3.data, op.line, way);
  post.set := set_of(op.line);

  switch op.kind
  case OP_PROBE:
    return post;

  case OP_COMPLETION:
    e := op.entry;
    if !hit | table[e].kind = BINV then
      return post;
    end;
    word := stage3.data[way];
    if table[e].kind = SHR & !mask_empty(table[e].kept) then
      word.mask := table[e].kept;
      word.state := SHARED;
    else
      invalidate(word);
    end;

  case OP_UPDATE:
    if op.update = EVICT then
      if !hit then
        return post;
      end;
      word := stage3.data[way];
      word.mask[op.core] := false;
      if mask_empty(word.mask) then
        invalidate(word);
      end;
    elsif hit then
      word := stage3.data[way];
      word.mask[op.core] := true;
      if op.update != FILL_S then
        word.state := OWNED;
      end;
    else
      way := stage3.victim;
      if stage3.data[way].valid & !table_free() then
        return post;
      end;
      word.valid := true;
      word.tag := op.line;
      for c : core_t do
        word.mask[c] := c = op.core;
      end;
      if op.update = FILL_S then
        word.state := SHARED;
      else
        word.state := OWNED;
      end;
    end;
  end;

  post.valid := true;
  post.way := way;
  post.word := word;
  return post;
end;

-- S2 bypass: the newest of the S3 post, the buffer, the last two drains and the S1 data
function bypass(s : set_t; data : words_t; post : post_t) : words_t;
var words : words_t;
    taken : boolean;
begin
  for w : way_t do
    taken := false;
    if post.valid then
      if post.way = w & post.set = s then
        words[w] := post.word;
        taken := true;
      end;
    end;
    for d : depth_t do
      if !taken & buffer[w][d].valid & buffer[w][d].set = s then
        words[w] := buffer[w][d].word;
        taken := true;
      end;
    end;
    for age : 0..1 do
      if !taken & drained[w][age].valid & drained[w][age].set = s then
        words[w] := drained[w][age].word;
        taken := true;
      end;
    end;
    if !taken then
      words[w] := data[w];
    end;
  end;
  return words;
end;

-- S2 pending match against the table as S3 leaves it and the replay queue
-- with the entry that S3 pushes
function pending_match(op : op_t) : boolean;
begin
  if op.kind = OP_COMPLETION then
    return false;
  end;
  if line_in_table(op.line) then
    return true;
  end;
  if op.replay then
    return line_in_replay(op.line, op.slot);
  end;
  return line_in_replay(op.line, REPLAY_SIZE);
end;

function victim_choice_open() : boolean;
var words : words_t;
    way : way_t;
begin
  if !stage2.valid then
    return false;
  end;
  if stage2.op.kind != OP_UPDATE then
    return false;
  end;
  if stage2.op.update = EVICT then
    return false;
  end;
  words := bypass(set_of(stage2.op.line), stage2.data, stage3_post());
  if hit_way(words, stage2.op.line, way) then
    return false;
  end;
  return forall w : way_t do words[w].valid end;
end;

function lowest_invalid(words : words_t) : way_t;
var way : way_t;
    found : boolean;
begin
  found := false;
  way := 0;
  for w : way_t do
    if !found & !words[w].valid then
      found := true;
      way := w;
    end;
  end;
  return way;
end;

-- Every round of traffic starts from one of three directories, each reached
-- from the empty one by the model's own rules: empty; set 0 full with line 0
-- owned by one core and line 1 shared by the other; and the same after the
-- other core's fill of line 2 took way 0, with the back-invalidation of line
-- 0 not yet sent. A round from the empty directory takes BUDGET operations,
-- the others one fewer.
procedure restart(seed : 0..2);
var first : boolean;
    owner : core_t;
    sharer : core_t;
begin
  for c : core_t do
    for l : line_t do
      cache[c][l] := CACHE_I;
    end;
  end;
  for w : way_t do
    for s : set_t do
      invalidate(sram[w][s]);
      invalidate(shadow[w][s]);
    end;
    for d : depth_t do
      buffer[w][d].valid := false;
      undefine buffer[w][d].set;
      undefine buffer[w][d].word;
    end;
    for age : 0..1 do
      drained[w][age].valid := false;
      undefine drained[w][age].set;
      undefine drained[w][age].word;
    end;
  end;
  stage1.valid := false;
  undefine stage1.op;
  undefine stage1.skipped;
  undefine stage1.data;
  stage2.valid := false;
  undefine stage2.op;
  undefine stage2.data;
  stage3.valid := false;
  undefine stage3.op;
  undefine stage3.data;
  undefine stage3.pending;
  undefine stage3.victim;
  for e : entry_t do
    retire(e);
  end;
  for s : slot_t do
    replay[s].valid := false;
    undefine replay[s].op;
    undefine replay[s].wait_entry;
    undefine replay[s].in_flight;
  end;
  for i : 0..UPDATE_QUEUE_SIZE - 1 do
    update_queue[i].valid := false;
    undefine update_queue[i].op;
  end;
  for i : 0..PROBE_QUEUE_SIZE - 1 do
    probe_queue[i].valid := false;
    undefine probe_queue[i].op;
  end;
  for a : answer_t do
    answers[a].valid := false;
    undefine answers[a].entry;
    undefine answers[a].core;
    undefine answers[a].kept;
  end;
  responses := 0;
  last_update := false;
  for id : id_t do
    socket[id].outstanding := false;
    undefine socket[id].line;
    undefine socket[id].probe;
    undefine socket[id].holders;
    undefine socket[id].owners;
  end;
  for i : ledger_t do
    ledger[i].valid := false;
    undefine ledger[i].op;
  end;
  budget := BUDGET;

  if seed > 0 then
    budget := BUDGET - 1;
    first := true;
    for c : core_t do
      if first then
        owner := c;
        first := false;
      else
        sharer := c;
      end;
    end;
    cache[owner][0] := CACHE_X;
    cache[sharer][1] := CACHE_S;
    for w : way_t do
      shadow[w][0].valid := true;
      shadow[w][0].tag := w;
      for c : core_t do
        shadow[w][0].mask[c] := false;
      end;
    end;
    shadow[0][0].state := OWNED;
    shadow[0][0].mask[owner] := true;
    shadow[1][0].state := SHARED;
    shadow[1][0].mask[sharer] := true;
    if seed = 2 then
      cache[sharer][2] := CACHE_S;
      shadow[0][0].tag := 2;
      shadow[0][0].state := SHARED;
      shadow[0][0].mask[owner] := false;
      shadow[0][0].mask[sharer] := true;
      table[0].valid := true;
      table[0].line := 0;
      table[0].kind := BINV;
      for c : core_t do
        table[0].waiting[c] := c = owner;
        table[0].kept[c] := false;
      end;
      table[0].sent := false;
      table[0].issued := false;
    end;
    for w : way_t do
      sram[w][0] := shadow[w][0];
    end;
  end;
end;

ruleset seed : 0..2 do
  startstate "directory seed"
    restart(seed);
  end;
end;

-- One clock edge of the slice

ruleset choice : way_t do

  rule "clock"
    choice = 0 | victim_choice_open()
  ==>
  var post : post_t;
      stall : boolean;
      issue : opkind_t;
      issue_valid : boolean;
      issue_replay : boolean;
      chosen_slot : slot_t;
      chosen_entry : entry_t;
      candidate : slot_t;
      have_candidate : boolean;
      issue_set : set_t;
      issue_line : line_t;
      reads : boolean;
      response_free : boolean;
      update_ok : boolean;
      probe_ok : boolean;
      op : op_t;
      way : way_t;
      hit : boolean;
      e : entry_t;
      words : words_t;
      next1 : stage1_t;
      next2 : stage2_t;
      next3 : stage3_t;
      send_valid : boolean;
      send_entry : entry_t;
      victim : entry_t;
      placed : boolean;
  begin
    post := stage3_post();

    -- S0 issue, from the state at the start of the cycle
    stall := false;
    if post.valid then
      stall := buffer_full(post.way) & !buffer_holds(post.way, post.set);
    end;
    response_free := responses + reserved_in_flight() < RESPONSE_SIZE;
    issue_valid := false;
    issue_replay := false;
    undefine chosen_slot;
    undefine chosen_entry;
    undefine issue;
    undefine issue_line;

    for f : entry_t do
      if !issue_valid & table[f].valid & table[f].sent & !table[f].issued
         & mask_empty(table[f].waiting)
         & (table[f].kind = BINV | response_free) then
        issue_line := table[f].line;
        reads := !(stage1.valid & set_of(stage1.op.line) = set_of(issue_line));
        if !stall | !reads then
          issue_valid := true;
          issue := OP_COMPLETION;
          chosen_entry := f;
        end;
      end;
    end;

    have_candidate := false;
    undefine candidate;
    for s : slot_t do
      if !have_candidate & replay_ready(s) then
        have_candidate := true;
        candidate := s;
      end;
    end;
    if !issue_valid & have_candidate then
      issue_line := replay[candidate].op.line;
      reads := !(stage1.valid & set_of(stage1.op.line) = set_of(issue_line));
      if (replay[candidate].op.kind != OP_PROBE | response_free) & (!stall | !reads) then
        issue_valid := true;
        issue_replay := true;
        issue := replay[candidate].op.kind;
        chosen_slot := candidate;
      end;
    end;

    update_ok := false;
    probe_ok := false;
    if !issue_valid & update_queue[0].valid & replay_free() > new_in_flight() then
      issue_line := update_queue[0].op.line;
      reads := !(stage1.valid & set_of(stage1.op.line) = set_of(issue_line));
      update_ok := !stall | !reads;
    end;
    if !issue_valid & probe_queue[0].valid & replay_free() > new_in_flight()
       & response_free & !update_waiting(probe_queue[0].op.line) then
      issue_line := probe_queue[0].op.line;
      reads := !(stage1.valid & set_of(stage1.op.line) = set_of(issue_line));
      probe_ok := !stall | !reads;
    end;
    if update_ok & (!probe_ok | !last_update) then
      issue_valid := true;
      issue := OP_UPDATE;
    elsif probe_ok then
      issue_valid := true;
      issue := OP_PROBE;
    end;

    -- Multicast issuer, lowest unsent entry
    send_valid := false;
    undefine send_entry;
    for f : entry_t do
      if !send_valid & table[f].valid & !table[f].sent then
        send_valid := true;
        send_entry := f;
      end;
    end;

    -- S3 act
    if stage3.valid then
      op := stage3.op;
      hit := hit_way(stage3.data, op.line, way);

      if post.valid then
        shadow[post.way][post.set] := post.word;
      end;

      if op.kind = OP_COMPLETION then
        e := op.entry;
        if table[e].kind != BINV then
          respond(table[e].id);
        end;
        retire(e);
      elsif stage3.pending then
        if op.replay then
          replay[op.slot].in_flight := false;
          replay[op.slot].wait_entry := false;
        else
          push_replay(op, false);
        end;
      elsif op.kind = OP_PROBE then
        if !hit then
          ledger_effect(op);
          respond(op.id);
          if op.replay then drop_replay(op.slot, chosen_slot); end;
        elsif op.probe = SHR & stage3.data[way].state = SHARED then
          ledger_effect(op);
          respond(op.id);
          if op.replay then drop_replay(op.slot, chosen_slot); end;
        elsif table_free() then
          ledger_effect(op);
          e := allocate(op.line, op.probe, stage3.data[way].mask);
          table[e].id := op.id;
          if op.replay then drop_replay(op.slot, chosen_slot); end;
        elsif op.replay then
          replay[op.slot].in_flight := false;
          replay[op.slot].wait_entry := true;
        else
          push_replay(op, true);
        end;
      else
        if !post.valid & op.update != EVICT then
          -- a fill whose victim needs a table entry that is not free
          if op.replay then
            replay[op.slot].in_flight := false;
            replay[op.slot].wait_entry := true;
          else
            push_replay(op, true);
          end;
        else
          if !hit & op.update != EVICT then
            if stage3.data[stage3.victim].valid then
              victim := allocate(stage3.data[stage3.victim].tag, BINV,
                                 stage3.data[stage3.victim].mask);
            end;
          end;
          ledger_effect(op);
          if op.replay then drop_replay(op.slot, chosen_slot); end;
        end;
      end;
    end;

    -- S2 bypass, compare and pending match
    next3.valid := false;
    undefine next3.op;
    undefine next3.data;
    undefine next3.pending;
    undefine next3.victim;
    undefine words;
    if stage2.valid then
      words := bypass(set_of(stage2.op.line), stage2.data, post);
      for w : way_t do
        assert word_equal(words[w], shadow[w][set_of(stage2.op.line)])
          "S2 works on a stale directory word";
      end;
      next3.valid := true;
      next3.op := stage2.op;
      next3.data := words;
      next3.pending := pending_match(stage2.op);
      if stage2.op.kind = OP_UPDATE & stage2.op.update != EVICT
         & !hit_way(words, stage2.op.line, way) then
        if forall w : way_t do words[w].valid end then
          next3.victim := choice;
        else
          next3.victim := lowest_invalid(words);
        end;
      end;
    end;

    -- S1 to S2, a skipped read takes the words S2 used this cycle
    next2.valid := false;
    undefine next2.op;
    undefine next2.data;
    if stage1.valid then
      next2.valid := true;
      next2.op := stage1.op;
      if stage1.skipped then
        next2.data := words;
      else
        next2.data := stage1.data;
      end;
    end;

    -- S0 to S1
    next1.valid := false;
    undefine next1.op;
    undefine next1.skipped;
    undefine next1.data;
    reads := false;
    if issue_valid then
      switch issue
      case OP_COMPLETION:
        op.kind := OP_COMPLETION;
        op.line := table[chosen_entry].line;
        undefine op.update;
        undefine op.core;
        undefine op.probe;
        undefine op.id;
        op.entry := chosen_entry;
        op.replay := false;
        undefine op.slot;
        op.reserved := table[chosen_entry].kind != BINV;
        table[chosen_entry].issued := true;
      case OP_UPDATE, OP_PROBE:
        if issue_replay then
          op := replay[chosen_slot].op;
          op.replay := true;
          op.slot := chosen_slot;
          replay[chosen_slot].in_flight := true;
        elsif issue = OP_UPDATE then
          op := update_queue[0].op;
          for i : 0..UPDATE_QUEUE_SIZE - 1 do
            if i > 0 then update_queue[i - 1] := update_queue[i]; end;
          end;
          update_queue[UPDATE_QUEUE_SIZE - 1].valid := false;
          undefine update_queue[UPDATE_QUEUE_SIZE - 1].op;
          last_update := true;
        else
          op := probe_queue[0].op;
          for i : 0..PROBE_QUEUE_SIZE - 1 do
            if i > 0 then probe_queue[i - 1] := probe_queue[i]; end;
          end;
          probe_queue[PROBE_QUEUE_SIZE - 1].valid := false;
          undefine probe_queue[PROBE_QUEUE_SIZE - 1].op;
          last_update := false;
        end;
        op.reserved := op.kind = OP_PROBE;
      end;
      issue_set := set_of(op.line);
      reads := !(stage1.valid & set_of(stage1.op.line) = issue_set);
      next1.valid := true;
      next1.op := op;
      next1.skipped := !reads;
      if reads then
        for w : way_t do
          next1.data[w] := sram[w][issue_set];
        end;
      end;
    end;

    -- Drain one word from every SRAM in a cycle without a read, then post
    for w : way_t do
      drained[w][1] := drained[w][0];
      drained[w][0].valid := false;
      undefine drained[w][0].set;
      undefine drained[w][0].word;
      if !reads & buffer[w][0].valid then
        sram[w][buffer[w][0].set] := buffer[w][0].word;
        drained[w][0] := buffer[w][0];
        for d : depth_t do
          if d > 0 then buffer[w][d - 1] := buffer[w][d]; end;
        end;
        buffer[w][BUFFER_DEPTH - 1].valid := false;
        undefine buffer[w][BUFFER_DEPTH - 1].set;
        undefine buffer[w][BUFFER_DEPTH - 1].word;
      end;
    end;
    if post.valid then
      if buffer_holds(post.way, post.set) then
        for d : depth_t do
          if buffer[post.way][d].valid & buffer[post.way][d].set = post.set then
            buffer[post.way][d].word := post.word;
          end;
        end;
      else
        assert !buffer_full(post.way) "write buffer overflow: write lost";
        placed := false;
        for d : depth_t do
          if !placed & !buffer[post.way][d].valid then
            buffer[post.way][d].valid := true;
            buffer[post.way][d].set := post.set;
            buffer[post.way][d].word := post.word;
            placed := true;
          end;
        end;
      end;
    end;

    if send_valid then
      if table[send_entry].valid & !table[send_entry].sent then
        table[send_entry].sent := true;
        table[send_entry].deliver := table[send_entry].waiting;
      end;
    end;

    -- Merge one core answer into its entry
    if answers[0].valid then
      e := answers[0].entry;
      assert table[e].valid & table[e].waiting[answers[0].core]
        "answer from a core that was not probed";
      table[e].waiting[answers[0].core] := false;
      if answers[0].kept then
        table[e].kept[answers[0].core] := true;
      end;
      for a : answer_t do
        if a > 0 then answers[a - 1] := answers[a]; end;
      end;
      answers[ANSWER_QUEUE_SIZE - 1].valid := false;
      undefine answers[ANSWER_QUEUE_SIZE - 1].entry;
      undefine answers[ANSWER_QUEUE_SIZE - 1].core;
      undefine answers[ANSWER_QUEUE_SIZE - 1].kept;
    end;

    stage1 := next1;
    stage2 := next2;
    stage3 := next3;
  end;

end;

-- Cores and their bank. The bank hands a fill over as soon as the slice has
-- accepted the update, the earliest moment that the ordering point allows.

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
  undefine op.entry;
  op.replay := false;
  undefine op.slot;
  op.reserved := false;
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

ruleset c : core_t; l : line_t do

  rule "bank accepts a shared fill"
    cache[c][l] = CACHE_I & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
    & forall d : core_t do d != c -> cache[d][l] != CACHE_X end
  ==>
    accept_update(c, l, FILL_S);
    cache[c][l] := CACHE_S;
  end;

  rule "bank accepts an exclusive fill"
    cache[c][l] = CACHE_I & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
    & forall d : core_t do d != c -> cache[d][l] = CACHE_I end
  ==>
    accept_update(c, l, FILL_E);
    cache[c][l] := CACHE_X;
  end;

  rule "bank accepts an upgrade"
    cache[c][l] = CACHE_S & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
    & forall d : core_t do d != c -> cache[d][l] = CACHE_I end
  ==>
    accept_update(c, l, UPGRADE);
    cache[c][l] := CACHE_X;
  end;

  rule "bank accepts a writeback"
    cache[c][l] = CACHE_X & !update_queue[UPDATE_QUEUE_SIZE - 1].valid & budget > 0
  ==>
    accept_update(c, l, EVICT);
    cache[c][l] := CACHE_I;
    core_loses(c, l);
  end;

end;

ruleset e : entry_t; c : core_t do

  rule "core answers a multicast probe"
    table[e].valid & table[e].sent & table[e].deliver[c]
    & !answers[ANSWER_QUEUE_SIZE - 1].valid
  ==>
  var l : line_t;
      kept : boolean;
      placed : boolean;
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
    placed := false;
    for a : answer_t do
      if !placed & !answers[a].valid then
        answers[a].valid := true;
        answers[a].entry := e;
        answers[a].core := c;
        answers[a].kept := kept;
        placed := true;
      end;
    end;
  end;

end;

rule "spine takes a socket response"
  responses > 0
==>
  responses := responses - 1;
end;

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
    undefine op.entry;
    op.replay := false;
    undefine op.slot;
    op.reserved := false;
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
      socket[id].holders[c] := cache[c][l] != CACHE_I;
      socket[id].owners[c] := cache[c][l] = CACHE_X;
    end;
  end;

end;

ruleset seed : 0..2 do
  rule "slice is quiet: next round of traffic"
    budget = 0 & quiet()
  ==>
    restart(seed);
  end;
end;

-- A drained word is needed when it is the newest source and differs from
-- the S1 data.
function drain_needed(age : 0..1) : boolean;
var post : post_t;
    s : set_t;
begin
  if !stage2.valid then
    return false;
  end;
  post := stage3_post();
  s := set_of(stage2.op.line);
  return exists w : way_t do
    drained[w][age].valid & drained[w][age].set = s
    & !buffer_holds(w, s)
    & !(post.valid & post.way = w & post.set = s)
    & (age = 0 | !(drained[w][0].valid & drained[w][0].set = s))
    & !word_equal(drained[w][age].word, stage2.data[w])
  end;
end;

function post_stalls() : boolean;
var post : post_t;
begin
  post := stage3_post();
  if !post.valid then
    return false;
  end;
  return buffer_full(post.way) & !buffer_holds(post.way, post.set);
end;

-- Invariants

invariant "inclusion: every holder is listed, probed or being filled"
  forall c : core_t do forall l : line_t do
    cache[c][l] != CACHE_I ->
      ((exists w : way_t do
          shadow[w][set_of(l)].valid & shadow[w][set_of(l)].tag = l
          & shadow[w][set_of(l)].mask[c] end)
       | (exists e : entry_t do
            table[e].valid & table[e].line = l & table[e].waiting[c]
            & (!table[e].sent | table[e].deliver[c]) end)
       | ledger_fill(c, l))
  end end;

invariant "single writer"
  forall l : line_t do forall c : core_t do forall d : core_t do
    (c != d & cache[c][l] = CACHE_X) -> cache[d][l] = CACHE_I
  end end end;

invariant "an exclusive copy is never behind a SHARED entry"
  forall c : core_t do forall l : line_t do forall w : way_t do
    (cache[c][l] = CACHE_X & shadow[w][set_of(l)].valid
     & shadow[w][set_of(l)].tag = l & shadow[w][set_of(l)].state = SHARED)
    -> ledger_fill(c, l)
  end end end;

invariant "a line is held in one way at most"
  forall s : set_t do
    !(shadow[0][s].valid & shadow[1][s].valid & shadow[0][s].tag = shadow[1][s].tag)
  end;

invariant "SRAM and buffer hold the directory"
  forall w : way_t do forall s : set_t do
    (buffer_holds(w, s) -> exists d : depth_t do
        buffer[w][d].valid & buffer[w][d].set = s
        & word_equal(buffer[w][d].word, shadow[w][s]) end)
    & (!buffer_holds(w, s) -> word_equal(sram[w][s], shadow[w][s]))
  end end;

-- Coverage of the hazards

cover "S2 needs the word drained in the previous cycle"
  drain_needed(0);

cover "read skipped behind the same set"
  stage1.valid & stage1.skipped;

cover "S3 posts into a full buffer"
  post_stalls();

cover "replay queue full"
  forall s : slot_t do replay[s].valid end;

cover "fill victimises a tracked line"
  exists e : entry_t do table[e].valid & table[e].kind = BINV end;

cover "evict waits behind a probe"
  exists s : slot_t do replay[s].valid & replay[s].op.kind = OP_UPDATE
    & replay[s].op.update = EVICT end;

cover "completion and update of one line in flight together"
  stage3.valid & stage3.op.kind = OP_COMPLETION & stage2.valid
  & stage2.op.line = stage3.op.line & stage2.op.kind = OP_UPDATE;

cover "a victim line already has a probe entry"
  exists e : entry_t do exists f : entry_t do
    e != f & table[e].valid & table[f].valid & table[e].line = table[f].line
  end end;
