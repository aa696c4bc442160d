-- Completion protocol at message level: descriptors, NAND and remote
-- acknowledgments, the remote-acknowledgment queue, the barrier table and the
-- completion FIFO. Each scan is one atomic step, and the host takes completions
-- whenever it likes, which stands for any pattern of cpl_ready. Ghost fields
-- record what the environment really sent, and every completion is checked
-- against them when it is made.

const
  CONNS: 1;
  SEQS: 4;
  WINDOW: 2;
  BARRIERS: 2;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  AGE_LIMIT: 2;
  BACKLOG_MAX: 16;

  -- Decisions taken after counterexamples; each one set false brings its
  -- counterexample back.
  FIX_OVERFLOW_OLDEST: true;
  FIX_FUA_UNRELEASED: true;
  FIX_BARRIER_FIRST: true;
  FIX_BACKLOG_QUEUED: true;

type
  conn_t: 0..CONNS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  barrier_index_t: 0..BARRIERS-1;
  barrier_count_t: 0..BARRIERS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  backlog_t: 0..BACKLOG_MAX;

  barrier_entry_t: record
    conn: conn_t;
    position: seq_t;
    fua: boolean;
    released: boolean;
    covered: array [slot_t] of boolean;
    age: 0..AGE_LIMIT;
  end;

  queue_entry_t: record
    conn: conn_t;
    seq: seq_t;
    owed: boolean;
  end;

  write_ghost_t: record
    fua: boolean;
    nack: boolean;
    rack: boolean;
    pushed: boolean;
  end;

var
  next_seq: array [conn_t] of seq_t;
  durable: array [conn_t] of seq_t;
  local_bits: array [conn_t] of array [slot_t] of boolean;
  remote_bits: array [conn_t] of array [slot_t] of boolean;
  scan_request: array [conn_t] of boolean;

  barrier: array [barrier_index_t] of barrier_entry_t;
  barrier_count: barrier_count_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  fifo_count: fifo_count_t;

  ghost: array [conn_t] of array [seq_t] of write_ghost_t;
  backlog: backlog_t;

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

function in_window(c: conn_t; s: seq_t): boolean;
begin
  return distance(durable[c], s) < distance(durable[c], next_seq[c]);
end;

function recently_issued(c: conn_t; s: seq_t): boolean;
begin
  return distance(s, next_seq[c]) >= 1 & distance(s, next_seq[c]) <= WINDOW;
end;

function released_waiting(): boolean;
begin
  for b: barrier_index_t do
    if b < barrier_count then
      if barrier[b].released then
        return true;
      end;
    end;
  end;
  return false;
end;

function drainable(b: barrier_index_t): boolean;
begin
  if b < barrier_count then
    return barrier[b].released;
  end;
  return false;
end;

function queued_not_owed(): backlog_t;
var
  count: backlog_t;
begin
  count := 0;
  for i: queue_index_t do
    if i < queue_count then
      if !queue[i].owed then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Barrier table

procedure release(b: barrier_index_t);
var
  c: conn_t;
  p: seq_t;
  s: seq_t;
begin
  c := barrier[b].conn;
  p := barrier[b].position;
  for k := 1 to WINDOW do
    s := (p - k + SEQS) % SEQS;
    if !isundefined(ghost[c][s].nack) then
      assert ghost[c][s].nack & ghost[c][s].rack "barrier released before every older write holds both acknowledgments";
      barrier[b].covered[slot(s)] := !ghost[c][s].fua & ghost[c][s].rack & !ghost[c][s].pushed;
    else
      barrier[b].covered[slot(s)] := false;
    end;
  end;
  if barrier[b].fua then
    s := (p - 1 + SEQS) % SEQS;
    assert !isundefined(ghost[c][s].fua) "FUA entry without its write";
    assert ghost[c][s].fua & !ghost[c][s].pushed "FUA completion made twice";
    ghost[c][s].pushed := true;
  end;
  barrier[b].released := true;
  barrier[b].age := 0;
  if backlog < BACKLOG_MAX then
    backlog := backlog + 1;
  end;
end;

procedure remove_barrier(b: barrier_index_t);
begin
  for i: barrier_index_t do
    if i >= b & i + 1 < barrier_count then
      barrier[i] := barrier[i + 1];
    end;
  end;
  barrier_count := barrier_count - 1;
  undefine barrier[barrier_count];
end;

-- Scanner

procedure scan(c: conn_t);
var
  d: seq_t;
  s: slot_t;
  old: seq_t;
begin
  d := durable[c];
  old := d;
  s := slot(d);
  while d != next_seq[c] & local_bits[c][s] = lap(d) & remote_bits[c][s] = lap(d) do
    assert ghost[c][d].nack & ghost[c][d].rack "durable point passed a write without both acknowledgments";
    d := (d + 1) % SEQS;
    s := slot(d);
  end;
  durable[c] := d;

  for b: barrier_index_t do
    if b < barrier_count then
      if barrier[b].conn = c & !barrier[b].released & distance(barrier[b].position, d) < SEQS / 2 then
        release(b);
      end;
    end;
  end;
  scan_request[c] := false;

  -- Retired writes keep no ghost, so that their history adds no states.
  while old != d do
    assert ghost[c][old].pushed "write retired without its completion";
    undefine ghost[c][old];
    old := (old + 1) % SEQS;
  end;
end;

-- A plain completion has been made or lost; released entries no longer wait for it.
procedure plain_done(c: conn_t; s: seq_t; pushed: boolean);
begin
  for b: barrier_index_t do
    if b < barrier_count then
      if barrier[b].released then
        if barrier[b].conn = c & distance(s, barrier[b].position) >= 1 & distance(s, barrier[b].position) <= WINDOW then
          barrier[b].covered[slot(s)] := false;
        end;
        if pushed then
          assert barrier[b].age < AGE_LIMIT "released barrier overtaken by plain completions without bound";
          barrier[b].age := barrier[b].age + 1;
        end;
      end;
    end;
  end;
end;

procedure apply_remote(c: conn_t; s: seq_t; complete: boolean);
var
  matched: boolean;
  allowed: backlog_t;
begin
  if in_window(c, s) & remote_bits[c][slot(s)] != lap(s) then
    remote_bits[c][slot(s)] := lap(s);
    matched := false;
    for b: barrier_index_t do
      if b < barrier_count then
        if barrier[b].conn = c & barrier[b].fua & barrier[b].position = (s + 1) % SEQS & (!FIX_FUA_UNRELEASED | !barrier[b].released) then
          matched := true;
        end;
      end;
    end;

    if matched then
      assert ghost[c][s].fua "remote acknowledgment of a plain write matched a FUA entry";
    else
      assert !ghost[c][s].fua "FUA write given a plain completion";
      assert ghost[c][s].rack "plain completion before its remote acknowledgment";
      assert !ghost[c][s].pushed "plain completion made twice";
      ghost[c][s].pushed := true;
      if complete then
        assert fifo_count < FIFO_DEPTH "completion FIFO overrun";
        fifo_count := fifo_count + 1;
      else
        allowed := backlog;
        if FIX_BACKLOG_QUEUED then
          allowed := allowed + queued_not_owed();
        end;
        assert allowed > QUEUE_DEPTH + FIFO_DEPTH "plain completion lost inside the stall rule";
        backlog := backlog - 1;
      end;
      plain_done(c, s, complete);
    end;
    scan(c);
  end;
end;

procedure issue(c: conn_t; fua: boolean);
var
  s: seq_t;
begin
  s := next_seq[c];
  assert isundefined(ghost[c][s].pushed) "sequence number reused before its write retired";
  ghost[c][s].fua := fua;
  ghost[c][s].nack := false;
  ghost[c][s].rack := false;
  ghost[c][s].pushed := false;
  next_seq[c] := (s + 1) % SEQS;
end;

procedure insert_barrier(c: conn_t; position: seq_t; fua: boolean);
begin
  barrier[barrier_count].conn := c;
  barrier[barrier_count].position := position;
  barrier[barrier_count].fua := fua;
  barrier[barrier_count].released := false;
  barrier[barrier_count].age := 0;
  for i: slot_t do
    barrier[barrier_count].covered[i] := false;
  end;
  barrier_count := barrier_count + 1;
end;

-- Descriptors

ruleset c: conn_t do

  rule "write descriptor"
    distance(durable[c], next_seq[c]) < WINDOW
  ==>
  begin
    issue(c, false);
  end;

  rule "FUA descriptor"
    distance(durable[c], next_seq[c]) < WINDOW & barrier_count < BARRIERS
  ==>
  begin
    insert_barrier(c, (next_seq[c] + 1) % SEQS, true);
    issue(c, true);
  end;

  rule "flush descriptor"
    barrier_count < BARRIERS
  ==>
  begin
    insert_barrier(c, next_seq[c], false);
    scan_request[c] := true;
  end;

end;

-- Acknowledgments. A repeat is sent only while its number is one of the last
-- WINDOW issued. The start state stands for a previous lap in which the upper
-- half of the numbers were issued and retired, so their repeats are allowed.

ruleset c: conn_t; s: seq_t do

  rule "NAND acknowledgment"
    isundefined(ghost[c][s].nack) ? recently_issued(c, s) : true
  ==>
  begin
    if in_window(c, s) then
      local_bits[c][slot(s)] := lap(s);
      ghost[c][s].nack := true;
      scan_request[c] := true;
    end;
  end;

  rule "remote acknowledgment"
    (isundefined(ghost[c][s].rack) ? recently_issued(c, s) : true)
    & (queue_count < QUEUE_DEPTH | fifo_count = FIFO_DEPTH)
  ==>
  var
    owed: boolean;
    head: queue_entry_t;
  begin
    owed := false;
    if !isundefined(ghost[c][s].rack) then
      owed := !ghost[c][s].rack & !ghost[c][s].fua;
      ghost[c][s].rack := true;
    end;
    if owed & backlog < BACKLOG_MAX then
      backlog := backlog + 1;
    end;

    if queue_count < QUEUE_DEPTH then
      queue[queue_count].conn := c;
      queue[queue_count].seq := s;
      queue[queue_count].owed := owed;
      queue_count := queue_count + 1;
    elsif FIX_OVERFLOW_OLDEST then
      head := queue[0];
      for i: queue_index_t do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        end;
      end;
      queue[QUEUE_DEPTH - 1].conn := c;
      queue[QUEUE_DEPTH - 1].seq := s;
      queue[QUEUE_DEPTH - 1].owed := owed;
      apply_remote(head.conn, head.seq, false);
    else
      apply_remote(c, s, false);
    end;
  end;

end;

-- Scanner

rule "serve queued remote acknowledgment"
  queue_count > 0 & fifo_count < FIFO_DEPTH & (!FIX_BARRIER_FIRST | !released_waiting())
==>
var
  head: queue_entry_t;
begin
  head := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  apply_remote(head.conn, head.seq, true);
end;

ruleset c: conn_t do
  rule "serve scan request"
    scan_request[c]
  ==>
  begin
    scan(c);
  end;
end;

ruleset b: barrier_index_t do
  rule "drain released barrier"
    drainable(b) & fifo_count < FIFO_DEPTH & (FIX_BARRIER_FIRST | queue_count = 0)
  ==>
  begin
    for i: slot_t do
      assert !barrier[b].covered[i] "barrier completion ahead of a covered plain completion";
    end;
    fifo_count := fifo_count + 1;
    remove_barrier(b);
  end;
end;

-- Host

rule "host takes completion"
  fifo_count > 0
==>
begin
  fifo_count := fifo_count - 1;
  assert backlog > 0 "completion taken that was never owed";
  backlog := backlog - 1;
end;

startstate "after sweep"
begin
  for c: conn_t do
    next_seq[c] := 0;
    durable[c] := 0;
    scan_request[c] := false;
    for i: slot_t do
      local_bits[c][i] := true;
      remote_bits[c][i] := true;
    end;
    for s: seq_t do
      undefine ghost[c][s];
    end;
  end;
  undefine barrier;
  barrier_count := 0;
  undefine queue;
  queue_count := 0;
  fifo_count := 0;
  backlog := 0;
end;

invariant "window never over-full"
  forall c: conn_t do distance(durable[c], next_seq[c]) <= WINDOW end;

liveness "every write, FUA write and flush can still complete"
  barrier_count = 0 & queue_count = 0 & fifo_count = 0
  & forall c: conn_t do durable[c] = next_seq[c] end;
