const
  ENGINES: 2;
  SLOTS: 3;

  -- the tag counter wraps at a multiple of the slot count, as the 8-bit tag does against 32 slots
  SEQUENCES: 2 * SLOTS;

type
  Engine: 0..ENGINES - 1;
  Slot: 0..SLOTS - 1;
  Sequence: 0..SEQUENCES - 1;

  SlotState: enum { Free, Waiting, Writing, Filled, Reading };

  PortUse: enum { Idle, EngineWrite, ReleaseRead };

  ReorderSlot: record
    state: SlotState;
    owner: Sequence;
    tag: Sequence;
    data: Sequence;
  end;

  Event: record
    valid: boolean;
    tag: Sequence;
    data: Sequence;
  end;

  EngineState: record
    clearing: boolean;
    load: Event;
    refit: Event;
    finished: boolean;
  end;

var
  engines: array [Engine] of EngineState;
  slots: array [Slot] of ReorderSlot;
  next_sequence: Sequence;
  next_empty: boolean;
  pointer: Engine;
  answer: Event;
  port: PortUse;
  writer: Engine;
  head: Sequence;
  output: Event;
  delivered: Sequence;

function slot_of(sequence: Sequence): Slot;
begin
  return sequence % SLOTS;
end;

function increment(sequence: Sequence): Sequence;
begin
  return (sequence + 1) % SEQUENCES;
end;

function ready(e: Engine): boolean;
begin
  return !engines[e].clearing & !engines[e].load.valid;
end;

-- round robin over the engines that can accept
function chosen(e: Engine): boolean;
var
  candidate: Engine;
begin
  candidate := pointer;
  for step: 0..ENGINES - 1 do
    if ready(candidate) then
      return candidate = e;
    endif;
    candidate := (candidate + 1) % ENGINES;
  endfor;
  return false;
end;

procedure clear_event(var event: Event);
begin
  event.valid := false;
  undefine event.tag;
  undefine event.data;
end;

procedure reserve(sequence: Sequence);
begin
  alias target: slots[slot_of(sequence)] do
    if target.state != Free then
      error "slot reserved while another event owns it";
    endif;
    target.state := Waiting;
    target.owner := sequence;
  endalias;
end;

procedure receive_event(e: Engine; sequence: Sequence);
begin
  alias engine: engines[e] do
    if engine.clearing then
      error "event sent to an engine that is clearing its banks";
    endif;
    if engine.load.valid then
      error "event sent to an engine whose load buffer is full";
    endif;
    engine.load.valid := true;
    engine.load.tag := sequence;
    engine.load.data := sequence;
  endalias;
end;

procedure receive_result(tag: Sequence);
begin
  alias target: slots[slot_of(tag)] do
    switch target.state
      case Waiting:
        if target.owner != tag then
          error "result written into a slot that another event owns";
        endif;
      case Free:
        error "result for a free slot";
      case Writing:
        error "result for a slot that is being written";
      case Filled, Reading:
        error "second result for a filled slot";
    endswitch;
  endalias;
end;

procedure fill(tag: Sequence; data: Sequence);
begin
  alias target: slots[slot_of(tag)] do
    target.state := Filled;
    target.tag := tag;
    target.data := data;
  endalias;
end;

-- dispatch
ruleset e: Engine; kind: boolean do
  rule "dispatch event"
    !next_empty & chosen(e) & slots[slot_of(next_sequence)].state = Free
  ==>
  begin
    reserve(next_sequence);
    receive_event(e, next_sequence);
    pointer := (e + 1) % ENGINES;
    next_sequence := increment(next_sequence);
    next_empty := kind;
  endrule;
endruleset;

-- events of no hits are answered by the top
ruleset kind: boolean do
  rule "answer empty event"
    next_empty & !answer.valid & slots[slot_of(next_sequence)].state = Free
  ==>
  begin
    reserve(next_sequence);
    answer.valid := true;
    answer.tag := next_sequence;
    answer.data := next_sequence;
    next_sequence := increment(next_sequence);
    next_empty := kind;
  endrule;
endruleset;

-- the answer is one word, written in a single cycle
rule "write answer"
  answer.valid & port = Idle
==>
begin
  receive_result(answer.tag);
  fill(answer.tag, answer.data);
  clear_event(answer);
endrule;

-- engines
ruleset e: Engine do
  rule "bank clear done"
    engines[e].clearing
  ==>
  begin
    engines[e].clearing := false;
  endrule;

  rule "vote and scan done"
    engines[e].load.valid & !engines[e].refit.valid
  ==>
  begin
    engines[e].refit := engines[e].load;
    clear_event(engines[e].load);
  endrule;

  rule "refit done"
    engines[e].refit.valid & !engines[e].finished
  ==>
  begin
    engines[e].finished := true;
  endrule;

  rule "result first beat"
    engines[e].finished & port = Idle
  ==>
  begin
    receive_result(engines[e].refit.tag);
    slots[slot_of(engines[e].refit.tag)].state := Writing;
    port := EngineWrite;
    writer := e;
  endrule;
endruleset;

rule "result last beat"
  port = EngineWrite
==>
begin
  alias engine: engines[writer] do
    if slots[slot_of(engine.refit.tag)].state != Writing then
      error "last result beat for a slot that is not being written";
    endif;
    fill(engine.refit.tag, engine.refit.data);
    clear_event(engine.refit);
    engine.finished := false;
  endalias;
  port := Idle;
  undefine writer;
endrule;

-- release in sequence order
rule "release read starts"
  slots[slot_of(head)].state = Filled & !output.valid & port = Idle
==>
begin
  slots[slot_of(head)].state := Reading;
  port := ReleaseRead;
endrule;

rule "release read ends"
  port = ReleaseRead
==>
begin
  alias target: slots[slot_of(head)] do
    if target.state != Reading then
      error "release read of a slot that is not the head";
    endif;
    if target.tag != head then
      error "head slot holds another event's result";
    endif;
    output.valid := true;
    output.tag := target.tag;
    output.data := target.data;
    target.state := Free;
    undefine target.owner;
    undefine target.tag;
    undefine target.data;
  endalias;
  head := increment(head);
  port := Idle;
endrule;

-- result stream, stalls at will
rule "result output accepted"
  output.valid
==>
begin
  if output.tag != delivered then
    error "result delivered out of sequence order";
  endif;
  if output.data != delivered then
    error "result carries another event's data";
  endif;
  delivered := increment(delivered);
  clear_event(output);
endrule;

ruleset kind: boolean do
  startstate "after reset"
  begin
    for e: Engine do
      engines[e].clearing := true;
      clear_event(engines[e].load);
      clear_event(engines[e].refit);
      engines[e].finished := false;
    endfor;
    for s: Slot do
      slots[s].state := Free;
      undefine slots[s].owner;
      undefine slots[s].tag;
      undefine slots[s].data;
    endfor;
    next_sequence := 0;
    next_empty := kind;
    pointer := 0;
    clear_event(answer);
    port := Idle;
    undefine writer;
    head := 0;
    clear_event(output);
    delivered := 0;
  endstartstate;
endruleset;

-- ownership
function holders(s: Slot): 0..ENGINES * 2 + 2;
var
  count: 0..ENGINES * 2 + 2;
begin
  count := 0;
  for e: Engine do
    if engines[e].load.valid then
      if slot_of(engines[e].load.tag) = s then
        count := count + 1;
      endif;
    endif;
    if engines[e].refit.valid then
      if slot_of(engines[e].refit.tag) = s then
        count := count + 1;
      endif;
    endif;
  endfor;
  if answer.valid then
    if slot_of(answer.tag) = s then
      count := count + 1;
    endif;
  endif;
  if slots[s].state = Filled | slots[s].state = Reading then
    count := count + 1;
  endif;
  return count;
end;

invariant "every slot has one owner at a time"
  forall s: Slot do
    (slots[s].state = Free -> holders(s) = 0) &
    (slots[s].state != Free -> holders(s) = 1)
  endforall;

invariant "events in flight never exceed the slots"
  (next_sequence + SEQUENCES - head) % SEQUENCES <= SLOTS;

invariant "waiting slots are owned by events in sequence"
  forall s: Slot do
    slots[s].state != Free ->
      slot_of(slots[s].owner) = s &
      (slots[s].owner + SEQUENCES - head) % SEQUENCES < (next_sequence + SEQUENCES - head) % SEQUENCES
  endforall;

invariant "output holds the result before the head"
  output.valid -> increment(output.tag) = head & output.tag = delivered;

-- every event in flight can still leave
liveness "all events delivered"
  forall s: Slot do slots[s].state = Free endforall &
  !output.valid & !answer.valid & port = Idle &
  forall e: Engine do !engines[e].load.valid & !engines[e].refit.valid endforall;
