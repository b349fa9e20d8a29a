-- Slot and pass messages between sequencer, top, one merger instance and one decoder port.

const
  SLOTS: 2;               -- one instance, local slots 0 and 1
  CODEWORDS: 3;           -- one more than the slots, so a freed id is granted again
  LIVES: 2;               -- codewords each codeword asks for in turn
  MAX_BEATS: 2;
  MAX_PASSES: 2;
  SKID_DEPTH: 2;          -- channel skid register
  BUF_DEPTH: 2;           -- crossbar register and ingress FIFO
  RELEASE_DEPTH: 2;       -- release FIFO and collection buffer
  PORT_DEPTH: 2;          -- decoder port skid
  STRAY_PASS: true;       -- a codeword may send one beat after its final pass

type
  SlotId: 0..SLOTS-1;
  Codeword: scalarset(CODEWORDS);
  Life: 0..LIVES-1;
  BeatNum: 0..MAX_BEATS-1;
  Length: 1..MAX_BEATS;
  PassNum: 0..MAX_PASSES;
  Threshold: 1..MAX_PASSES;
  Version: 0..MAX_PASSES;

  Beat: record
    owner: Codeword;      -- model only
    life: Life;           -- model only
    stray: boolean;       -- model only
    slot: SlotId;
    pass: PassNum;        -- passes of this codeword before this beat
    beat: BeatNum;
    last: boolean;
    first: boolean;       -- set by the allocator
    final: boolean;       -- set by the allocator
  end;

  Word: record
    owner: Codeword;      -- model only
    life: Life;           -- model only
    version: Version;     -- passes merged into the word
    freed: boolean;       -- its slot was already freed by an abort
    slot: SlotId;
    word: BeatNum;
    last: boolean;
    abort: boolean;
  end;

  SkidQueue: record
    count: 0..SKID_DEPTH;
    entry: array [0..SKID_DEPTH-1] of Beat;
  end;

  IngressQueue: record
    count: 0..BUF_DEPTH;
    entry: array [0..BUF_DEPTH-1] of Beat;
  end;

  ReleaseQueue: record
    count: 0..RELEASE_DEPTH;
    entry: array [0..RELEASE_DEPTH-1] of Word;
  end;

  PortQueue: record
    count: 0..PORT_DEPTH;
    entry: array [0..PORT_DEPTH-1] of Word;
  end;

  CodewordState: enum { CW_IDLE, CW_WAIT_GRANT, CW_SEND, CW_WAIT_DECODE, CW_RETIRED };

  Sequencer: record
    state: CodewordState;
    life: Life;
    slot: SlotId;
    length: Length;
    threshold: Threshold;
    pass: PassNum;
    beat: BeatNum;
    stray_left: boolean;
  end;

  AllocState: enum { FREE, QUIET, ACCUM, DRAIN };

  AllocSlot: record
    state: AllocState;
    threshold: Threshold;
    done: Version;
    owner: Codeword;      -- model only
    life: Life;           -- model only
    hold: boolean;        -- quiet time waits for the port to let go of the slot's word
  end;

  InstState: enum { I_EMPTY, I_ACCUM, I_WAIT, I_DRAIN };

  InstSlot: record
    state: InstState;
    length: Length;
    next: BeatNum;
    owner: Codeword;      -- model only
    life: Life;           -- model only
    version: array [BeatNum] of Version;
  end;

  Power: enum { PWR_ON, PWR_DOWN, PWR_OFF };

var
  seq: array [Codeword] of Sequencer;
  request_valid: boolean;
  request_from: Codeword;
  request_passes: Threshold;
  channel: array [Codeword] of SkidQueue;
  alloc: array [SlotId] of AllocSlot;
  ingress: IngressQueue;
  inst: array [SlotId] of InstSlot;
  release: ReleaseQueue;
  port: PortQueue;
  port_locked: boolean;
  decoder_busy: boolean;
  decoder_slot: SlotId;
  decoder_next: BeatNum;
  power: Power;
  abort_notice: boolean;  -- firmware has yet to abandon the codewords open at an abort
  aborts_left: 0..1;
  power_downs_left: 0..1;
  resets_left: 0..1;

-- QUEUE HELPERS

procedure skid_pop(var q: SkidQueue);
begin
  for i: 0..SKID_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[SKID_DEPTH-1];
  q.count := q.count - 1;
end;

procedure ingress_pop(var q: IngressQueue);
begin
  for i: 0..BUF_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[BUF_DEPTH-1];
  q.count := q.count - 1;
end;

procedure release_pop(var q: ReleaseQueue);
begin
  for i: 0..RELEASE_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[RELEASE_DEPTH-1];
  q.count := q.count - 1;
end;

procedure port_pop(var q: PortQueue);
begin
  for i: 0..PORT_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[PORT_DEPTH-1];
  q.count := q.count - 1;
end;

-- CODEWORD LIFE

procedure retire_life(c: Codeword);
begin
  if seq[c].life = LIVES-1 then
    seq[c].state := CW_RETIRED;
  else
    seq[c].state := CW_IDLE;
    seq[c].life := seq[c].life + 1;
  endif;
  undefine seq[c].slot;
  undefine seq[c].length;
  undefine seq[c].threshold;
  undefine seq[c].pass;
  undefine seq[c].beat;
  seq[c].stray_left := false;
end;

procedure clear_alloc(s: SlotId; next_state: AllocState);
begin
  alloc[s].state := next_state;
  undefine alloc[s].threshold;
  undefine alloc[s].done;
  undefine alloc[s].owner;
  undefine alloc[s].life;
  alloc[s].hold := false;
end;

procedure clear_inst(s: SlotId);
begin
  undefine inst[s];
  inst[s].state := I_EMPTY;
end;

procedure reset_instance();
begin
  for s: SlotId do
    clear_inst(s);
  end;
  undefine ingress;
  ingress.count := 0;
  undefine release;
  release.count := 0;
end;

function slot_beats_in_flight(s: SlotId): boolean;
begin
  for c: Codeword do
    for i: 0..SKID_DEPTH-1 do
      if i < channel[c].count & channel[c].entry[i].slot = s then
        return true;
      endif;
    end;
  end;
  return false;
end;

function channels_empty(): boolean;
begin
  for c: Codeword do
    if channel[c].count != 0 then
      return false;
    endif;
  end;
  return true;
end;

function slot_in_port(s: SlotId): boolean;
begin
  for i: 0..PORT_DEPTH-1 do
    if i < port.count & port.entry[i].slot = s then
      return true;
    endif;
  end;
  return false;
end;

-- SEQUENCER

ruleset c: Codeword; t: Threshold; n: Length do
  rule "sequencer requests a slot"
    seq[c].state = CW_IDLE & !request_valid
  ==>
  begin
    seq[c].state := CW_WAIT_GRANT;
    seq[c].threshold := t;
    seq[c].length := n;
    request_valid := true;
    request_from := c;
    request_passes := t;
  end;
endruleset;

ruleset c: Codeword do
  rule "sequencer sends a beat"
    seq[c].state = CW_SEND & channel[c].count < SKID_DEPTH
  ==>
  var b: Beat;
  begin
    b.owner := c;
    b.life := seq[c].life;
    b.stray := false;
    b.slot := seq[c].slot;
    b.pass := seq[c].pass;
    b.beat := seq[c].beat;
    b.last := (seq[c].beat = seq[c].length - 1);
    undefine b.first;
    undefine b.final;
    channel[c].entry[channel[c].count] := b;
    channel[c].count := channel[c].count + 1;

    if b.last then
      seq[c].pass := seq[c].pass + 1;
      seq[c].beat := 0;
      if seq[c].pass = seq[c].threshold then
        seq[c].state := CW_WAIT_DECODE;
        undefine seq[c].pass;
        undefine seq[c].beat;
        seq[c].stray_left := STRAY_PASS;
      endif;
    else
      seq[c].beat := seq[c].beat + 1;
    endif;
  end;

  -- A pass beyond the threshold breaks the sequencer's rules. It is sent so that the
  -- drop at the allocator and the quiet time are exercised.
  rule "sequencer sends a stray beat"
    seq[c].state = CW_WAIT_DECODE & seq[c].stray_left & channel[c].count < SKID_DEPTH
  ==>
  var b: Beat;
  begin
    b.owner := c;
    b.life := seq[c].life;
    b.stray := true;
    b.slot := seq[c].slot;
    b.pass := seq[c].threshold;
    b.beat := 0;
    b.last := false;
    undefine b.first;
    undefine b.final;
    channel[c].entry[channel[c].count] := b;
    channel[c].count := channel[c].count + 1;
    seq[c].stray_left := false;
  end;
endruleset;

-- SLOT ALLOCATOR

-- With one instance, rule 1 of the grant order (an idle instance, local slot 0 first) and
-- rule 2 (the slot freed longest ago) both reduce to the lowest free slot.
ruleset s: SlotId do
  rule "allocator grants a slot"
    request_valid & power = PWR_ON & alloc[s].state = FREE
    & forall t: SlotId do t < s -> alloc[t].state != FREE end
  ==>
  var c: Codeword;
  begin
    c := request_from;
    if seq[c].state != CW_WAIT_GRANT then
      error "grant to a sequencer that did not ask";
    endif;
    for other: Codeword do
      if (seq[other].state = CW_SEND | seq[other].state = CW_WAIT_DECODE)
         & seq[other].slot = s then
        error "slot granted while a sequencer still holds it";
      endif;
    end;

    alloc[s].state := ACCUM;
    alloc[s].threshold := request_passes;
    alloc[s].done := 0;
    alloc[s].owner := c;
    alloc[s].life := seq[c].life;
    alloc[s].hold := false;
    request_valid := false;
    undefine request_from;
    undefine request_passes;

    seq[c].state := CW_SEND;
    seq[c].slot := s;
    seq[c].pass := 0;
    seq[c].beat := 0;
  end;

  rule "quiet time ends"
    alloc[s].state = QUIET & !alloc[s].hold & !slot_beats_in_flight(s)
  ==>
  begin
    clear_alloc(s, FREE);
  end;
endruleset;

-- INGRESS CROSSBAR

ruleset c: Codeword do
  rule "crossbar drops a beat"
    channel[c].count > 0
    & (power = PWR_OFF | alloc[channel[c].entry[0].slot].state != ACCUM)
  ==>
  begin
    skid_pop(channel[c]);
  end;

  rule "crossbar forwards a beat"
    channel[c].count > 0 & power != PWR_OFF
    & alloc[channel[c].entry[0].slot].state = ACCUM
    & ingress.count < BUF_DEPTH
  ==>
  var b: Beat;
  var s: SlotId;
  begin
    b := channel[c].entry[0];
    s := b.slot;
    if alloc[s].owner != b.owner | alloc[s].life != b.life then
      error "beat of an old owner taken into a new owner's slot";
    endif;

    b.first := (alloc[s].done = 0);
    b.final := b.last & (alloc[s].done + 1 = alloc[s].threshold);
    if b.last then
      alloc[s].done := alloc[s].done + 1;
    endif;
    if b.final then
      alloc[s].state := DRAIN;
    endif;

    skid_pop(channel[c]);
    ingress.entry[ingress.count] := b;
    ingress.count := ingress.count + 1;
  end;
endruleset;

-- MERGER INSTANCE

rule "instance merges the head beat"
  ingress.count > 0
==>
var b: Beat;
var s: SlotId;
begin
  b := ingress.entry[0];
  s := b.slot;

  if b.first then
    if inst[s].state = I_EMPTY then
      inst[s].state := I_ACCUM;
      inst[s].owner := b.owner;
      inst[s].life := b.life;
    elsif inst[s].state != I_ACCUM then
      error "first-pass beat for a slot that is draining";
    endif;
    if inst[s].owner != b.owner | inst[s].life != b.life then
      error "instance merged a beat of another owner";
    endif;
    inst[s].version[b.beat] := 1;
    if b.last then
      inst[s].length := b.beat + 1;
    endif;
  else
    if inst[s].state != I_ACCUM then
      error "later-pass beat for a slot that is not accumulating";
    endif;
    if inst[s].owner != b.owner | inst[s].life != b.life then
      error "instance merged a beat of another owner";
    endif;
    if isundefined(inst[s].length) then
      error "later-pass beat before the length is known";
    endif;
    if b.beat >= inst[s].length then
      error "beat past the codeword length";
    endif;
    if inst[s].version[b.beat] != b.pass then
      error "beat did not see every earlier pass of its row";
    endif;
    inst[s].version[b.beat] := inst[s].version[b.beat] + 1;
  endif;

  if b.final then
    if inst[1-s].state = I_DRAIN then
      inst[s].state := I_WAIT;
    else
      inst[s].state := I_DRAIN;
      inst[s].next := 0;
    endif;
  endif;

  ingress_pop(ingress);
end;

ruleset s: SlotId do
  rule "instance drains a word"
    inst[s].state = I_DRAIN & release.count < RELEASE_DEPTH
  ==>
  var w: Word;
  begin
    w.owner := inst[s].owner;
    w.life := inst[s].life;
    w.version := inst[s].version[inst[s].next];
    w.freed := false;
    w.slot := s;
    w.word := inst[s].next;
    w.last := (inst[s].next = inst[s].length - 1);
    w.abort := false;
    release.entry[release.count] := w;
    release.count := release.count + 1;

    if w.last then
      clear_inst(s);
      if inst[1-s].state = I_WAIT then
        inst[1-s].state := I_DRAIN;
        inst[1-s].next := 0;
      endif;
    else
      inst[s].next := inst[s].next + 1;
    endif;
  end;
endruleset;

-- RELEASE ARBITER AND DECODER PORT

rule "release word moves to the decoder port"
  release.count > 0 & port.count < PORT_DEPTH
==>
var w: Word;
begin
  w := release.entry[0];
  if !port_locked & w.word != 0 then
    error "port taken by a codeword in mid-drain";
  endif;
  port_locked := !w.last;
  release_pop(release);
  port.entry[port.count] := w;
  port.count := port.count + 1;
end;

rule "decoder accepts a word"
  port.count > 0
==>
var w: Word;
var c: Codeword;
begin
  w := port.entry[0];
  if !w.abort then
    c := w.owner;
  endif;

  if !decoder_busy then
    if w.word != 0 | w.abort then
      error "decoder port word out of order";
    endif;
    decoder_busy := true;
    decoder_slot := w.slot;
  elsif w.slot != decoder_slot | w.word != decoder_next then
    error "decoder port word out of order";
  endif;

  if !w.abort then
    if seq[c].life = w.life & seq[c].state = CW_WAIT_DECODE & w.version != seq[c].threshold then
      error "decoder word misses a pass";
    endif;
  endif;

  if w.last then
    decoder_busy := false;
    undefine decoder_slot;
    undefine decoder_next;
  else
    decoder_next := w.word + 1;
  endif;

  if w.last & !w.abort & !w.freed then
    if alloc[w.slot].state != DRAIN | alloc[w.slot].owner != c | alloc[w.slot].life != w.life then
      error "last word frees a slot that is not its own";
    endif;
    clear_alloc(w.slot, QUIET);
    if seq[c].state != CW_WAIT_DECODE | seq[c].life != w.life then
      error "codeword ends for a sequencer that is not waiting for it";
    endif;
    retire_life(c);
  endif;

  port_pop(port);
  if w.freed & alloc[w.slot].state = QUIET & !slot_in_port(w.slot) then
    alloc[w.slot].hold := false;
  endif;
end;

-- POWER, ABORT AND RESET

rule "firmware powers down"
  power = PWR_ON & power_downs_left > 0
==>
begin
  power := PWR_DOWN;
  power_downs_left := power_downs_left - 1;
end;

rule "every slot free, instances off"
  power = PWR_DOWN
  & forall s: SlotId do alloc[s].state = FREE | alloc[s].state = QUIET end
==>
begin
  power := PWR_OFF;
  reset_instance();
end;

-- Power-up is slower than the channel skid registers empty, so no beat that was sent
-- before the abort reaches a slot granted after it.
rule "firmware powers up"
  power = PWR_OFF & !abort_notice & channels_empty()
==>
begin
  power := PWR_ON;
end;

-- Acknowledge lost, power-down time-out or AXI reset
rule "abort"
  power != PWR_OFF & aborts_left > 0
==>
var head: Word;
var open: boolean;
begin
  power := PWR_OFF;
  aborts_left := aborts_left - 1;
  abort_notice := true;
  reset_instance();

  -- The word at dec_valid is held until it is taken. The rest of the skid is emptied.
  open := decoder_busy;
  if port.count > 0 then
    head := port.entry[0];
    head.freed := true;
    undefine port;
    port.count := 1;
    port.entry[0] := head;
    open := !head.last;
  else
    undefine port;
    port.count := 0;
  endif;

  if open then
    undefine head;
    head.freed := true;
    head.last := true;
    head.abort := true;
    head.version := 0;
    if port.count > 0 then
      head.slot := port.entry[0].slot;
      head.word := port.entry[0].word + 1;
    else
      head.slot := decoder_slot;
      head.word := decoder_next;
    endif;
    port.entry[port.count] := head;
    port.count := port.count + 1;
  endif;
  port_locked := false;

  for s: SlotId do
    if alloc[s].state = ACCUM | alloc[s].state = DRAIN then
      clear_alloc(s, QUIET);
    endif;
    if alloc[s].state = QUIET & slot_in_port(s) then
      alloc[s].hold := true;
    endif;
  end;
end;

-- Firmware sees LOST_COUNT and PWR_STATUS and takes every codeword that is not waiting for a
-- grant as lost. The sequencer stops sending its passes.
rule "firmware abandons the codewords open at the abort"
  abort_notice & power = PWR_OFF
==>
begin
  for c: Codeword do
    if seq[c].state = CW_SEND | seq[c].state = CW_WAIT_DECODE then
      retire_life(c);
    endif;
  end;
  abort_notice := false;
end;

-- The sequencer and the decoder are reset with rst_n.
rule "rst_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for c: Codeword do
    if seq[c].state = CW_WAIT_GRANT | seq[c].state = CW_SEND | seq[c].state = CW_WAIT_DECODE then
      retire_life(c);
    endif;
    undefine channel[c];
    channel[c].count := 0;
  end;
  request_valid := false;
  undefine request_from;
  undefine request_passes;
  for s: SlotId do
    clear_alloc(s, FREE);
  end;
  reset_instance();
  undefine port;
  port.count := 0;
  port_locked := false;
  decoder_busy := false;
  undefine decoder_slot;
  undefine decoder_next;
end;

rule "every codeword done"
  forall c: Codeword do seq[c].state = CW_RETIRED end
==>
begin
end;

-- RESET STATE

startstate
begin
  for c: Codeword do
    undefine seq[c];
    seq[c].state := CW_IDLE;
    seq[c].life := 0;
    seq[c].stray_left := false;
    undefine channel[c];
    channel[c].count := 0;
  end;
  request_valid := false;
  undefine request_from;
  undefine request_passes;
  for s: SlotId do
    undefine alloc[s];
    clear_alloc(s, FREE);
  end;
  reset_instance();
  undefine port;
  port.count := 0;
  port_locked := false;
  decoder_busy := false;
  undefine decoder_slot;
  undefine decoder_next;
  power := PWR_ON;
  abort_notice := false;
  aborts_left := 1;
  power_downs_left := 1;
  resets_left := 1;
end;

-- PROPERTIES

invariant "one owner per slot id"
  forall c: Codeword do forall d: Codeword do
    (c != d & (seq[c].state = CW_SEND | seq[c].state = CW_WAIT_DECODE)
            & (seq[d].state = CW_SEND | seq[d].state = CW_WAIT_DECODE))
    -> seq[c].slot != seq[d].slot
  end end;

invariant "a sending sequencer owns its slot at the allocator"
  forall c: Codeword do
    (seq[c].state = CW_SEND & power != PWR_OFF & !abort_notice)
    -> (alloc[seq[c].slot].state = ACCUM & alloc[seq[c].slot].owner = c
        & alloc[seq[c].slot].life = seq[c].life)
  end;

invariant "one drain at a time"
  !(inst[0].state = I_DRAIN & inst[1].state = I_DRAIN);
