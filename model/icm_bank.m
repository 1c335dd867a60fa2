-- 0 lets every request and tick happen in any order, 1 to 9 replay one directed sequence
const
  SCENARIO: 0;

-- sizes
  TAGS: (SCENARIO = 3 | SCENARIO = 8 | SCENARIO = 9) ? 6 : 4;
  LEVEL0_SLOTS: 2;
  SLOTS: 3;
  LEVEL1_SLOT: 2;
  QUEUE: (SCENARIO = 8) ? 2 : ((SCENARIO = 9) ? 5 : 4);
  SCRIPT_STEPS: 12;
  REFERENCES: 6;

-- rule switches, all true in the checked model
  MERGE_AHEAD_WRITES: true;
  SLOTS_AT_FORMING: true;
  IN_ORDER_WRITES: true;
  UNLINK_ONLY_ACTIVE: true;
  HOLD_ON_SLOT_CHANGE: true;
  FORWARD_READ: true;
  MERGE_WAITING_ONLY: true;

type
  tag_t: scalarset(TAGS);
  position_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  level0_t: 0..LEVEL0_SLOTS-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  state_t: enum { FREE, ACTIVE, ABORTED, TIMED_OUT };
  kind_t: enum { NEW, COMPLETE, ABORT, RELEASE, TIMER_STEP, CASCADE_STEP };
  request_t: enum { COMPLETE_REQUEST, ABORT_REQUEST, RELEASE_REQUEST };
  field_t: enum { NEXT_FIELD, PREVIOUS_FIELD, LINK_FIELDS, WHOLE_WORD };
  walk_t: enum { WALK_IDLE, CASCADING, WALKING };
  step_kind_t: enum { STEP_NEW, STEP_COMPLETE, STEP_ABORT, STEP_RELEASE, STEP_TICK, STEP_END };
  step_index_t: 0..SCRIPT_STEPS;
  reference_t: 1..REFERENCES;

  pointer_t: record
    none: boolean;
    id: tag_t;
  end;

  slot_pointer_t: record
    none: boolean;
    id: slot_t;
  end;

  word_t: record
    next: pointer_t;
    previous: pointer_t;
    slot: slot_t;
    residual: level0_t;
  end;

  write_t: record
    address: tag_t;
    field: field_t;
    data: word_t;
    owners: array[tag_t] of boolean;
    releases: array[tag_t] of boolean;
  end;

  flops_t: record
    head: array[slot_t] of pointer_t;
    successor: array[slot_t] of pointer_t;
    residual: level0_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    slot: slot_t;
    residual: level0_t;
    reads_link: boolean;
    link_address: tag_t;
    link_word: word_t;
    context_state: state_t;
    forward: boolean;
    forward_next: pointer_t;
    issue_flops: flops_t;
  end;

  context_write_t: record
    valid: boolean;
    tag: tag_t;
    state: state_t;
  end;

  bypass_t: record
    valid: boolean;
    write: write_t;
  end;

  place_t: record
    listed: boolean;
    slot: slot_t;
    position: position_t;
  end;

  places_t: record
    place: array[tag_t] of place_t;
    member: array[slot_t] of array[position_t] of pointer_t;
    repeated: boolean;
    stale: boolean;
  end;

  step_t: record
    kind: step_kind_t;
    reference: reference_t;
    slot: slot_t;
    residual: level0_t;
    cascade: boolean;
  end;

var
  even: boolean;
  context: array[tag_t] of state_t;
  link: array[tag_t] of word_t;
  flops: flops_t;
  queue: array[queue_index_t] of write_t;
  queue_count: queue_count_t;
  free: array[tag_t] of boolean;
  issued: op_t;
  forming: op_t;
  bypass: bypass_t;
  context_write: context_write_t;
  walk: walk_t;
  walk_slot: level0_t;
  tick_pending: boolean;
  tick_cascade: boolean;
  tick_slot: level0_t;

-- reference wheel
  expected_slot: array[tag_t] of slot_pointer_t;
  expected_residual: array[tag_t] of level0_t;

-- directed sequence
  step: step_index_t;
  named: array[reference_t] of pointer_t;

-- pointers
procedure set_none(var p: pointer_t);
begin
  p.none := true;
  undefine p.id;
end;

procedure set_tag(var p: pointer_t; t: tag_t);
begin
  p.none := false;
  p.id := t;
end;

procedure clear_slot(var p: slot_pointer_t);
begin
  p.none := true;
  undefine p.id;
end;

function points_to(p: pointer_t; t: tag_t): boolean;
begin
  return !isundefined(p.none) & !p.none & p.id = t;
end;

function is_stale(p: pointer_t): boolean;
begin
  if isundefined(p.none) then
    return true;
  end;
  return !p.none & isundefined(p.id);
end;

-- write queue and merge
procedure apply_write(var w: word_t; e: write_t);
begin
  switch e.field
  case NEXT_FIELD:
    w.next := e.data.next;
  case PREVIOUS_FIELD:
    w.previous := e.data.previous;
  case LINK_FIELDS:
    w.next := e.data.next;
    w.previous := e.data.previous;
  case WHOLE_WORD:
    w := e.data;
  endswitch;
end;

function queued_word(t: tag_t; base: word_t): word_t;
var
  w: word_t;
begin
  w := base;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].address = t then
        apply_write(w, queue[i]);
      end;
    end;
  end;
  return w;
end;

function current_word(t: tag_t): word_t;
begin
  return queued_word(t, link[t]);
end;

function effective_state(t: tag_t): state_t;
begin
  if context_write.valid & context_write.tag = t then
    return context_write.state;
  end;
  return context[t];
end;

function max_writes(k: kind_t): 0..2;
begin
  switch k
  case COMPLETE, ABORT: return 2;
  case NEW, CASCADE_STEP: return 1;
  else return 0;
  endswitch;
end;

function changes_slots(k: kind_t): boolean;
begin
  return k = NEW | k = COMPLETE | k = ABORT | k = TIMER_STEP | k = CASCADE_STEP;
end;

function in_slot_flops(t: tag_t): boolean;
begin
  for s: slot_t do
    if points_to(flops.head[s], t) | points_to(flops.successor[s], t) then
      return true;
    end;
  end;
  return false;
end;

function names_tag(e: write_t; t: tag_t): boolean;
begin
  if e.address = t | e.owners[t] then
    return true;
  end;
  if e.field != PREVIOUS_FIELD & points_to(e.data.next, t) then
    return true;
  end;
  return e.field != NEXT_FIELD & points_to(e.data.previous, t);
end;

function pending_writes(t: tag_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count then
      if names_tag(queue[i], t) then
        return true;
      end;
    end;
  end;
  return false;
end;

function release_waiting(t: tag_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].releases[t] then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_free(t: tag_t);
begin
  assert !pending_writes(t) "free list received a tag with pending link writes";
  assert effective_state(t) = FREE "free list received a tag that is not free";
  assert !free[t] "tag pushed twice";
  free[t] := true;
end;

function joined_fields(a: field_t; b: field_t): field_t;
begin
  if a = b then
    return a;
  elsif a = WHOLE_WORD | b = WHOLE_WORD then
    return WHOLE_WORD;
  end;
  return LINK_FIELDS;
end;

-- A push to the address of a waiting write is merged into the newest such write. The head
-- leaves at every push, so a write merged into it would never reach the link word.
procedure enqueue(address: tag_t; field: field_t; data: word_t; owner: tag_t);
var
  target: 0..QUEUE;
  e: write_t;
begin
  target := QUEUE;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].address = address & (i > 0 | !MERGE_WAITING_ONLY) then
        target := i;
      end;
    end;
  end;

  if target = QUEUE then
    assert queue_count < QUEUE "write queue overflow";
    queue[queue_count].address := address;
    queue[queue_count].field := field;
    queue[queue_count].data := data;
    for t: tag_t do
      queue[queue_count].owners[t] := false;
      queue[queue_count].releases[t] := false;
    end;
    queue[queue_count].owners[owner] := true;
    queue_count := queue_count + 1;
  else
    queue[target].owners[owner] := true;
    if target > 0 then
      e := queue[target];
      e.field := field;
      e.data := data;
      apply_write(queue[target].data, e);
      queue[target].field := joined_fields(queue[target].field, field);
    end;
  end;
end;

-- a release waits for the last queued write of the tag's own removal
procedure release(t: tag_t);
var
  last: 0..QUEUE;
begin
  last := QUEUE;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].owners[t] then
        last := i;
      end;
    end;
  end;
  if last = QUEUE then
    push_free(t);
  else
    queue[last].releases[t] := true;
  end;
end;

function land(pick: queue_index_t): write_t;
var
  e: write_t;
begin
  e := queue[pick];
  apply_write(link[e.address], e);
  for i: queue_index_t do
    if i >= pick & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  for t: tag_t do
    if e.releases[t] then
      push_free(t);
    end;
  end;
  return e;
end;

-- list walk from the slot flops
function wheel_places(): places_t;
var
  places: places_t;
  p: pointer_t;
  w: word_t;
  position: 0..TAGS;
  walking: boolean;
begin
  undefine places;
  places.repeated := false;
  places.stale := false;
  for t: tag_t do
    places.place[t].listed := false;
  end;
  for s: slot_t do
    for i: position_t do
      set_none(places.member[s][i]);
    end;
  end;

  for s: slot_t do
    p := flops.head[s];
    position := 0;
    walking := !p.none;
    while walking do
      if places.place[p.id].listed then
        places.repeated := true;
        walking := false;
      else
        places.place[p.id].listed := true;
        places.place[p.id].slot := s;
        places.place[p.id].position := position;
        places.member[s][position] := p;
        if position = 0 then
          p := flops.successor[s];
        else
          w := current_word(p.id);
          p := w.next;
        end;
        position := position + 1;
        if is_stale(p) then
          places.stale := true;
          walking := false;
        elsif p.none then
          walking := false;
        elsif position = TAGS then
          places.repeated := true;
          walking := false;
        end;
      end;
    end;
  end;
  return places;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- slot flops
procedure insert_head(s: slot_t; t: tag_t; residual: level0_t; owner: tag_t);
var
  w: word_t;
begin
  if flops.head[s].none then
    set_tag(flops.head[s], t);
    set_none(flops.successor[s]);
  else
    undefine w;
    w.next := flops.successor[s];
    set_tag(w.previous, t);
    w.slot := s;
    if s = LEVEL1_SLOT then
      w.residual := flops.residual;
    end;
    enqueue(flops.head[s].id, WHOLE_WORD, w, owner);
    flops.successor[s] := flops.head[s];
    set_tag(flops.head[s], t);
  end;
  if s = LEVEL1_SLOT then
    flops.residual := residual;
  end;
end;

procedure take_head(s: slot_t; view: flops_t; w: word_t);
begin
  flops.head[s] := view.successor[s];
  if view.successor[s].none then
    set_none(flops.successor[s]);
    if s = LEVEL1_SLOT then
      undefine flops.residual;
    end;
  else
    assert !is_stale(w.next) "head successor taken from a stale link word";
    flops.successor[s] := w.next;
    if s = LEVEL1_SLOT then
      flops.residual := w.residual;
    end;
  end;
end;

procedure unlink(op: op_t; w: word_t);
var
  view: flops_t;
  found: boolean;
  e: word_t;
  next: pointer_t;
begin
  if SLOTS_AT_FORMING then
    view := flops;
  else
    view := op.issue_flops;
  end;
  found := false;

  -- head
  for s: slot_t do
    if !found & points_to(view.head[s], op.tag) then
      found := true;
      take_head(s, view, w);
    end;
  end;

  -- successor of the head
  for s: slot_t do
    if !found & points_to(view.successor[s], op.tag) then
      found := true;
      if op.forward then
        next := op.forward_next;
      else
        next := w.next;
      end;
      assert !is_stale(next) "successor unlinked through a stale link word";
      flops.successor[s] := next;
      if !next.none then
        undefine e;
        e.previous := view.head[s];
        enqueue(next.id, PREVIOUS_FIELD, e, op.tag);
      end;
    end;
  end;

  assert found | !op.forward "forwarded removal of a tag behind the successor";

  -- elsewhere
  if !found then
    assert !is_stale(w.previous) & !is_stale(w.next) "tag unlinked through a stale link word";
    undefine e;
    e.next := w.next;
    enqueue(w.previous.id, NEXT_FIELD, e, op.tag);
    if !w.next.none then
      undefine e;
      e.previous := w.previous;
      enqueue(w.next.id, PREVIOUS_FIELD, e, op.tag);
    end;
  end;

  clear_slot(expected_slot[op.tag]);
  undefine expected_residual[op.tag];
end;

-- The op one window ahead reads the word of t, the successor of a slot, so it takes the head
-- of that slot or is itself forwarded just ahead of t. A COMPLETE or ABORT of t is then not
-- held: it reads the successor that the op ahead finds in that word, and keeps the word's own
-- successor in case t is still a successor when it forms.
function forwarded(op: op_t): boolean;
begin
  if !HOLD_ON_SLOT_CHANGE | !forming.valid | !forming.reads_link | forming.link_address != op.tag
     | !(op.kind = COMPLETE | op.kind = ABORT) then
    return false;
  end;
  for s: slot_t do
    if points_to(flops.successor[s], op.tag) then
      return true;
    end;
  end;
  return false;
end;

procedure write_context(t: tag_t; s: state_t);
begin
  context_write.valid := true;
  context_write.tag := t;
  context_write.state := s;
end;

function merged_word(op: op_t): word_t;
var
  w: word_t;
begin
  undefine w;
  if op.reads_link then
    w := op.link_word;
    if MERGE_AHEAD_WRITES then
      if bypass.valid & bypass.write.address = op.link_address then
        apply_write(w, bypass.write);
      end;
      w := queued_word(op.link_address, w);
    end;
  end;
  return w;
end;

-- forming cycle, registered at the odd edge
procedure form(op: op_t; w: word_t);
var
  moved: tag_t;
begin
  switch op.kind
  case NEW:
    assert op.context_state = FREE "NEW of a tag that is not free";
    insert_head(op.slot, op.tag, op.residual, op.tag);
    expected_slot[op.tag].none := false;
    expected_slot[op.tag].id := op.slot;
    if op.slot = LEVEL1_SLOT then
      expected_residual[op.tag] := op.residual;
    end;
    write_context(op.tag, ACTIVE);

  case COMPLETE:
    if op.context_state = ACTIVE then
      unlink(op, w);
      write_context(op.tag, FREE);
      release(op.tag);
    end;

  case ABORT:
    if op.context_state = ACTIVE | (!UNLINK_ONLY_ACTIVE & op.context_state = TIMED_OUT) then
      unlink(op, w);
    end;
    if op.context_state = ACTIVE | op.context_state = TIMED_OUT then
      write_context(op.tag, ABORTED);
    end;

  case RELEASE:
    if op.context_state = ABORTED | op.context_state = TIMED_OUT then
      write_context(op.tag, FREE);
      release(op.tag);
    end;

  case TIMER_STEP:
    take_head(op.slot, flops, w);
    clear_slot(expected_slot[op.tag]);
    write_context(op.tag, TIMED_OUT);

  case CASCADE_STEP:
    moved := flops.head[LEVEL1_SLOT].id;
    insert_head(flops.residual, moved, 0, moved);
    take_head(LEVEL1_SLOT, flops, w);
    expected_slot[moved].none := false;
    expected_slot[moved].id := expected_residual[moved];
    undefine expected_residual[moved];
  endswitch;
end;

-- odd edge: forming registers, the issued op reads
procedure odd_edge(pick: queue_index_t);
var
  op: op_t;
  w: word_t;
  e: write_t;
begin
  op := forming;
  clear_op(forming);
  undefine w;
  if op.valid then
    w := merged_word(op);
  end;
  undefine bypass;
  bypass.valid := false;

  if issued.valid then
    issued.context_state := context[issued.tag];
  end;
  if issued.valid & issued.forward then
    assert op.valid & op.reads_link & op.link_address = issued.tag "forwarded without the op ahead";
    assert !is_stale(w.next) "forwarded from a stale link word";
    issued.forward_next := w.next;
    if FORWARD_READ then
      if w.next.none then
        issued.reads_link := false;
      else
        issued.link_address := w.next.id;
      end;
    else
      issued.forward := false;
    end;
  end;
  if issued.valid & issued.reads_link then
    issued.link_word := link[issued.link_address];
    if !MERGE_AHEAD_WRITES then
      issued.link_word := current_word(issued.link_address);
    end;
  elsif queue_count > 0 then
    e := land(pick);
  end;

  if op.valid then
    form(op, w);
  end;
end;

-- even edge: the context write lands, a queued write lands, the next op may issue
procedure even_edge(pick: queue_index_t);
var
  e: write_t;
begin
  if context_write.valid then
    context[context_write.tag] := context_write.state;
  end;
  undefine context_write;
  context_write.valid := false;

  undefine bypass;
  bypass.valid := false;
  if queue_count > 0 then
    e := land(pick);
    if issued.valid & issued.reads_link then
      bypass.valid := true;
      bypass.write := e;
    end;
  end;

  forming := issued;
  clear_op(issued);

  if walk = CASCADING & flops.head[LEVEL1_SLOT].none then
    walk := WALKING;
  end;
  if walk = WALKING & flops.head[walk_slot].none then
    walk := WALK_IDLE;
    undefine walk_slot;
  end;
  if walk = WALK_IDLE & tick_pending then
    tick_pending := false;
    walk_slot := tick_slot;
    if tick_cascade then
      walk := CASCADING;
    else
      walk := WALKING;
    end;
    undefine tick_cascade;
    undefine tick_slot;
  end;
end;

-- issue checks against the op one window ahead
function held(op: op_t): boolean;
var
  pending: 0..QUEUE + 2;
begin
  pending := queue_count;
  if forming.valid then
    if forming.tag = op.tag then
      return true;
    end;
    if HOLD_ON_SLOT_CHANGE & changes_slots(forming.kind) & in_slot_flops(op.tag) & !forwarded(op) then
      return true;
    end;
    pending := pending + max_writes(forming.kind);
  end;

  -- one write is sure to land at the next even edge, before this op's writes arrive
  if pending > 0 then
    pending := pending - 1;
  end;
  return pending + max_writes(op.kind) > QUEUE;
end;

function issue(candidate: op_t): boolean;
var
  op: op_t;
  found: boolean;
begin
  if held(candidate) then
    return false;
  end;
  op := candidate;
  op.forward := forwarded(candidate);
  undefine op.forward_next;

  if op.kind = NEW then
    free[op.tag] := false;
  end;
  op.reads_link := false;
  if op.kind = COMPLETE | op.kind = ABORT | op.kind = TIMER_STEP | op.kind = CASCADE_STEP then
    found := false;
    for s: slot_t do
      if points_to(flops.head[s], op.tag) then
        found := true;
        if !flops.successor[s].none then
          op.reads_link := true;
          op.link_address := flops.successor[s].id;
        end;
      end;
    end;
    if !found then
      op.reads_link := true;
      op.link_address := op.tag;
    end;
  end;
  if !SLOTS_AT_FORMING then
    op.issue_flops := flops;
  end;
  op.valid := true;
  issued := op;
  return true;
end;

function pick_allowed(pick: queue_index_t): boolean;
begin
  if IN_ORDER_WRITES then
    return pick = 0;
  end;
  return pick < queue_count | pick = 0;
end;

-- wheel and free list checks
function wheel_consistent(): boolean;
var
  places: places_t;
  w: word_t;
  s: slot_t;
  position: position_t;
begin
  for s: slot_t do
    if flops.head[s].none then
      assert flops.successor[s].none "successor flop set in an empty slot";
    end;
  end;
  if !flops.head[LEVEL1_SLOT].none then
    assert !isundefined(flops.residual) & flops.residual = expected_residual[flops.head[LEVEL1_SLOT].id]
      "residual flop differs from its head";
  end;

  places := wheel_places();
  assert !places.repeated "a tag is in two lists, twice in one or in a loop";
  assert !places.stale "a list runs into a stale link word";

  for t: tag_t do
    if places.place[t].listed then
      s := places.place[t].slot;
      position := places.place[t].position;
      if position > 0 then
        w := current_word(t);
        assert !is_stale(w.next) & !is_stale(w.previous) & !isundefined(w.slot)
               & (s != LEVEL1_SLOT | !isundefined(w.residual))
          "a listed tag that is not a head has a stale link word";
        assert !w.previous.none & w.previous.id = places.member[s][position - 1].id
          "previous pointer disagrees with the list";
        assert w.slot = s "link word names a wrong slot";
        if s = LEVEL1_SLOT then
          assert w.residual = expected_residual[t] "link word holds a wrong residual";
        end;
      end;
    end;

    assert places.place[t].listed = (effective_state(t) = ACTIVE)
      "a tag is on the wheel exactly while it is active";
    if effective_state(t) = ACTIVE then
      assert !expected_slot[t].none & places.place[t].slot = expected_slot[t].id
        "an active tag is lost from its slot or in a wrong one";
    end;

    if free[t] then
      assert effective_state(t) = FREE & !pending_writes(t) "a tag on the free list is busy";
    end;
    if effective_state(t) = FREE then
      assert free[t]
          | release_waiting(t)
          | (issued.valid & issued.kind = NEW & issued.tag = t)
          | (forming.valid & forming.kind = NEW & forming.tag = t)
        "a free tag is lost from the free list";
    end;
  end;

  return true;
end;

-- a head's own word and the word of an unlisted tag are never used
procedure finish_edge();
var
  places: places_t;
begin
  places := wheel_places();
  for t: tag_t do
    if !places.place[t].listed | places.place[t].position = 0 then
      undefine link[t];
    end;
  end;
  even := !even;
end;

-- directed sequences, with references naming the tags their NEW steps receive
function script(scenario: 0..9; index: step_index_t): step_t;
var
  k: step_t;
  n: 0..SCRIPT_STEPS;
begin
  undefine k;
  k.kind := STEP_END;
  k.slot := 0;
  k.residual := 0;
  k.cascade := false;
  n := index;

  switch scenario
  case 1:
    -- two completions one window apart (list d c b a)
    if n < 4 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n = 4 then
      k.kind := STEP_COMPLETE;
      k.reference := 2;
    elsif n = 5 then
      k.kind := STEP_COMPLETE;
      k.reference := 1;
    end;
  case 2:
    -- NEW then COMPLETE of the old head (list b a)
    if n < 3 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n = 3 then
      k.kind := STEP_COMPLETE;
      k.reference := 2;
    end;
  case 3:
    -- COMPLETE P, NEW Q, COMPLETE N, COMPLETE R (list H X P N R)
    if n < 5 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n = 5 then
      k.kind := STEP_COMPLETE;
      k.reference := 3;
    elsif n = 6 then
      k.kind := STEP_NEW;
      k.reference := 6;
    elsif n = 7 then
      k.kind := STEP_COMPLETE;
      k.reference := 2;
    elsif n = 8 then
      k.kind := STEP_COMPLETE;
      k.reference := 1;
    end;
  case 4:
    -- walk, then ABORT of a tag that may have timed out (list c b a)
    if n < 3 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n = 3 then
      k.kind := STEP_TICK;
    elsif n = 4 then
      k.kind := STEP_ABORT;
      k.reference := 2;
    end;
  case 5:
    -- cascade, then COMPLETE of the new level-1 head (list c b a in level 1)
    if n < 3 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
      k.slot := LEVEL1_SLOT;
    elsif n = 3 then
      k.kind := STEP_TICK;
      k.cascade := true;
      k.slot := 1;
    elsif n = 4 then
      k.kind := STEP_COMPLETE;
      k.reference := 2;
    end;
  case 6:
    -- COMPLETE of the head, then of its successor one window later (list h s t u)
    if n < 4 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n = 4 then
      k.kind := STEP_COMPLETE;
      k.reference := 4;
    elsif n = 5 then
      k.kind := STEP_COMPLETE;
      k.reference := 3;
    end;
  case 7:
    -- COMPLETE of the head, then of the tag behind its successor (list h s t u)
    if n < 4 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n = 4 then
      k.kind := STEP_COMPLETE;
      k.reference := 4;
    elsif n = 5 then
      k.kind := STEP_COMPLETE;
      k.reference := 2;
    end;
  case 8:
    -- a burst of completions longer than a two-entry write queue (list f e d c b a)
    if n < 6 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n < 9 then
      k.kind := STEP_COMPLETE;
      k.reference := 10 - n;
    end;
  case 9:
    -- completions of b, c, d and a, each write to a pushed onto one still waiting (list f e d c b a)
    if n < 6 then
      k.kind := STEP_NEW;
      k.reference := n + 1;
    elsif n < 9 then
      k.kind := STEP_COMPLETE;
      k.reference := n - 4;
    elsif n = 9 then
      k.kind := STEP_COMPLETE;
      k.reference := 1;
    end;
  endswitch;
  return k;
end;

function next_step(): step_t;
begin
  return script(SCENARIO, step);
end;

function next_kind(): step_kind_t;
var
  k: step_t;
begin
  k := script(SCENARIO, step);
  return k.kind;
end;

startstate
begin
  even := true;
  for t: tag_t do
    context[t] := FREE;
    undefine link[t];
    free[t] := true;
    clear_slot(expected_slot[t]);
    undefine expected_residual[t];
  end;
  for s: slot_t do
    set_none(flops.head[s]);
    set_none(flops.successor[s]);
  end;
  undefine flops.residual;
  undefine queue;
  queue_count := 0;
  clear_op(issued);
  clear_op(forming);
  undefine bypass;
  bypass.valid := false;
  undefine context_write;
  context_write.valid := false;
  walk := WALK_IDLE;
  undefine walk_slot;
  tick_pending := false;
  undefine tick_cascade;
  undefine tick_slot;
  step := 0;
  for r: reference_t do
    set_none(named[r]);
  end;
end;

-- clock
ruleset pick: queue_index_t do
  rule "odd edge"
    !even & pick_allowed(pick)
  ==>
  begin
    odd_edge(pick);
    finish_edge();
  end;

  rule "even edge, no issue"
    even & pick_allowed(pick)
  ==>
  begin
    even_edge(pick);
    finish_edge();
  end;

  rule "even edge, issue walk step"
    even & pick_allowed(pick) & walk != WALK_IDLE
  ==>
  var
    op: op_t;
    issued_now: boolean;
  begin
    even_edge(pick);
    undefine op;
    if walk = CASCADING & !flops.head[LEVEL1_SLOT].none then
      op.kind := CASCADE_STEP;
      op.tag := flops.head[LEVEL1_SLOT].id;
      op.slot := LEVEL1_SLOT;
      issued_now := issue(op);
    elsif walk = WALKING & !flops.head[walk_slot].none then
      op.kind := TIMER_STEP;
      op.tag := flops.head[walk_slot].id;
      op.slot := walk_slot;
      issued_now := issue(op);
    end;
    finish_edge();
  end;

-- any request in any order
  ruleset t: tag_t; s: slot_t; r: level0_t do
    rule "even edge, issue NEW"
      SCENARIO = 0 & even & pick_allowed(pick) & free[t] & (s = LEVEL1_SLOT | r = 0)
    ==>
    var
      op: op_t;
      issued_now: boolean;
    begin
      even_edge(pick);
      undefine op;
      op.kind := NEW;
      op.tag := t;
      op.slot := s;
      if s = LEVEL1_SLOT then
        op.residual := r;
      end;
      issued_now := issue(op);
      finish_edge();
    end;
  end;

  ruleset t: tag_t; request: request_t do
    rule "even edge, issue request"
      SCENARIO = 0 & even & pick_allowed(pick)
    ==>
    var
      op: op_t;
      issued_now: boolean;
    begin
      even_edge(pick);
      undefine op;
      switch request
      case COMPLETE_REQUEST: op.kind := COMPLETE;
      case ABORT_REQUEST: op.kind := ABORT;
      case RELEASE_REQUEST: op.kind := RELEASE;
      endswitch;
      op.tag := t;
      issued_now := issue(op);
      finish_edge();
    end;
  end;

-- directed sequence, a held step stays at the head of the script
  ruleset t: tag_t do
    rule "even edge, issue scripted NEW"
      SCENARIO != 0 & even & pick_allowed(pick) & next_kind() = STEP_NEW & free[t]
    ==>
    var
      k: step_t;
      op: op_t;
    begin
      k := next_step();
      even_edge(pick);
      undefine op;
      op.kind := NEW;
      op.tag := t;
      op.slot := k.slot;
      if k.slot = LEVEL1_SLOT then
        op.residual := k.residual;
      end;
      if issue(op) then
        set_tag(named[k.reference], t);
        step := step + 1;
      end;
      finish_edge();
    end;
  end;

  rule "even edge, issue scripted request"
    SCENARIO != 0 & even & pick_allowed(pick)
    & (next_kind() = STEP_COMPLETE | next_kind() = STEP_ABORT | next_kind() = STEP_RELEASE)
  ==>
  var
    k: step_t;
    op: op_t;
  begin
    k := next_step();
    even_edge(pick);
    undefine op;
    switch k.kind
    case STEP_COMPLETE: op.kind := COMPLETE;
    case STEP_ABORT: op.kind := ABORT;
    case STEP_RELEASE: op.kind := RELEASE;
    endswitch;
    op.tag := named[k.reference].id;
    if issue(op) then
      step := step + 1;
    end;
    finish_edge();
  end;
end;

-- timer tick, counted while a walk runs
ruleset cascade: boolean; s: level0_t do
  rule "tick"
    SCENARIO = 0 & even & !tick_pending
  ==>
  begin
    tick_pending := true;
    tick_cascade := cascade;
    tick_slot := s;
  end;
end;

-- the scripted tick waits for the set-up ops to leave the pipeline
rule "scripted tick"
  SCENARIO != 0 & even & !tick_pending & next_kind() = STEP_TICK & !issued.valid & !forming.valid
==>
var
  k: step_t;
begin
  k := next_step();
  tick_pending := true;
  tick_cascade := k.cascade;
  tick_slot := k.slot;
  step := step + 1;
end;

invariant "the wheel and the free list are consistent"
  wheel_consistent();

-- collisions the unrestricted run must reach, the first with a short queue only
cover "write queue full"
  SCENARIO != 0 | QUEUE > 2 | queue_count = QUEUE;

cover "read merges a write landed after it"
  SCENARIO != 0 | (forming.valid & forming.reads_link & bypass.valid & bypass.write.address = forming.link_address);

cover "read merges a queued write"
  SCENARIO != 0 | QUEUE = 2
  | (forming.valid & forming.reads_link
     & exists i: queue_index_t do i < queue_count & queue[i].address = forming.link_address end);

cover "release waits behind queued writes"
  SCENARIO != 0
  | exists i: queue_index_t do i < queue_count & exists t: tag_t do queue[i].releases[t] end end;

cover "a waiting write carries the pushes of two ops"
  SCENARIO != 9
  | exists i: queue_index_t do i < queue_count
      & exists t: tag_t do exists u: tag_t do t != u & queue[i].owners[t] & queue[i].owners[u] end end end;

cover "tick arrives during a walk"
  SCENARIO != 0 | (tick_pending & walk != WALK_IDLE);

cover "cascade into a slot that is not empty"
  SCENARIO != 0 | (forming.valid & forming.kind = CASCADE_STEP & !flops.head[flops.residual].none);

cover "ABORT of a timed-out tag"
  SCENARIO != 0 | (forming.valid & forming.kind = ABORT & forming.context_state = TIMED_OUT);

cover "forwarded read of a new head"
  SCENARIO != 0 | (forming.valid & forming.forward & forming.reads_link & in_slot_flops(forming.tag)
                   & exists s: slot_t do points_to(flops.head[s], forming.tag) end);

cover "forwarded removal behind a forwarded removal"
  SCENARIO != 0 | QUEUE = 2 | (issued.valid & issued.forward & forming.valid & forming.forward);

cover "COMPLETE of a tag behind the successor"
  SCENARIO != 0
  | (forming.valid & forming.kind = COMPLETE & forming.context_state = ACTIVE & !in_slot_flops(forming.tag));

cover "COMPLETE right behind a slot change of the same slot"
  SCENARIO != 0
  | (issued.valid & issued.kind = COMPLETE & forming.valid & changes_slots(forming.kind)
     & effective_state(issued.tag) = ACTIVE & !in_slot_flops(issued.tag));

liveness "the pipeline drains"
  !issued.valid & !forming.valid & queue_count = 0 & !context_write.valid;
