-- kudu-dde table probe pipeline

const
  LANE_COUNT: 2;
  WAY_COUNT: 4;
  MAX_AGE: 2;
  PROBE_BUDGET: 4;
  ORDER_BUDGET: 1;
  REF_COUNT: 5;
  MAX_WAIT: 12;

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
  Input: 0..3;

  Entry: record
    tag: Tag;
    ref: RefValue;
    age: Age;
  end;
  Bucket: array [Way] of Entry;

  -- registers of one bank, named as in the RTL
  BankState: record
    busy: boolean;
    request_valid: boolean;
    reading: boolean;
    capture: boolean;
    compare: boolean;
    result: boolean;
    taken: boolean;
    write: boolean;
    lane: Lane;
    tag: Tag;
    hit: boolean;
    hit_ref: RefValue;
    victim: Way;
    read_data: Bucket;
    bucket: Bucket;
  end;

  LaneState: enum { Idle, Probing, Waiting };
  LaneRecord: record
    state: LaneState;
    bank: Bank;
    tag: Tag;
    wait: Wait;
  end;

var
  lanes: array [Lane] of LaneRecord;
  banks: array [Bank] of BankState;

  -- result register at the crossbar output
  result_valid: boolean;
  result_lane: Lane;
  result_bank: Bank;

  -- bank 0 macro, and the live entries that the probes give one at a time
  memory: Bucket;
  reference: Bucket;

  ref_count: 0..REF_COUNT;
  issued: array [RefValue] of boolean;
  probes_left: 0..PROBE_BUDGET;
  orders_left: 0..ORDER_BUDGET;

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

-- age the other valid ways and place the tag; the reference follows later
function age_and_place(table: Bucket; target: Way; tag: Tag): Bucket;
var
  result: Bucket;
begin
  result := table;
  for w: Way do
    if w != target & result[w].age != 0 & result[w].age < MAX_AGE then
      result[w].age := result[w].age + 1;
    endif;
  endfor;
  result[target].tag := tag;
  undefine result[target].ref;
  result[target].age := 1;
  return result;
end;

function insert(table: Bucket; tag: Tag; ref: RefValue): Bucket;
var
  result: Bucket;
  target: Way;
begin
  target := victim(table);
  result := age_and_place(table, target, tag);
  result[target].ref := ref;
  return result;
end;

procedure hand_out(value: RefValue);
begin
  if issued[value] then
    error "one reference handed out twice";
  endif;
  issued[value] := true;
end;

procedure clear_bank(b: Bank);
begin
  undefine banks[b];
  banks[b].busy := false;
  banks[b].request_valid := false;
  banks[b].reading := false;
  banks[b].capture := false;
  banks[b].compare := false;
  banks[b].result := false;
  banks[b].taken := false;
  banks[b].write := false;
end;

-- start from any bucket of older entries, each way empty or of any age
ruleset a0: Age; a1: Age; a2: Age; a3: Age do
  startstate "older entries"
  begin
    undefine memory;
    for w: Way do
      if w = 0 then memory[w].age := a0; endif;
      if w = 1 then memory[w].age := a1; endif;
      if w = 2 then memory[w].age := a2; endif;
      if w = 3 then memory[w].age := a3; endif;
      if memory[w].age != 0 then
        memory[w].tag := 2 + w;
        memory[w].ref := REF_COUNT;
      endif;
    endfor;
    reference := memory;

    for l: Lane do
      undefine lanes[l];
      lanes[l].state := Idle;
    endfor;
    for b: Bank do
      clear_bank(b);
    endfor;
    undefine result_lane;
    undefine result_bank;
    result_valid := false;
    ref_count := 0;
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
-- The ordering unit takes every result in the cycle it is offered.
ruleset input0: Input; input1: Input; order_request: boolean; bank1_hit: boolean do
  rule "clock"
    (input0 != 0 -> lanes[0].state = Idle & probes_left > 0)
    & (input1 != 0 -> lanes[1].state = Idle & probes_left > (input0 != 0 ? 1 : 0))
    & (order_request -> orders_left > 0)
    & (bank1_hit -> banks[1].compare)
  ==>
  var
    now: array [Bank] of BankState;
    grant: array [Bank] of boolean;
    granted_lane: array [Bank] of Lane;
    take: array [Bank] of boolean;
    taken_bank: Bank;
    any_take: boolean;
    miss_ref: RefValue;
    hit: boolean;
    way: Way;
    input: Input;
    allocations: 0..2;
  begin
    now := banks;

    -- the ordering unit takes the registered result
    if result_valid then
      if lanes[result_lane].state != Waiting | lanes[result_lane].bank != result_bank then
        error "result for a lane that is not waiting on this bank";
      endif;
      cover "a result after the whole bound" lanes[result_lane].wait = MAX_WAIT;
      undefine lanes[result_lane];
      lanes[result_lane].state := Idle;
      result_valid := false;
      undefine result_lane;
      undefine result_bank;
    endif;

    -- count waiting cycles of the lanes not answered
    for l: Lane do
      if lanes[l].state != Idle then
        if lanes[l].wait = MAX_WAIT then
          error "probe waits longer than the bound";
        endif;
        lanes[l].wait := lanes[l].wait + 1;
      endif;
    endfor;

    -- grant the lowest probing lane of a bank that is free
    for b: Bank do
      grant[b] := false;
      undefine granted_lane[b];
      for l: Lane do
        if isundefined(granted_lane[b]) & lanes[l].state = Probing & lanes[l].bank = b then
          granted_lane[b] := l;
          if BUCKET_LOCK then
            grant[b] := !now[b].busy;
          else
            grant[b] := !now[b].request_valid;
          endif;
        endif;
      endfor;
    endfor;

    -- take the result of the lowest bank that holds one
    any_take := false;
    for b: Bank do
      take[b] := now[b].result & now[b].busy & !any_take;
      if take[b] then
        any_take := true;
        taken_bank := b;
      endif;
    endfor;

    -- allocate references, the ordering unit before a miss
    allocations := 0;
    if order_request then
      hand_out(ref_count);
      allocations := allocations + 1;
      orders_left := orders_left - 1;
    endif;
    if any_take & !now[taken_bank].hit then
      miss_ref := ref_count + (RANKED_ALLOCATION ? allocations : 0);
      hand_out(miss_ref);
      allocations := allocations + 1;
    endif;
    cover "two references in one cycle" allocations = 2;
    ref_count := ref_count + allocations;

    -- result register
    if any_take then
      result_valid := true;
      result_lane := now[taken_bank].lane;
      result_bank := taken_bank;
      if !now[taken_bank].hit then
        banks[taken_bank].hit_ref := miss_ref;
      endif;
    endif;

    for b: Bank do
      -- The macro takes a read over a write-back in the same cycle, and the
      -- write-back is then lost. The bucket lock keeps them apart.
      -- macro port
      if b = 0 & now[b].write then
        memory := now[b].bucket;
      endif;
      if b = 0 & now[b].reading then
        banks[b].read_data := memory;
      endif;
      banks[b].write := !now[b].request_valid & now[b].taken & !now[b].hit;

      -- pipeline flags
      banks[b].request_valid := grant[b];
      banks[b].reading := now[b].request_valid;
      banks[b].capture := now[b].reading;
      banks[b].compare := now[b].capture;
      if now[b].compare then
        banks[b].result := true;
      elsif now[b].taken then
        banks[b].result := false;
      endif;
      banks[b].taken := take[b];
      banks[b].busy := (now[b].busy | grant[b]) & !take[b];

      -- compare, then the bucket register
      if now[b].compare then
        if b = 0 then
          hit := holds_tag(now[b].bucket, now[b].tag);
        else
          hit := bank1_hit;
        endif;
        banks[b].hit := hit;
        undefine banks[b].hit_ref;
        if hit & b = 0 then
          way := find_way(now[b].bucket, now[b].tag);
          banks[b].hit_ref := now[b].bucket[way].ref;
          if !holds_tag(reference, now[b].tag) then
            error "hit that no serial order of the probes gives";
          endif;
          if reference[find_way(reference, now[b].tag)].ref != banks[b].hit_ref then
            error "hit that no serial order of the probes gives";
          endif;
        endif;
        if !hit & b = 0 then
          banks[b].victim := victim(now[b].bucket);
          banks[b].bucket := age_and_place(now[b].bucket, banks[b].victim, now[b].tag);
          cover "miss evicts a live entry"
            forall w: Way do now[b].bucket[w].age != 0 endforall;
          cover "miss leaves a saturated age"
            exists w: Way do
              now[b].bucket[w].age = MAX_AGE & banks[b].bucket[w].age = MAX_AGE
            endexists;
        endif;
      elsif b = 0 & now[b].capture then
        banks[b].bucket := now[b].read_data;
        undefine banks[b].read_data;
      elsif b = 0 & now[b].taken & !now[b].hit then
        banks[b].bucket[now[b].victim].ref := now[b].hit_ref;
        reference := insert(reference, now[b].tag, now[b].hit_ref);
      endif;

      -- drop the fields of a probe that has left, before a new grant fills them
      if now[b].taken then
        undefine banks[b].lane;
        undefine banks[b].tag;
        undefine banks[b].hit;
        undefine banks[b].hit_ref;
        undefine banks[b].victim;
        if now[b].hit then
          undefine banks[b].bucket;
        endif;
      endif;
      if now[b].write then
        undefine banks[b].bucket;
      endif;

      -- probe fields at the bank
      cover "probe of the same tag waits for the bank"
        b = 0 & now[b].busy
        & exists l: Lane do
            lanes[l].state = Probing & lanes[l].bank = 0 & lanes[l].tag = now[b].tag
          endexists;
      if grant[b] then
        banks[b].lane := granted_lane[b];
        if b = 0 then
          banks[b].tag := lanes[granted_lane[b]].tag;
        endif;
        lanes[granted_lane[b]].state := Waiting;
        undefine lanes[granted_lane[b]].tag;
      endif;
    endfor;

    -- lanes issue new probes
    for l: Lane do
      input := (l = 0) ? input0 : input1;
      if input != 0 then
        lanes[l].state := Probing;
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
  unique_tags(reference) & unique_tags(memory);

-- The macro may lag the serial order only while a write-back is pending.
invariant "no insert lost"
  banks[0].write | (banks[0].taken & !banks[0].hit) | same_bucket(memory, reference);

liveness "lane 0 completes its probe"
  lanes[0].state = Idle;

liveness "lane 1 completes its probe"
  lanes[1].state = Idle;
