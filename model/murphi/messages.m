-- Boehmite-RAU sequencing and replay messages

const
  SEQ_MOD : 16;
  TAG_MOD : 8;
  SLOTS : 4;
  RESULT_ENTRIES : 5;
  OVERTAKE_LIMIT : 7;
  HISTORY_DRAIN : 1;
  OTHER_OPS : 1;

-- Every number is kept relative to the expected number of the source: a waiting
-- request by its distance ahead, a history slot and a result by their age
-- behind. The seq[1:0] slot of each is fixed by that distance, and the
-- relative form removes 16 copies of every state.
type
  Distance : 0..SEQ_MOD-1;
  Ahead : 1..SLOTS;
  Age : 1..SLOTS;
  ResultAge : 1..OVERTAKE_LIMIT+1;
  TokenAge : 0..SEQ_MOD-1;
  HistoryState : enum { EMPTY, AWAITING, DONE, DONE_NOT_EXECUTED };
  Phase : enum { IDLE, LANE, WRITEBACK };

  -- released request in a lane, then as a history write
  Result : record
    phase : Phase;
    executed : boolean;
  end;

  -- history slot, with the age of the request its value came from
  HistorySlot : record
    state : HistoryState;
    token : TokenAge;
    earlier_stream : boolean;
  end;

  -- last release of each slot in the current stream
  Release : record
    valid : boolean;
    executed : boolean;
    history : boolean;
  end;

var
  window_enable : boolean;
  history_enable : boolean;
  waiting : array [Ahead] of boolean;
  history : array [Age] of HistorySlot;
  released : array [Age] of Release;
  results : array [ResultAge] of Result;
  old_writes : array [Distance] of Result;
  other_ops : 0..OTHER_OPS;
  outstanding : 0..SLOTS+RESULT_ENTRIES;

function used_entries() : 0..OVERTAKE_LIMIT+1+SEQ_MOD+OTHER_OPS;
var n : 0..OVERTAKE_LIMIT+1+SEQ_MOD+OTHER_OPS;
begin
  n := other_ops;
  for a : ResultAge do
    if results[a].phase != IDLE then n := n + 1; endif;
  endfor;
  for d : Distance do
    if old_writes[d].phase != IDLE then n := n + 1; endif;
  endfor;
  return n;
end;

function lane_count() : 0..OVERTAKE_LIMIT+1;
var n : 0..OVERTAKE_LIMIT+1;
begin
  n := 0;
  for a : ResultAge do
    if results[a].phase = LANE then n := n + 1; endif;
  endfor;
  return n;
end;

function waiting_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : Ahead do
    if waiting[k] then n := n + 1; endif;
  endfor;
  return n;
end;

-- length of the run that an arrival of the expected number releases
function run_length() : 1..SLOTS+1;
var n : 1..SLOTS+1;
var stop : boolean;
begin
  n := 1;
  stop := false;
  for k : Ahead do
    if !stop & waiting[k] then
      n := n + 1;
    else
      stop := true;
    endif;
  endfor;
  return n;
end;

-- a run may not pass a result more than OVERTAKE_LIMIT times before its history write
function overtake_room(n : 1..SLOTS+1) : boolean;
begin
  return forall a : ResultAge do
    results[a].phase = IDLE | a - 1 + n <= OVERTAKE_LIMIT
  endforall;
end;

procedure age_token(var h : HistorySlot);
begin
  if h.state = DONE & h.token < SEQ_MOD - 1 then
    h.token := h.token + 1;
  endif;
end;

procedure release_one(var next_waits : boolean);
begin
  next_waits := waiting[1];

  -- age every slot and result by one
  assert results[OVERTAKE_LIMIT+1].phase = IDLE "result passed too often";
  for a := OVERTAKE_LIMIT+1 to 2 by -1 do
    results[a] := results[a-1];
  endfor;
  for a := SLOTS to 2 by -1 do
    history[a] := history[a-1];
    age_token(history[a]);
    released[a] := released[a-1];
  endfor;
  for d := SEQ_MOD-1 to 1 by -1 do
    old_writes[d] := old_writes[d-1];
  endfor;
  undefine old_writes[0];
  old_writes[0].phase := IDLE;
  for k := 1 to SLOTS-1 do
    waiting[k] := waiting[k+1];
  endfor;
  waiting[SLOTS] := false;

  -- set the slot of the released request
  undefine history[1];
  if history_enable then
    history[1].state := AWAITING;
  else
    history[1].state := EMPTY;
  endif;
  released[1].valid := true;
  released[1].executed := window_enable;
  released[1].history := history_enable;

  -- send it to a lane
  results[1].phase := LANE;
  results[1].executed := window_enable;
end;

-- The tag is seq[2:0] of the request, tested against the expected number's
-- low bits, so only the age modulo TAG_MOD is seen.
procedure apply_write(age : Distance; executed : boolean; earlier_stream : boolean);
var tag_age : Distance;
var slot_age : Age;
begin
  tag_age := age % TAG_MOD;
  if tag_age >= 1 & tag_age <= SLOTS then
    slot_age := (age - 1) % SLOTS + 1;
    assert history[slot_age].state = AWAITING "history write to a slot that awaits nothing";
    assert !earlier_stream & age = slot_age "history write lands on another request";
    if executed then
      history[slot_age].state := DONE;
      history[slot_age].token := age;
      history[slot_age].earlier_stream := earlier_stream;
    else
      history[slot_age].state := DONE_NOT_EXECUTED;
    endif;
  endif;
end;

startstate
begin
  undefine history;
  undefine results;
  undefine old_writes;
  window_enable := false;
  history_enable := false;
  for k : Ahead do
    waiting[k] := false;
  endfor;
  for a : Age do
    history[a].state := EMPTY;
    released[a].valid := false;
    released[a].executed := false;
    released[a].history := false;
  endfor;
  for a : ResultAge do
    results[a].phase := IDLE;
  endfor;
  for d : Distance do
    old_writes[d].phase := IDLE;
  endfor;
  other_ops := 0;
  outstanding := 0;
end;

-- Any request of the source can arrive at any time, which covers loss,
-- duplication and reordering on the network.
ruleset d : Distance do
  rule "arrive"
    d != 0 |
    (used_entries() + run_length() <= RESULT_ENTRIES & overtake_room(run_length()))
  ==>
  var n : 1..SLOTS+1;
  var a : Age;
  var next_waits : boolean;
  begin
    if d = 0 then
      -- release the expected request and its run
      n := run_length();
      outstanding := outstanding + 1;
      release_one(next_waits);
      for k := 2 to SLOTS+1 do
        if k <= n then
          assert next_waits "run member missing from the store";
          release_one(next_waits);
        endif;
      endfor;

    elsif d <= SLOTS then
      -- wait, or retry a second copy
      if !waiting[d] then
        waiting[d] := true;
        outstanding := outstanding + 1;
      endif;

    elsif d >= SEQ_MOD - SLOTS then
      -- check the replay answer of the history slot
      a := SEQ_MOD - d;
      switch history[a].state
        case EMPTY:
          assert !(released[a].valid & released[a].history) "result of a replay lost";
        case AWAITING:
          assert released[a].valid & released[a].history "slot awaits a result that never comes";
        case DONE:
          assert released[a].valid & released[a].executed "replay of a request not executed";
          assert history[a].token = a & !history[a].earlier_stream "replay returns another result";
        case DONE_NOT_EXECUTED:
          assert released[a].valid & !released[a].executed "replay of an executed request";
      endswitch;
    endif;
  endrule;
endruleset;

-- response leaves the east port
ruleset a : ResultAge do
  rule "respond"
    results[a].phase = LANE
  ==>
  begin
    outstanding := outstanding - 1;
    if history_enable then
      results[a].phase := WRITEBACK;
    else
      undefine results[a];
      results[a].phase := IDLE;
    endif;
  endrule;

  rule "write history"
    results[a].phase = WRITEBACK
  ==>
  begin
    apply_write(a, results[a].executed, false);
    undefine results[a];
    results[a].phase := IDLE;
  endrule;
endruleset;

ruleset d : Distance do
  rule "write history of an earlier stream"
    old_writes[d].phase = WRITEBACK
  ==>
  begin
    apply_write(d, old_writes[d].executed, true);
    undefine old_writes[d];
    old_writes[d].phase := IDLE;
  endrule;
endruleset;

-- operations of other sources
rule "other source releases"
  other_ops < OTHER_OPS & used_entries() < RESULT_ENTRIES
==>
begin
  other_ops := other_ops + 1;
end;

rule "other source responds"
  other_ops > 0
==>
begin
  other_ops := other_ops - 1;
end;

-- configuration packets, applied after the drain
function drained() : boolean;
begin
  return lane_count() = 0 & other_ops = 0 &
         (HISTORY_DRAIN = 0 | used_entries() = 0);
end;

rule "window control"
  drained()
==>
begin
  window_enable := !window_enable;
end;

rule "history control"
  drained()
==>
begin
  history_enable := !history_enable;
end;

-- The new expected number is the old one plus shift, which only matters to
-- history writes still on their way.
ruleset shift : Distance do
  rule "sequence reset"
    drained() &
    forall d : Distance do old_writes[d].phase = IDLE endforall &
    (shift = 0 | exists a : ResultAge do results[a].phase = WRITEBACK endexists)
  ==>
  begin
    -- discard what waits, never released
    outstanding := outstanding - waiting_count();
    for k : Ahead do
      waiting[k] := false;
    endfor;
    for a : Age do
      undefine history[a];
      history[a].state := EMPTY;
      released[a].valid := false;
      released[a].executed := false;
      released[a].history := false;
    endfor;

    -- keep history writes still on their way
    for a : ResultAge do
      if results[a].phase = WRITEBACK then
        old_writes[(a + shift) % SEQ_MOD] := results[a];
      endif;
      undefine results[a];
      results[a].phase := IDLE;
    endfor;
  endrule;
endruleset;

-- one response for every accepted request
invariant "every accepted request is answered once"
  outstanding = waiting_count() + lane_count();

invariant "awaited result is on its way"
  forall a : Age do
    history[a].state != AWAITING | results[a].phase != IDLE
  endforall;

liveness "traffic drains"
  outstanding = 0 & lane_count() = 0 & other_ops = 0;
