-- kudu-dde table probe pipeline

const
  LANE_COUNT: 2;
  WAY_COUNT: 4;
  MAX_AGE: 2;
  PROBE_BUDGET: 4;
  ORDER_BUDGET: 1;
  REF_COUNT: 5;
  MAX_WAIT: 11;

  -- design rules
  BUCKET_LOCK: true;
  RANKED_ALLOCATION: true;

type
  Lane: 0..LANE_COUNT-1;
  Bank: 0..1;
  Way: 0..WAY_COUNT-1;
  Tag: 0..5;
  Age: 0..MAX_AGE;
  RefValue: 0..REF_COUNT;
  Wait: 0..MAX_WAIT;
  StageIndex: 2..6;
  Input: 0..3;

  Entry: record
    tag: Tag;
    ref: RefValue;
    age: Age;
  end;
  Bucket: array [Way] of Entry;

  Request: record
    valid: boolean;
    lane: Lane;
    tag: Tag;
  end;

  Stage: record
    valid: boolean;
    lane: Lane;
    tag: Tag;
    bucket: Bucket;
    hit: boolean;
    ref: RefValue;
  end;

  LaneState: enum { Idle, Asking, Waiting };
  LaneRecord: record
    state: LaneState;
    bank: Bank;
    tag: Tag;
    wait: Wait;
  end;

var
  lanes: array [Lane] of LaneRecord;
  requests: array [Bank] of Request;
  stages: array [Bank] of array [StageIndex] of Stage;
  request_turn: array [Bank] of Lane;
  busy: array [Bank] of boolean;
  result_turn: Bank;

  -- bank 0 bucket, and the live entries that the probes give one at a time
  bucket: Bucket;
  reference: Bucket;

  next_ref: 0..REF_COUNT;
  issued: array [RefValue] of boolean;
  probes_left: 0..PROBE_BUDGET;
  orders_left: 0..ORDER_BUDGET;

procedure clear_stage(b: Bank; s: StageIndex);
begin
  undefine stages[b][s];
  stages[b][s].valid := false;
end;

procedure clear_request(b: Bank);
begin
  undefine requests[b];
  requests[b].valid := false;
end;

function holds_tag(table: Bucket; tag: Tag): boolean;
begin
  return exists w: Way do table[w].age != 0 & table[w].tag = tag endexists;
end;

-- lowest valid way with the tag, the caller has checked that one exists
function find_way(table: Bucket; tag: Tag): Way;
var
  found: Way;
begin
  found := WAY_COUNT - 1;
  for w: Way do
    if table[WAY_COUNT - 1 - w].age != 0 & table[WAY_COUNT - 1 - w].tag = tag then
      found := WAY_COUNT - 1 - w;
    endif;
  endfor;
  return found;
end;

function same_bucket(left: Bucket; right: Bucket): boolean;
begin
  return forall w: Way do
    left[w].age = right[w].age
    & (left[w].age != 0 -> left[w].tag = right[w].tag & left[w].ref = right[w].ref)
  endforall;
end;

-- Pick the lowest empty way, else the oldest, lowest on a tie.
function victim(table: Bucket): Way;
var
  chosen: Way;
begin
  undefine chosen;
  for w: Way do
    if isundefined(chosen) & table[w].age = 0 then
      chosen := w;
    endif;
  endfor;
  if isundefined(chosen) then
    chosen := 0;
    for w: Way do
      if table[w].age > table[chosen].age then
        chosen := w;
      endif;
    endfor;
  endif;
  return chosen;
end;

function insert(table: Bucket; tag: Tag; ref: RefValue): Bucket;
var
  result: Bucket;
  target: Way;
begin
  result := table;
  target := victim(table);
  for w: Way do
    if w != target & result[w].age != 0 & result[w].age < MAX_AGE then
      result[w].age := result[w].age + 1;
    endif;
  endfor;
  result[target].tag := tag;
  result[target].ref := ref;
  result[target].age := 1;
  return result;
end;

procedure hand_out(value: RefValue);
begin
  if issued[value] then
    error "one reference handed out twice";
  endif;
  issued[value] := true;
end;

-- start from any bucket of older entries, each way empty or of any age
ruleset a0: Age; a1: Age; a2: Age; a3: Age do
  startstate "older entries"
  begin
    undefine bucket;
    for w: Way do
      if w = 0 then bucket[w].age := a0; endif;
      if w = 1 then bucket[w].age := a1; endif;
      if w = 2 then bucket[w].age := a2; endif;
      if w = 3 then bucket[w].age := a3; endif;
      if bucket[w].age != 0 then
        bucket[w].tag := 2 + w;
        bucket[w].ref := REF_COUNT;
      endif;
    endfor;
    reference := bucket;

    for l: Lane do
      undefine lanes[l];
      lanes[l].state := Idle;
    endfor;
    for b: Bank do
      clear_request(b);
      for s: StageIndex do
        clear_stage(b, s);
      endfor;
      request_turn[b] := 0;
      busy[b] := false;
    endfor;
    result_turn := 0;
    next_ref := 0;
    for r: RefValue do
      issued[r] := false;
    endfor;
    probes_left := PROBE_BUDGET;
    orders_left := ORDER_BUDGET;
  end;
endruleset;

-- One firing is one clock edge. The inputs are a new probe per lane
-- (0 none, 1 tag 0 to bank 0, 2 tag 1 to bank 0, 3 bank 1), a reference
-- request from the ordering unit, and the compare outcome of bank 1.
ruleset input0: Input; input1: Input; order_request: boolean; bank1_hit: boolean do
  rule "clock"
    (input0 != 0 -> lanes[0].state = Idle & probes_left > 0)
    & (input1 != 0 -> lanes[1].state = Idle & probes_left > (input0 != 0 ? 1 : 0))
    & (order_request -> orders_left > 0)
    & (bank1_hit -> stages[1][4].valid)
  ==>
  var
    granted: boolean;
    stalled: array [Bank] of boolean;
    accepting: array [Bank] of boolean;
    taken: boolean;
    picked: Lane;
    snapshot: Bucket;
    way: Way;
    input: Input;
    allocations: 0..3;
  begin
    -- grant the result port
    granted := false;
    for turn: 0..1 do
      for b: Bank do
        if !granted & stages[b][6].valid & ((turn = 0) = (b = result_turn)) then
          granted := true;
          if lanes[stages[b][6].lane].state != Waiting
             | lanes[stages[b][6].lane].bank != b then
            error "result for a lane that is not waiting on this bank";
          endif;
          undefine lanes[stages[b][6].lane];
          lanes[stages[b][6].lane].state := Idle;
          result_turn := (b = 0) ? 1 : 0;
          busy[b] := false;
          clear_stage(b, 6);
        endif;
      endfor;
    endfor;

    -- count waiting cycles of the lanes not answered
    for l: Lane do
      if lanes[l].state != Idle then
        if lanes[l].wait = MAX_WAIT then
          error "probe waits longer than the bound";
        endif;
        lanes[l].wait := lanes[l].wait + 1;
      endif;
    endfor;

    -- stall a bank whose result register still holds
    for b: Bank do
      stalled[b] := stages[b][6].valid;
    endfor;

    -- write back from stage 5, after the read of stage 2 samples the macro
    snapshot := bucket;
    for b: Bank do
      if !stalled[b] & stages[b][5].valid then
        if b = 0 then
          if stages[b][5].hit then
            if !holds_tag(reference, stages[b][5].tag) then
              error "hit that no serial order of the probes gives";
            endif;
            if reference[find_way(reference, stages[b][5].tag)].ref != stages[b][5].ref then
              error "hit that no serial order of the probes gives";
            endif;
          else
            reference := insert(reference, stages[b][5].tag, stages[b][5].ref);
            bucket := stages[b][5].bucket;
          endif;
        endif;
        stages[b][6] := stages[b][5];
        undefine stages[b][6].bucket;
        clear_stage(b, 5);
      endif;
    endfor;

    -- compare in stage 4 and allocate references, in bank then port order
    allocations := 0;
    for b: Bank do
      if !stalled[b] & stages[b][4].valid then
        stages[b][5] := stages[b][4];
        if b = 0 then
          stages[b][5].hit := holds_tag(stages[b][4].bucket, stages[b][4].tag);
        else
          stages[b][5].hit := bank1_hit;
        endif;
        if stages[b][5].hit then
          if b = 0 then
            way := find_way(stages[b][4].bucket, stages[b][4].tag);
            stages[b][5].ref := stages[b][4].bucket[way].ref;
          endif;
          undefine stages[b][5].bucket;
        else
          stages[b][5].ref := next_ref + (RANKED_ALLOCATION ? allocations : 0);
          hand_out(stages[b][5].ref);
          allocations := allocations + 1;
          if b = 0 then
            stages[b][5].bucket := insert(stages[b][4].bucket, stages[b][4].tag, stages[b][5].ref);
            cover "miss evicts a live entry"
              forall w: Way do stages[b][4].bucket[w].age != 0 endforall;
            cover "miss leaves a saturated age"
              exists w: Way do
                stages[b][4].bucket[w].age = MAX_AGE & stages[b][5].bucket[w].age = MAX_AGE
              endexists;
          endif;
        endif;
        clear_stage(b, 4);
      endif;
    endfor;
    if order_request then
      hand_out(next_ref + (RANKED_ALLOCATION ? allocations : 0));
      allocations := allocations + 1;
      orders_left := orders_left - 1;
    endif;
    cover "three references in one cycle" allocations = 3;
    next_ref := next_ref + (RANKED_ALLOCATION ? allocations : (allocations > 0 ? 1 : 0));

    -- move the read through stages 2 to 4
    for b: Bank do
      if !stalled[b] then
        if stages[b][3].valid then
          stages[b][4] := stages[b][3];
          clear_stage(b, 3);
        endif;
        if stages[b][2].valid then
          stages[b][3] := stages[b][2];
          if b = 0 then
            stages[b][3].bucket := snapshot;
          endif;
          clear_stage(b, 2);
        endif;
      endif;
    endfor;

    -- The bank stays busy from taking a probe until its result has left,
    -- and takes the next one in that same cycle.
    for b: Bank do
      cover "probe of the same tag waits for the bank"
        b = 0 & requests[b].valid & busy[b]
        & exists s: StageIndex do
            s < 6 & stages[b][s].valid & stages[b][s].tag = requests[b].tag
          endexists;
      if BUCKET_LOCK then
        accepting[b] := requests[b].valid & !busy[b];
      else
        accepting[b] := requests[b].valid & !stalled[b];
      endif;
      if accepting[b] then
        busy[b] := true;
        stages[b][2].valid := true;
        stages[b][2].lane := requests[b].lane;
        if b = 0 then
          stages[b][2].tag := requests[b].tag;
        endif;
        clear_request(b);
      endif;
    endfor;

    -- crossbar takes one lane per bank, round robin
    for b: Bank do
      if !requests[b].valid then
        taken := false;
        for turn: 0..1 do
          for l: Lane do
            if !taken & lanes[l].state = Asking & lanes[l].bank = b
               & ((turn = 0) = (l = request_turn[b])) then
              taken := true;
              picked := l;
            endif;
          endfor;
        endfor;
        if taken then
          requests[b].valid := true;
          requests[b].lane := picked;
          if b = 0 then
            requests[b].tag := lanes[picked].tag;
          endif;
          lanes[picked].state := Waiting;
          request_turn[b] := (picked = 0) ? 1 : 0;
        endif;
      endif;
    endfor;

    -- lanes issue new probes
    for l: Lane do
      input := (l = 0) ? input0 : input1;
      if input != 0 then
        lanes[l].state := Asking;
        lanes[l].wait := 0;
        lanes[l].bank := (input = 3) ? 1 : 0;
        if input != 3 then
          lanes[l].tag := input - 1;
        endif;
        probes_left := probes_left - 1;
      endif;
    endfor;
  endrule;
endruleset;

function unique_tags(table: Bucket): boolean;
begin
  return forall v: Way do
    forall w: Way do
      (v < w & table[v].age != 0 & table[w].age != 0) -> table[v].tag != table[w].tag
    endforall
  endforall;
end;

invariant "no tag twice among the live entries"
  unique_tags(reference) & unique_tags(bucket);

invariant "no insert lost"
  same_bucket(bucket, reference);

liveness "lane 0 completes its probe"
  lanes[0].state = Idle;

liveness "lane 1 completes its probe"
  lanes[1].state = Idle;
