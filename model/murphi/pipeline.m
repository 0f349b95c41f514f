-- Boehmite-RAU state pipeline and in-flight table

const
  SOURCES : 2;
  WORDS : 2;
  VALUE_MOD : 3;
  SEQ_MOD : 2;
  QUEUE_CAP : 2;
  TABLE_DEPTH : 1;
  FADD_STAGES : 5;
  FORWARD_DEPTH : 3;
  TABLE_REFRESH : 1;
  INT_STEP : 1;
  CHECK_SEQUENCER : 1;
  CHECK_LANE : 1;
  FADD_STEP : 2;

type
  Source : 0..SOURCES-1;
  Word : 0..WORDS-1;
  Value : 0..VALUE_MOD-1;
  SeqNum : 0..SEQ_MOD-1;
  Kind : enum { INT, FADD };
  QueueIndex : 0..QUEUE_CAP-1;
  TableIndex : 0..TABLE_DEPTH-1;
  Stage : 1..FADD_STAGES;
  EntryState : enum { FRESH, READY };

  -- arrival in the state pipeline
  Event : record
    valid : boolean;
    source : Source;
    seq : SeqNum;
    state : SeqNum;
  end;

  -- state write on its way to the RAM
  StateWrite : record
    valid : boolean;
    source : Source;
    state : SeqNum;
  end;

  -- operation in the lane, with the old value that release order implies
  Operation : record
    valid : boolean;
    word : Word;
    kind : Kind;
    expected_old : Value;
    data : Value;
    captured : boolean;
    value : Value;
  end;

  Result : record
    valid : boolean;
    word : Word;
    value : Value;
  end;

  TableEntry : record
    valid : boolean;
    word : Word;
    state : EntryState;
    value : Value;
  end;

var
  -- sequencer
  state_ram : array [Source] of SeqNum;
  arrival : Event;
  read : Event;
  classify : Event;
  write : StateWrite;
  written : array [1..2] of StateWrite;
  expected : array [Source] of SeqNum;

  -- lane
  queue : array [QueueIndex] of Operation;
  queue_count : 0..QUEUE_CAP;
  lookup : Operation;
  bank_data : Operation;
  parked : Operation;
  execute : Operation;
  int_result : Result;
  adder : array [Stage] of Result;
  table : array [TableIndex] of TableEntry;
  bank : array [Word] of Value;
  reference : array [Word] of Value;

function step(v : Value; k : Kind) : Value;
begin
  if k = INT then
    return (v + INT_STEP) % VALUE_MOD;
  else
    return (v + FADD_STEP) % VALUE_MOD;
  endif;
end;

procedure clear_operation(var o : Operation);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_result(var r : Result);
begin
  undefine r;
  r.valid := false;
end;

function table_slot(w : Word) : 0..TABLE_DEPTH;
var n : 0..TABLE_DEPTH;
begin
  n := TABLE_DEPTH;
  for t : TableIndex do
    if table[t].valid & table[t].word = w then n := t; endif;
  endfor;
  return n;
end;

function table_free() : 0..TABLE_DEPTH;
var n : 0..TABLE_DEPTH;
begin
  n := TABLE_DEPTH;
  for t : TableIndex do
    if !table[t].valid then n := t; endif;
  endfor;
  return n;
end;

-- an unfinished FADD on the word, called after the adder has advanced
function fadd_busy(w : Word) : boolean;
begin
  return exists s : 1..FADD_STAGES-1 do adder[s].valid & adder[s].word = w endexists;
end;

function word_in_flight(w : Word) : boolean;
begin
  return (lookup.valid & lookup.word = w) |
         (bank_data.valid & bank_data.word = w) |
         (parked.valid & parked.word = w) |
         (execute.valid & execute.word = w) |
         exists s : Stage do adder[s].valid & adder[s].word = w endexists;
end;

function lane_empty() : boolean;
begin
  return queue_count = 0 & !lookup.valid & !bank_data.valid & !parked.valid &
         !execute.valid & forall s : Stage do !adder[s].valid endforall;
end;

function sequencer_empty() : boolean;
begin
  return !arrival.valid & !read.valid & !classify.valid;
end;

startstate
begin
  undefine arrival;
  undefine read;
  undefine classify;
  undefine write;
  undefine written;
  undefine queue;
  arrival.valid := false;
  read.valid := false;
  classify.valid := false;
  write.valid := false;
  written[1].valid := false;
  written[2].valid := false;
  for s : Source do
    state_ram[s] := 0;
    expected[s] := 0;
  endfor;
  for q : QueueIndex do
    queue[q].valid := false;
  endfor;
  queue_count := 0;
  clear_operation(lookup);
  clear_operation(bank_data);
  clear_operation(parked);
  clear_operation(execute);
  clear_result(int_result);
  for s : Stage do
    clear_result(adder[s]);
  endfor;
  for t : TableIndex do
    undefine table[t];
    table[t].valid := false;
  endfor;
  for w : Word do
    bank[w] := 0;
    reference[w] := 0;
  endfor;
end;

-- One rule fires per clock cycle. The choice is the arrival of this cycle
-- (none, or a source and sequence number) and the word and opcode of the
-- request that classify releases. Without the sequencer, the choice is the
-- release itself.
ruleset take : boolean; source : Source; seq : SeqNum; word : Word; kind : Kind do
  rule "cycle"
    ((source = 0 & seq = 0) | (CHECK_SEQUENCER = 1 & take)) &
    ((word = 0 & kind = INT) |
     (CHECK_LANE = 1 & CHECK_SEQUENCER = 1 & classify.valid) |
     (CHECK_LANE = 1 & CHECK_SEQUENCER = 0 & take)) &
    (!take | CHECK_LANE = 0 |
     queue_count + (arrival.valid ? 1 : 0) + (read.valid ? 1 : 0) +
     (classify.valid ? 1 : 0) < QUEUE_CAP)
  ==>
  var current : SeqNum;
  var release : boolean;
  var write_port : boolean;
  var enter : Operation;
  var next_parked : Operation;
  var next_bank_data : Operation;
  var next_lookup : Operation;
  var input : Value;
  var slot : 0..TABLE_DEPTH;
  var fadd_write : Result;
  var int_write : Result;
  var next_execute : Operation;
  var lookup_moves : boolean;
  var table_before : array [TableIndex] of TableEntry;
  var ram_before : array [Source] of SeqNum;
  begin
    table_before := table;
    ram_before := state_ram;

    ---------------------------------------------------------------- lane
    -- execute: pick the input value, then check it against release order
    clear_result(int_write);
    clear_result(fadd_write);
    if execute.valid then
      if int_result.valid & int_result.word = execute.word then
        input := int_result.value;
      elsif adder[FADD_STAGES].valid & adder[FADD_STAGES].word = execute.word then
        input := adder[FADD_STAGES].value;
      elsif execute.captured then
        input := execute.value;
      else
        input := execute.data;
      endif;
      assert input = execute.expected_old "returned old value differs from release order";
      if execute.kind = INT then
        int_write.valid := true;
        int_write.word := execute.word;
        int_write.value := step(input, INT);
      else
        fadd_write.valid := true;
        fadd_write.word := execute.word;
        fadd_write.value := step(input, FADD);
      endif;
    endif;

    -- advance the adder
    for s := FADD_STAGES to 2 by -1 do
      adder[s] := adder[s-1];
    endfor;
    adder[1] := fadd_write;
    int_result := int_write;

    -- write finished results into the table
    for t : TableIndex do
      if table[t].valid & int_write.valid & table[t].word = int_write.word then
        table[t].state := READY;
        table[t].value := int_write.value;
      endif;
      if table[t].valid & adder[FADD_STAGES].valid & table[t].word = adder[FADD_STAGES].word then
        table[t].state := READY;
        table[t].value := adder[FADD_STAGES].value;
      endif;
    endfor;

    -- choose the operation that enters execute next cycle, parked first
    clear_operation(enter);
    next_parked := parked;
    next_bank_data := bank_data;
    if parked.valid & !fadd_busy(parked.word) then
      enter := parked;
      clear_operation(next_parked);
    endif;
    if bank_data.valid then
      if !enter.valid & !fadd_busy(bank_data.word) &
         !(parked.valid & parked.word = bank_data.word) then
        enter := bank_data;
        clear_operation(next_bank_data);
      elsif !next_parked.valid then
        next_parked := bank_data;
        clear_operation(next_bank_data);
      endif;
    endif;
    next_execute := enter;

    -- look up the table and read the bank, or stall on a full table
    next_lookup := lookup;
    lookup_moves := false;
    write_port := false;
    if lookup.valid & !next_bank_data.valid then
      slot := table_slot(lookup.word);
      if slot < TABLE_DEPTH then
        lookup_moves := true;
        next_bank_data := lookup;
        if TABLE_REFRESH = 0 & table_before[slot].valid &
           table_before[slot].state = READY then
          next_bank_data.captured := true;
          next_bank_data.value := table_before[slot].value;
        endif;
      elsif table_free() < TABLE_DEPTH then
        lookup_moves := true;
        write_port := true;
        next_bank_data := lookup;
        next_bank_data.data := bank[lookup.word];
        slot := table_free();
        table[slot].valid := true;
        table[slot].word := lookup.word;
        table[slot].state := FRESH;
        undefine table[slot].value;
      endif;
    endif;
    if lookup_moves then
      clear_operation(next_lookup);
    endif;

    -- Refresh waiting operations from the table after this edge's writes,
    -- because the lookup value is two cycles old when execute starts.
    if TABLE_REFRESH = 1 then
      slot := TABLE_DEPTH;
      if next_bank_data.valid then
        slot := table_slot(next_bank_data.word);
        if slot < TABLE_DEPTH & table[slot].state = READY then
          next_bank_data.captured := true;
          next_bank_data.value := table[slot].value;
        endif;
      endif;
      if next_parked.valid then
        slot := table_slot(next_parked.word);
        if slot < TABLE_DEPTH & table[slot].state = READY then
          next_parked.captured := true;
          next_parked.value := table[slot].value;
        endif;
      endif;
      if next_execute.valid then
        slot := table_slot(next_execute.word);
        if slot < TABLE_DEPTH & table[slot].state = READY then
          next_execute.captured := true;
          next_execute.value := table[slot].value;
        endif;
      endif;
    endif;

    -- write back one idle entry while the bank port is free
    if !write_port then
      for t : TableIndex do
        if !write_port & table[t].valid & table[t].state = READY &
           !word_in_flight(table[t].word) &
           !(next_execute.valid & next_execute.word = table[t].word) &
           !(next_bank_data.valid & next_bank_data.word = table[t].word) &
           !(next_parked.valid & next_parked.word = table[t].word) &
           !(next_lookup.valid & next_lookup.word = table[t].word) then
          write_port := true;
          bank[table[t].word] := table[t].value;
          undefine table[t];
          table[t].valid := false;
        endif;
      endfor;
    endif;

    -- take the queue head into lookup
    if !next_lookup.valid & queue_count > 0 then
      next_lookup := queue[0];
      for q := 0 to QUEUE_CAP-2 do
        queue[q] := queue[q+1];
      endfor;
      clear_operation(queue[QUEUE_CAP-1]);
      queue_count := queue_count - 1;
    endif;

    execute := next_execute;
    parked := next_parked;
    bank_data := next_bank_data;
    lookup := next_lookup;

    ----------------------------------------------------------- sequencer
    -- classify with the newest state of the source
    if classify.valid then
      current := classify.state;
      if write.valid & write.source = classify.source then
        current := write.state;
      elsif FORWARD_DEPTH >= 2 & written[1].valid & written[1].source = classify.source then
        current := written[1].state;
      elsif FORWARD_DEPTH >= 3 & written[2].valid & written[2].source = classify.source then
        current := written[2].state;
      endif;
      assert current = expected[classify.source] "classify uses a stale expected number";
      release := classify.seq = current;
    else
      release := false;
    endif;

    -- write the state RAM, read it for the next event
    if write.valid then
      state_ram[write.source] := write.state;
    endif;
    written[2] := written[1];
    written[1] := write;
    undefine write;
    write.valid := false;
    if release then
      write.valid := true;
      write.source := classify.source;
      write.state := (current + 1) % SEQ_MOD;
      expected[classify.source] := (current + 1) % SEQ_MOD;

    endif;

    -- dispatch with the old value that release order gives
    if CHECK_LANE = 1 & (release | (CHECK_SEQUENCER = 0 & take)) then
      assert queue_count < QUEUE_CAP "lane queue overflow";
      queue[queue_count].valid := true;
      queue[queue_count].word := word;
      queue[queue_count].kind := kind;
      queue[queue_count].expected_old := reference[word];
      queue[queue_count].captured := false;
      queue_count := queue_count + 1;
      reference[word] := step(reference[word], kind);
    endif;

    classify := read;
    read := arrival;
    if read.valid then
      read.state := ram_before[read.source];
    endif;
    undefine arrival;
    arrival.valid := false;
    if take & CHECK_SEQUENCER = 1 then
      arrival.valid := true;
      arrival.source := source;
      arrival.seq := seq;
    endif;

    -- drop fields that no longer matter
    if !write.valid then undefine write; write.valid := false; endif;
    if !written[1].valid then undefine written[1]; written[1].valid := false; endif;
    if !written[2].valid then undefine written[2]; written[2].valid := false; endif;
  endrule;
endruleset;

invariant "table never overflows"
  forall t : TableIndex do
    !table[t].valid | forall u : TableIndex do
      u = t | !table[u].valid | table[u].word != table[t].word
    endforall
  endforall;

invariant "each word holds the value of release order"
  !(lane_empty() & sequencer_empty()) |
  forall w : Word do
    (table_slot(w) < TABLE_DEPTH & table[table_slot(w)].state = READY &
     table[table_slot(w)].value = reference[w]) |
    (table_slot(w) = TABLE_DEPTH & bank[w] = reference[w])
  endforall;

liveness "lane drains"
  lane_empty() & sequencer_empty();
