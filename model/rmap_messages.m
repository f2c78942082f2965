-- ============================================================================
-- rmap_messages.m
-- Invalidate, insert and fence message protocol
-- ============================================================================

const
  OWNERS       : 2;
  PAGES        : 2;
  SLICES       : 2;
  SLOTS        : 2;
  ENTRY_DEPTH  : 1;
  CMDQ_DEPTH   : 1;
  DEPQ_DEPTH   : 2;
  RECQ_DEPTH   : 2;
  OUTBOX_DEPTH : 6;
  QUEUE_MAX    : 6;
  FLUSH_MAX    : 2;
  CACHERS      : 1;
  SLICE_ERRORS : 0;

type
  owner_t : 0 .. OWNERS - 1;
  page_t  : 0 .. PAGES - 1;
  slice_t : 0 .. SLICES - 1;
  slot_t  : scalarset(SLOTS);
  round_t : 0 .. 1;
  count_t : 0 .. QUEUE_MAX;
  flush_t : 0 .. FLUSH_MAX;
  range_t : array [page_t] of boolean;

  translation_t : enum { T_NONE, T_REQUESTED, T_CACHED };
  chain_t       : enum { K_EMPTY, K_LIVE, K_ORPHAN };

  -- messages
  message_kind_t : enum {
    M_INSERT, M_ACK, M_FLUSH_ACK,
    M_LOOKUP, M_INSERT_CMD, M_REJECT, M_MARK,
    M_PATCH, M_POISON, M_FENCE, M_FLUSH
  };

  message_t : record
    kind   : message_kind_t;
    owner  : owner_t;
    page   : page_t;
    slot   : slot_t;
    round  : round_t;
    span   : range_t;
    orphan : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [0 .. QUEUE_MAX - 1] of message_t;
  end;

  -- tracker slot
  slot_state_t : record
    active        : boolean;
    round         : round_t;
    span          : range_t;
    acked         : array [owner_t] of boolean;
    mark_pending  : boolean;
    lookup_due    : array [page_t] of boolean;
    mark_due      : array [slice_t] of boolean;
    inserts_ahead : array [slice_t] of count_t;
  end;

var
  -- owners
  translation        : array [owner_t] of array [page_t] of translation_t;
  discard            : array [owner_t] of array [page_t] of boolean;
  stale              : array [owner_t] of array [page_t] of array [slot_t] of boolean;
  outbox             : array [owner_t] of queue_t;

  -- top
  flush_pending      : array [owner_t] of flush_t;
  flush_taken        : array [owner_t] of flush_t;
  reset_wait         : array [owner_t] of boolean;
  entry_fifo         : queue_t;
  tracker            : array [slot_t] of slot_state_t;
  splitting          : boolean;
  split_slot         : slot_t;
  command_queue      : array [slice_t] of queue_t;
  lane_marks         : array [owner_t] of array [slot_t] of array [round_t] of count_t;
  lane_taken         : array [slice_t] of array [owner_t] of boolean;
  record_queue       : array [owner_t] of queue_t;

  -- slices
  chain              : array [page_t] of array [owner_t] of chain_t;
  dep_queue          : array [slice_t] of queue_t;
  recovering         : array [slice_t] of boolean;

function slice_of(page : page_t) : slice_t;
begin
  return page % SLICES;
end;

-- Only owners below CACHERS cache translations, each of its own page, so
-- a chain holds at most one record.
function uses(owner : owner_t; page : page_t) : boolean;
begin
  return owner = page & owner < CACHERS;
end;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure push(var queue : queue_t; depth : count_t; message : message_t);
begin
  assert queue.count < depth "queue overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  assert queue.count > 0 "pop of empty queue";
  for i : 0 .. QUEUE_MAX - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure empty(var queue : queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

-- Drops the unsent commands of one kind from an owner's outbox, keeping
-- the order of the rest. On FLUSH the owner drops its INSERTs. At a core
-- reset it drops its FLUSH_ACKs, since one from before the reset would
-- answer the reset's FLUSH and let the older ACKs behind it pass the
-- reset's ACK filter.
procedure drop_kind(var queue : queue_t; kind : message_kind_t);
var kept : queue_t;
begin
  empty(kept);
  for i : 0 .. QUEUE_MAX - 1 do
    if i < queue.count then
      if queue.entry[i].kind != kind then
        kept.entry[kept.count] := queue.entry[i];
        kept.count := kept.count + 1;
      end;
    end;
  end;
  queue := kept;
end;

-- Ghost marking only. Records of translations that a FLUSH has dropped
-- become orphans, which the owner may receive after it has let go.
procedure orphan_queue(var queue : queue_t; owner : owner_t);
begin
  for i : 0 .. QUEUE_MAX - 1 do
    if i < queue.count then
      switch queue.entry[i].kind
      case M_INSERT, M_INSERT_CMD, M_REJECT, M_PATCH, M_POISON:
        if queue.entry[i].owner = owner then
          queue.entry[i].orphan := true;
        end;
      else
      end;
    end;
  end;
end;

procedure orphan_records(owner : owner_t);
begin
  orphan_queue(entry_fifo, owner);
  orphan_queue(record_queue[owner], owner);
  for c : slice_t do
    orphan_queue(command_queue[c], owner);
    orphan_queue(dep_queue[c], owner);
  end;
  for p : page_t do
    if chain[p][owner] = K_LIVE then
      chain[p][owner] := K_ORPHAN;
    end;
  end;
end;

function room(queue : queue_t; depth : count_t; needed : count_t) : boolean;
begin
  return queue.count + needed <= depth;
end;

-- ============================================================================
-- Message builders
-- ============================================================================

function owner_message(kind : message_kind_t; owner : owner_t; page : page_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.orphan := false;
  message.kind := kind;
  message.owner := owner;
  message.page := page;
  return message;
end;

function tag_message(kind : message_kind_t; owner : owner_t; slot : slot_t; round : round_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.orphan := false;
  message.kind := kind;
  message.owner := owner;
  message.slot := slot;
  message.round := round;
  return message;
end;

function lookup_message(page : page_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.orphan := false;
  message.kind := M_LOOKUP;
  message.page := page;
  return message;
end;

function mark_message(slot : slot_t; round : round_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.orphan := false;
  message.kind := M_MARK;
  message.slot := slot;
  message.round := round;
  return message;
end;

function fence_message(slot : slot_t; round : round_t; span : range_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.orphan := false;
  message.kind := M_FENCE;
  message.slot := slot;
  message.round := round;
  message.span := span;
  return message;
end;

function flush_message() : message_t;
var message : message_t;
begin
  undefine message;
  message.orphan := false;
  message.kind := M_FLUSH;
  return message;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

procedure forget(owner : owner_t; page : page_t);
begin
  translation[owner][page] := T_NONE;
  undefine discard[owner][page];
  for s : slot_t do
    stale[owner][page][s] := false;
  end;
end;

-- A completion may leave only when no owner holds, or can still come to
-- use, a translation that existed when its request became active.
function owners_clear(slot : slot_t) : boolean;
begin
  for o : owner_t do
    for p : page_t do
      if tracker[slot].span[p] & stale[o][p][slot] then
        if translation[o][p] = T_CACHED then
          return false;
        end;
        if translation[o][p] = T_REQUESTED & !discard[o][p] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure free_slot(slot : slot_t);
begin
  undefine tracker[slot];
  tracker[slot].active := false;
  for o : owner_t do
    for p : page_t do
      stale[o][p][slot] := false;
    end;
  end;
end;

function covered(page : page_t) : boolean;
begin
  for s : slot_t do
    if tracker[s].active then
      if tracker[s].span[page] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle"
begin
  for o : owner_t do
    for p : page_t do
      forget(o, p);
    end;
    empty(outbox[o]);
    empty(record_queue[o]);
    flush_pending[o] := 0;
    flush_taken[o] := 0;
    reset_wait[o] := false;
    for s : slot_t do
      for r : round_t do
        lane_marks[o][s][r] := 0;
      end;
    end;
  end;
  empty(entry_fifo);
  for s : slot_t do
    free_slot(s);
  end;
  splitting := false;
  undefine split_slot;
  for c : slice_t do
    empty(command_queue[c]);
    empty(dep_queue[c]);
    recovering[c] := false;
    for o : owner_t do
      lane_taken[c][o] := false;
    end;
  end;
  for p : page_t do
    for o : owner_t do
      chain[p][o] := K_EMPTY;
    end;
  end;
end;

-- ============================================================================
-- Step guards
-- ============================================================================

function chain_length(p : page_t) : count_t;
var length : count_t;
begin
  length := 0;
  for o : owner_t do
    if chain[p][o] != K_EMPTY then
      length := length + 1;
    end;
  end;
  return length;
end;

function entries_for(queue : queue_t; c : slice_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : 0 .. QUEUE_MAX - 1 do
    if i < queue.count then
      if queue.entry[i].kind = M_MARK then
        count := count + 1;
      elsif slice_of(queue.entry[i].page) = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- own_ins_ready comes from room in the entry FIFO alone, so ACKs and
-- FLUSH_ACKs are refused together with INSERTs.
function can_send(o : owner_t) : boolean;
begin
  return outbox[o].count > 0 & room(entry_fifo, ENTRY_DEPTH, 1);
end;

function can_take_record(o : owner_t) : boolean;
begin
  return record_queue[o].count > 0;
end;

function can_issue(c : slice_t) : boolean;
begin
  return splitting
       & !recovering[c]
       & tracker[split_slot].mark_due[c]
       & tracker[split_slot].inserts_ahead[c] = 0
       & room(command_queue[c], CMDQ_DEPTH, 1);
end;

function can_send_mark(s : slot_t) : boolean;
begin
  return tracker[s].active & tracker[s].mark_pending & room(entry_fifo, ENTRY_DEPTH, 1);
end;

-- The lane credit is the room in the slice's command queue
function can_bus() : boolean;
begin
  if entry_fifo.count = 0 then
    return false;
  end;
  if entry_fifo.entry[0].kind = M_MARK then
    return forall c : slice_t do
             !recovering[c] & room(command_queue[c], CMDQ_DEPTH, 1)
           endforall;
  end;
  return !recovering[slice_of(entry_fifo.entry[0].page)]
       & room(command_queue[slice_of(entry_fifo.entry[0].page)], CMDQ_DEPTH, 1);
end;

function can_execute(c : slice_t) : boolean;
var needed : count_t;
begin
  if command_queue[c].count = 0 then
    return false;
  end;
  switch command_queue[c].entry[0].kind
  case M_LOOKUP:
    needed := chain_length(command_queue[c].entry[0].page);
  case M_INSERT_CMD:
    needed := 0;
  else
    needed := 1;
  end;
  if recovering[c] & command_queue[c].entry[0].kind != M_MARK then
    needed := 0;
  end;
  return room(dep_queue[c], DEPQ_DEPTH, needed);
end;

function flush_acks_queued(queue : queue_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : 0 .. QUEUE_MAX - 1 do
    if i < queue.count then
      if queue.entry[i].kind = M_FLUSH_ACK then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Environment bounds. A slice fails only while no slice recovers and no
-- owner has two unanswered FLUSHes. A core reset comes only while no owner
-- holds more than one unsent FLUSH_ACK.
function can_fail(c : slice_t) : boolean;
begin
  return SLICE_ERRORS > 0
       & room(dep_queue[c], DEPQ_DEPTH, 1)
       & forall x : slice_t do !recovering[x] endforall
       & forall o : owner_t do flush_pending[o] < FLUSH_MAX endforall;
end;

function can_reset() : boolean;
begin
  return forall o : owner_t do flush_acks_queued(outbox[o]) <= 1 endforall;
end;

function can_recover(c : slice_t) : boolean;
begin
  return recovering[c] & command_queue[c].count = 0 & dep_queue[c].count = 0;
end;

function can_gather_record(c : slice_t; o : owner_t) : boolean;
begin
  return dep_queue[c].count > 0
       & (dep_queue[c].entry[0].kind = M_PATCH | dep_queue[c].entry[0].kind = M_POISON)
       & dep_queue[c].entry[0].owner = o
       & room(record_queue[o], RECQ_DEPTH, 1);
end;

function can_gather_mark(c : slice_t; o : owner_t) : boolean;
begin
  return dep_queue[c].count > 0
       & dep_queue[c].entry[0].kind = M_MARK
       & !lane_taken[c][o]
       & (lane_marks[o][dep_queue[c].entry[0].slot][dep_queue[c].entry[0].round] + 1 < SLICES
        | room(record_queue[o], RECQ_DEPTH, 1));
end;

function can_gather_flush(c : slice_t; o : owner_t) : boolean;
begin
  return dep_queue[c].count > 0
       & dep_queue[c].entry[0].kind = M_FLUSH
       & !lane_taken[c][o]
       & room(record_queue[o], RECQ_DEPTH, 1);
end;

-- ============================================================================
-- Owner command intake
-- ============================================================================

-- own_ins is checked in the cycle that accepts a command, against the
-- requests active then and the FLUSHes taken before.
procedure intake(command : message_t);
var message : message_t;
var owner : owner_t;
begin
  message := command;
  owner := message.owner;
  switch message.kind
  case M_INSERT:
    if flush_pending[owner] > 0 | covered(message.page) then
      message.kind := M_REJECT;
    else
      message.kind := M_INSERT_CMD;
    end;
    push(entry_fifo, ENTRY_DEPTH, message);
  case M_ACK:
    if !reset_wait[owner] then
      if !tracker[message.slot].active then
        error "ACK for a free slot";
      end;
      if tracker[message.slot].round != message.round | tracker[message.slot].acked[owner] then
        error "ACK that the tracker does not expect";
      end;
      tracker[message.slot].acked[owner] := true;
      if forall x : owner_t do tracker[message.slot].acked[x] endforall then
        if message.round = 0 then
          tracker[message.slot].round := 1;
          tracker[message.slot].mark_pending := true;
          for x : owner_t do
            tracker[message.slot].acked[x] := false;
          end;
        else
          if !owners_clear(message.slot) then
            error "completion leaves while an owner may use a translation of its range";
          end;
          free_slot(message.slot);
        end;
      end;
    end;
  case M_FLUSH_ACK:
    -- A FLUSH_ACK with no FLUSH taken is dropped and counted
    if flush_taken[owner] > 0 then
      flush_taken[owner] := flush_taken[owner] - 1;
      flush_pending[owner] := flush_pending[owner] - 1;
      reset_wait[owner] := false;
    end;
  else
    error "own_ins holds a message that is not an owner command";
  end;
end;

-- ============================================================================
-- Owners
-- ============================================================================

ruleset o : owner_t; p : page_t do

  rule "owner requests translation"
    translation[o][p] = T_NONE & uses(o, p)
  ==>
  begin
    translation[o][p] := T_REQUESTED;
    discard[o][p] := false;
  end;

  rule "translation returns"
    translation[o][p] = T_REQUESTED
  ==>
  begin
    if discard[o][p] then
      forget(o, p);
    else
      translation[o][p] := T_CACHED;
      undefine discard[o][p];
      push(outbox[o], OUTBOX_DEPTH, owner_message(M_INSERT, o, p));
    end;
  end;

endruleset;

ruleset o : owner_t do

  rule "owner sends on own_ins"
    can_send(o)
  ==>
  begin
    intake(outbox[o].entry[0]);
    pop(outbox[o]);
  end;

  -- The owner takes every record, FLUSH included, while its commands wait
  -- for own_ins. Each FLUSH gets its own FLUSH_ACK behind any unsent one.
  rule "owner takes record"
    can_take_record(o)
  ==>
  var taken : message_t;
  begin
    taken := record_queue[o].entry[0];
    pop(record_queue[o]);
    switch taken.kind
    case M_PATCH, M_POISON:
      if translation[o][taken.page] = T_CACHED then
        forget(o, taken.page);
        if taken.orphan then
          drop_kind(outbox[o], M_INSERT);
          orphan_records(o);
        end;
      elsif !taken.orphan then
        error "record for a translation that the owner does not hold";
      end;
    case M_FENCE:
      if !tracker[taken.slot].active then
        error "fence for a free slot";
      end;
      if tracker[taken.slot].round != taken.round | tracker[taken.slot].acked[o] then
        error "fence of a round that the tracker is not in";
      end;
      for p : page_t do
        if taken.span[p] & translation[o][p] = T_REQUESTED then
          discard[o][p] := true;
        end;
      end;
      push(outbox[o], OUTBOX_DEPTH, tag_message(M_ACK, o, taken.slot, taken.round));
    case M_FLUSH:
      assert flush_taken[o] < flush_pending[o] "FLUSH taken that did not enter the lane";
      flush_taken[o] := flush_taken[o] + 1;
      for p : page_t do
        if translation[o][p] = T_CACHED then
          forget(o, p);
        end;
      end;
      drop_kind(outbox[o], M_INSERT);
      orphan_records(o);
      push(outbox[o], OUTBOX_DEPTH, owner_message(M_FLUSH_ACK, o, 0));
      undefine outbox[o].entry[outbox[o].count - 1].page;
    else
      error "owner record queue holds a message that is not a record";
    end;
  end;

endruleset;

-- ============================================================================
-- Request intake and splitter
-- ============================================================================

ruleset s : slot_t; low : boolean; high : boolean do

  rule "splitter takes request"
    !tracker[s].active & !splitting & (low | high)
    & forall o : owner_t do !reset_wait[o] endforall
  ==>
  begin
    tracker[s].active := true;
    tracker[s].round := 0;
    tracker[s].span[0] := low;
    tracker[s].span[1] := high;
    tracker[s].mark_pending := false;
    for o : owner_t do
      tracker[s].acked[o] := false;
    end;
    for p : page_t do
      tracker[s].lookup_due[p] := tracker[s].span[p];
    end;
    for c : slice_t do
      tracker[s].mark_due[c] := true;
      tracker[s].inserts_ahead[c] := entries_for(entry_fifo, c);
    end;
    for o : owner_t do
      for p : page_t do
        if tracker[s].span[p] & translation[o][p] != T_NONE then
          stale[o][p][s] := true;
        end;
      end;
    end;
    splitting := true;
    split_slot := s;
  end;

endruleset;

ruleset c : slice_t do

  -- Commands of a request wait for every insert that was accepted before
  -- the request became active.
  rule "splitter issues to lane"
    can_issue(c)
  ==>
  var issued : boolean;
  begin
    issued := false;
    for p : page_t do
      if !issued & slice_of(p) = c & tracker[split_slot].lookup_due[p] then
        push(command_queue[c], CMDQ_DEPTH, lookup_message(p));
        tracker[split_slot].lookup_due[p] := false;
        issued := true;
      end;
    end;
    if !issued then
      push(command_queue[c], CMDQ_DEPTH, mark_message(split_slot, 0));
      tracker[split_slot].mark_due[c] := false;
    end;
    if forall x : slice_t do !tracker[split_slot].mark_due[x] endforall then
      undefine tracker[split_slot].lookup_due;
      undefine tracker[split_slot].mark_due;
      undefine tracker[split_slot].inserts_ahead;
      splitting := false;
      undefine split_slot;
    end;
  end;

endruleset;

-- ============================================================================
-- Second-round MARK and insert bus
-- ============================================================================

-- The second-round MARK uses the insert bus, so it lands behind every
-- insert that was accepted before it.
ruleset s : slot_t do
  rule "tracker sends second-round MARK"
    can_send_mark(s)
  ==>
  begin
    push(entry_fifo, ENTRY_DEPTH, mark_message(s, 1));
    tracker[s].mark_pending := false;
  end;
endruleset;

-- A MARK entry goes to every lane in one bus cycle
rule "insert bus sends entry"
  can_bus()
==>
var head : message_t;
var lanes : array [slice_t] of boolean;
begin
  head := entry_fifo.entry[0];
  pop(entry_fifo);
  for c : slice_t do
    if head.kind = M_MARK then
      lanes[c] := true;
    else
      lanes[c] := slice_of(head.page) = c;
    end;
  end;
  for c : slice_t do
    if lanes[c] then
      push(command_queue[c], CMDQ_DEPTH, head);
      if splitting then
        if tracker[split_slot].inserts_ahead[c] > 0 then
          tracker[split_slot].inserts_ahead[c] := tracker[split_slot].inserts_ahead[c] - 1;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset c : slice_t do

  -- A recovering slice finishes the commands that it accepted before the
  -- error as misses. Only a MARK leaves, behind the FLUSH.
  rule "slice executes command"
    can_execute(c)
  ==>
  var command : message_t;
  begin
    command := command_queue[c].entry[0];
    pop(command_queue[c]);
    if recovering[c] then
      if command.kind = M_MARK then
        push(dep_queue[c], DEPQ_DEPTH, command);
      end;
    else
      switch command.kind
      case M_LOOKUP:
        for o : owner_t do
          if chain[command.page][o] != K_EMPTY then
            push(dep_queue[c], DEPQ_DEPTH, owner_message(M_PATCH, o, command.page));
            dep_queue[c].entry[dep_queue[c].count - 1].orphan := (chain[command.page][o] = K_ORPHAN);
            chain[command.page][o] := K_EMPTY;
          end;
        end;
      case M_INSERT_CMD:
        if command.orphan then
          if chain[command.page][command.owner] = K_EMPTY then
            chain[command.page][command.owner] := K_ORPHAN;
          end;
        else
          if chain[command.page][command.owner] = K_LIVE then
            error "second live record of one owner in a chain";
          end;
          chain[command.page][command.owner] := K_LIVE;
        end;
      case M_REJECT:
        push(dep_queue[c], DEPQ_DEPTH, owner_message(M_POISON, command.owner, command.page));
        dep_queue[c].entry[dep_queue[c].count - 1].orphan := command.orphan;
      case M_MARK:
        push(dep_queue[c], DEPQ_DEPTH, command);
      else
        error "slice command queue holds a message that is not a command";
      end;
    end;
  end;

  -- The slice stops taking commands, sends FLUSH behind the entries already
  -- on dep_ and loses its index.
  rule "slice meets uncorrectable error"
    can_fail(c)
  ==>
  begin
    recovering[c] := true;
    push(dep_queue[c], DEPQ_DEPTH, flush_message());
    for p : page_t do
      if slice_of(p) = c then
        for o : owner_t do
          chain[p][o] := K_EMPTY;
        end;
      end;
    end;
  end;

  rule "slice ends recovery"
    can_recover(c)
  ==>
  begin
    recovering[c] := false;
  end;

endruleset;

-- ============================================================================
-- Gather
-- ============================================================================

ruleset c : slice_t; o : owner_t do

  rule "lane takes record"
    can_gather_record(c, o)
  ==>
  begin
    push(record_queue[o], RECQ_DEPTH, dep_queue[c].entry[0]);
    pop(dep_queue[c]);
  end;

  -- Each lane takes a MARK on its own. The last MARK of a tag also queues
  -- the FENCE, so that lane needs room for it.
  rule "lane takes MARK"
    can_gather_mark(c, o)
  ==>
  var mark : message_t;
  begin
    mark := dep_queue[c].entry[0];
    lane_taken[c][o] := true;
    lane_marks[o][mark.slot][mark.round] := lane_marks[o][mark.slot][mark.round] + 1;
    if lane_marks[o][mark.slot][mark.round] = SLICES then
      lane_marks[o][mark.slot][mark.round] := 0;
      push(record_queue[o], RECQ_DEPTH, fence_message(mark.slot, mark.round, tracker[mark.slot].span));
    end;
    if forall x : owner_t do lane_taken[c][x] endforall then
      for x : owner_t do
        lane_taken[c][x] := false;
      end;
      pop(dep_queue[c]);
    end;
  end;

  -- Each lane takes a FLUSH on its own, and the intake counts it there
  rule "lane takes FLUSH"
    can_gather_flush(c, o)
  ==>
  begin
    lane_taken[c][o] := true;
    push(record_queue[o], RECQ_DEPTH, dep_queue[c].entry[0]);
    assert flush_pending[o] < FLUSH_MAX "FLUSH count overflow";
    flush_pending[o] := flush_pending[o] + 1;
    if forall x : owner_t do lane_taken[c][x] endforall then
      for x : owner_t do
        lane_taken[c][x] := false;
      end;
      pop(dep_queue[c]);
    end;
  end;

endruleset;

-- ============================================================================
-- Core reset
-- ============================================================================

-- Owners are not reset. The translations they hold and their unsent
-- INSERTs and ACKs survive, so every owner is sent FLUSH.
rule "core reset"
  can_reset()
==>
begin
  for s : slot_t do
    free_slot(s);
  end;
  splitting := false;
  undefine split_slot;
  empty(entry_fifo);
  for c : slice_t do
    empty(command_queue[c]);
    empty(dep_queue[c]);
    recovering[c] := false;
    for o : owner_t do
      lane_taken[c][o] := false;
    end;
  end;
  for p : page_t do
    for o : owner_t do
      chain[p][o] := K_EMPTY;
    end;
  end;
  for o : owner_t do
    empty(record_queue[o]);
    for s : slot_t do
      for r : round_t do
        lane_marks[o][s][r] := 0;
      end;
    end;
    drop_kind(outbox[o], M_FLUSH_ACK);
    push(record_queue[o], RECQ_DEPTH, flush_message());
    flush_pending[o] := 1;
    flush_taken[o] := 0;
    reset_wait[o] := true;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every translation that an owner holds is in the index, or is on its way
-- there, or has a record or FLUSH on its way back to the owner.
function queued(queue : queue_t; kind : message_kind_t; owner : owner_t; page : page_t) : boolean;
begin
  for i : 0 .. QUEUE_MAX - 1 do
    if i < queue.count then
      if queue.entry[i].kind = kind then
        if kind = M_FLUSH then
          return true;
        end;
        if queue.entry[i].owner = owner & queue.entry[i].page = page & !queue.entry[i].orphan then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function tracked(o : owner_t; p : page_t) : boolean;
begin
  return chain[p][o] = K_LIVE
    | queued(outbox[o], M_INSERT, o, p)
    | queued(entry_fifo, M_INSERT_CMD, o, p)
    | queued(entry_fifo, M_REJECT, o, p)
    | queued(command_queue[slice_of(p)], M_INSERT_CMD, o, p)
    | queued(command_queue[slice_of(p)], M_REJECT, o, p)
    | queued(dep_queue[slice_of(p)], M_PATCH, o, p)
    | queued(dep_queue[slice_of(p)], M_POISON, o, p)
    | (exists c : slice_t do queued(dep_queue[c], M_FLUSH, o, p) endexists)
    | queued(record_queue[o], M_PATCH, o, p)
    | queued(record_queue[o], M_POISON, o, p)
    | queued(record_queue[o], M_FLUSH, o, p);
end;

invariant "every cached translation is indexed or has a record on its way"
  forall o : owner_t do
    forall p : page_t do
      translation[o][p] = T_CACHED -> tracked(o, p)
    endforall
  endforall;

-- Deadlock is a state with a request, a FLUSH or a message pending in
-- which no step of the top, the slices or the owners can fire.
function pending() : boolean;
begin
  return entry_fifo.count > 0 | splitting
       | exists s : slot_t do tracker[s].active endexists
       | exists o : owner_t do
           reset_wait[o] | flush_pending[o] > 0
           | outbox[o].count > 0 | record_queue[o].count > 0
         endexists
       | exists c : slice_t do
           recovering[c]
           | command_queue[c].count > 0 | dep_queue[c].count > 0
         endexists;
end;

function can_move() : boolean;
begin
  return can_bus()
       | exists o : owner_t do can_send(o) | can_take_record(o) endexists
       | exists s : slot_t do can_send_mark(s) endexists
       | exists c : slice_t do
           can_issue(c) | can_execute(c) | can_recover(c)
           | exists o : owner_t do
               can_gather_record(c, o) | can_gather_mark(c, o) | can_gather_flush(c, o)
             endexists
         endexists;
end;

invariant "no deadlock"
  pending() -> can_move();
