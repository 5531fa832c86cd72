-- ============================================================================
-- cp_events.m : control-plane events against the TEID table
-- ============================================================================

const
  TEIDS       : 4;
  BUCKETS     : 2;
  SLOTS       : 1;
  STASH_SIZE  : 1;
  FIFO_DEPTH  : 1;

  -- Negative runs only: 1 drops the duplicate check of create, 2 lets an
  -- event in between the writes of one stash move, 3 asks that a create is
  -- never rejected while a pending stash move would make room for it.
  BROKEN_RULE : 0;

type
  teid_t   : 0 .. TEIDS - 1;
  sub_t    : scalarset(2);
  way_t    : 0 .. 1;
  bucket_t : 0 .. BUCKETS - 1;
  slot_t   : 0 .. SLOTS - 1;
  stash_t  : 0 .. STASH_SIZE - 1;
  ptr_t    : 0 .. 2 * FIFO_DEPTH - 1;
  fifo_t   : 0 .. FIFO_DEPTH - 1;
  count_t  : 0 .. 2 * SLOTS + STASH_SIZE;

  op_t : enum { CREATE, MODIFY, DELETE };

  entry_t : record
    valid : boolean;
    teid  : teid_t;
    sub   : sub_t;
  end;

  word_t : array [slot_t] of entry_t;

  event_t : record
    op   : op_t;
    teid : teid_t;
    sub  : sub_t;
  end;

  engine_t : enum { IDLE, EVENT,
                    MV_READ, MV_READ_OTHER, MV_PLACE, MV_COPY, MV_OVERWRITE, MV_CLEAR };

var
  -- TEID table
  table        : array [way_t] of array [bucket_t] of word_t;
  stash        : array [stash_t] of entry_t;

  -- Applied events, as a lookup must see them
  golden       : array [teid_t] of entry_t;

  -- Event FIFO, cp half and core half
  fifo         : array [fifo_t] of event_t;
  write_ptr    : ptr_t;
  read_ptr     : ptr_t;
  write_ptr_core : ptr_t;
  read_ptr_cp  : ptr_t;
  cp_half_reset   : boolean;
  core_half_reset : boolean;
  sweep_done      : boolean;
  sweep_done_cp   : boolean;

  -- Update engine
  engine       : engine_t;
  paused       : engine_t;
  event        : event_t;
  read_word    : array [way_t] of word_t;
  move_word    : array [way_t] of word_t;
  other_word   : word_t;
  move_index   : stash_t;
  move_entry   : entry_t;
  move_way     : way_t;
  move_slot    : slot_t;
  other_slot   : slot_t;

-- ============================================================================
-- Hashing
-- ============================================================================

-- TEIDs 0 to 2 share both buckets and TEID 3 shares only the way 0 bucket,
-- so creates collide, reach the stash and are rejected, and a resident can
-- be moved aside into its other bucket.
function bucket_of(t : teid_t; w : way_t) : bucket_t;
begin
  if t = 3 & w = 1 then
    return 1;
  else
    return 0;
  endif;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.teid;
  undefine e.sub;
end;

procedure set_entry(var e : entry_t; t : teid_t; s : sub_t);
begin
  e.valid := true;
  e.teid := t;
  e.sub := s;
end;

function valid_count(w : word_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k : slot_t do
    if w[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free(w : word_t) : slot_t;
begin
  for k : slot_t do
    if !w[k].valid then
      return k;
    endif;
  endfor;
  error "no free slot";
end;

function stash_full() : boolean;
begin
  return forall i : stash_t do stash[i].valid endforall;
end;

function stash_empty() : boolean;
begin
  return forall i : stash_t do !stash[i].valid endforall;
end;

function bucket_full(w : way_t; b : bucket_t) : boolean;
begin
  return valid_count(table[w][b]) = SLOTS;
end;

-- Copies of one TEID in the table
function copies(t : teid_t) : count_t;
var n : count_t;
begin
  n := 0;
  for w : way_t do
    for k : slot_t do
      if table[w][bucket_of(t, w)][k].valid & table[w][bucket_of(t, w)][k].teid = t then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for i : stash_t do
    if stash[i].valid & stash[i].teid = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A lookup matches every copy; it is correct when each copy carries the
-- subscriber of the last applied event.
function lookup_ok(t : teid_t) : boolean;
begin
  for w : way_t do
    for k : slot_t do
      if table[w][bucket_of(t, w)][k].valid & table[w][bucket_of(t, w)][k].teid = t then
        if !golden[t].valid then
          return false;
        endif;
        if table[w][bucket_of(t, w)][k].sub != golden[t].sub then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  for i : stash_t do
    if stash[i].valid & stash[i].teid = t then
      if !golden[t].valid then
        return false;
      endif;
      if stash[i].sub != golden[t].sub then
        return false;
      endif;
    endif;
  endfor;
  return golden[t].valid -> copies(t) > 0;
end;

-- A stash entry can move if one of its buckets has a free slot, or if a
-- resident of those buckets has a free slot in its own other bucket.
function can_move(e : entry_t) : boolean;
var r : entry_t;
begin
  for w : way_t do
    if !bucket_full(w, bucket_of(e.teid, w)) then
      return true;
    endif;
  endfor;
  for w : way_t do
    for k : slot_t do
      r := table[w][bucket_of(e.teid, w)][k];
      if !bucket_full(1 - w, bucket_of(r.teid, 1 - w)) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function fifo_empty_core() : boolean;
begin
  return read_ptr = write_ptr_core;
end;

function cp_ready() : boolean;
begin
  return !cp_half_reset & sweep_done_cp
         & (write_ptr + 2 * FIFO_DEPTH - read_ptr_cp) % (2 * FIFO_DEPTH) < FIFO_DEPTH;
end;

procedure engine_done();
begin
  undefine event;
  if BROKEN_RULE = 2 & !isundefined(paused) then
    engine := paused;
    undefine paused;
  else
    engine := IDLE;
    undefine read_word;
  endif;
end;

procedure move_done();
begin
  engine := IDLE;
  undefine move_word;
  undefine other_word;
  undefine move_index;
  undefine move_entry;
  undefine move_way;
  undefine move_slot;
  undefine other_slot;
end;

procedure clear_fifo();
begin
  for i : fifo_t do
    undefine fifo[i];
  endfor;
  write_ptr := 0;
  read_ptr := 0;
  write_ptr_core := 0;
  read_ptr_cp := 0;
end;

procedure clear_table();
begin
  for w : way_t do
    for b : bucket_t do
      for k : slot_t do
        clear_entry(table[w][b][k]);
      endfor;
    endfor;
  endfor;
  for i : stash_t do
    clear_entry(stash[i]);
  endfor;
  for t : teid_t do
    clear_entry(golden[t]);
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  clear_table();
  clear_fifo();
  cp_half_reset := false;
  core_half_reset := false;
  sweep_done := true;
  sweep_done_cp := true;
  engine := IDLE;
  undefine paused;
  undefine event;
  undefine read_word;
  undefine move_word;
  undefine other_word;
  undefine move_index;
  undefine move_entry;
  undefine move_way;
  undefine move_slot;
  undefine other_slot;
end;

-- ============================================================================
-- Control-plane port
-- ============================================================================

ruleset t : teid_t; s : sub_t do
  rule "send create"
    cp_ready()
  ==>
  begin
    assert isundefined(fifo[write_ptr % FIFO_DEPTH].op) "FIFO write over an unread entry";
    fifo[write_ptr % FIFO_DEPTH].op := CREATE;
    fifo[write_ptr % FIFO_DEPTH].teid := t;
    fifo[write_ptr % FIFO_DEPTH].sub := s;
    write_ptr := (write_ptr + 1) % (2 * FIFO_DEPTH);
  end;

  rule "send modify"
    cp_ready()
  ==>
  begin
    assert isundefined(fifo[write_ptr % FIFO_DEPTH].op) "FIFO write over an unread entry";
    fifo[write_ptr % FIFO_DEPTH].op := MODIFY;
    fifo[write_ptr % FIFO_DEPTH].teid := t;
    fifo[write_ptr % FIFO_DEPTH].sub := s;
    write_ptr := (write_ptr + 1) % (2 * FIFO_DEPTH);
  end;
endruleset;

ruleset t : teid_t do
  rule "send delete"
    cp_ready()
  ==>
  begin
    assert isundefined(fifo[write_ptr % FIFO_DEPTH].op) "FIFO write over an unread entry";
    fifo[write_ptr % FIFO_DEPTH].op := DELETE;
    fifo[write_ptr % FIFO_DEPTH].teid := t;
    write_ptr := (write_ptr + 1) % (2 * FIFO_DEPTH);
  end;
endruleset;

-- ============================================================================
-- FIFO crossing
-- ============================================================================

-- Gray-coded pointers reach the other side as the old or the new value, so
-- each synchronized copy steps by one towards the real pointer.
rule "write pointer reaches core"
  !core_half_reset & write_ptr_core != write_ptr
==>
begin
  write_ptr_core := (write_ptr_core + 1) % (2 * FIFO_DEPTH);
end;

rule "read pointer reaches cp"
  !cp_half_reset & read_ptr_cp != read_ptr
==>
begin
  read_ptr_cp := (read_ptr_cp + 1) % (2 * FIFO_DEPTH);
end;

rule "sweep done reaches cp"
  !cp_half_reset & sweep_done & !sweep_done_cp
==>
begin
  sweep_done_cp := true;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- Either reset puts both FIFO halves into reset and lasts long enough for
-- both to clear, so the clearing is taken as one step. The halves leave
-- reset in either order.
rule "cp reset"
  true
==>
begin
  clear_fifo();
  cp_half_reset := true;
  core_half_reset := true;
end;

rule "core reset"
  true
==>
begin
  clear_fifo();
  clear_table();
  cp_half_reset := true;
  core_half_reset := true;
  sweep_done := false;
  sweep_done_cp := false;
  undefine paused;
  move_done();
  undefine event;
end;

rule "cp half leaves reset"
  cp_half_reset
==>
begin
  cover "cp half leaves reset first" core_half_reset;
  cp_half_reset := false;
end;

rule "core half leaves reset"
  core_half_reset
==>
begin
  cover "core half leaves reset first" cp_half_reset;
  core_half_reset := false;
end;

rule "sweep ends"
  !sweep_done & !core_half_reset
==>
begin
  sweep_done := true;
end;

-- ============================================================================
-- Update engine: events
-- ============================================================================

rule "pop event"
  !core_half_reset & sweep_done & !fifo_empty_core()
  & (engine = IDLE
     | (BROKEN_RULE = 2 & isundefined(paused)
        & (engine = MV_COPY | engine = MV_OVERWRITE | engine = MV_CLEAR)))
==>
begin
  assert !isundefined(fifo[read_ptr % FIFO_DEPTH].op) "FIFO read of an empty entry";
  if engine != IDLE then
    paused := engine;
  endif;
  event := fifo[read_ptr % FIFO_DEPTH];
  undefine fifo[read_ptr % FIFO_DEPTH];
  read_ptr := (read_ptr + 1) % (2 * FIFO_DEPTH);
  engine := EVENT;
end;

-- The engine reads both buckets and writes one way or the stash. Nothing
-- else writes the table in between, so the event is one step here.
rule "apply event"
  engine = EVENT
==>
var
  found       : count_t;
  found_way   : way_t;
  found_slot  : slot_t;
  found_stash : boolean;
  found_index : stash_t;
  placed      : boolean;
  w           : way_t;
  k           : slot_t;
  b           : bucket_t;
begin
  for x : way_t do
    read_word[x] := table[x][bucket_of(event.teid, x)];
  endfor;

  -- Duplicate check over both buckets and the stash
  found := 0;
  found_stash := false;
  for x : way_t do
    for j : slot_t do
      if read_word[x][j].valid & read_word[x][j].teid = event.teid then
        found := found + 1;
        found_way := x;
        found_slot := j;
      endif;
    endfor;
  endfor;
  for i : stash_t do
    if stash[i].valid & stash[i].teid = event.teid then
      found := found + 1;
      found_stash := true;
      found_index := i;
    endif;
  endfor;
  assert found <= 1 "event finds its TEID twice";

  switch event.op
  case CREATE:
    if found = 1 & BROKEN_RULE != 1 then
      cover "create overwrites in place" true;
      if found_stash then
        stash[found_index].sub := event.sub;
      else
        read_word[found_way][found_slot].sub := event.sub;
        table[found_way][bucket_of(event.teid, found_way)] := read_word[found_way];
      endif;
      set_entry(golden[event.teid], event.teid, event.sub);
    elsif valid_count(read_word[0]) < SLOTS | valid_count(read_word[1]) < SLOTS then
      if valid_count(read_word[1]) < valid_count(read_word[0]) then
        w := 1;
      else
        w := 0;
      endif;
      k := lowest_free(read_word[w]);
      b := bucket_of(event.teid, w);
      set_entry(read_word[w][k], event.teid, event.sub);
      table[w][b] := read_word[w];
      set_entry(golden[event.teid], event.teid, event.sub);
    elsif !stash_full() then
      cover "create goes to the stash" true;
      placed := false;
      for i : stash_t do
        if !stash[i].valid & !placed then
          set_entry(stash[i], event.teid, event.sub);
          placed := true;
        endif;
      endfor;
      set_entry(golden[event.teid], event.teid, event.sub);
    else
      -- Rejected: both buckets and the stash must really be full
      cover "create rejected" true;
      assert bucket_full(0, bucket_of(event.teid, 0))
             & bucket_full(1, bucket_of(event.teid, 1))
             & stash_full() "create rejected with a free slot";
      if BROKEN_RULE = 3 then
        assert !exists i : stash_t do can_move(stash[i]) endexists
               "create rejected while a stash move is pending";
      endif;
    endif;

  case MODIFY:
    if found = 1 then
      if found_stash then
        stash[found_index].sub := event.sub;
      else
        read_word[found_way][found_slot].sub := event.sub;
        table[found_way][bucket_of(event.teid, found_way)] := read_word[found_way];
      endif;
      set_entry(golden[event.teid], event.teid, event.sub);
    endif;

  case DELETE:
    if found = 1 then
      if found_stash then
        clear_entry(stash[found_index]);
      else
        clear_entry(read_word[found_way][found_slot]);
        table[found_way][bucket_of(event.teid, found_way)] := read_word[found_way];
      endif;
      clear_entry(golden[event.teid]);
    endif;
  endswitch;

  engine_done();
end;

-- ============================================================================
-- Update engine: stash moves
-- ============================================================================

ruleset i : stash_t do
  rule "start stash move"
    engine = IDLE & !core_half_reset & sweep_done & fifo_empty_core()
    & stash[i].valid & can_move(stash[i])
  ==>
  begin
    move_index := i;
    move_entry := stash[i];
    engine := MV_READ;
  end;
endruleset;

rule "move reads buckets"
  engine = MV_READ
==>
begin
  for w : way_t do
    move_word[w] := table[w][bucket_of(move_entry.teid, w)];
  endfor;
  if valid_count(move_word[0]) < SLOTS then
    move_way := 0;
    move_slot := lowest_free(move_word[0]);
    engine := MV_PLACE;
  elsif valid_count(move_word[1]) < SLOTS then
    move_way := 1;
    move_slot := lowest_free(move_word[1]);
    engine := MV_PLACE;
  else
    engine := MV_READ_OTHER;
  endif;
end;

-- The residents' other buckets are read one after another; the first with a
-- free slot is taken.
rule "move reads other buckets"
  engine = MV_READ_OTHER
==>
var
  r : entry_t;
  done : boolean;
begin
  done := false;
  for w : way_t do
    for k : slot_t do
      r := move_word[w][k];
      if !done & r.valid then
        if valid_count(table[1 - w][bucket_of(r.teid, 1 - w)]) < SLOTS then
          other_word := table[1 - w][bucket_of(r.teid, 1 - w)];
          other_slot := lowest_free(other_word);
          move_way := w;
          move_slot := k;
          done := true;
        endif;
      endif;
    endfor;
  endfor;
  if done then
    engine := MV_COPY;
  else
    move_done();
  endif;
end;

rule "move copies resident"
  engine = MV_COPY
==>
var r : entry_t;
begin
  cover "resident moved aside" true;
  r := move_word[move_way][move_slot];
  other_word[other_slot] := r;
  table[1 - move_way][bucket_of(r.teid, 1 - move_way)] := other_word;
  engine := MV_OVERWRITE;
end;

rule "move overwrites resident"
  engine = MV_OVERWRITE
==>
begin
  move_word[move_way][move_slot] := move_entry;
  table[move_way][bucket_of(move_entry.teid, move_way)] := move_word[move_way];
  engine := MV_CLEAR;
end;

rule "move places entry"
  engine = MV_PLACE
==>
begin
  cover "stash entry placed in a free slot" true;
  move_word[move_way][move_slot] := move_entry;
  table[move_way][bucket_of(move_entry.teid, move_way)] := move_word[move_way];
  engine := MV_CLEAR;
end;

rule "move clears stash entry"
  engine = MV_CLEAR
==>
begin
  clear_entry(stash[move_index]);
  move_done();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "lookup returns the last applied event"
  forall t : teid_t do lookup_ok(t) endforall;

invariant "one entry per TEID at rest"
  engine = IDLE -> forall t : teid_t do copies(t) <= 1 endforall;

invariant "at most two copies during a move"
  forall t : teid_t do copies(t) <= 2 endforall;

liveness "events drain"
  engine = IDLE & read_ptr = write_ptr & !cp_half_reset & !core_half_reset & sweep_done_cp;

cover "cp side sees the FIFO full"
  !cp_half_reset & sweep_done_cp & !cp_ready();

cover "event waits for a stash move"
  engine != IDLE & engine != EVENT & !fifo_empty_core();
