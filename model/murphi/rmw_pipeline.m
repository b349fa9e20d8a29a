-- Read-add-write pipeline of one merger instance, one rule per clock edge.

const
  SLOTS: 2;
  PAIRS: 4;
  MAX_BEATS: 8;           -- two rows per bank pair
  MAX_PASSES: 2;
  RELEASE_DEPTH: 4;       -- smallest BUF_DEPTH
  BOTH_ACCUMULATE: false; -- both slots may send beats in the same stretch of cycles

type
  SlotId: 0..SLOTS-1;
  Pair: 0..PAIRS-1;
  BeatNum: 0..MAX_BEATS-1;
  Length: 1..MAX_BEATS;
  PassNum: 0..MAX_PASSES-1;
  Threshold: 1..MAX_PASSES;
  Value: 0..MAX_PASSES;   -- passes merged into a row, in place of its LLRs
  Source: enum { SRC_FIRST, SRC_PIPE, SRC_COPY, SRC_SRAM };

  Beat: record
    valid: boolean;
    slot: SlotId;
    beat: BeatNum;
    first: boolean;
    last: boolean;
    final: boolean;
    pass: PassNum;        -- model only
    source: Source;
    data: Value;
  end;

  Write: record
    valid: boolean;
    slot: SlotId;
    beat: BeatNum;
    data: Value;
  end;

  DrainRead: record
    valid: boolean;
    slot: SlotId;
    word: BeatNum;
    data: Value;
  end;

  SeqState: enum { SEQ_IDLE, SEQ_SEND, SEQ_DONE };

  Sequencer: record
    state: SeqState;
    length: Length;
    threshold: Threshold;
    pass: PassNum;
    beat: BeatNum;
  end;

  SlotState: enum { S_IDLE, S_ACCUM, S_WAIT, S_DRAIN };

  InstSlot: record
    state: SlotState;
    length: Length;
    threshold: Threshold; -- model only
    next: 0..MAX_BEATS;   -- next word to issue
    captured: 0..MAX_BEATS;
  end;

var
  seq: array [SlotId] of Sequencer;
  head: Beat;             -- ingress FIFO head
  cmd: Beat;              -- command register, SRAM read at the next edge
  rd: Beat;               -- SRAM output
  cap: Beat;              -- read register
  add: Write;             -- add register, SRAM write at the next edge
  sum1: Write;
  sum2: Write;
  posted: array [Pair] of Write;
  sram: array [SlotId] of array [BeatNum] of Value;
  slot: array [SlotId] of InstSlot;
  drain_cmd: DrainRead;
  drain_rd: DrainRead;
  release_count: 0..RELEASE_DEPTH;
  release_stalled: boolean; -- rel_ready has been low at least once (model only)

-- HELPERS

function pair_of(b: BeatNum): Pair;
begin
  return b % PAIRS;
end;

function write_hits(w: Write; s: SlotId; b: BeatNum): boolean;
begin
  return w.valid & w.slot = s & w.beat = b;
end;

function beat_hits(x: Beat; s: SlotId; b: BeatNum): boolean;
begin
  return x.valid & x.slot = s & x.beat = b;
end;

procedure clear_beat(var x: Beat);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_write(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_drain(var d: DrainRead);
begin
  undefine d;
  d.valid := false;
end;

function draining(s: SlotId): boolean;
begin
  return slot[s].state = S_DRAIN;
end;

-- SEQUENCER

-- Lengths 6 and 8 are left out, since 2 and 4 give the same pair pattern at the pass break.
-- A slot takes a new codeword once its drain has been captured, which is earlier than the
-- allocator could grant it again.
ruleset s: SlotId; n: Length; t: Threshold do
  rule "sequencer starts a codeword"
    seq[s].state = SEQ_IDLE & slot[s].state = S_IDLE & n != 6 & n != 8
    & (BOTH_ACCUMULATE | seq[1-s].state != SEQ_SEND)
  ==>
  begin
    seq[s].state := SEQ_SEND;
    seq[s].length := n;
    seq[s].threshold := t;
    seq[s].pass := 0;
    seq[s].beat := 0;
    slot[s].state := S_ACCUM;
    slot[s].threshold := t;
    for b: BeatNum do
      undefine sram[s][b];
    end;
  end;
endruleset;

-- CLOCK EDGE

-- send is the slot whose beat enters the FIFO at this edge (SLOTS for none). ready is
-- rel_ready in the cycle before the edge.
ruleset send: 0..SLOTS; ready: boolean do
  rule "clock edge"
    send = SLOTS | seq[send].state = SEQ_SEND
  ==>
  var head_read: boolean;
  var head_pair: Pair;
  var drain_read: boolean;
  var drain_pair: Pair;
  var new_posted: array [Pair] of Write;
  var new_sram: array [SlotId] of array [BeatNum] of Value;
  var new_cmd: Beat;
  var new_rd: Beat;
  var new_cap: Beat;
  var new_add: Write;
  var new_drain_cmd: DrainRead;
  var new_drain_rd: DrainRead;
  var new_head: Beat;
  var old_value: Value;
  var found: boolean;
  var word_value: Value;
  var pop: boolean;
  var in_flight: 0..RELEASE_DEPTH+3;
  var s: SlotId;
  var drain_slot: SlotId;
  var drain_blocked: boolean;
  begin
    new_posted := posted;
    new_sram := sram;
    if !ready then
      release_stalled := true;
    endif;

    -- PORT ARBITRATION
    head_read := cmd.valid & cmd.source = SRC_SRAM;
    if head_read then
      head_pair := pair_of(cmd.beat);
    endif;
    drain_read := drain_cmd.valid;
    if drain_read then
      drain_pair := pair_of(drain_cmd.word);
      if head_read & head_pair = drain_pair then
        drain_read := false;
      endif;
    endif;

    for p: Pair do
      if posted[p].valid & add.valid & pair_of(add.beat) = p then
        -- A second write for the pair: the posted write takes the port.
        if head_read & head_pair = p then
          error "head read displaced by a posted write";
        endif;
        if drain_read & drain_pair = p then
          drain_read := false;
        endif;
        new_sram[posted[p].slot][posted[p].beat] := posted[p].data;
        new_posted[p] := add;
      elsif posted[p].valid & !(head_read & head_pair = p) & !(drain_read & drain_pair = p) then
        new_sram[posted[p].slot][posted[p].beat] := posted[p].data;
        clear_write(new_posted[p]);
      elsif add.valid & pair_of(add.beat) = p then
        if (head_read & head_pair = p) | (drain_read & drain_pair = p) then
          new_posted[p] := add;
        else
          new_sram[add.slot][add.beat] := add.data;
        endif;
      endif;
    end;

    -- SRAM READ
    new_rd := cmd;
    if head_read then
      if isundefined(sram[cmd.slot][cmd.beat]) then
        undefine new_rd.data;
      else
        new_rd.data := sram[cmd.slot][cmd.beat];
      endif;
    endif;
    new_cap := rd;

    -- ADD
    clear_write(new_add);
    if cap.valid then
      if cap.first then
        new_add.data := 1;
      else
        found := false;
        if cap.source = SRC_PIPE then
          if write_hits(add, cap.slot, cap.beat) then
            old_value := add.data;
            found := true;
          elsif write_hits(sum1, cap.slot, cap.beat) then
            old_value := sum1.data;
            found := true;
          elsif write_hits(sum2, cap.slot, cap.beat) then
            old_value := sum2.data;
            found := true;
          endif;
        elsif !isundefined(cap.data) then
          old_value := cap.data;
          found := true;
        endif;
        if !found then
          error "old value of a beat missing";
        endif;
        if old_value != cap.pass then
          error "beat did not see every earlier update of its row";
        endif;
        new_add.data := old_value + 1;
      endif;
      new_add.valid := true;
      new_add.slot := cap.slot;
      new_add.beat := cap.beat;
    endif;

    -- DRAIN CAPTURE
    pop := ready & release_count > 0;
    release_count := release_count - (pop ? 1 : 0);
    if drain_rd.valid then
      s := drain_rd.slot;
      if write_hits(add, s, drain_rd.word) then
        word_value := add.data;
      elsif write_hits(sum1, s, drain_rd.word) then
        word_value := sum1.data;
      elsif write_hits(sum2, s, drain_rd.word) then
        word_value := sum2.data;
      elsif write_hits(posted[pair_of(drain_rd.word)], s, drain_rd.word) then
        word_value := posted[pair_of(drain_rd.word)].data;
      elsif isundefined(drain_rd.data) then
        error "drained word read a row that was never written";
      else
        word_value := drain_rd.data;
      endif;
      if word_value != slot[s].threshold then
        error "drained word misses an update";
      endif;
      if drain_rd.word != slot[s].captured then
        error "drained words out of order";
      endif;
      if release_count = RELEASE_DEPTH then
        error "release buffer overrun";
      endif;
      release_count := release_count + 1;
      slot[s].captured := slot[s].captured + 1;
      if slot[s].captured = slot[s].length then
        undefine slot[s];
        slot[s].state := S_IDLE;
        seq[s].state := SEQ_IDLE;
        undefine seq[s].length;
        undefine seq[s].threshold;
        for b: BeatNum do
          undefine new_sram[s][b];
        end;
      endif;
    endif;

    -- DRAIN READ
    clear_drain(new_drain_rd);
    new_drain_cmd := drain_cmd;
    if drain_cmd.valid & drain_read then
      new_drain_rd := drain_cmd;
      if isundefined(sram[drain_cmd.slot][drain_cmd.word]) then
        undefine new_drain_rd.data;
      else
        new_drain_rd.data := sram[drain_cmd.slot][drain_cmd.word];
      endif;
      clear_drain(new_drain_cmd);
    endif;

    -- ISSUE
    clear_beat(new_cmd);
    if head.valid then
      new_cmd := head;
      if head.first then
        new_cmd.source := SRC_FIRST;
      elsif beat_hits(cmd, head.slot, head.beat) | beat_hits(rd, head.slot, head.beat)
            | beat_hits(cap, head.slot, head.beat) then
        new_cmd.source := SRC_PIPE;
      elsif write_hits(add, head.slot, head.beat) then
        -- The add register is written at this edge or posted, so its value is copied.
        new_cmd.source := SRC_COPY;
        new_cmd.data := add.data;
      elsif write_hits(posted[pair_of(head.beat)], head.slot, head.beat) then
        -- The posted write may land while the beat is in flight, so its value is copied.
        new_cmd.source := SRC_COPY;
        new_cmd.data := posted[pair_of(head.beat)].data;
      else
        new_cmd.source := SRC_SRAM;
      endif;

      s := head.slot;
      if head.first & head.last then
        slot[s].length := head.beat + 1;
      endif;
      if head.final then
        if draining(1-s) then
          slot[s].state := S_WAIT;
        else
          slot[s].state := S_DRAIN;
          slot[s].next := 0;
          slot[s].captured := 0;
        endif;
      endif;
    endif;

    -- DRAIN ISSUE
    -- A word waits while a beat to its row is issuing or in the command register, because
    -- that beat's sum is not ready when the word is captured.
    for d: SlotId do
      if slot[d].state = S_DRAIN & !new_drain_cmd.valid & slot[d].next < slot[d].length then
        drain_blocked := beat_hits(head, d, slot[d].next) | beat_hits(cmd, d, slot[d].next);
        in_flight := release_count + (new_drain_rd.valid ? 1 : 0) + 1;
        if in_flight > RELEASE_DEPTH then
          if !release_stalled then
            error "drain paused with rel_ready held high";
          endif;
        elsif !drain_blocked then
          new_drain_cmd.valid := true;
          new_drain_cmd.slot := d;
          new_drain_cmd.word := slot[d].next;
          undefine new_drain_cmd.data;
          slot[d].next := slot[d].next + 1;
        endif;
      endif;
    end;

    -- NEXT DRAIN
    for d: SlotId do
      if slot[d].state = S_WAIT & slot[1-d].state != S_DRAIN then
        slot[d].state := S_DRAIN;
        slot[d].next := 0;
        slot[d].captured := 0;
      endif;
    end;

    -- INGRESS
    clear_beat(new_head);
    if send != SLOTS then
      s := send;
      new_head.valid := true;
      new_head.slot := s;
      new_head.beat := seq[s].beat;
      new_head.first := (seq[s].pass = 0);
      new_head.last := (seq[s].beat = seq[s].length - 1);
      new_head.pass := seq[s].pass;
      new_head.final := (seq[s].beat = seq[s].length - 1) & (seq[s].pass = seq[s].threshold - 1);
      undefine new_head.source;
      undefine new_head.data;
      if seq[s].beat = seq[s].length - 1 then
        seq[s].beat := 0;
        if new_head.final then
          seq[s].state := SEQ_DONE;
          undefine seq[s].pass;
          undefine seq[s].beat;
        else
          seq[s].pass := seq[s].pass + 1;
        endif;
      else
        seq[s].beat := seq[s].beat + 1;
      endif;
    endif;

    head := new_head;
    cmd := new_cmd;
    rd := new_rd;
    cap := new_cap;
    sum2 := sum1;
    sum1 := add;
    add := new_add;
    posted := new_posted;
    sram := new_sram;
    drain_cmd := new_drain_cmd;
    drain_rd := new_drain_rd;
  end;
endruleset;

-- RESET STATE

startstate
begin
  for s: SlotId do
    undefine seq[s];
    seq[s].state := SEQ_IDLE;
    undefine slot[s];
    slot[s].state := S_IDLE;
    for b: BeatNum do
      undefine sram[s][b];
    end;
  end;
  clear_beat(head);
  clear_beat(cmd);
  clear_beat(rd);
  clear_beat(cap);
  clear_write(add);
  clear_write(sum1);
  clear_write(sum2);
  for p: Pair do
    clear_write(posted[p]);
  end;
  clear_drain(drain_cmd);
  clear_drain(drain_rd);
  release_count := 0;
  release_stalled := false;
end;

-- PROPERTIES

invariant "one drain at a time"
  !(slot[0].state = S_DRAIN & slot[1].state = S_DRAIN);

liveness "every drain ends"
  slot[0].state != S_DRAIN & slot[0].state != S_WAIT
  & slot[1].state != S_DRAIN & slot[1].state != S_WAIT;
