const
  BANKS: 2;
  WORDS: 6;
  PASS_WORDS: 3;
  PASSES: 2;
  QUEUE: 3;
  FINGER_READS: 3;
  -- true: a pass starts reading once every word of the previous pass has
  -- reached a write register; false: once its last word was consumed
  START_AFTER_WRITES: true;
  -- true: the lane takes a word only while its bank's write register is empty
  READY_NEEDS_EMPTY_WRITE: true;
  -- true: every read compares the write register in the access
  READ_COMPARES_WRITE: true;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  value_t: 0..3;
  pass_t: 0..PASSES;
  index_t: 0..PASS_WORDS;
  depth_t: 0..QUEUE;
  reads_t: 0..FINGER_READS;

  kind_t: enum { AHEAD_REQUEST, CONSUME };

  message_t: record
    kind: kind_t;
    word: word_t;
    value: value_t;
  end;

  queue_t: record
    depth: depth_t;
    entry: array [0..QUEUE-1] of message_t;
  end;

  ahead_t: enum { AHEAD_IDLE, AHEAD_WAIT, AHEAD_FULL };

  slot_t: record
    ahead: ahead_t;
    ahead_word: word_t;
    ahead_value: value_t;
    taken: boolean;
    write_full: boolean;
    write_word: word_t;
    write_value: value_t;
    front_full: boolean;
    front_word: word_t;
    front_value: value_t;
    finger_full: boolean;
    finger_word: word_t;
  end;

  carry_t: record
    full: boolean;
    word: word_t;
    value: value_t;
  end;

var
  memory: array [word_t] of value_t;
  latest: array [word_t] of value_t;
  slot: array [bank_t] of slot_t;
  to_bank: array [bank_t] of queue_t;
  write_channel: array [bank_t] of carry_t;
  front_channel: array [bank_t] of carry_t;
  front_next: 0..2;
  front_busy: boolean;
  pass: pass_t;
  issued: index_t;
  consumed: index_t;
  reserved: array [bank_t] of boolean;
  finger_reads: reads_t;

function bank_of(w: word_t): bank_t;
begin
  if w >= 4 then
    return 0;
  endif;
  return w % BANKS;
end;

function pass_word(p: pass_t; i: index_t): word_t;
begin
  return p + i;
end;

procedure send(b: bank_t; k: kind_t; w: word_t; v: value_t);
begin
  assert to_bank[b].depth < QUEUE "lane queue overflow";
  to_bank[b].entry[to_bank[b].depth].kind := k;
  to_bank[b].entry[to_bank[b].depth].word := w;
  to_bank[b].entry[to_bank[b].depth].value := v;
  to_bank[b].depth := to_bank[b].depth + 1;
end;

procedure shift(b: bank_t);
begin
  for i: 0..QUEUE-2 do
    to_bank[b].entry[i] := to_bank[b].entry[i+1];
  endfor;
  to_bank[b].depth := to_bank[b].depth - 1;
  undefine to_bank[b].entry[to_bank[b].depth];
end;

procedure clear_ahead(b: bank_t);
begin
  slot[b].ahead := AHEAD_IDLE;
  undefine slot[b].ahead_word;
  undefine slot[b].ahead_value;
  slot[b].taken := false;
end;

procedure clear_write(b: bank_t);
begin
  slot[b].write_full := false;
  undefine slot[b].write_word;
  undefine slot[b].write_value;
end;

-- one macro access that reads word w, through the write register on a match
function bank_read(b: bank_t; w: word_t): value_t;
var v: value_t;
begin
  if READ_COMPARES_WRITE & slot[b].write_full & slot[b].write_word = w then
    memory[w] := slot[b].write_value;
    clear_write(b);
  endif;
  v := memory[w];
  return v;
end;

startstate "reset"
begin
  for w: word_t do
    memory[w] := 0;
    latest[w] := 0;
  endfor;
  for b: bank_t do
    clear_ahead(b);
    clear_write(b);
    slot[b].front_full := false;
    undefine slot[b].front_word;
    undefine slot[b].front_value;
    slot[b].finger_full := false;
    undefine slot[b].finger_word;
    to_bank[b].depth := 0;
    undefine to_bank[b].entry;
    front_channel[b].full := false;
    undefine front_channel[b].word;
    undefine front_channel[b].value;
    write_channel[b].full := false;
    undefine write_channel[b].word;
    undefine write_channel[b].value;
    reserved[b] := false;
  endfor;
  front_next := 0;
  front_busy := false;
  pass := 0;
  issued := 0;
  consumed := 0;
  finger_reads := 0;
end;

-- lane: read-ahead request, in order, one word outstanding per bank
rule "lane issues a read-ahead request"
  pass < PASSES & issued < PASS_WORDS
  & !reserved[bank_of(pass_word(pass, issued))]
  & to_bank[bank_of(pass_word(pass, issued))].depth < QUEUE
==>
var w: word_t; b: bank_t;
begin
  w := pass_word(pass, issued);
  b := bank_of(w);
  send(b, AHEAD_REQUEST, w, 0);
  reserved[b] := true;
  issued := issued + 1;
end;

-- lane: consume the next word of the pass and send its update. The slot's
-- state is read as status flags, and the update leaves the subtract stage on
-- a path of its own.
rule "lane consumes a word"
  pass < PASSES & consumed < PASS_WORDS
  & slot[bank_of(pass_word(pass, consumed))].ahead = AHEAD_FULL
  & (!slot[bank_of(pass_word(pass, consumed))].write_full | !READY_NEEDS_EMPTY_WRITE)
  & to_bank[bank_of(pass_word(pass, consumed))].depth < QUEUE
  & !write_channel[bank_of(pass_word(pass, consumed))].full
  & !slot[bank_of(pass_word(pass, consumed))].taken
==>
var w: word_t; b: bank_t;
begin
  w := pass_word(pass, consumed);
  b := bank_of(w);
  assert slot[b].ahead_word = w "read-ahead word out of order";
  send(b, CONSUME, w, 0);
  slot[b].taken := true;
  write_channel[b].full := true;
  write_channel[b].word := w;
  write_channel[b].value := slot[b].ahead_value;
  reserved[b] := false;
  consumed := consumed + 1;
end;

rule "lane starts the next pass"
  pass < PASSES & consumed = PASS_WORDS
  & (forall b: bank_t do !write_channel[b].full endforall | !START_AFTER_WRITES)
==>
begin
  pass := pass + 1;
  issued := 0;
  consumed := 0;
end;

-- front end: the two antenna words of pair 4, each with a new value
rule "front end sends a word"
  front_next < 2 & !front_busy & !front_channel[0].full
==>
begin
  front_channel[0].full := true;
  front_channel[0].word := 4 + front_next;
  front_channel[0].value := 1;
  front_next := front_next + 1;
  front_busy := true;
end;

-- finger port: a read of any word, one at a time
ruleset w: word_t do
  rule "finger port sends a read"
    finger_reads < FINGER_READS & !slot[bank_of(w)].finger_full
    & forall b: bank_t do !slot[b].finger_full endforall
  ==>
  begin
    slot[bank_of(w)].finger_full := true;
    slot[bank_of(w)].finger_word := w;
    finger_reads := finger_reads + 1;
  end;
end;

ruleset b: bank_t do

  -- requests that reach the slot
  rule "slot receives a lane request"
    to_bank[b].depth > 0
  ==>
  var m: message_t;
  begin
    m := to_bank[b].entry[0];
    shift(b);
    switch m.kind
    case AHEAD_REQUEST:
      if slot[b].ahead != AHEAD_IDLE then
        error "read-ahead request while the read-ahead register is taken";
      endif;
      slot[b].ahead := AHEAD_WAIT;
      slot[b].ahead_word := m.word;
    case CONSUME:
      if slot[b].ahead != AHEAD_FULL | slot[b].ahead_word != m.word | !slot[b].taken then
        error "consume of a word that the slot does not hold";
      endif;
      clear_ahead(b);
    endswitch;
  end;

  rule "slot receives a pass write"
    write_channel[b].full
  ==>
  var w: word_t;
  begin
    w := write_channel[b].word;
    if slot[b].write_full then
      error "pass write into a full write register";
    endif;
    if latest[w] != write_channel[b].value then
      error "pass update applied to a stale word";
    endif;
    slot[b].write_full := true;
    slot[b].write_word := w;
    slot[b].write_value := write_channel[b].value + 1;
    latest[w] := write_channel[b].value + 1;
    write_channel[b].full := false;
    undefine write_channel[b].word;
    undefine write_channel[b].value;
  end;

  rule "slot receives a front-end word"
    front_channel[b].full
  ==>
  begin
    if slot[b].front_full then
      error "front-end word lost";
    endif;
    slot[b].front_full := true;
    slot[b].front_word := front_channel[b].word;
    slot[b].front_value := front_channel[b].value;
    front_channel[b].full := false;
    undefine front_channel[b].word;
    undefine front_channel[b].value;
  end;

  -- macro accesses
  rule "finger read"
    slot[b].finger_full
    & !(slot[b].write_full & slot[b].write_word = slot[b].finger_word)
  ==>
  var v: value_t;
  begin
    v := bank_read(b, slot[b].finger_word);
    if v != latest[slot[b].finger_word] then
      error "finger read returned a stale word";
    endif;
    slot[b].finger_full := false;
    undefine slot[b].finger_word;
  end;

  rule "finger read with bypass"
    slot[b].finger_full
    & slot[b].write_full & slot[b].write_word = slot[b].finger_word
  ==>
  var v: value_t;
  begin
    v := bank_read(b, slot[b].finger_word);
    if v != latest[slot[b].finger_word] then
      error "finger read returned a stale word";
    endif;
    slot[b].finger_full := false;
    undefine slot[b].finger_word;
  end;

  rule "read-ahead read"
    slot[b].ahead = AHEAD_WAIT
    & !(slot[b].write_full & slot[b].write_word = slot[b].ahead_word)
  ==>
  begin
    slot[b].ahead_value := bank_read(b, slot[b].ahead_word);
    slot[b].ahead := AHEAD_FULL;
  end;

  rule "read-ahead read with bypass"
    slot[b].ahead = AHEAD_WAIT
    & slot[b].write_full & slot[b].write_word = slot[b].ahead_word
  ==>
  begin
    slot[b].ahead_value := bank_read(b, slot[b].ahead_word);
    slot[b].ahead := AHEAD_FULL;
  end;

  rule "forced write"
    slot[b].write_full & slot[b].ahead = AHEAD_FULL
  ==>
  begin
    memory[slot[b].write_word] := slot[b].write_value;
    clear_write(b);
  end;

  rule "remaining write"
    slot[b].write_full & slot[b].ahead != AHEAD_FULL
  ==>
  begin
    memory[slot[b].write_word] := slot[b].write_value;
    clear_write(b);
  end;

  rule "front-end write"
    slot[b].front_full
  ==>
  begin
    memory[slot[b].front_word] := slot[b].front_value;
    latest[slot[b].front_word] := slot[b].front_value;
    slot[b].front_full := false;
    undefine slot[b].front_word;
    undefine slot[b].front_value;
    front_busy := false;
  end;

end;

rule "finished"
  pass = PASSES & front_next = 2 & !front_busy & finger_reads = FINGER_READS
  & forall b: bank_t do
      !slot[b].write_full & !slot[b].finger_full & to_bank[b].depth = 0
      & !write_channel[b].full
    endforall
==>
begin
end;

-- ownership
invariant "a reserved bank holds one word of the pass"
  forall b: bank_t do
    (slot[b].ahead != AHEAD_IDLE -> reserved[b] | to_bank[b].depth > 0)
  endforall;

invariant "at most one finger read in flight"
  (slot[0].finger_full -> !slot[1].finger_full);

-- final contents: one update per covering pass, and the front-end words
invariant "residual after both passes"
  (pass = PASSES & front_next = 2 & !front_busy
   & forall b: bank_t do
       !slot[b].write_full & to_bank[b].depth = 0 & !write_channel[b].full
     endforall)
  ->
  (memory[0] = 1 & memory[1] = 2 & memory[2] = 2 & memory[3] = 1
   & memory[4] = 1 & memory[5] = 1);
