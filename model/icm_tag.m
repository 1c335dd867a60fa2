-- sizes
const
  TAGS: 2;
  COMMANDS: 3;
  GENERATIONS: 3;
  EPOCHS: 2;
  BIST_LIMIT: 2;

-- rule switches, all true in the checked model
  READ_ANY_STATE: true;
  REUSE_BOUND: true;
  BIST_BOUND: true;

type
  tag_t: 0..TAGS-1;
  command_t: scalarset(COMMANDS);
  generation_t: 0..GENERATIONS-1;
  epoch_t: 0..EPOCHS-1;
  state_t: enum { FREE, ACTIVE, ABORTED, TIMED_OUT };
  request_t: enum { READ, UPDATE, COMPLETE, ABORT, RELEASE };
  response_t: enum { NO_RESPONSE, CONTEXT, COMPLETED, ABORTED_RSP, DROPPED };

-- what a command has learned from its own responses
  view_t: enum { IDLE, HOLDS_ACTIVE, HOLDS_TIMED_OUT, HOLDS_ABORTED, DONE, LOST };

  owner_t: record
    none: boolean;
    id: command_t;
  end;

  context_t: record
    state: state_t;
    generation: generation_t;
    owner: owner_t;
  end;

  command_record_t: record
    view: view_t;
    tag: tag_t;
    generation: generation_t;
    epoch: epoch_t;
    reuses: 0..GENERATIONS;
    bists: 0..EPOCHS;
  end;

var
  context: array[tag_t] of context_t;
  on_wheel: array[tag_t] of boolean;
  epoch: epoch_t;
  counter: 0..TAGS;
  ring: array[0..TAGS-1] of tag_t;
  ring_count: 0..TAGS;
  bists_left: 0..BIST_LIMIT;
  command: array[command_t] of command_record_t;

-- free list
procedure push_free(t: tag_t);
begin
  ring[ring_count] := t;
  ring_count := ring_count + 1;
end;

function pop_free(): tag_t;
var
  t: tag_t;
begin
  if counter < TAGS then
    t := counter;
    counter := counter + 1;
  else
    t := ring[0];
    for i: 0..TAGS-2 do
      if i + 1 < ring_count then
        ring[i] := ring[i+1];
      end;
    end;
    undefine ring[TAGS-1];
    ring_count := ring_count - 1;
  end;
  return t;
end;

function free_available(): boolean;
begin
  return counter < TAGS | ring_count > 0;
end;

function on_free_list(t: tag_t): boolean;
begin
  if t >= counter then
    return true;
  end;
  for i: 0..TAGS-1 do
    if i < ring_count & ring[i] = t then
      return true;
    end;
  end;
  return false;
end;

procedure retire(c: command_t);
begin
  command[c].view := IDLE;
  undefine command[c].tag;
  undefine command[c].generation;
  undefine command[c].epoch;
  undefine command[c].reuses;
  undefine command[c].bists;
end;

-- the contract seen by one command
-- A read changes nothing and returns the state with the context, so it is
-- answered in every state until the tag is allocated again or a BIST runs.
function expected(c: command_t; request: request_t): response_t;
var
  view: view_t;
begin
  view := command[c].view;
  if request = READ then
    if command[c].reuses = 0 & command[c].bists = 0 then
      return CONTEXT;
    end;
    return DROPPED;
  end;
  switch view
  case HOLDS_ACTIVE:
    switch request
    case UPDATE: return NO_RESPONSE;
    case COMPLETE: return COMPLETED;
    case ABORT: return ABORTED_RSP;
    case RELEASE: return DROPPED;
    endswitch;
  case HOLDS_TIMED_OUT:
    switch request
    case ABORT: return ABORTED_RSP;
    case RELEASE: return NO_RESPONSE;
    else return DROPPED;
    endswitch;
  case HOLDS_ABORTED:
    if request = RELEASE then
      return NO_RESPONSE;
    end;
    return DROPPED;
  else
    return DROPPED;
  endswitch;
end;

function next_view(view: view_t; request: request_t): view_t;
begin
  switch request
  case COMPLETE: return DONE;
  case ABORT: return HOLDS_ABORTED;
  case RELEASE: return DONE;
  else return view;
  endswitch;
end;

function owner_view(state: state_t): view_t;
begin
  switch state
  case ACTIVE: return HOLDS_ACTIVE;
  case TIMED_OUT: return HOLDS_TIMED_OUT;
  case ABORTED: return HOLDS_ABORTED;
  else return IDLE;
  endswitch;
end;

ruleset budget: 0..BIST_LIMIT do
startstate
begin
  for t: tag_t do
    context[t].state := FREE;
    context[t].generation := 0;
    context[t].owner.none := true;
    undefine context[t].owner.id;
    on_wheel[t] := false;
  end;
  epoch := 0;
  counter := 0;
  undefine ring;
  ring_count := 0;
  bists_left := budget;
  for c: command_t do
    retire(c);
  end;
end;
end;

-- allocation
ruleset c: command_t do
  rule "new"
    command[c].view = IDLE
  ==>
  var
    t: tag_t;
  begin
    if free_available() then
      t := pop_free();
      context[t].state := ACTIVE;
      context[t].generation := (context[t].generation + 1) % GENERATIONS;
      context[t].owner.none := false;
      context[t].owner.id := c;
      on_wheel[t] := true;

      for d: command_t do
        if command[d].view != IDLE & command[d].tag = t then
          if command[d].reuses < GENERATIONS then
            command[d].reuses := command[d].reuses + 1;
          end;
          if REUSE_BOUND & command[d].reuses = GENERATIONS then
            retire(d);
          end;
        end;
      end;

      command[c].view := HOLDS_ACTIVE;
      command[c].tag := t;
      command[c].generation := context[t].generation;
      command[c].epoch := epoch;
      command[c].reuses := 0;
      command[c].bists := 0;
    end;
  end;
end;

-- requests, late and duplicate ones included
ruleset c: command_t; request: request_t do
  rule "request"
    command[c].view != IDLE
  ==>
  var
    t: tag_t;
    response: response_t;
    applied: boolean;
  begin
    t := command[c].tag;
    response := DROPPED;
    applied := false;

    if command[c].epoch = epoch & command[c].generation = context[t].generation then
      switch request
      case READ:
        if READ_ANY_STATE | context[t].state = ACTIVE | context[t].state = TIMED_OUT then
          response := CONTEXT;
        end;
      case UPDATE:
        if context[t].state = ACTIVE then
          response := NO_RESPONSE;
          applied := true;
        end;
      case COMPLETE:
        if context[t].state = ACTIVE then
          response := COMPLETED;
          applied := true;
        end;
      case ABORT:
        if context[t].state = ACTIVE | context[t].state = TIMED_OUT then
          response := ABORTED_RSP;
          applied := true;
        end;
      case RELEASE:
        if context[t].state = ABORTED | context[t].state = TIMED_OUT then
          response := NO_RESPONSE;
          applied := true;
        end;
      endswitch;
    end;

    -- ownership
    if request != READ & response != DROPPED then
      assert !context[t].owner.none "event applied to a free tag";
      assert context[t].owner.id = c "late event applied to the next owner";
    end;

    -- order
    assert response = expected(c, request) "response differs from the command's contract";

    if applied then
      switch request
      case COMPLETE:
        context[t].state := FREE;
        context[t].owner.none := true;
        undefine context[t].owner.id;
        on_wheel[t] := false;
        push_free(t);
      case ABORT:
        context[t].state := ABORTED;
        on_wheel[t] := false;
      case RELEASE:
        context[t].state := FREE;
        context[t].owner.none := true;
        undefine context[t].owner.id;
        push_free(t);
      endswitch;
      command[c].view := next_view(command[c].view, request);
    end;
  end;
end;

ruleset c: command_t do
  rule "retire"
    command[c].view = DONE | command[c].view = LOST
  ==>
  begin
    retire(c);
  end;
end;

-- timer wheel
ruleset t: tag_t do
  rule "timeout"
    on_wheel[t]
  ==>
  var
    c: command_t;
  begin
    context[t].state := TIMED_OUT;
    on_wheel[t] := false;
    c := context[t].owner.id;
    command[c].view := HOLDS_TIMED_OUT;
  end;
end;

-- memory test from the pin, which does not wait for idle tags
rule "bist"
  bists_left > 0
==>
begin
  bists_left := bists_left - 1;
  for t: tag_t do
    context[t].state := FREE;
    context[t].generation := 0;
    context[t].owner.none := true;
    undefine context[t].owner.id;
    on_wheel[t] := false;
  end;
  counter := 0;
  undefine ring;
  ring_count := 0;
  epoch := (epoch + 1) % EPOCHS;

  for c: command_t do
    if command[c].view != IDLE then
      if command[c].bists < EPOCHS then
        command[c].bists := command[c].bists + 1;
      end;
      if command[c].view != DONE then
        command[c].view := LOST;
      end;
      if BIST_BOUND & command[c].bists = EPOCHS then
        retire(c);
      end;
    end;
  end;
end;

-- properties
invariant "a free tag is on the free list exactly once"
  forall t: tag_t do
    (context[t].state = FREE) = on_free_list(t)
  end;

invariant "only active tags are on the wheel"
  forall t: tag_t do
    on_wheel[t] = (context[t].state = ACTIVE)
  end;

invariant "a tag has at most one owner"
  forall t: tag_t do
    forall c: command_t do
      (command[c].view = HOLDS_ACTIVE | command[c].view = HOLDS_TIMED_OUT | command[c].view = HOLDS_ABORTED)
        -> (command[c].tag = t -> (!context[t].owner.none & context[t].owner.id = c))
    end
  end;

invariant "the owner of an allocated tag sees its state"
  forall t: tag_t do
    context[t].state != FREE
      -> (!context[t].owner.none
          & command[context[t].owner.id].view = owner_view(context[t].state)
          & command[context[t].owner.id].tag = t)
  end;

-- demanded only once no BIST is left, because BIST itself frees every tag
liveness "every allocated tag can be freed"
  bists_left > 0 | forall t: tag_t do context[t].state = FREE end;
