-- ============================================================================
-- pipelines.m : lookup, update and record pipelines by cycle
-- ============================================================================

const
  -- TEID table, cut down as in cp_events.m
  TEIDS       : 3;
  BUCKETS     : 2;
  SLOTS       : 1;
  STASH_SIZE  : 1;
  VISIBLE_AGE : 7;

  -- Records: subscribers 0, 2 and 4 of bank 0 (two halves of word 0 and
  -- half 0 of word 1). Bank 1 has its own slots and queue and is the same.
  RECORDS     : 3;
  WORDS       : 2;
  QUEUE_DEPTH : 4;
  COUNT_MOD   : 2;
  READ_GAP    : 4;

  -- Negative runs only: 1 drops the hazard compare, 2 drops the record
  -- forward of the newest result, 3 lets the update engine ignore
  -- lookup_next, 4 lets a register read take a slot whenever the queue is
  -- not full, 5 samples the stash with the bucket read instead of at the
  -- compare, 6 drops the record forward of the older result, 7 takes the
  -- record forward select from the holding registers of the current cycle.
  BROKEN_RULE : 0;

type
  section_t : enum { TEID_SECTION, RECORD_SECTION };

  -- TEID side
  teid_t   : 0 .. TEIDS - 1;
  sub_t    : scalarset(2);
  way_t    : 0 .. 1;
  bucket_t : 0 .. BUCKETS - 1;
  slot_t   : 0 .. SLOTS - 1;
  stash_t  : 0 .. STASH_SIZE - 1;
  age_t    : 0 .. VISIBLE_AGE;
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

  lookup_t : record
    busy        : boolean;
    teid        : teid_t;
    stale       : array [way_t] of boolean;
    stale_word  : array [way_t] of word_t;
    stash_copy  : array [stash_t] of entry_t;
  end;

  engine_t : enum { IDLE,
                    EV_READ, EV_WAIT, EV_DECIDE, EV_WRITE,
                    MV_READ, MV_WAIT, MV_DECIDE,
                    MV_READ_OTHER, MV_OTHER_WAIT, MV_OTHER_DECIDE,
                    MV_PLACE, MV_COPY, MV_OVERWRITE, MV_CLEAR };

  -- Record side
  record_t : 0 .. RECORDS - 1;
  rec_word_t : 0 .. WORDS - 1;
  half_t   : 0 .. 1;
  value_t  : 0 .. COUNT_MOD - 1;
  queue_t  : 0 .. QUEUE_DEPTH;
  gap_t    : 0 .. READ_GAP + 1;
  rec_data_t : array [half_t] of value_t;

  rec_op_t : enum { NONE, UPDATE, READ };

  rec_stage_t : record
    op       : rec_op_t;
    rec      : record_t;
    expected : value_t;
    data     : rec_data_t;
    newest   : boolean;
    older    : boolean;
  end;

var
  section      : section_t;
  parity       : 0 .. 1;

  -- TEID table and engine
  table        : array [way_t] of array [bucket_t] of word_t;
  stash        : array [stash_t] of entry_t;
  golden       : array [teid_t] of entry_t;
  last_teid    : teid_t;
  last_before  : entry_t;
  last_age     : age_t;
  prior_teid   : teid_t;
  prior_before : entry_t;
  prior_age    : age_t;
  engine       : engine_t;
  event        : event_t;
  read_word    : array [way_t] of word_t;
  write_way    : way_t;
  write_word   : word_t;
  write_stash  : boolean;
  write_entry  : entry_t;
  move_index   : stash_t;
  move_entry   : entry_t;
  move_way     : way_t;
  move_slot    : slot_t;
  other_word   : word_t;
  other_slot   : slot_t;

  -- Lookup stages: read, registered data, compare
  read_stage   : lookup_t;
  data_stage   : lookup_t;
  compare_stage : lookup_t;

  -- Records
  memory       : array [rec_word_t] of rec_data_t;
  ghost        : array [record_t] of value_t;
  queue        : array [0 .. QUEUE_DEPTH - 1] of record_t;
  queue_count  : queue_t;
  read_slot    : rec_stage_t;
  macro_out    : rec_stage_t;
  add_stage    : rec_stage_t;
  carry_valid  : boolean;
  carry_rec    : record_t;
  carry_data   : rec_data_t;
  write_wait   : boolean;
  write_now    : boolean;

  -- Holding registers of the last two results
  newest_known : boolean;
  newest_word  : rec_word_t;
  newest_data  : rec_data_t;
  older_known  : boolean;
  older_word   : rec_word_t;
  older_data   : rec_data_t;
  reg_read     : boolean;
  reg_read_rec : record_t;
  reg_gap      : gap_t;
  packet_open  : boolean;
  packet_rec   : record_t;
  since_sop    : 1 .. 2;

-- ============================================================================
-- TEID helpers
-- ============================================================================

-- TEIDs 0 and 1 share both buckets and TEID 2 shares only the way 0
-- bucket, so a stash entry can be moved into a free slot or past a resident.
function bucket_of(t : teid_t; w : way_t) : bucket_t;
begin
  if t = 2 & w = 1 then
    return 1;
  else
    return 0;
  endif;
end;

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

procedure clear_lookup(var l : lookup_t);
begin
  l.busy := false;
  undefine l.teid;
  for w : way_t do
    l.stale[w] := false;
    undefine l.stale_word[w];
  endfor;
  undefine l.stash_copy;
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

function bucket_full(w : way_t; b : bucket_t) : boolean;
begin
  return valid_count(table[w][b]) = SLOTS;
end;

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

-- The macros of both ways are free for the engine unless a lookup reads
-- them in this cycle (lookup_next was asserted in the last one).
function macro_free() : boolean;
begin
  return !read_stage.busy | BROKEN_RULE = 3;
end;

-- Engine write of one bucket word, with the hazard compare of the lookup
-- whose data register loads in this cycle
procedure write_bucket(w : way_t; b : bucket_t; word : word_t);
begin
  assert !read_stage.busy "TEID macro used by a lookup and the engine in one cycle";
  cover "hazard compare takes a written word" data_stage.busy & bucket_of(data_stage.teid, w) = b;
  if data_stage.busy & bucket_of(data_stage.teid, w) = b & BROKEN_RULE = 1 then
    data_stage.stale[w] := true;
    data_stage.stale_word[w] := table[w][b];
  endif;
  table[w][b] := word;
end;

-- Golden table, written with the event's own table write
procedure apply_golden(t : teid_t; e : entry_t);
begin
  golden[t] := e;
end;

-- ============================================================================
-- Record helpers
-- ============================================================================

function word_of(r : record_t) : rec_word_t;
begin
  if r = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function half_of(r : record_t) : half_t;
begin
  if r = 1 then
    return 1;
  else
    return 0;
  endif;
end;

procedure clear_stage(var s : rec_stage_t);
begin
  s.op := NONE;
  undefine s.rec;
  undefine s.expected;
  undefine s.data;
  undefine s.newest;
  undefine s.older;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure common_start();
begin
  parity := 0;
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
  undefine last_teid;
  undefine last_before;
  last_age := VISIBLE_AGE;
  undefine prior_teid;
  undefine prior_before;
  prior_age := VISIBLE_AGE;
  engine := IDLE;
  undefine event;
  undefine read_word;
  undefine write_way;
  undefine write_word;
  undefine write_stash;
  undefine write_entry;
  undefine move_index;
  undefine move_entry;
  undefine move_way;
  undefine move_slot;
  undefine other_word;
  undefine other_slot;
  clear_lookup(read_stage);
  clear_lookup(data_stage);
  clear_lookup(compare_stage);

  for w : rec_word_t do
    for h : half_t do
      memory[w][h] := 0;
    endfor;
  endfor;
  for r : record_t do
    ghost[r] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  clear_stage(read_slot);
  clear_stage(macro_out);
  clear_stage(add_stage);
  carry_valid := false;
  undefine carry_rec;
  undefine carry_data;
  write_wait := false;
  write_now := false;
  newest_known := false;
  undefine newest_word;
  newest_data[0] := 0;
  newest_data[1] := 0;
  older_known := false;
  undefine older_word;
  older_data[0] := 0;
  older_data[1] := 0;
  reg_read := false;
  undefine reg_read_rec;
  reg_gap := 0;
  packet_open := false;
  undefine packet_rec;
  since_sop := 2;
end;

startstate "lookup and update pipelines"
begin
  common_start();
  section := TEID_SECTION;
end;

startstate "record pipeline"
begin
  common_start();
  section := RECORD_SECTION;
end;

-- ============================================================================
-- TEID cycle
-- ============================================================================

-- Compare stage: bucket words as read (or as forwarded), stash as it is now
procedure compare_lookup();
var
  t : teid_t;
  word : word_t;
  entry : entry_t;
  hit : boolean;
  sub : sub_t;
begin
  t := compare_stage.teid;
  hit := false;
  for w : way_t do
    if compare_stage.stale[w] then
      word := compare_stage.stale_word[w];
    else
      word := table[w][bucket_of(t, w)];
    endif;
    for k : slot_t do
      if word[k].valid & word[k].teid = t then
        if hit then
          assert word[k].sub = sub "lookup matches two subscribers";
          cover "lookup matches both ways" true;
        endif;
        hit := true;
        sub := word[k].sub;
      endif;
    endfor;
  endfor;
  for i : stash_t do
    if BROKEN_RULE = 5 then
      entry := compare_stage.stash_copy[i];
    else
      entry := stash[i];
    endif;
    if entry.valid & entry.teid = t then
      if hit then
        assert entry.sub = sub "lookup matches two subscribers";
        cover "lookup matches a bucket and the stash" true;
      endif;
      hit := true;
      sub := entry.sub;
    endif;
  endfor;

  -- Events younger than VISIBLE_AGE cycles may be missed, newest first
  if hit != golden[t].valid | (hit & sub != golden[t].sub) then
    if !isundefined(last_teid) & last_teid = t & last_age < VISIBLE_AGE
       & hit = last_before.valid & (hit -> sub = last_before.sub) then
    elsif !isundefined(prior_teid) & prior_teid = t & prior_age < VISIBLE_AGE
       & hit = prior_before.valid & (hit -> sub = prior_before.sub) then
    else
      error "lookup misses an event it must see";
    endif;
  endif;
end;

procedure event_decide();
var
  found       : count_t;
  found_way   : way_t;
  found_slot  : slot_t;
  found_stash : boolean;
  found_index : stash_t;
  placed      : boolean;
  w           : way_t;
  k           : slot_t;
  e           : entry_t;
begin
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

  write_stash := false;
  engine := EV_WRITE;
  if found = 1 then
    if event.op = DELETE then
      clear_entry(e);
    else
      set_entry(e, event.teid, event.sub);
    endif;
    if found_stash then
      write_stash := true;
      move_index := found_index;
      write_entry := e;
    else
      write_way := found_way;
      write_word := read_word[found_way];
      write_word[found_slot] := e;
    endif;
  elsif event.op = CREATE then
    if valid_count(read_word[0]) < SLOTS | valid_count(read_word[1]) < SLOTS then
      if valid_count(read_word[1]) < valid_count(read_word[0]) then
        w := 1;
      else
        w := 0;
      endif;
      k := lowest_free(read_word[w]);
      write_way := w;
      write_word := read_word[w];
      set_entry(write_word[k], event.teid, event.sub);
    else
      placed := false;
      for i : stash_t do
        if !stash[i].valid & !placed then
          placed := true;
          write_stash := true;
          move_index := i;
          set_entry(write_entry, event.teid, event.sub);
        endif;
      endfor;
      assert placed "create rejected";
    endif;
  else
    -- Modify or delete miss: nothing to write
    engine := IDLE;
    undefine event;
    undefine read_word;
    undefine write_stash;
  endif;
end;

procedure event_write();
var e : entry_t;
begin
  assert last_age < VISIBLE_AGE "event written too late for the visibility rule";
  cover "event written in the last cycle the rule allows" last_age = VISIBLE_AGE - 1;
  if write_stash then
    stash[move_index] := write_entry;
    apply_golden(event.teid, write_entry);
  else
    write_bucket(write_way, bucket_of(event.teid, write_way), write_word);
    if event.op = DELETE then
      clear_entry(e);
      apply_golden(event.teid, e);
    else
      set_entry(e, event.teid, event.sub);
      apply_golden(event.teid, e);
    endif;
  endif;
  engine := IDLE;
  undefine event;
  undefine read_word;
  undefine write_way;
  undefine write_word;
  undefine write_stash;
  undefine write_entry;
  undefine move_index;
end;

procedure move_done();
begin
  engine := IDLE;
  undefine read_word;
  undefine move_index;
  undefine move_entry;
  undefine move_way;
  undefine move_slot;
  undefine other_word;
  undefine other_slot;
end;

-- One cycle of the engine. take_event is the FIFO offering an event.
procedure engine_cycle(take_event : boolean; op : op_t; t : teid_t; s : sub_t);
var
  r : entry_t;
  done : boolean;
begin
  switch engine
  case IDLE:
    if take_event then
      event.op := op;
      event.teid := t;
      if op != DELETE then
        event.sub := s;
      endif;
      prior_age := last_age;
      if last_age < VISIBLE_AGE then
        prior_teid := last_teid;
        prior_before := last_before;
      else
        undefine prior_teid;
        undefine prior_before;
      endif;
      last_teid := t;
      last_before := golden[t];
      last_age := 0;
      engine := EV_READ;
    else
      for i : stash_t do
        if engine = IDLE & stash[i].valid & can_move(stash[i]) then
          move_index := i;
          move_entry := stash[i];
          engine := MV_READ;
        endif;
      endfor;
    endif;

  case EV_READ:
    if macro_free() then
      assert !read_stage.busy "TEID macro used by a lookup and the engine in one cycle";
      for w : way_t do
        read_word[w] := table[w][bucket_of(event.teid, w)];
      endfor;
      engine := EV_WAIT;
    endif;

  case EV_WAIT:
    engine := EV_DECIDE;

  case EV_DECIDE:
    event_decide();

  case EV_WRITE:
    if write_stash | macro_free() then
      event_write();
    endif;

  case MV_READ:
    if macro_free() then
      assert !read_stage.busy "TEID macro used by a lookup and the engine in one cycle";
      for w : way_t do
        read_word[w] := table[w][bucket_of(move_entry.teid, w)];
      endfor;
      engine := MV_WAIT;
    endif;

  case MV_WAIT:
    engine := MV_DECIDE;

  case MV_DECIDE:
    if valid_count(read_word[0]) < SLOTS then
      move_way := 0;
      move_slot := lowest_free(read_word[0]);
      engine := MV_PLACE;
    elsif valid_count(read_word[1]) < SLOTS then
      move_way := 1;
      move_slot := lowest_free(read_word[1]);
      engine := MV_PLACE;
    else
      engine := MV_READ_OTHER;
    endif;

  -- Both ways are read in one cycle: the other bucket of the way 0
  -- resident lies in way 1 and the other way round.
  case MV_READ_OTHER:
    if macro_free() then
      assert !read_stage.busy "TEID macro used by a lookup and the engine in one cycle";
      engine := MV_OTHER_WAIT;
    endif;

  case MV_OTHER_WAIT:
    engine := MV_OTHER_DECIDE;

  case MV_OTHER_DECIDE:
    done := false;
    for w : way_t do
      for k : slot_t do
        r := read_word[w][k];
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
    assert done "stash move found no room";
    engine := MV_COPY;

  case MV_PLACE:
    if macro_free() then
      read_word[move_way][move_slot] := move_entry;
      write_bucket(move_way, bucket_of(move_entry.teid, move_way), read_word[move_way]);
      engine := MV_CLEAR;
    endif;

  case MV_COPY:
    if macro_free() then
      r := read_word[move_way][move_slot];
      other_word[other_slot] := r;
      write_bucket(1 - move_way, bucket_of(r.teid, 1 - move_way), other_word);
      engine := MV_OVERWRITE;
    endif;

  case MV_OVERWRITE:
    if macro_free() then
      read_word[move_way][move_slot] := move_entry;
      write_bucket(move_way, bucket_of(move_entry.teid, move_way), read_word[move_way]);
      engine := MV_CLEAR;
    endif;

  case MV_CLEAR:
    clear_entry(stash[move_index]);
    move_done();
  endswitch;
end;

procedure teid_cycle(start : boolean; lookup_teid : teid_t;
                     take_event : boolean; op : op_t; t : teid_t; s : sub_t);
begin
  if compare_stage.busy then
    compare_lookup();
  endif;

  if read_stage.busy & BROKEN_RULE = 5 then
    read_stage.stash_copy := stash;
  endif;

  engine_cycle(take_event, op, t, s);

  compare_stage := data_stage;
  data_stage := read_stage;
  clear_lookup(read_stage);
  if start then
    read_stage.busy := true;
    read_stage.teid := lookup_teid;
  endif;

  if last_age < VISIBLE_AGE then
    last_age := last_age + 1;
  endif;
  if last_age = VISIBLE_AGE then
    undefine last_teid;
    undefine last_before;
  endif;
  if prior_age < VISIBLE_AGE then
    prior_age := prior_age + 1;
  endif;
  if prior_age = VISIBLE_AGE then
    undefine prior_teid;
    undefine prior_before;
  endif;
  parity := 1 - parity;
end;

-- ============================================================================
-- Record cycle
-- ============================================================================

procedure enqueue(r : record_t);
begin
  assert queue_count < QUEUE_DEPTH "record queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

function dequeue() : record_t;
var r : record_t;
begin
  r := queue[0];
  for i : 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  return r;
end;

-- A register read leaves room for two more packet ends, because two packets
-- can end in consecutive cycles before the next read slot.
function read_fits() : boolean;
begin
  if BROKEN_RULE = 4 then
    return queue_count < QUEUE_DEPTH;
  else
    return queue_count + 2 <= QUEUE_DEPTH;
  endif;
end;

procedure record_cycle(sop : boolean; two_beats : boolean; r : record_t;
                       read_request : boolean; read_rec : record_t);
var
  word : rec_word_t;
  take_newest : boolean;
  take_older : boolean;
  old : rec_data_t;
  h : half_t;
  result : rec_data_t;
  load : boolean;
  load_rec : record_t;
  load_data : rec_data_t;
  eop : boolean;
  eop_rec : record_t;
begin
  -- Macro write from the newest holding register
  if write_now then
    assert parity = 1 "record write on an even cycle";
    assert read_slot.op = NONE "record macro read and written in one cycle";
    memory[newest_word] := newest_data;
  endif;

  -- Stage 1 forward select
  -- The select is taken a cycle ahead from the holding registers as they
  -- will be in stage 2, so a result loaded in this cycle counts as newest.
  if macro_out.op != NONE then
    word := word_of(macro_out.rec);
    if carry_valid & BROKEN_RULE != 7 then
      take_newest := word_of(carry_rec) = word;
      take_older := !take_newest & newest_known & newest_word = word;
    else
      take_newest := newest_known & newest_word = word;
      take_older := !take_newest & older_known & older_word = word;
    endif;
    if BROKEN_RULE = 2 then
      take_newest := false;
    endif;
    if BROKEN_RULE = 6 then
      take_older := false;
    endif;
    macro_out.newest := take_newest;
    macro_out.older := take_older;
  endif;

  -- Stage 2 newest copy and low byte add
  load := false;
  if add_stage.op != NONE then
    h := half_of(add_stage.rec);
    if add_stage.newest then
      old := newest_data;
    elsif add_stage.older then
      old := older_data;
    else
      old := add_stage.data;
    endif;
    cover "newest result forwarded to the other half" add_stage.newest
          & newest_data[h] = add_stage.data[h] & newest_data != add_stage.data;
    cover "older result forwarded" add_stage.older & older_data != add_stage.data;
    cover "register read takes the older result" add_stage.op = READ
          & add_stage.older & older_data[h] != add_stage.data[h];
    if add_stage.op = UPDATE then
      load := true;
      load_rec := add_stage.rec;
      load_data := old;
    else
      assert old[h] = add_stage.expected "register read returns a wrong count";
      -- rec_rd_ack follows two cycles after this stage
      reg_gap := READ_GAP + 1;
    endif;
  endif;

  -- Stage 3 carry and packet count into the holding registers
  if carry_valid then
    result := carry_data;
    h := half_of(carry_rec);
    result[h] := (result[h] + 1) % COUNT_MOD;
    older_known := newest_known;
    if newest_known then
      older_word := newest_word;
    else
      undefine older_word;
    endif;
    older_data := newest_data;
    newest_known := true;
    newest_word := word_of(carry_rec);
    newest_data := result;
  endif;

  -- Shift
  write_now := write_wait;
  write_wait := carry_valid;
  carry_valid := load;
  if load then
    carry_rec := load_rec;
    carry_data := load_data;
  else
    undefine carry_rec;
    undefine carry_data;
  endif;
  add_stage := macro_out;
  macro_out := read_slot;
  if read_slot.op != NONE then
    macro_out.data := memory[word_of(read_slot.rec)];
  endif;
  clear_stage(read_slot);

  -- Slot assignment on odd cycles for the read of the next cycle
  if parity = 1 then
    cover "register read waits for the queue" reg_read & !read_fits();
    if reg_read & read_fits() then
      cover "register read displaces an update" queue_count > 0;
      read_slot.op := READ;
      read_slot.rec := reg_read_rec;
      read_slot.expected := ghost[reg_read_rec];
      reg_read := false;
      undefine reg_read_rec;
    elsif queue_count > 0 then
      read_slot.op := UPDATE;
      read_slot.rec := dequeue();
      ghost[read_slot.rec] := (ghost[read_slot.rec] + 1) % COUNT_MOD;
    endif;
  endif;

  -- Packet ends from egress, one or two beats long
  eop := false;
  if packet_open then
    eop := true;
    eop_rec := packet_rec;
    packet_open := false;
    undefine packet_rec;
  endif;
  if since_sop < 2 then
    since_sop := since_sop + 1;
  endif;
  if sop then
    since_sop := 1;
    if two_beats then
      packet_open := true;
      packet_rec := r;
    else
      eop := true;
      eop_rec := r;
    endif;
  endif;
  if eop then
    cover "record queue three deep" queue_count = QUEUE_DEPTH - 2;
    cover "record queue full" queue_count = QUEUE_DEPTH - 1;
    enqueue(eop_rec);
  endif;

  -- Register port
  if reg_gap > 0 then
    reg_gap := reg_gap - 1;
  endif;
  if read_request then
    reg_read := true;
    reg_read_rec := read_rec;
  endif;

  parity := 1 - parity;
end;

function record_idle() : boolean;
begin
  return read_slot.op = NONE & macro_out.op = NONE & add_stage.op = NONE
         & !carry_valid & !write_wait & !write_now;
end;

function read_allowed() : boolean;
begin
  return !reg_read & reg_gap = 0
         & read_slot.op != READ & macro_out.op != READ & add_stage.op != READ;
end;

-- ============================================================================
-- Rules: one rule firing is one core cycle
-- ============================================================================

-- Lookups start at most every second cycle. An event is taken only by an
-- idle engine, which is the same as an event waiting in the FIFO.
ruleset lookup : 0 .. TEIDS; offer : 0 .. 3; t : teid_t; s : sub_t do
  rule "TEID cycle"
    section = TEID_SECTION
    & (lookup = TEIDS | !read_stage.busy)
    & (offer = 0 | engine = IDLE)
  ==>
  begin
    if offer = 0 then
      teid_cycle(lookup != TEIDS, lookup % TEIDS, false, CREATE, t, s);
    elsif offer = 1 then
      teid_cycle(lookup != TEIDS, lookup % TEIDS, true, CREATE, t, s);
    elsif offer = 2 then
      teid_cycle(lookup != TEIDS, lookup % TEIDS, true, MODIFY, t, s);
    else
      teid_cycle(lookup != TEIDS, lookup % TEIDS, true, DELETE, t, s);
    endif;
  end;
endruleset;

-- A packet starts at most every second cycle; two-beat packets give the
-- densest ends of packet.
ruleset packet : 0 .. 2; r : record_t; read : 0 .. RECORDS do
  rule "record cycle"
    section = RECORD_SECTION
    & (packet = 0 | (!packet_open & since_sop = 2))
    & (read = RECORDS | read_allowed())
  ==>
  begin
    record_cycle(packet != 0, packet = 2, r, read != RECORDS, read % RECORDS);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "record counts equal the number of updates"
  section = RECORD_SECTION & record_idle()
  -> forall x : record_t do memory[word_of(x)][half_of(x)] = ghost[x] endforall;

liveness "update engine returns to idle"
  section = TEID_SECTION -> engine = IDLE;

liveness "record queue drains"
  section = RECORD_SECTION -> (queue_count = 0 & record_idle() & !reg_read);

cover "lookup compares during a stash move"
  section = TEID_SECTION & compare_stage.busy
  & (engine = MV_PLACE | engine = MV_COPY | engine = MV_OVERWRITE | engine = MV_CLEAR);
