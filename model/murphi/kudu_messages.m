-- kudu-dde message protocol

const
  CHUNK_COUNT: 4;
  MAX_RESETS: 1;

  -- protocol rules
  PER_LBA_COMMIT: true;
  RESULT_ORDER_EGRESS: true;
  EPOCH_RULE: true;
  VERIFY_HOLD: true;
  UNIQUE_HOLD: true;
  EARLY_BINDING: true;

  -- rejected alternatives, kept to show their failures
  COMMIT_IN_RESULT_ORDER: false;
  PER_LBA_EGRESS: false;

type
  ChunkId: 0..CHUNK_COUNT-1;
  ChunkCount: 0..CHUNK_COUNT;
  Lba: scalarset(2);
  Data: scalarset(2);
  Ref: 0..CHUNK_COUNT-1;
  RefCount: 0..CHUNK_COUNT;
  Seq: 0..CHUNK_COUNT-1;
  Epoch: 0..MAX_RESETS;

  Phase: enum { Unused, Closed, Probed, Waiting, Ready, Committed, Lost };
  Kind: enum { Unique, Verify, Reference };

  -- engine view of a chunk
  Chunk: record
    phase: Phase;
    lba: Lba;
    data: Data;
    seq: Seq;
    epoch: Epoch;
    kind: Kind;
    ref: Ref;
    timed_out: boolean;
  end;

  -- back end storage, one place per chunk sent
  StoreState: enum { Absent, Kept, Reclaimed };
  Store: record
    state: StoreState;
    data: Data;
    users: 0..3;
    holds: 0..CHUNK_COUNT;
  end;

  -- back end view of a verify chunk
  CheckState: enum { None, Pending, Orphan, Answered };
  Check: record
    state: CheckState;
    data: Data;
    ref: Ref;
    epoch: Epoch;
    seq: Seq;
    passed: boolean;
    held: ChunkId;
  end;

  Response: record
    valid: boolean;
    match: boolean;
    epoch: Epoch;
    seq: Seq;
  end;

  Write: record
    id: ChunkId;
    data: Data;
  end;

var
  -- engine
  chunks: array [ChunkId] of Chunk;
  next_close: ChunkCount;
  next_seq: ChunkCount;
  next_ref: RefCount;
  epoch: Epoch;
  resets: 0..MAX_RESETS;
  table: array [Data] of Ref;
  jobs: array [ChunkId] of ChunkId;
  job_count: ChunkCount;
  results: array [ChunkId] of ChunkId;
  result_count: ChunkCount;

  -- back end
  stores: array [ChunkId] of Store;
  checks: array [ChunkId] of Check;
  responses: array [ChunkId] of Response;
  names: array [Epoch] of array [Ref] of ChunkId;
  lba_map: array [Lba] of ChunkId;

  -- last committed write of each LBA, by close order
  last_write: array [Lba] of Write;

function in_flight(c: ChunkId): boolean;
begin
  return chunks[c].phase = Closed | chunks[c].phase = Probed
       | chunks[c].phase = Waiting | chunks[c].phase = Ready;
end;

function older_in_flight(c: ChunkId): boolean;
begin
  return exists o: ChunkId do
    o < c & in_flight(o) & chunks[o].lba = chunks[c].lba
  endexists;
end;

function older_unsent(c: ChunkId): boolean;
begin
  return exists o: ChunkId do
    o < c & (chunks[o].phase = Closed | chunks[o].phase = Probed)
    & chunks[o].lba = chunks[c].lba
  endexists;
end;

procedure clear_chunk(c: ChunkId; phase: Phase);
begin
  undefine chunks[c];
  chunks[c].phase := phase;
end;

procedure take_ref(c: ChunkId);
begin
  chunks[c].ref := next_ref;
  next_ref := next_ref + 1;
end;

procedure drop_job(position: ChunkId);
begin
  for i: ChunkId do
    if i >= position & i + 1 < job_count then
      jobs[i] := jobs[i + 1];
    endif;
  endfor;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure drop_result();
begin
  for i: ChunkId do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
end;

-- Free a stored chunk once no LBA maps to it and no descriptor that may
-- name it is still to come.
procedure reclaim(s: ChunkId);
begin
  if stores[s].state = Kept & stores[s].users = 0 & stores[s].holds = 0 then
    undefine stores[s];
    stores[s].state := Reclaimed;
  endif;
end;

-- back end takes an egress chunk
procedure receive(c: ChunkId);
begin
  stores[c].state := Kept;
  stores[c].data := chunks[c].data;
  stores[c].users := 0;
  stores[c].holds := UNIQUE_HOLD ? 1 : 0;

  if chunks[c].kind = Unique then
    if EARLY_BINDING then
      names[chunks[c].epoch][chunks[c].ref] := c;
    endif;
  else
    checks[c].state := Pending;
    checks[c].data := chunks[c].data;
    checks[c].ref := chunks[c].ref;
    checks[c].epoch := chunks[c].epoch;
    checks[c].seq := chunks[c].seq;
  endif;
end;

-- back end takes a descriptor
procedure describe(c: ChunkId);
var
  target: ChunkId;
  old: ChunkId;
  held: ChunkId;
begin
  if chunks[c].kind = Unique then
    target := c;
    names[chunks[c].epoch][chunks[c].ref] := c;
  else
    if isundefined(names[chunks[c].epoch][chunks[c].ref]) then
      error "reference descriptor names an unknown reference";
    endif;
    target := names[chunks[c].epoch][chunks[c].ref];
    if !checks[c].passed | checks[c].held != target then
      error "reference descriptor without a passing verify";
    endif;
  endif;

  if stores[target].state != Kept then
    error "descriptor names a reclaimed chunk";
  endif;

  -- Count the new user before dropping the old one, since a rewrite of
  -- the same data can map an LBA to the chunk it already holds.
  stores[target].users := stores[target].users + 1;
  if !isundefined(lba_map[chunks[c].lba]) then
    old := lba_map[chunks[c].lba];
    stores[old].users := stores[old].users - 1;
    reclaim(old);
  endif;
  lba_map[chunks[c].lba] := target;

  -- release holds
  if UNIQUE_HOLD then
    stores[c].holds := stores[c].holds - 1;
  endif;
  reclaim(c);
  if !isundefined(checks[c].held) then
    held := checks[c].held;
    if VERIFY_HOLD then
      stores[held].holds := stores[held].holds - 1;
    endif;
    reclaim(held);
  endif;
  if checks[c].state = Pending then
    checks[c].state := Orphan;
  else
    undefine checks[c];
    checks[c].state := None;
  endif;
end;

startstate "empty engine"
begin
  for c: ChunkId do
    clear_chunk(c, Unused);
    undefine stores[c];
    stores[c].state := Absent;
    undefine checks[c];
    checks[c].state := None;
    undefine responses[c];
    responses[c].valid := false;
    undefine jobs[c];
    undefine results[c];
  endfor;
  for d: Data do
    undefine table[d];
  endfor;
  undefine names;
  undefine lba_map;
  undefine last_write;
  next_close := 0;
  next_seq := 0;
  next_ref := 0;
  epoch := 0;
  resets := 0;
  job_count := 0;
  result_count := 0;
end;

-- close a chunk
ruleset l: Lba; d: Data do
  rule "close"
    next_close < CHUNK_COUNT
  ==>
  var c: ChunkId;
  begin
    c := next_close;
    chunks[c].phase := Closed;
    chunks[c].lba := l;
    chunks[c].data := d;
    chunks[c].seq := next_seq;
    chunks[c].epoch := epoch;
    next_close := next_close + 1;
    next_seq := next_seq + 1;
  endrule;
endruleset;

-- probe the table, any closed chunk in any order
ruleset c: ChunkId do
  rule "probe"
    chunks[c].phase = Closed
  ==>
  var d: Data;
  begin
    d := chunks[c].data;
    chunks[c].timed_out := false;
    if isundefined(table[d]) then
      chunks[c].kind := Unique;
      take_ref(c);
      table[d] := chunks[c].ref;
    else
      chunks[c].kind := Verify;
      chunks[c].ref := table[d];
    endif;

    -- rewrite probed ahead of an older hit of its LBA
    cover "R4 rewrite probes ahead of a waiting hit"
      exists o: ChunkId do
        o < c & chunks[o].phase = Closed & chunks[o].lba = chunks[c].lba
        & !isundefined(table[chunks[o].data]) & chunks[o].data != d
      endexists;

    chunks[c].phase := Probed;
    jobs[job_count] := c;
    job_count := job_count + 1;
    if COMMIT_IN_RESULT_ORDER then
      results[result_count] := c;
      result_count := result_count + 1;
    endif;
  endrule;
endruleset;

-- send a job to the back end
ruleset position: ChunkId do
  rule "egress send"
    position < job_count
    & (RESULT_ORDER_EGRESS -> position = 0)
    & (PER_LBA_EGRESS -> !older_unsent(jobs[position]))
  ==>
  var c: ChunkId;
  begin
    c := jobs[position];
    drop_job(position);
    receive(c);
    if chunks[c].kind = Unique then
      chunks[c].phase := Ready;
    else
      chunks[c].phase := Waiting;
    endif;
  endrule;
endruleset;

-- back end compares a verify chunk and answers
ruleset c: ChunkId do
  rule "back end answers"
    checks[c].state = Pending | checks[c].state = Orphan
  ==>
  var s: ChunkId;
  begin
    if isundefined(names[checks[c].epoch][checks[c].ref]) then
      error "verify names an unknown reference";
    endif;
    s := names[checks[c].epoch][checks[c].ref];
    checks[c].passed := stores[s].state = Kept & stores[s].data = checks[c].data;

    -- A chunk whose descriptor came first (it timed out) takes no hold,
    -- because no later descriptor would release it.
    if checks[c].passed & checks[c].state = Pending then
      checks[c].held := s;
      if VERIFY_HOLD then
        stores[s].holds := stores[s].holds + 1;
      endif;
    endif;
    cover "verify of a chunk whose own descriptor is still to come"
      checks[c].passed & stores[s].holds > 1 & stores[s].users = 0;

    responses[c].valid := true;
    responses[c].match := checks[c].passed;
    responses[c].epoch := checks[c].epoch;
    responses[c].seq := checks[c].seq;
    if checks[c].state = Orphan then
      undefine checks[c];
      checks[c].state := None;
    else
      checks[c].state := Answered;
    endif;
    undefine checks[c].data;
    undefine checks[c].ref;
    undefine checks[c].epoch;
    undefine checks[c].seq;
  endrule;
endruleset;

-- engine takes a verify response, matched by tag
ruleset r: ChunkId do
  rule "verify response"
    responses[r].valid
  ==>
  var found: boolean;
  var w: ChunkId;
  begin
    found := false;
    for c: ChunkId do
      if chunks[c].phase = Waiting & chunks[c].epoch = responses[r].epoch
         & chunks[c].seq = responses[r].seq then
        found := true;
        w := c;
      endif;
    endfor;

    if found then
      if w != r then
        error "verify response taken by another chunk";
      endif;
      if responses[r].match then
        chunks[w].kind := Reference;
      else
        chunks[w].kind := Unique;
        take_ref(w);
      endif;
      chunks[w].phase := Ready;
    else
      cover "late response after a time-out" chunks[r].phase = Committed & resets = 0;
      cover "late response after a reset" chunks[r].phase = Lost;
    endif;

    undefine responses[r];
    responses[r].valid := false;
  endrule;
endruleset;

-- verify time-out, the back end never answered in time
ruleset c: ChunkId do
  rule "verify time-out"
    chunks[c].phase = Waiting
  ==>
  begin
    chunks[c].kind := Unique;
    chunks[c].timed_out := true;
    take_ref(c);
    chunks[c].phase := Ready;
  endrule;
endruleset;

-- commit and send the descriptor
ruleset c: ChunkId do
  rule "commit"
    chunks[c].phase = Ready
    & (COMMIT_IN_RESULT_ORDER -> result_count > 0 & results[0] = c)
    & (!COMMIT_IN_RESULT_ORDER & PER_LBA_COMMIT -> !older_in_flight(c))
  ==>
  var l: Lba;
  begin
    if older_in_flight(c) then
      error "commit passes an older write of its LBA";
    endif;
    cover "reference descriptor ahead of the unique descriptor of its chunk"
      chunks[c].kind = Reference
      & exists o: ChunkId do
          (chunks[o].phase = Probed | chunks[o].phase = Ready) & chunks[o].kind = Unique & chunks[o].ref = chunks[c].ref
          & chunks[o].epoch = chunks[c].epoch & !chunks[o].timed_out
        endexists;

    describe(c);

    l := chunks[c].lba;
    if isundefined(last_write[l].id) | last_write[l].id < c then
      last_write[l].id := c;
      last_write[l].data := chunks[c].data;
    endif;

    if COMMIT_IN_RESULT_ORDER then
      drop_result();
    endif;
    clear_chunk(c, Committed);
  endrule;
endruleset;

-- engine reset while a verify is outstanding
rule "engine reset"
  resets < MAX_RESETS
  & exists c: ChunkId do chunks[c].phase = Waiting endexists
==>
begin
  for c: ChunkId do
    if in_flight(c) then
      clear_chunk(c, Lost);
    endif;
    undefine jobs[c];
    undefine results[c];
  endfor;
  for d: Data do
    undefine table[d];
  endfor;
  job_count := 0;
  result_count := 0;
  next_seq := 0;
  next_ref := 0;
  if EPOCH_RULE then
    epoch := epoch + 1;
  endif;
  resets := resets + 1;
endrule;

-- all chunks done, the engine stays idle
rule "idle"
  next_close = CHUNK_COUNT
  & forall c: ChunkId do !in_flight(c) endforall
  & forall c: ChunkId do !responses[c].valid & checks[c].state != Pending endforall
==>
begin
endrule;

invariant "every LBA holds its last write"
  forall l: Lba do
    (!isundefined(last_write[l].id)
     & !exists c: ChunkId do in_flight(c) & chunks[c].lba = l endexists)
    -> (!isundefined(lba_map[l])
        & stores[lba_map[l]].state = Kept
        & stores[lba_map[l]].data = last_write[l].data)
  endforall;

liveness "every closed chunk commits"
  forall c: ChunkId do !in_flight(c) endforall;
