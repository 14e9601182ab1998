const
  BANKS: 2;
  WORDS: 6;
  PASSES: 2;
  PASS_WORDS: 3;
  ENTRIES: 2;
  -- cycles that an access waits for its bank before fb_ready is dropped
  WAIT_LIMIT: 8;
  -- greatest wait of an access, checked
  WAIT_BOUND: 14;
  -- spacing of antenna words in cycles, the least that loses no word
  FRONT_SPACING: 11;
  -- an antenna word must be in its bank within this many cycles
  FRONT_BOUND: 13;
  -- cycles with a FIFO entry waiting and no pop, checked
  STALL_BOUND: 15;
  -- first cycle after the last pop of a pass in which the next pass may
  -- issue its first read-ahead request
  PASS_GAP: 3;
  ISSUE_WIDTH: 2;
  -- design rules, each switched off once by make model
  READ_COMPARES_WRITE: true;
  POP_NEEDS_EMPTY_WRITE: true;
  START_AFTER_WRITES: true;
  STARVATION_RULE: true;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  value_t: 0..3;
  pass_t: 0..PASSES;
  issue_t: 0..PASS_WORDS;
  entry_t: 0..ENTRIES;
  wait_t: 0..WAIT_BOUND;
  spacing_t: 0..FRONT_SPACING;
  age_t: 0..FRONT_BOUND;
  stall_t: 0..STALL_BOUND;
  gap_t: 0..PASS_GAP;

  ahead_t: enum { AHEAD_IDLE, AHEAD_WAIT, AHEAD_READ, AHEAD_FULL };
  grant_t: enum { GRANT_NONE, GRANT_FINGER, GRANT_FRONT, GRANT_WRITE, GRANT_AHEAD };

  slot_t: record
    ahead: ahead_t;
    ahead_word: word_t;
    ahead_value: value_t;
    ahead_wait: wait_t;
    write_full: boolean;
    write_word: word_t;
    write_value: value_t;
    write_wait: wait_t;
    front_full: boolean;
    front_word: word_t;
    front_value: value_t;
    front_wait: wait_t;
    front_age: age_t;
    macro_out: value_t;
    finger_capture: value_t;
  end;

  finger_t: record
    valid: boolean;
    word: word_t;
    expected: value_t;
    data: value_t;
  end;

  operand_t: record
    valid: boolean;
    word: word_t;
    value: value_t;
  end;

  front_t: record
    valid: boolean;
    word: word_t;
    value: value_t;
    age: age_t;
  end;

var
  memory: array [word_t] of value_t;
  latest: array [word_t] of value_t;
  slot: array [bank_t] of slot_t;
  request: finger_t;
  read_stage: finger_t;
  east_stage: finger_t;
  select_stage: finger_t;
  fb_ready: boolean;
  operand: array [bank_t] of operand_t;
  pass: pass_t;
  issued: issue_t;
  popped: entry_t;
  gap: gap_t;
  fifo_valid: boolean;
  stall: stall_t;
  front_in: front_t;
  front_out: front_t;
  front_next: 0..2;
  front_spacing: spacing_t;

function bank_of(w: word_t): bank_t;
begin
  if w >= 4 then
    return 0;
  endif;
  return w % BANKS;
end;

function pass_word(p: pass_t; i: issue_t): word_t;
begin
  return p + i;
end;

function entry_count(e: entry_t): issue_t;
begin
  if e = 0 then
    return 2;
  endif;
  return 1;
end;

procedure clear_finger(var f: finger_t);
begin
  f.valid := false;
  undefine f.word;
  undefine f.expected;
  undefine f.data;
end;

function starving(b: bank_t): boolean;
begin
  return (slot[b].front_full & slot[b].front_wait >= WAIT_LIMIT)
       | (slot[b].write_full & slot[b].write_wait >= WAIT_LIMIT)
       | (slot[b].ahead = AHEAD_WAIT & slot[b].ahead_wait >= WAIT_LIMIT);
end;

-- bank priority of one cycle
function grant_of(b: bank_t): grant_t;
begin
  if request.valid & bank_of(request.word) = b then
    return GRANT_FINGER;
  endif;
  if slot[b].front_full & slot[b].front_wait >= WAIT_LIMIT then
    return GRANT_FRONT;
  endif;
  if slot[b].write_full & slot[b].write_wait >= WAIT_LIMIT then
    return GRANT_WRITE;
  endif;
  if slot[b].ahead = AHEAD_WAIT & slot[b].ahead_wait >= WAIT_LIMIT then
    return GRANT_AHEAD;
  endif;
  if slot[b].write_full & slot[b].ahead = AHEAD_FULL then
    return GRANT_WRITE;
  endif;
  if slot[b].ahead = AHEAD_WAIT then
    return GRANT_AHEAD;
  endif;
  if slot[b].front_full then
    return GRANT_FRONT;
  endif;
  if slot[b].write_full then
    return GRANT_WRITE;
  endif;
  return GRANT_NONE;
end;

-- one macro read of word w, as a write-through when the write register holds w
function macro_read(b: bank_t; w: word_t): value_t;
begin
  if READ_COMPARES_WRITE & slot[b].write_full & slot[b].write_word = w then
    memory[w] := slot[b].write_value;
    slot[b].write_full := false;
    undefine slot[b].write_word;
    undefine slot[b].write_value;
    slot[b].write_wait := 0;
  endif;
  return memory[w];
end;

function count_wait(pending: boolean; granted: boolean; w: wait_t): wait_t;
begin
  if !pending | granted then
    return 0;
  endif;
  if w = WAIT_BOUND then
    error "an access waited past the bound";
  endif;
  return w + 1;
end;

startstate "reset"
begin
  for w: word_t do
    memory[w] := 0;
    latest[w] := 0;
  endfor;
  for b: bank_t do
    slot[b].ahead := AHEAD_IDLE;
    undefine slot[b].ahead_word;
    undefine slot[b].ahead_value;
    slot[b].ahead_wait := 0;
    slot[b].write_full := false;
    undefine slot[b].write_word;
    undefine slot[b].write_value;
    slot[b].write_wait := 0;
    slot[b].front_full := false;
    undefine slot[b].front_word;
    undefine slot[b].front_value;
    slot[b].front_wait := 0;
    undefine slot[b].front_age;
    undefine slot[b].macro_out;
    undefine slot[b].finger_capture;
    operand[b].valid := false;
    undefine operand[b].word;
    undefine operand[b].value;
  endfor;
  clear_finger(request);
  clear_finger(read_stage);
  clear_finger(east_stage);
  clear_finger(select_stage);
  fb_ready := true;
  pass := 0;
  issued := 0;
  popped := 0;
  gap := 0;
  fifo_valid := false;
  stall := 0;
  front_in.valid := false;
  undefine front_in.word;
  undefine front_in.value;
  undefine front_in.age;
  front_out := front_in;
  front_next := 0;
  front_spacing := 0;
end;

ruleset finger: 0..WORDS; antenna: boolean; arrive: boolean do
rule "cycle"
  (pass < PASSES | front_next < 2 | front_in.valid | front_out.valid
   | exists b: bank_t do slot[b].write_full | slot[b].front_full endexists)
  & (finger < WORDS -> fb_ready)
  & (antenna -> front_next < 2 & front_spacing = 0)
  & (arrive -> pass < PASSES & popped < ENTRIES & !fifo_valid)
==>
var
  grant: array [bank_t] of grant_t;
  starve: boolean;
  pop: boolean;
  popped_bank: array [bank_t] of boolean;
  start: boolean;
  blocked: boolean;
  w: word_t;
  b: bank_t;
  old_out: array [bank_t] of value_t;
  new_request: finger_t;
begin
  -- bank priority from the registers of this cycle
  starve := false;
  for k: bank_t do
    grant[k] := grant_of(k);
    if starving(k) then
      starve := true;
    endif;
    if isundefined(slot[k].macro_out) then
      undefine old_out[k];
    else
      old_out[k] := slot[k].macro_out;
    endif;
    popped_bank[k] := false;
  endfor;

  -- pop: both words ready and their write registers empty
  pop := false;
  if pass < PASSES & fifo_valid then
    pop := true;
    for i: 0..1 do
      if i < entry_count(popped) then
        w := pass_word(pass, 2 * popped + i);
        b := bank_of(w);
        if slot[b].ahead != AHEAD_FULL | (slot[b].write_full & POP_NEEDS_EMPTY_WRITE) then
          pop := false;
        endif;
      endif;
    endfor;
  endif;

  -- stall count, for the deadlock check
  if pass < PASSES & fifo_valid & !pop then
    if stall = STALL_BOUND then
      error "pass stalled past the bound";
    endif;
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- finger port stages, from the capture registers of this cycle
  if east_stage.valid then
    select_stage.valid := true;
    select_stage.expected := east_stage.expected;
    select_stage.data := slot[bank_of(east_stage.word)].finger_capture;
    select_stage.word := east_stage.word;
  else
    clear_finger(select_stage);
  endif;
  -- captures at the macro pins, from the access of the previous cycle
  for k: bank_t do
    if slot[k].ahead = AHEAD_READ then
      slot[k].ahead := AHEAD_FULL;
      slot[k].ahead_value := old_out[k];
    endif;
    if read_stage.valid & bank_of(read_stage.word) = k then
      slot[k].finger_capture := old_out[k];
    endif;
  endfor;

  east_stage := read_stage;
  for k: bank_t do
    if !(east_stage.valid & bank_of(east_stage.word) = k) then
      undefine slot[k].finger_capture;
    endif;
  endfor;

  -- output register: the data of a read accepted five cycles before
  if select_stage.valid & select_stage.data != select_stage.expected then
    error "finger read returned a stale word";
  endif;

  -- accesses of this cycle
  clear_finger(read_stage);
  for k: bank_t do
    undefine slot[k].macro_out;
    switch grant[k]
    case GRANT_FINGER:
      read_stage.valid := true;
      read_stage.word := request.word;
      read_stage.expected := latest[request.word];
      slot[k].macro_out := macro_read(k, request.word);
    case GRANT_AHEAD:
      slot[k].macro_out := macro_read(k, slot[k].ahead_word);
      slot[k].ahead := AHEAD_READ;
      slot[k].ahead_wait := 0;
    case GRANT_WRITE:
      memory[slot[k].write_word] := slot[k].write_value;
      slot[k].write_full := false;
      undefine slot[k].write_word;
      undefine slot[k].write_value;
      slot[k].write_wait := 0;
    case GRANT_FRONT:
      memory[slot[k].front_word] := slot[k].front_value;
      latest[slot[k].front_word] := slot[k].front_value;
      slot[k].front_full := false;
      undefine slot[k].front_word;
      undefine slot[k].front_value;
      undefine slot[k].front_age;
      slot[k].front_wait := 0;
    else
    endswitch;
  endfor;

  -- wait counters of the accesses left waiting
  for k: bank_t do
    slot[k].ahead_wait := count_wait(slot[k].ahead = AHEAD_WAIT, false, slot[k].ahead_wait);
    slot[k].write_wait := count_wait(slot[k].write_full, false, slot[k].write_wait);
    slot[k].front_wait := count_wait(slot[k].front_full, false, slot[k].front_wait);
    if slot[k].front_full then
      if slot[k].front_age = FRONT_BOUND then
        error "antenna word not written in time";
      endif;
      slot[k].front_age := slot[k].front_age + 1;
    endif;
  endfor;

  -- subtract stage into the write registers
  for k: bank_t do
    if operand[k].valid then
      w := operand[k].word;
      if slot[k].write_full then
        error "pass write into a full write register";
      endif;
      if latest[w] != operand[k].value then
        error "pass update applied to a stale word";
      endif;
      slot[k].write_full := true;
      slot[k].write_word := w;
      slot[k].write_value := operand[k].value + 1;
      slot[k].write_wait := 0;
      latest[w] := operand[k].value + 1;
    endif;
    operand[k].valid := false;
    undefine operand[k].word;
    undefine operand[k].value;
  endfor;

  -- pop into the operand registers
  if pop then
    for i: 0..1 do
      if i < entry_count(popped) then
        w := pass_word(pass, 2 * popped + i);
        b := bank_of(w);
        assert slot[b].ahead_word = w "read-ahead register holds another word";
        operand[b].valid := true;
        operand[b].word := w;
        operand[b].value := slot[b].ahead_value;
        slot[b].ahead := AHEAD_IDLE;
        undefine slot[b].ahead_word;
        undefine slot[b].ahead_value;
        slot[b].ahead_wait := 0;
        popped_bank[b] := true;
      endif;
    endfor;
    popped := popped + 1;
    fifo_valid := false;
    if popped = ENTRIES then
      gap := 0;
    endif;
  endif;

  -- next pass once every word of this one has reached a write register
  start := false;
  if pass < PASSES & popped = ENTRIES then
    if pop & (PASS_GAP = 0 | !START_AFTER_WRITES) then
      start := true;
    elsif !pop & gap + 1 >= PASS_GAP then
      start := true;
    elsif !pop & gap < PASS_GAP then
      gap := gap + 1;
    endif;
  endif;
  if start then
    pass := pass + 1;
    issued := 0;
    popped := 0;
    gap := 0;
  endif;

  -- read-ahead issue, in order, one word outstanding per bank
  blocked := false;
  for i: 0..ISSUE_WIDTH-1 do
    if pass < PASSES & issued < PASS_WORDS & !blocked then
      w := pass_word(pass, issued);
      b := bank_of(w);
      if slot[b].ahead = AHEAD_IDLE then
        slot[b].ahead := AHEAD_WAIT;
        slot[b].ahead_word := w;
        slot[b].ahead_wait := 0;
        issued := issued + 1;
      else
        blocked := true;
      endif;
    endif;
  endfor;

  -- front end: the port register, the front-end register, then the bank
  if front_out.valid then
    b := bank_of(front_out.word);
    if slot[b].front_full then
      error "front-end word lost";
    endif;
    slot[b].front_full := true;
    slot[b].front_word := front_out.word;
    slot[b].front_value := front_out.value;
    slot[b].front_age := front_out.age + 1;
    slot[b].front_wait := 0;
  endif;
  front_out := front_in;
  if front_out.valid then
    front_out.age := front_in.age + 1;
  endif;
  front_in.valid := false;
  undefine front_in.word;
  undefine front_in.value;
  undefine front_in.age;
  if front_spacing > 0 then
    front_spacing := front_spacing - 1;
  endif;
  if antenna then
    front_in.valid := true;
    front_in.word := 4 + front_next;
    front_in.value := 1;
    front_in.age := 1;
    front_next := front_next + 1;
    front_spacing := FRONT_SPACING - 1;
  endif;

  -- FIFO entry for the pass being popped, presented from the next cycle
  if arrive & pass < PASSES & popped < ENTRIES then
    fifo_valid := true;
  endif;

  -- finger port: fb_ready from the wait counters, never low twice in a row
  if finger < WORDS then
    request.valid := true;
    request.word := finger;
    undefine request.expected;
    undefine request.data;
  else
    clear_finger(request);
  endif;
  fb_ready := !(starve & fb_ready & STARVATION_RULE);
end;
end;

rule "finished"
  !(pass < PASSES | front_next < 2 | front_in.valid | front_out.valid
    | exists b: bank_t do slot[b].write_full | slot[b].front_full endexists)
==>
begin
end;

invariant "residual after both passes"
  (pass = PASSES & front_next = 2 & !front_in.valid & !front_out.valid
   & forall b: bank_t do
       !slot[b].write_full & !slot[b].front_full & !operand[b].valid
     endforall)
  ->
  (memory[0] = 1 & memory[1] = 2 & memory[2] = 2 & memory[3] = 1
   & memory[4] = 1 & memory[5] = 1);

invariant "one read-ahead word per bank, in pass order"
  forall b: bank_t do
    slot[b].ahead != AHEAD_IDLE -> bank_of(slot[b].ahead_word) = b
  endforall;
