-- Acknowledgment join, cycle by cycle: intake, NAND merge, remote-acknowledgment
-- queue, the five-stage scan pipeline over the three register files, the
-- barrier table, the completion stages and FIFO. One rule firing is one core
-- cycle, and the ruleset picks what the ports offer in that cycle. Register
-- files return the old word when a read meets a write in the same cycle.

const
  SEQS: 4;
  WINDOW: 2;
  BARRIERS: 2;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  AGE_LIMIT: 3;

  -- Decisions taken after counterexamples; each one set false brings its
  -- counterexample back.
  FIX_BYPASS_LAST_WRITE: true;
  FIX_RELEASE_AT_WRITE: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  word_t: array [slot_t] of boolean;
  barrier_index_t: 0..BARRIERS-1;
  barrier_count_t: 0..BARRIERS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  mask_t: array [barrier_index_t] of boolean;
  offer_t: 0..SEQS;
  descriptor_t: enum { NONE, WRITE, FUA, FLUSH };

  -- One scan in stages 2 to 5. Stages 3 and 4 hold the words read, stage 5
  -- the words to be written.
  scan_t: record
    valid: boolean;
    remote: boolean;
    seq: seq_t;
    complete: boolean;
    local_word: word_t;
    remote_word: word_t;
    durable: seq_t;
    accepted: boolean;
  end;

  -- Stages 6 to 8: a plain completion on its way to the FIFO, and the
  -- barrier entries that the same scan released.
  token_t: record
    valid: boolean;
    seq: seq_t;
    release: mask_t;
  end;

  barrier_entry_t: record
    valid: boolean;
    position: seq_t;
    fua: boolean;
    releasing: boolean;
    released: boolean;
    covered: word_t;
    age: 0..AGE_LIMIT;
  end;

  write_ghost_t: record
    fua: boolean;
    nack: boolean;
    rack: boolean;
    pushed: boolean;
  end;

var
  next_seq: seq_t;
  durable_copy: seq_t;
  local_file: word_t;
  remote_file: word_t;
  pointer_file: seq_t;
  scan_request: boolean;
  nack_written: boolean;

  queue: array [queue_index_t] of seq_t;
  queue_owed: array [queue_index_t] of boolean;
  queue_count: queue_count_t;

  stage2: scan_t;
  stage3: scan_t;
  stage4: scan_t;
  stage5: scan_t;
  stage6: token_t;
  stage7: token_t;
  stage8: token_t;

  barrier: array [barrier_index_t] of barrier_entry_t;
  barrier_count: barrier_count_t;
  fifo_count: fifo_count_t;

  ghost: array [seq_t] of write_ghost_t;
  backlog: 0..16;

-- Sequence arithmetic

function distance(older: seq_t; newer: seq_t): seq_t;
begin
  return (newer - older + SEQS) % SEQS;
end;

function lap(s: seq_t): boolean;
begin
  return (s / WINDOW) % 2 = 1;
end;

function slot(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function covers(position: seq_t; s: seq_t): boolean;
begin
  return distance(s, position) >= 1 & distance(s, position) <= WINDOW;
end;

-- Idle registers keep no data

procedure clear_scan(var stage: scan_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_token(var stage: token_t);
begin
  undefine stage;
  stage.valid := false;
  for b: barrier_index_t do
    stage.release[b] := false;
  end;
end;

-- FIFO slots promised to scans already past the pick

function reserved(): fifo_count_t;
var
  count: 0..16;
begin
  count := 0;
  if stage2.valid then if stage2.remote & stage2.complete then count := count + 1; end; end;
  if stage3.valid then if stage3.remote & stage3.complete then count := count + 1; end; end;
  if stage4.valid then if stage4.remote & stage4.complete then count := count + 1; end; end;
  if stage5.valid then if stage5.remote & stage5.complete then count := count + 1; end; end;
  if stage6.valid then count := count + 1; end;
  if stage7.valid then count := count + 1; end;
  if stage8.valid then count := count + 1; end;
  return count;
end;

function queued_not_owed(): 0..16;
var
  count: 0..16;
begin
  count := 0;
  for i: queue_index_t do
    if i < queue_count then
      if !queue_owed[i] then
        count := count + 1;
      end;
    end;
  end;
  if stage2.valid then if stage2.remote then if !isundefined(ghost[stage2.seq].fua) then if ghost[stage2.seq].fua then count := count + 1; end; end; end; end;
  if stage3.valid then if stage3.remote then if !isundefined(ghost[stage3.seq].fua) then if ghost[stage3.seq].fua then count := count + 1; end; end; end; end;
  if stage4.valid then if stage4.remote then if !isundefined(ghost[stage4.seq].fua) then if ghost[stage4.seq].fua then count := count + 1; end; end; end; end;
  if stage5.valid then if stage5.remote then if !isundefined(ghost[stage5.seq].fua) then if ghost[stage5.seq].fua then count := count + 1; end; end; end; end;
  return count;
end;

function offer_open(offer: offer_t; nack: boolean): boolean;
begin
  if offer = SEQS then
    return true;
  end;
  if isundefined(ghost[offer].nack) then
    return false;
  end;
  return nack ? !ghost[offer].nack : !ghost[offer].rack;
end;

function released_waiting(): boolean;
begin
  for b: barrier_index_t do
    if barrier[b].valid then
      if barrier[b].released then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Entries keep their index, because release marks in stages 6 to 8 name it
procedure remove_barrier(b: barrier_index_t);
begin
  undefine barrier[b];
  barrier[b].valid := false;
  barrier_count := barrier_count - 1;
end;

function free_entry(): barrier_index_t;
begin
  for b: barrier_index_t do
    if !barrier[b].valid then
      return b;
    end;
  end;
  return 0;
end;

-- Stage 4: window and duplicate check, new durable point

procedure check(var stage: scan_t);
var
  d: seq_t;
begin
  stage.accepted := false;
  if stage.remote then
    if distance(stage.durable, stage.seq) < distance(stage.durable, next_seq) & stage.remote_word[slot(stage.seq)] != lap(stage.seq) then
      stage.accepted := true;
      stage.remote_word[slot(stage.seq)] := lap(stage.seq);
    end;
  end;
  d := stage.durable;
  while d != next_seq & stage.local_word[slot(d)] = lap(d) & stage.remote_word[slot(d)] = lap(d) do
    d := (d + 1) % SEQS;
  end;
  stage.durable := d;
  undefine stage.local_word;
end;

-- Stage 3 bypass: take the newest words of scans ahead
procedure bypass(var stage: scan_t; ahead: scan_t);
begin
  if ahead.valid then
    stage.remote_word := ahead.remote_word;
    stage.durable := ahead.durable;
  end;
end;

-- Stage 5 and the release compare

procedure write_back(var token: token_t);
var
  s: seq_t;
  d: seq_t;
  old: seq_t;
  matched: boolean;
begin
  old := pointer_file;
  d := stage5.durable;

  pointer_file := d;
  durable_copy := d;
  if stage5.accepted then
    s := stage5.seq;
    remote_file[slot(s)] := lap(s);
  end;

  -- Durable point moves only forward, over writes that hold both acknowledgments
  assert distance(old, d) <= distance(old, next_seq) "durable point moved backwards";
  while old != d do
    assert !isundefined(ghost[old].nack) "durable point passed a number never issued";
    assert ghost[old].nack & ghost[old].rack "durable point passed a write without both acknowledgments";
    old := (old + 1) % SEQS;
  end;

  -- Plain completion or FUA match
  if stage5.accepted then
    matched := false;
    for b: barrier_index_t do
      if barrier[b].valid then
        if barrier[b].fua & !barrier[b].releasing & barrier[b].position = (s + 1) % SEQS then
          matched := true;
        end;
      end;
    end;
    if matched then
      assert ghost[s].fua "remote acknowledgment of a plain write matched a FUA entry";
    else
      assert !ghost[s].fua "FUA write given a plain completion";
      assert ghost[s].rack "plain completion before its remote acknowledgment";
      assert !ghost[s].pushed "plain completion made twice";
      ghost[s].pushed := true;
      if stage5.complete then
        token.valid := true;
        token.seq := s;
      else
        backlog := backlog - 1;
      end;
    end;
  end;

  -- Release compare
  for b: barrier_index_t do
    if barrier[b].valid then
      if !barrier[b].releasing & distance(barrier[b].position, d) < SEQS / 2 then
        for k := 1 to WINDOW do
          old := (barrier[b].position - k + SEQS) % SEQS;
          if !isundefined(ghost[old].nack) then
            assert ghost[old].nack & ghost[old].rack "barrier released before every older write holds both acknowledgments";
          end;
        end;
        for i: slot_t do
          barrier[b].covered[i] := false;
        end;
        if stage6.valid then if covers(barrier[b].position, stage6.seq) then barrier[b].covered[slot(stage6.seq)] := true; end; end;
        if stage7.valid then if covers(barrier[b].position, stage7.seq) then barrier[b].covered[slot(stage7.seq)] := true; end; end;
        if token.valid then if covers(barrier[b].position, token.seq) then barrier[b].covered[slot(token.seq)] := true; end; end;
        if barrier[b].fua then
          old := (barrier[b].position - 1 + SEQS) % SEQS;
          assert ghost[old].fua & !ghost[old].pushed "FUA completion made twice";
          ghost[old].pushed := true;
        end;
        barrier[b].releasing := true;
        if FIX_RELEASE_AT_WRITE then
          token.release[b] := true;
        else
          barrier[b].released := true;
          barrier[b].age := 0;
        end;
        backlog := backlog + 1;
      end;
    end;
  end;
end;

procedure retire(from: seq_t; upto: seq_t);
var
  s: seq_t;
begin
  s := from;
  while s != upto do
    assert ghost[s].pushed "write retired without its completion";
    undefine ghost[s];
    s := (s + 1) % SEQS;
  end;
end;

-- FIFO write at the end of stage 8

procedure fifo_write();
begin
  if stage8.valid then
    assert fifo_count < FIFO_DEPTH "completion FIFO overrun";
    fifo_count := fifo_count + 1;
    for b: barrier_index_t do
      if barrier[b].valid then
        if covers(barrier[b].position, stage8.seq) then
          barrier[b].covered[slot(stage8.seq)] := false;
        end;
        if barrier[b].released then
          assert barrier[b].age < AGE_LIMIT "released barrier overtaken by plain completions without bound";
          barrier[b].age := barrier[b].age + 1;
        end;
      end;
    end;
  end;
  for b: barrier_index_t do
    if stage8.release[b] then
      barrier[b].released := true;
      barrier[b].age := 0;
    end;
  end;
end;

-- One core cycle

procedure cycle(descriptor: descriptor_t; nack: offer_t; rack: offer_t; ready: boolean);
var
  read: scan_t;
  token: token_t;
  picked: boolean;
  forced: boolean;
  credit: boolean;
  allowed: 0..16;
  head: seq_t;
  old_durable: seq_t;
  drained: boolean;
  entry: barrier_index_t;
begin
  -- Stage 2 reads see the files as they stand at the start of the cycle
  read := stage2;
  if read.valid then
    read.local_word := local_file;
    read.remote_word := remote_file;
    read.durable := pointer_file;
  end;

  -- Host side of the FIFO, then stage 8
  if ready & fifo_count > 0 then
    fifo_count := fifo_count - 1;
    backlog := backlog - 1;
  end;
  fifo_write();

  -- Released barriers use the FIFO write port when stage 8 leaves it free
  drained := false;
  if !stage8.valid then
    for b: barrier_index_t do
      if !drained & barrier[b].valid then
        if barrier[b].released & fifo_count + reserved() < FIFO_DEPTH then
          for i: slot_t do
            assert !barrier[b].covered[i] "barrier completion ahead of a covered plain completion";
          end;
          fifo_count := fifo_count + 1;
          remove_barrier(b);
          drained := true;
        end;
      end;
    end;
  end;

  -- Stage 5
  clear_token(token);
  old_durable := pointer_file;
  if stage5.valid then
    write_back(token);
  end;

  -- Stage 4 results, then stage 3 bypass from the scans ahead of it
  if stage4.valid then
    check(stage4);
  end;
  if stage3.valid then
    -- The files now hold every write up to this cycle, so they stand for the
    -- last-write register.
    if FIX_BYPASS_LAST_WRITE then
      stage3.remote_word := remote_file;
      stage3.durable := pointer_file;
    end;
    bypass(stage3, stage5);
    bypass(stage3, stage4);
  end;

  -- Shift
  stage8 := stage7;
  stage7 := stage6;
  stage6 := token;
  stage5 := stage4;
  stage4 := stage3;
  stage3 := read;
  retire(old_durable, pointer_file);

  -- Pick: a full queue with an arrival gives up its oldest entry without a
  -- completion, a queued acknowledgment with a free FIFO slot comes next,
  -- and a scan request last.
  clear_scan(stage2);
  picked := false;
  forced := rack < SEQS & queue_count = QUEUE_DEPTH;
  credit := fifo_count + reserved() + (released_waiting() ? 1 : 0) < FIFO_DEPTH;
  if queue_count > 0 & (forced | credit) then
    if !credit & queue_owed[0] then
      allowed := backlog + queued_not_owed();
      assert allowed + 1 > QUEUE_DEPTH + FIFO_DEPTH "plain completion lost inside the stall rule";
    end;
    head := queue[0];
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
        queue_owed[i] := queue_owed[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    undefine queue_owed[queue_count];
    stage2.valid := true;
    stage2.remote := true;
    stage2.seq := head;
    stage2.complete := credit;
    picked := true;
  end;
  if !picked & scan_request then
    stage2.valid := true;
    stage2.remote := false;
    scan_request := false;
  end;

  -- Remote acknowledgment into the queue
  if rack < SEQS then
    assert queue_count < QUEUE_DEPTH "remote-acknowledgment queue overrun";
    queue[queue_count] := rack;
    queue_owed[queue_count] := !ghost[rack].fua;
    queue_count := queue_count + 1;
    ghost[rack].rack := true;
    if !ghost[rack].fua then
      backlog := backlog + 1;
    end;
  end;

  -- NAND acknowledgment: range check against the registered durable point,
  -- local bit written this cycle, scan request set next cycle
  if nack_written then
    scan_request := true;
  end;
  nack_written := false;
  if nack < SEQS then
    if distance(durable_copy, nack) < distance(durable_copy, next_seq) then
      local_file[slot(nack)] := lap(nack);
      ghost[nack].nack := true;
      nack_written := true;
    end;
  end;

  -- Intake
  if descriptor = FLUSH | descriptor = FUA then
    entry := free_entry();
    barrier[entry].valid := true;
    barrier[entry].position := descriptor = FLUSH ? next_seq : (next_seq + 1) % SEQS;
    barrier[entry].fua := descriptor = FUA;
    barrier[entry].releasing := false;
    barrier[entry].released := false;
    for i: slot_t do
      barrier[entry].covered[i] := false;
    end;
    barrier[entry].age := 0;
    barrier_count := barrier_count + 1;
    scan_request := true;
  end;
  if descriptor = WRITE | descriptor = FUA then
    assert isundefined(ghost[next_seq].pushed) "sequence number reused before its write retired";
    ghost[next_seq].fua := descriptor = FUA;
    ghost[next_seq].nack := false;
    ghost[next_seq].rack := false;
    ghost[next_seq].pushed := false;
    next_seq := (next_seq + 1) % SEQS;
  end;
end;

-- Port offers in one cycle. Each acknowledgment is sent once, for a write in
-- the window; repeats are covered at message level.

ruleset descriptor: descriptor_t; nack: offer_t; rack: offer_t; ready: boolean do
  rule "core cycle"
    (descriptor = NONE
      | ((descriptor = WRITE | descriptor = FUA) & distance(durable_copy, next_seq) < WINDOW & (descriptor = WRITE | barrier_count < BARRIERS))
      | (descriptor = FLUSH & barrier_count < BARRIERS))
    & offer_open(nack, true) & offer_open(rack, false)
  ==>
  begin
    cycle(descriptor, nack, rack, ready);
  end;
end;

startstate "after sweep"
begin
  next_seq := 0;
  durable_copy := 0;
  pointer_file := 0;
  for i: slot_t do
    local_file[i] := true;
    remote_file[i] := true;
  end;
  scan_request := false;
  nack_written := false;
  undefine queue;
  undefine queue_owed;
  queue_count := 0;
  clear_scan(stage2);
  clear_scan(stage3);
  clear_scan(stage4);
  clear_scan(stage5);
  clear_token(stage6);
  clear_token(stage7);
  clear_token(stage8);
  for b: barrier_index_t do
    undefine barrier[b];
    barrier[b].valid := false;
  end;
  barrier_count := 0;
  fifo_count := 0;
  undefine ghost;
  backlog := 0;
end;
