-- ============================================================================
-- rmap_pipeline.m
-- Slice pipeline, hazard table and walker, cycle by cycle
-- ============================================================================

const
  PAGES         : 2;
  SETS          : 2;
  RECORDS       : 3;
  HIT_PLACES    : 5;
  HAZARD_DEPTH  : 1;
  FORWARD_DEPTH : 3;
  MARKS_MAX     : 2;
  COMMANDS      : 6;

type
  page_t   : 0 .. PAGES - 1;
  set_t    : 0 .. SETS - 1;
  record_t : 0 .. RECORDS - 1;
  marks_t  : 0 .. MARKS_MAX;

  op_t     : enum { OP_NONE, OP_LOOKUP, OP_INSERT, OP_REJECT, OP_MARK, OP_WALK };
  entry_kind_t : enum { E_CHAIN, E_POISON, E_MARK };
  status_t : enum { S_FREE, S_ALLOCATED, S_LIVE, S_DETACHED };
  phase_t  : enum { W_IDLE, W_READ, W_EMIT };

  word_t : record
    valid : boolean;
    page  : page_t;
    head  : record_t;
  end;

  -- pipeline stage
  stage_t : record
    op       : op_t;
    page     : page_t;
    set      : set_t;
    last_set : boolean;
    marks    : marks_t;
    word     : word_t;
    -- decided at P4, acted on at P5
    write_index  : boolean;
    new_word     : word_t;
    write_record : boolean;
    allocated    : record_t;
    record_next  : record_t;
    record_last  : boolean;
    push         : boolean;
    kind         : entry_kind_t;
    head         : record_t;
  end;

  forward_t : record
    valid : boolean;
    set   : set_t;
    word  : word_t;
  end;

  entry_t : record
    kind  : entry_kind_t;
    head  : record_t;
    marks : marks_t;
  end;

  hit_buffer_t : record
    count : 0 .. HIT_PLACES;
    entry : array [0 .. HIT_PLACES - 1] of entry_t;
  end;

  hazard_table_t : record
    count : 0 .. HAZARD_DEPTH;
    entry : array [0 .. HAZARD_DEPTH - 1] of entry_t;
  end;

var
  -- command register and pipeline
  p0      : stage_t;
  p1      : stage_t;
  p2      : stage_t;
  p3      : stage_t;
  p4      : stage_t;
  p5      : stage_t;
  written : array [1 .. FORWARD_DEPTH - 1] of forward_t;

  -- memories
  index       : array [set_t] of word_t;
  record_next : array [record_t] of record_t;
  record_last : array [record_t] of boolean;

  -- hazard path
  hit_buffer   : hit_buffer_t;
  hazard_table : hazard_table_t;
  free_map     : array [record_t] of boolean;
  walker_phase : phase_t;
  walker_at    : record_t;
  walker_next  : record_t;
  walker_last  : boolean;

  -- checking state
  status     : array [record_t] of status_t;
  marks_open : marks_t;
  commands_left : 0 .. COMMANDS;

-- ============================================================================
-- Helpers
-- ============================================================================

function set_of(page : page_t) : set_t;
begin
  return 0;
end;

function idle_stage() : stage_t;
var stage : stage_t;
begin
  undefine stage;
  stage.op := OP_NONE;
  return stage;
end;

function reads_index(op : op_t) : boolean;
begin
  return op = OP_LOOKUP | op = OP_INSERT | op = OP_WALK;
end;

-- Hit-buffer places reserved from P1 to P5. One way, so a set read of a
-- WALK reserves one place.
function reservation(stage : stage_t) : 0 .. 1;
begin
  return (stage.op = OP_NONE ? 0 : 1);
end;

procedure push_hit(kind : entry_kind_t; head : record_t; marks : marks_t);
begin
  assert hit_buffer.count < HIT_PLACES "hit buffer overflow";
  undefine hit_buffer.entry[hit_buffer.count];
  hit_buffer.entry[hit_buffer.count].kind := kind;
  if kind = E_CHAIN then
    hit_buffer.entry[hit_buffer.count].head := head;
  end;
  hit_buffer.entry[hit_buffer.count].marks := marks;
  hit_buffer.count := hit_buffer.count + 1;
end;

procedure pop_hit();
begin
  for i : 0 .. HIT_PLACES - 2 do
    if i + 1 < hit_buffer.count then
      hit_buffer.entry[i] := hit_buffer.entry[i + 1];
    end;
  end;
  hit_buffer.count := hit_buffer.count - 1;
  undefine hit_buffer.entry[hit_buffer.count];
end;

procedure pop_hazard();
begin
  for i : 0 .. HAZARD_DEPTH - 1 do
    if i + 1 < hazard_table.count then
      hazard_table.entry[i] := hazard_table.entry[i + 1];
    end;
  end;
  hazard_table.count := hazard_table.count - 1;
  undefine hazard_table.entry[hazard_table.count];
end;

procedure age_marks(var stage : stage_t);
begin
  if stage.op != OP_NONE then
    assert stage.marks > 0 "record of an older command left dep_ after a MARK";
    stage.marks := stage.marks - 1;
  end;
end;

-- A MARK leaving dep_ makes every younger command one MARK closer.
procedure mark_left();
begin
  for i : 0 .. HAZARD_DEPTH - 1 do
    if i < hazard_table.count then
      assert hazard_table.entry[i].marks > 0 "dep_ order differs from command order";
      hazard_table.entry[i].marks := hazard_table.entry[i].marks - 1;
    end;
  end;
  for i : 0 .. HIT_PLACES - 1 do
    if i < hit_buffer.count then
      assert hit_buffer.entry[i].marks > 0 "dep_ order differs from command order";
      hit_buffer.entry[i].marks := hit_buffer.entry[i].marks - 1;
    end;
  end;
  age_marks(p0);
  age_marks(p1);
  age_marks(p2);
  age_marks(p3);
  age_marks(p4);
  age_marks(p5);
  marks_open := marks_open - 1;
end;

procedure emit(kind : entry_kind_t; marks : marks_t);
begin
  assert marks = 0 "dep_ order differs from command order";
end;

-- Detach the chain of a hit. Every record on it must still be live.
procedure detach(head : record_t);
var at : record_t;
var done : boolean;
begin
  at := head;
  done := false;
  for step : 1 .. RECORDS do
    if !done then
      if status[at] = S_DETACHED then
        error "two lookups of one page both hit";
      end;
      if status[at] != S_LIVE then
        error "index entry points at a record that is not live";
      end;
      status[at] := S_DETACHED;
      if record_last[at] then
        done := true;
      else
        at := record_next[at];
      end;
    end;
  end;
  assert done "chain longer than the record table";
end;

function first_free() : record_t;
var found : record_t;
begin
  undefine found;
  for r := RECORDS - 1 to 0 by -1 do
    if free_map[r] then
      found := r;
    end;
  end;
  return found;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(input : op_t; input_page : page_t; dep_ready : boolean);
var old_p1 : stage_t;
var old_p2 : stage_t;
var old_p3 : stage_t;
var old_p4 : stage_t;
var old_p5 : stage_t;
var word : word_t;
var next_p5 : stage_t;
var next_p1 : stage_t;
var entry : entry_t;
var reserved : 0 .. HIT_PLACES + 1;
var p1_waits : boolean;
begin
  -- walker
  if walker_phase = W_IDLE & hazard_table.count > 0 then
    entry := hazard_table.entry[0];
    if entry.kind = E_CHAIN then
      walker_phase := W_READ;
      walker_at := entry.head;
    elsif dep_ready then
      emit(entry.kind, entry.marks);
      pop_hazard();
      if entry.kind = E_MARK then
        mark_left();
      end;
    end;
  end;
  switch walker_phase
  case W_IDLE:
  case W_READ:
    -- A P5 record write owns the dependent table, so the read waits.
    if p5.op = OP_NONE | !p5.write_record then
      if status[walker_at] != S_DETACHED then
        error "walker reads a record that is not on a detached chain";
      end;
      walker_last := record_last[walker_at];
      if !walker_last then
        walker_next := record_next[walker_at];
      end;
      walker_phase := W_EMIT;
    end;
  case W_EMIT:
    if dep_ready then
      emit(E_CHAIN, hazard_table.entry[0].marks);
      if status[walker_at] != S_DETACHED then
        error "walker frees a record that is not on a detached chain";
      end;
      if free_map[walker_at] then
        error "walker frees a record that is already free";
      end;
      status[walker_at] := S_FREE;
      free_map[walker_at] := true;
      if walker_last then
        pop_hazard();
        walker_phase := W_IDLE;
        undefine walker_at;
      else
        walker_at := walker_next;
        walker_phase := W_READ;
      end;
      undefine walker_next;
      undefine walker_last;
    end;
  end;

  -- Stages are copied after the walker, which ages their MARK counts.
  old_p1 := p1;
  old_p2 := p2;
  old_p3 := p3;
  old_p4 := p4;
  old_p5 := p5;

  -- hit buffer to hazard table
  if hit_buffer.count > 0 & hazard_table.count < HAZARD_DEPTH then
    hazard_table.entry[hazard_table.count] := hit_buffer.entry[0];
    hazard_table.count := hazard_table.count + 1;
    pop_hit();
  end;

  -- P5: index and record writes, hit buffer push
  if old_p5.op != OP_NONE then
    if old_p5.write_record then
      assert status[old_p5.allocated] = S_ALLOCATED "record written that was not allocated";
      record_last[old_p5.allocated] := old_p5.record_last;
      if old_p5.record_last then
        undefine record_next[old_p5.allocated];
      else
        record_next[old_p5.allocated] := old_p5.record_next;
      end;
      status[old_p5.allocated] := S_LIVE;
    end;
    if old_p5.write_index then
      index[old_p5.set] := old_p5.new_word;
    end;
    if old_p5.push then
      push_hit(old_p5.kind, old_p5.head, old_p5.marks);
    end;
  end;

  -- P4: forwarding, compare, allocation
  next_p5 := old_p4;
  if old_p4.op != OP_NONE then
    undefine word;
    if reads_index(old_p4.op) then
      word := old_p4.word;
      for age := FORWARD_DEPTH - 1 to 1 by -1 do
        if written[age].valid then
          if written[age].set = old_p4.set then
            word := written[age].word;
          end;
        end;
      end;
      if old_p5.op != OP_NONE & old_p5.write_index then
        if old_p5.set = old_p4.set then
          word := old_p5.new_word;
        end;
      end;
    end;
    undefine next_p5.word;
    next_p5.write_index := false;
    next_p5.write_record := false;
    next_p5.push := false;
    switch old_p4.op
    case OP_LOOKUP, OP_WALK:
      if word.valid & (old_p4.op = OP_WALK | word.page = old_p4.page) then
        detach(word.head);
        next_p5.write_index := true;
        undefine next_p5.new_word;
        next_p5.new_word.valid := false;
        next_p5.push := true;
        next_p5.kind := E_CHAIN;
        next_p5.head := word.head;
      end;
    case OP_INSERT:
      if word.valid & word.page != old_p4.page
         | !exists r : record_t do free_map[r] endexists then
        next_p5.push := true;
        next_p5.kind := E_POISON;
      else
        if word.valid then
          if status[word.head] != S_LIVE then
            error "insert links to a chain that is not live";
          end;
        end;
        next_p5.allocated := first_free();
        if status[next_p5.allocated] != S_FREE then
          error "free list hands out a record that is in use";
        end;
        free_map[next_p5.allocated] := false;
        status[next_p5.allocated] := S_ALLOCATED;
        next_p5.write_record := true;
        next_p5.record_last := !word.valid;
        if word.valid then
          next_p5.record_next := word.head;
        end;
        next_p5.write_index := true;
        next_p5.new_word.valid := true;
        next_p5.new_word.page := old_p4.page;
        next_p5.new_word.head := next_p5.allocated;
      end;
    case OP_REJECT:
      next_p5.push := true;
      next_p5.kind := E_POISON;
    case OP_MARK:
      next_p5.push := true;
      next_p5.kind := E_MARK;
    end;
  end;

  -- forwarding history
  written[2] := written[1];
  if old_p5.op != OP_NONE & old_p5.write_index then
    written[1].valid := true;
    written[1].set := old_p5.set;
    written[1].word := old_p5.new_word;
  else
    undefine written[1];
    written[1].valid := false;
  end;
  if !written[2].valid then
    undefine written[2];
    written[2].valid := false;
  end;

  -- P1 to P4 shift. P1 waits only when its macro is written in this cycle.
  p1_waits := false;
  if old_p1.op != OP_NONE & reads_index(old_p1.op) then
    if old_p5.op != OP_NONE & old_p5.write_index & old_p5.set = old_p1.set then
      p1_waits := true;
    end;
  end;
  p5 := next_p5;
  p4 := old_p3;
  p3 := old_p2;
  if p1_waits then
    p2 := idle_stage();
    next_p1 := old_p1;
  else
    p2 := old_p1;
    if p2.op != OP_NONE & reads_index(p2.op) then
      p2.word := index[p2.set];
      if old_p5.op != OP_NONE & old_p5.write_index & old_p5.set = p2.set then
        error "P1 read a macro that P5 writes in the same cycle";
      end;
    end;
    next_p1 := idle_stage();
  end;

  -- P0 to P1 admission against the hit-buffer reservations
  if next_p1.op = OP_NONE & p0.op != OP_NONE then
    reserved := hit_buffer.count + reservation(p2) + reservation(p3)
                + reservation(p4) + reservation(p5) + 1;
    if reserved <= HIT_PLACES then
      next_p1 := p0;
      if p0.op = OP_WALK & !p0.last_set then
        p0.set := p0.set + 1;
        p0.last_set := (p0.set = SETS - 1);
      else
        p0 := idle_stage();
      end;
    end;
  end;
  p1 := next_p1;

  -- command input
  -- A command offered while P0 is full is not taken.
  if input != OP_NONE & p0.op = OP_NONE then
    commands_left := commands_left - 1;
    undefine p0;
    p0.op := input;
    p0.marks := marks_open;
    p0.last_set := true;
    switch input
    case OP_LOOKUP, OP_INSERT:
      p0.page := input_page;
      p0.set := set_of(input_page);
    case OP_WALK:
      p0.set := 0;
      p0.last_set := (SETS = 1);
    case OP_MARK:
      assert marks_open < MARKS_MAX "too many MARKs in flight for the model";
      marks_open := marks_open + 1;
    else
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after reset"
begin
  p0 := idle_stage();
  p1 := idle_stage();
  p2 := idle_stage();
  p3 := idle_stage();
  p4 := idle_stage();
  p5 := idle_stage();
  for age : 1 .. FORWARD_DEPTH - 1 do
    undefine written[age];
    written[age].valid := false;
  end;
  for s : set_t do
    undefine index[s];
    index[s].valid := false;
  end;
  undefine record_next;
  undefine record_last;
  undefine hit_buffer;
  hit_buffer.count := 0;
  undefine hazard_table;
  hazard_table.count := 0;
  for r : record_t do
    free_map[r] := true;
    status[r] := S_FREE;
  end;
  walker_phase := W_IDLE;
  undefine walker_at;
  undefine walker_next;
  undefine walker_last;
  marks_open := 0;
  commands_left := COMMANDS;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

ruleset dep_ready : boolean do

  rule "idle cycle"
    true
  ==>
  begin
    cycle(OP_NONE, 0, dep_ready);
  end;

  ruleset page : page_t do
    rule "LOOKUP"
      commands_left > 0
    ==>
    begin
      cycle(OP_LOOKUP, page, dep_ready);
    end;

    rule "INSERT"
      commands_left > 0
    ==>
    begin
      cycle(OP_INSERT, page, dep_ready);
    end;
  endruleset;

  rule "INSERT_REJECT"
    commands_left > 0
  ==>
  begin
    cycle(OP_REJECT, 0, dep_ready);
  end;

  rule "MARK"
    commands_left > 0 & marks_open < MARKS_MAX
  ==>
  begin
    cycle(OP_MARK, 0, dep_ready);
  end;

  rule "WALK"
    commands_left > 0
  ==>
  begin
    cycle(OP_WALK, 0, dep_ready);
  end;

endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

function quiet() : boolean;
begin
  return p0.op = OP_NONE & p1.op = OP_NONE & p2.op = OP_NONE
       & p3.op = OP_NONE & p4.op = OP_NONE & p5.op = OP_NONE
       & hit_buffer.count = 0 & hazard_table.count = 0
       & walker_phase = W_IDLE;
end;

function reachable(r : record_t) : boolean;
var at : record_t;
var done : boolean;
begin
  for s : set_t do
    if index[s].valid then
      at := index[s].head;
      done := false;
      for step : 1 .. RECORDS do
        if !done then
          if at = r then
            return true;
          end;
          if record_last[at] then
            done := true;
          else
            at := record_next[at];
          end;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "free map matches the records that are free"
  forall r : record_t do free_map[r] = (status[r] = S_FREE) endforall;

invariant "at rest every record is free or on an indexed chain"
  quiet() ->
  forall r : record_t do
    (status[r] = S_FREE & !reachable(r)) | (status[r] = S_LIVE & reachable(r))
  endforall;

liveness "the pipeline, hazard table and walker drain"
  quiet();
