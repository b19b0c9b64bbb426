-- Commit and link protocol

const
  -- Each of these, flipped, gives a counterexample of the models chapter
  POINTER_CARRIED: false;
  END_RESERVED: true;
  END_WAITS: true;
  LONE_RESET: false;
  MASK_IN_COMMIT: false;
  FOREIGN_IN_FORCE: false;

  -- A returned credit reaches the fabric at once unless CREDIT_DELAY is
  -- set, which holds it in a counter until a separate step.
  CREDIT_DELAY: false;

  CHIPS: 3;
  REPLICAS: 2;
  QUEUE_DEPTH: 2;
  LOG_DEPTH: 3;
  CYCLES: 2;
  LEAVER: 2;
  BOARD_WRITES: 2;

  MAX_TAKEN: CHIPS * (LOG_DEPTH + 1);

type
  chip_t: 0..CHIPS-1;
  replica_t: 0..REPLICAS-1;
  cycle_t: 0..CYCLES-1;
  count_t: 0..CYCLES;
  index_t: 0..LOG_DEPTH;
  fill_t: 0..QUEUE_DEPTH;
  taken_t: 0..MAX_TAKEN;
  set_t: array [chip_t] of boolean;

  -- A record is named by its design cycle and its place in it, which
  -- stands for the sequence number without counting up across cycles.
  rec_t: record
    closing: boolean;
    cycle: cycle_t;
    index: index_t;
  end;

  place_t: record
    cycle: count_t;
    index: index_t;
  end;

  log_t: record
    entries: array [0..LOG_DEPTH-1] of rec_t;
    count: 0..LOG_DEPTH;
  end;

  queue_t: record
    entries: array [0..QUEUE_DEPTH-1] of rec_t;
    count: fill_t;
  end;

  pick_t: record
    valid: boolean;
    source: chip_t;
    index: index_t;
  end;

var
  -- sources
  log: array [chip_t] of log_t;
  writes: array [chip_t] of index_t;
  cycles: array [chip_t] of count_t;
  ends_owed: array [chip_t] of count_t;
  tx_credit: array [chip_t] of boolean;
  up: array [chip_t] of boolean;

  -- fabric, one record per source, delivered to every replica
  fabric: array [chip_t] of rec_t;
  fabric_valid: array [chip_t] of boolean;
  pending: array [chip_t] of array [replica_t] of boolean;
  credits: array [replica_t] of array [chip_t] of fill_t;

  -- receive queues, indexed by replica and then by source
  queue: array [replica_t] of array [chip_t] of queue_t;
  returns: array [replica_t] of array [chip_t] of fill_t;
  expected: array [replica_t] of array [chip_t] of place_t;
  mask: array [replica_t] of set_t;
  in_force: array [replica_t] of set_t;

  -- sequencer
  open: array [replica_t] of boolean;
  waiting: array [replica_t] of count_t;
  pointer: array [replica_t] of chip_t;
  drained: array [replica_t] of set_t;
  committed: array [replica_t] of count_t;

  -- checks only
  leave: boolean;
  written: array [replica_t] of boolean;
  board_mask: array [cycle_t] of set_t;
  length: array [chip_t] of array [cycle_t] of index_t;
  taken: array [replica_t] of taken_t;
  reset_done: boolean;
  board_writes: array [cycle_t] of 0..BOARD_WRITES;


-- Global order of the interface specification, worked out from the write
-- counts. A source that has not closed the cycle yet counts as long.
function order(k: cycle_t; position: taken_t): pick_t;
var
  result: pick_t;
  seen: 0..MAX_TAKEN + CHIPS;
  present: boolean;
begin
  result.valid := false;
  seen := 0;
  for round := 0 to LOG_DEPTH do
    for s: chip_t do
      present := false;
      if board_mask[k][s] then
        if cycles[s] <= k then
          present := true;
        elsif round <= length[s][k] then
          present := true;
        endif;
      endif;
      if present & !result.valid then
        if seen = position then
          result.valid := true;
          result.source := s;
          result.index := round;
        endif;
        seen := seen + 1;
      endif;
    endfor;
  endfor;
  return result;
end;

function place(r: rec_t): place_t;
var
  p: place_t;
begin
  p.cycle := r.cycle;
  p.index := r.index;
  return p;
end;

function successor(r: rec_t): place_t;
var
  p: place_t;
begin
  if r.closing then
    p.cycle := r.cycle + 1;
    p.index := 0;
  else
    p.cycle := r.cycle;
    p.index := r.index + 1;
  endif;
  return p;
end;

function all_drained(c: replica_t): boolean;
begin
  return forall s: chip_t do drained[c][s] endforall;
end;

procedure append(c: chip_t; closing: boolean; k: cycle_t);
var
  r: rec_t;
begin
  assert log[c].count < LOG_DEPTH "log overflow";
  r.closing := closing;
  r.cycle := k;
  if closing then
    r.index := length[c][k];
  else
    r.index := writes[c];
  endif;
  log[c].entries[log[c].count] := r;
  log[c].count := log[c].count + 1;
end;

-- Return a credit to the fabric, at once or through the return counter
procedure give_credit(d: replica_t; s: chip_t);
begin
  if CREDIT_DELAY then
    returns[d][s] := returns[d][s] + 1;
  else
    assert credits[d][s] < QUEUE_DEPTH "credit beyond queue capacity";
    credits[d][s] := credits[d][s] + 1;
  endif;
end;

procedure open_commit(c: replica_t);
begin
  open[c] := true;
  if FOREIGN_IN_FORCE then
    in_force[c] := mask[c];
  endif;
  taken[c] := 0;
  for s: chip_t do
    drained[c][s] := !mask[c][s];
  endfor;
  if !POINTER_CARRIED | isundefined(pointer[c]) then
    pointer[c] := 0;
  endif;
end;

-- Move the pointer to the next source that is not drained, and close the
-- commit when none is left. A waiting commit opens at once.
procedure settle(c: replica_t);
var
  want: pick_t;
  k: cycle_t;
begin
  while open[c] & all_drained(c) do
    k := committed[c];
    want := order(k, taken[c]);
    assert !want.valid "commit closed with records left";
    open[c] := false;
    committed[c] := committed[c] + 1;
    undefine taken[c];
    undefine drained[c];
    if !POINTER_CARRIED then
      undefine pointer[c];
    endif;

    -- forget the write counts once every replica has the cycle
    if forall d: replica_t do committed[d] > k endforall then
      for s: chip_t do
        undefine length[s][k];
      endfor;
    endif;

    if waiting[c] > 0 then
      waiting[c] := waiting[c] - 1;
      open_commit(c);
    endif;
  endwhile;
  if open[c] then
    while drained[c][pointer[c]] do
      pointer[c] := (pointer[c] + 1) % CHIPS;
    endwhile;
  endif;
end;

-- A record dropped as foreign sets the expected place to the one after it.
procedure receive(d: replica_t; s: chip_t; r: rec_t);
var
  foreign: boolean;
begin
  assert place(r) = expected[d][s] "record lost or duplicated on the link";
  expected[d][s] := successor(r);
  if FOREIGN_IN_FORCE & !isundefined(in_force[d][s]) then
    foreign := !in_force[d][s];
  else
    foreign := !mask[d][s];
  endif;
  if foreign then
    give_credit(d, s);
  else
    assert queue[d][s].count < QUEUE_DEPTH "record into a full queue";
    queue[d][s].entries[queue[d][s].count] := r;
    queue[d][s].count := queue[d][s].count + 1;
  endif;
end;


procedure initialize(leaving: boolean);
begin
  for c: chip_t do
    undefine log[c].entries;
    log[c].count := 0;
    writes[c] := 0;
    cycles[c] := 0;
    ends_owed[c] := 0;
    tx_credit[c] := false;
    up[c] := false;
    undefine fabric[c];
    fabric_valid[c] := false;
    for d: replica_t do
      pending[c][d] := false;
    endfor;
    for k: cycle_t do
      undefine length[c][k];
    endfor;
  endfor;

  for d: replica_t do
    open[d] := false;
    waiting[d] := 0;
    undefine pointer[d];
    undefine drained[d];
    committed[d] := 0;
    undefine taken[d];
    written[d] := false;
    undefine in_force[d];
    for s: chip_t do
      credits[d][s] := 0;
      undefine queue[d][s].entries;
      queue[d][s].count := 0;
      returns[d][s] := 0;
      expected[d][s].cycle := 0;
      expected[d][s].index := 0;
      mask[d][s] := true;
    endfor;
  endfor;

  for k: cycle_t do
    board_writes[k] := 0;
    for s: chip_t do
      board_mask[k][s] := k = 0 | s != LEAVER | !leaving;
    endfor;
  endfor;
  leave := leaving;
  reset_done := false;
end;

startstate "run"
begin
  initialize(false);
end;

-- LEAVER leaves the region after the first design cycle
startstate "leave"
begin
  initialize(true);
end;


ruleset c: chip_t do

  -- Links come up, and every receive queue returns a full set of credits
  rule "up"
    !up[c]
  ==>
  begin
    up[c] := true;
    tx_credit[c] := !fabric_valid[c];
    if c < REPLICAS then
      for s: chip_t do
        assert credits[c][s] = 0 & queue[c][s].count = 0 "credits before up";
        credits[c][s] := QUEUE_DEPTH;
      endfor;
    endif;
  end;

  rule "write"
    up[c] & cycles[c] < CYCLES & ends_owed[c] = 0
    & board_writes[cycles[c]] < BOARD_WRITES
    & !(leave & c = LEAVER & cycles[c] >= 1)
    & ((END_RESERVED & writes[c] < LOG_DEPTH - 1 & LOG_DEPTH - log[c].count >= 2)
       | (!END_RESERVED & writes[c] < LOG_DEPTH & log[c].count < LOG_DEPTH))
  ==>
  begin
    append(c, false, cycles[c]);
    writes[c] := writes[c] + 1;
    board_writes[cycles[c]] := board_writes[cycles[c]] + 1;
  end;

  -- A chip takes its next cycle_start only after every chip has had this
  -- one. The board holds the second cycle_start of a leave until every
  -- replica holds the new mask.
  rule "cycle_start"
    up[c] & cycles[c] < CYCLES
    & forall d: chip_t do cycles[d] >= cycles[c] endforall
    & (!leave | cycles[c] = 0 | forall d: replica_t do written[d] endforall)
  ==>
  begin
    length[c][cycles[c]] := writes[c];
    cycles[c] := cycles[c] + 1;
    writes[c] := 0;

    -- append the end record, or hold it until an entry frees
    if log[c].count < LOG_DEPTH & ends_owed[c] = 0 then
      append(c, true, cycles[c] - 1);
    elsif END_WAITS then
      ends_owed[c] := ends_owed[c] + 1;
    endif;

    -- open a commit, or count it behind the open one
    if c < REPLICAS then
      if open[c] then
        waiting[c] := waiting[c] + 1;
      else
        open_commit(c);
        settle(c);
      endif;
    endif;
  end;

  rule "send"
    up[c] & tx_credit[c] & log[c].count > 0
  ==>
  begin
    assert !fabric_valid[c] "record without credit";
    fabric[c] := log[c].entries[0];
    fabric_valid[c] := true;
    for d: replica_t do
      pending[c][d] := true;
    endfor;
    tx_credit[c] := false;

    -- shift the log
    for i := 0 to LOG_DEPTH - 2 do
      log[c].entries[i] := log[c].entries[i + 1];
    endfor;
    log[c].count := log[c].count - 1;
    undefine log[c].entries[log[c].count];

    -- append a held end record
    if ends_owed[c] > 0 then
      append(c, true, cycles[c] - ends_owed[c]);
      ends_owed[c] := ends_owed[c] - 1;
    endif;
  end;

endruleset;


ruleset c: replica_t do

  rule "mask write"
    leave & !written[c] & cycles[c] = 1
    & forall d: chip_t do cycles[d] >= 1 endforall
    & (MASK_IN_COMMIT | forall d: replica_t do !open[d] & waiting[d] = 0 endforall)
  ==>
  begin
    mask[c][LEAVER] := false;
    written[c] := true;
  end;

  rule "pick"
    open[c] & queue[c][pointer[c]].count > 0
  ==>
  var
    s: chip_t;
    r: rec_t;
    want: pick_t;
  begin
    s := pointer[c];
    r := queue[c][s].entries[0];

    -- check against the global order
    want := order(committed[c], taken[c]);
    assert want.valid & want.source = s & want.index = r.index
      & r.cycle = committed[c] "record out of global order";
    taken[c] := taken[c] + 1;

    -- free the entry and owe its credit
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[c][s].entries[i] := queue[c][s].entries[i + 1];
    endfor;
    queue[c][s].count := queue[c][s].count - 1;
    undefine queue[c][s].entries[queue[c][s].count];
    give_credit(c, s);

    if r.closing then
      drained[c][s] := true;
    endif;
    pointer[c] := (s + 1) % CHIPS;
    settle(c);
  end;

  -- Core reset of this chip alone, taken with an empty log so that the
  -- trace shows what happens to the other chips' records.
  rule "lone reset"
    LONE_RESET & up[c] & !reset_done & log[c].count = 0
  ==>
  begin
    reset_done := true;
    up[c] := false;
    tx_credit[c] := false;
    writes[c] := 0;
    cycles[c] := 0;
    ends_owed[c] := 0;
    open[c] := false;
    waiting[c] := 0;
    undefine pointer[c];
    undefine drained[c];
    undefine taken[c];
    for s: chip_t do
      undefine queue[c][s].entries;
      queue[c][s].count := 0;
      returns[c][s] := 0;
      expected[c][s].cycle := 0;
      expected[c][s].index := 0;

      -- the neighbor counts from zero while up is low
      credits[c][s] := 0;
    endfor;
  end;

endruleset;


ruleset s: chip_t; d: replica_t do

  rule "deliver"
    fabric_valid[s] & pending[s][d] & up[d] & credits[d][s] > 0
  ==>
  begin
    credits[d][s] := credits[d][s] - 1;
    pending[s][d] := false;
    receive(d, s, fabric[s]);

    -- free the fabric slot and grant the source its credit
    if forall e: replica_t do !pending[s][e] endforall then
      fabric_valid[s] := false;
      undefine fabric[s];
      if up[s] then
        assert !tx_credit[s] "credit beyond the fabric slot";
        tx_credit[s] := true;
      endif;
    endif;
  end;

  rule "credit"
    CREDIT_DELAY & up[d] & returns[d][s] > 0
  ==>
  begin
    returns[d][s] := returns[d][s] - 1;
    assert credits[d][s] < QUEUE_DEPTH "credit beyond queue capacity";
    credits[d][s] := credits[d][s] + 1;
  end;

endruleset;


rule "finished"
  forall c: replica_t do committed[c] = CYCLES endforall
  & forall c: chip_t do cycles[c] = CYCLES endforall
==>
begin
end;


invariant "credits match free entries"
  forall d: replica_t do forall s: chip_t do
    up[d] -> credits[d][s] + returns[d][s] + queue[d][s].count = QUEUE_DEPTH
  endforall endforall;

invariant "no record left behind"
  forall c: replica_t do committed[c] = CYCLES endforall
  & forall s: chip_t do log[s].count = 0 & !fabric_valid[s] endforall
  -> forall d: replica_t do forall s: chip_t do queue[d][s].count = 0 endforall endforall;

cover "cycle_start counted during a commit"
  exists c: replica_t do waiting[c] > 0 endexists;

cover "two end records of one source queued"
  exists c: replica_t do exists s: chip_t do
    queue[c][s].count = 2 & queue[c][s].entries[0].closing & queue[c][s].entries[1].closing
  endexists endexists;

cover "end record waits for a log entry"
  BOARD_WRITES < LOG_DEPTH - 1 | exists c: chip_t do ends_owed[c] > 0 endexists;

cover "sequencer waits on an empty queue"
  exists c: replica_t do open[c] & queue[c][pointer[c]].count = 0 endexists;

cover "leave completes"
  leave & forall c: replica_t do committed[c] = CYCLES endforall;
