-- ============================================================================
-- messages.m
-- Tag, credit and slot messages of the block
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS          : 2;
  TAG_VALUES     : 3;
  TAG_LIMIT      : 2;
  PACKET_QUADS   : 2;
  MAX_QUADS      : 3;
  REQ_LIMIT      : 2;
  RET_DEPTH      : 2;
  QUEUE_DEPTH    : 2;
  TICKETS        : 3;

  -- Set to true to retire an empty instruction at intake instead of in the
  -- issue queue, which is the plan as first written.
  EMPTY_AT_INTAKE : false;

-- ---------------------------------------------------------------- types
type
  slot_t    : 0..SLOTS-1;
  tag_t     : 0..TAG_VALUES-1;
  pos_t     : 0..PACKET_QUADS-1;
  quad_t    : 0..MAX_QUADS-1;
  count_t   : 0..MAX_QUADS;
  ticket_t  : 0..TICKETS-1;
  req_n     : 0..REQ_LIMIT;
  ret_n     : 0..RET_DEPTH;
  queue_n   : 0..QUEUE_DEPTH;
  kind_t    : enum { GOOD, BAD_TAG, BAD_POS, REPEAT };

  instr_t : record
    empty  : boolean;
    slot   : slot_t;
    ticket : ticket_t;
  end;

  slot_entry_t : record
    busy   : boolean;
    sourced: boolean;
    quads  : count_t;
    count  : count_t;
    seen   : array [quad_t] of boolean;
  end;

  tag_entry_t : record
    valid  : boolean;
    slot   : slot_t;
    first  : quad_t;
    length : pos_t;
    got    : array [pos_t] of boolean;
  end;

  -- the kind, quad and slot fields are the checker's own and have no port
  beat_t : record
    tag    : tag_t;
    pos    : pos_t;
    kind   : kind_t;
    quad   : quad_t;
    slot   : slot_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- intake and issue
  issue_queue   : array [0..QUEUE_DEPTH-1] of instr_t;
  issue_count   : queue_n;
  packet_queue  : array [0..QUEUE_DEPTH-1] of slot_t;
  packet_count  : queue_n;
  quads_sent    : count_t;
  current_tag   : tag_t;

  -- tables
  slots         : array [slot_t] of slot_entry_t;
  tags          : array [tag_t] of tag_entry_t;

  -- request credits
  outstanding   : req_n;
  credit_wire   : req_n;

  -- return FIFO and its credits
  return_fifo   : array [0..RET_DEPTH-1] of beat_t;
  fifo_count    : ret_n;
  return_wire   : ret_n;

  -- sampler
  sampler_pool  : array [0..REQ_LIMIT-1] of beat_t;
  pool_count    : req_n;
  sampler_credit: ret_n;
  returned      : array [tag_t] of array [pos_t] of boolean;

  -- sequencer
  next_ticket   : ticket_t;
  src_ticket    : ticket_t;
  resets_left   : 0..1;

-- ---------------------------------------------------------------- helpers
function tags_in_use() : 0..TAG_VALUES;
var n : 0..TAG_VALUES;
begin
  n := 0;
  for t : tag_t do
    if tags[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function quads_seen(s : slot_t) : count_t;
var n : count_t;
begin
  n := 0;
  for q : quad_t do
    if slots[s].seen[q] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_t do !slots[s].busy end;
end;

function malformed_in_fifo() : boolean;
begin
  return exists i : 0..RET_DEPTH-1 do
    i < fifo_count & return_fifo[i].kind != GOOD
  end;
end;

function tag_stays_live(t : tag_t) : boolean;
begin
  -- some position of the packet has not left the sampler yet, so the tag
  -- cannot be freed before a beat queued now is looked up
  return tags[t].valid &
         exists p : pos_t do p <= tags[t].length & !returned[t][p] end;
end;

procedure clear_everything();
begin
  for i : 0..QUEUE_DEPTH-1 do
    undefine issue_queue[i];
    undefine packet_queue[i];
  end;
  issue_count := 0;
  packet_count := 0;
  quads_sent := 0;
  undefine current_tag;

  for s : slot_t do
    slots[s].busy := false;
    slots[s].sourced := false;
    slots[s].quads := 0;
    slots[s].count := 0;
    for q : quad_t do
      slots[s].seen[q] := false;
    end;
  end;

  for t : tag_t do
    tags[t].valid := false;
    undefine tags[t].slot;
    undefine tags[t].first;
    undefine tags[t].length;
    for p : pos_t do
      tags[t].got[p] := false;
      returned[t][p] := false;
    end;
  end;

  outstanding := 0;
  credit_wire := 0;
  for i : 0..RET_DEPTH-1 do
    undefine return_fifo[i];
  end;
  fifo_count := 0;
  return_wire := 0;
  for i : 0..REQ_LIMIT-1 do
    undefine sampler_pool[i];
  end;
  pool_count := 0;
  sampler_credit := RET_DEPTH;

  next_ticket := 0;
  src_ticket := 0;
end;

-- ---------------------------------------------------------------- sequencer pulses
procedure source_pulse(instr : instr_t);
begin
  assert instr.ticket = src_ticket "source pulses out of acceptance order";
  src_ticket := (src_ticket + 1) % TICKETS;
  if !instr.empty then
    assert !slots[instr.slot].sourced "second source pulse for one instruction";
    slots[instr.slot].sourced := true;
  end;
end;

procedure done_pulse(s : slot_t);
begin
  assert slots[s].sourced "done pulse before the source pulse";
end;

-- ---------------------------------------------------------------- intake
ruleset quads : count_t do
  rule "accept instruction"
    issue_count < QUEUE_DEPTH & (quads = 0 | free_slot_exists())
  ==>
  var instr : instr_t;
  var s : slot_t;
  begin
    instr.empty := quads = 0;
    instr.ticket := next_ticket;
    next_ticket := (next_ticket + 1) % TICKETS;

    if quads = 0 then
      undefine instr.slot;
      if EMPTY_AT_INTAKE then
        source_pulse(instr);
      else
        issue_queue[issue_count] := instr;
        issue_count := issue_count + 1;
      end;
    else
      s := 0;
      while slots[s].busy do
        s := s + 1;
      end;
      slots[s].busy := true;
      slots[s].quads := quads;
      slots[s].count := 0;
      instr.slot := s;
      issue_queue[issue_count] := instr;
      issue_count := issue_count + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------- issue
rule "issue head"
  issue_count > 0 & (issue_queue[0].empty | packet_count < QUEUE_DEPTH)
==>
var instr : instr_t;
begin
  instr := issue_queue[0];
  source_pulse(instr);
  if !instr.empty then
    packet_queue[packet_count] := instr.slot;
    packet_count := packet_count + 1;
  end;

  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < issue_count then
      issue_queue[i] := issue_queue[i+1];
    end;
  end;
  issue_count := issue_count - 1;
  undefine issue_queue[issue_count];
end;

-- ---------------------------------------------------------------- packetizer
rule "send quad"
  packet_count > 0 & outstanding < REQ_LIMIT &
  (quads_sent % PACKET_QUADS != 0 | tags_in_use() < TAG_LIMIT)
==>
var s : slot_t;
var t : tag_t;
var beat : beat_t;
var remaining : count_t;
begin
  s := packet_queue[0];

  -- new packet takes the lowest free tag
  if quads_sent % PACKET_QUADS = 0 then
    t := 0;
    while tags[t].valid do
      t := t + 1;
    end;
    tags[t].valid := true;
    tags[t].slot := s;
    tags[t].first := quads_sent;
    remaining := slots[s].quads - quads_sent;
    if remaining >= PACKET_QUADS then
      tags[t].length := PACKET_QUADS - 1;
    else
      tags[t].length := remaining - 1;
    end;
    for p : pos_t do
      tags[t].got[p] := false;
      returned[t][p] := false;
    end;
    current_tag := t;
  end;

  beat.tag := current_tag;
  beat.pos := quads_sent % PACKET_QUADS;
  beat.kind := GOOD;
  beat.quad := quads_sent;
  beat.slot := s;
  assert pool_count < REQ_LIMIT "request beat without a free sampler entry";
  sampler_pool[pool_count] := beat;
  pool_count := pool_count + 1;
  outstanding := outstanding + 1;
  quads_sent := quads_sent + 1;

  -- last quad frees the staging entry
  if quads_sent = slots[s].quads then
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < packet_count then
        packet_queue[i] := packet_queue[i+1];
      end;
    end;
    packet_count := packet_count - 1;
    undefine packet_queue[packet_count];
    quads_sent := 0;
    undefine current_tag;
  end;
end;

rule "request credit arrives"
  credit_wire > 0
==>
begin
  assert outstanding > 0 "request credit with no beat outstanding";
  outstanding := outstanding - 1;
  credit_wire := credit_wire - 1;
end;

-- ---------------------------------------------------------------- sampler
ruleset i : 0..REQ_LIMIT-1 do
  rule "sampler returns quad"
    i < pool_count & sampler_credit > 0
  ==>
  var beat : beat_t;
  begin
    beat := sampler_pool[i];
    for j : 0..REQ_LIMIT-2 do
      if j >= i & j + 1 < pool_count then
        sampler_pool[j] := sampler_pool[j+1];
      end;
    end;
    pool_count := pool_count - 1;
    undefine sampler_pool[pool_count];
    returned[beat.tag][beat.pos] := true;

    assert fifo_count < RET_DEPTH "return beat without a free FIFO entry";
    return_fifo[fifo_count] := beat;
    fifo_count := fifo_count + 1;
    sampler_credit := sampler_credit - 1;
    credit_wire := credit_wire + 1;
  end;
end;

-- Injected beats are limited to one in the FIFO at a time. A repeat or a bad
-- position is only sent while its tag is certain to be live at the lookup,
-- because a stray beat for a tag that was freed and taken again cannot be told
-- from a good one.
ruleset t : tag_t; p : pos_t; kind : kind_t do
  rule "sampler sends malformed beat"
    kind != GOOD & sampler_credit > 0 & !malformed_in_fifo() &
    ((kind = BAD_TAG & t >= TAG_LIMIT & p = 0) |
     (kind = BAD_POS & tag_stays_live(t) & p > tags[t].length) |
     (kind = REPEAT & tag_stays_live(t) & returned[t][p]))
  ==>
  var beat : beat_t;
  begin
    beat.tag := t;
    beat.pos := p;
    beat.kind := kind;
    undefine beat.quad;
    undefine beat.slot;
    assert fifo_count < RET_DEPTH "return beat without a free FIFO entry";
    return_fifo[fifo_count] := beat;
    fifo_count := fifo_count + 1;
    sampler_credit := sampler_credit - 1;
  end;
end;

rule "return credit arrives"
  return_wire > 0
==>
begin
  assert sampler_credit < RET_DEPTH "return credit beyond the sampler's count";
  sampler_credit := sampler_credit + 1;
  return_wire := return_wire - 1;
end;

-- ---------------------------------------------------------------- return lookup
rule "look up return"
  fifo_count > 0
==>
var beat : beat_t;
var t : tag_t;
var s : slot_t;
var all_got : boolean;
begin
  beat := return_fifo[0];
  for i : 0..RET_DEPTH-2 do
    if i + 1 < fifo_count then
      return_fifo[i] := return_fifo[i+1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine return_fifo[fifo_count];
  return_wire := return_wire + 1;
  t := beat.tag;

  -- checks in the order of the specification
  if !tags[t].valid then
    assert beat.kind = BAD_TAG "good beat dropped as unknown tag";
  elsif beat.pos > tags[t].length then
    assert beat.kind = BAD_POS "good beat dropped as bad position";
  elsif tags[t].got[beat.pos] then
    assert beat.kind = REPEAT "good beat dropped as repeat";
  else
    assert beat.kind = GOOD "malformed beat counted";
    s := tags[t].slot;
    assert beat.slot = s "return counted for a slot that does not own it";
    assert slots[s].busy "return counted for a free slot";
    assert !slots[s].seen[beat.quad] "quad counted twice";
    slots[s].seen[beat.quad] := true;
    slots[s].count := slots[s].count + 1;

    -- count first, then free the tag in the same step
    tags[t].got[beat.pos] := true;
    all_got := forall p : pos_t do p > tags[t].length | tags[t].got[p] end;
    if all_got then
      tags[t].valid := false;
      undefine tags[t].slot;
      undefine tags[t].first;
      undefine tags[t].length;
      for p : pos_t do
        tags[t].got[p] := false;
      end;
    end;

    if slots[s].count = slots[s].quads then
      assert forall q : quad_t do q >= slots[s].quads | slots[s].seen[q] end
        "slot completed before all of its quads returned";
      done_pulse(s);
      slots[s].busy := false;
      slots[s].sourced := false;
      slots[s].quads := 0;
      slots[s].count := 0;
      for q : quad_t do
        slots[s].seen[q] := false;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- core reset
-- The sequencer, the sampler and the block share the reset, so everything in
-- flight on both sides of the link is lost together.
rule "core reset"
  resets_left > 0
==>
begin
  clear_everything();
  resets_left := resets_left - 1;
end;

startstate "reset"
begin
  clear_everything();
  resets_left := 1;
end;

-- ---------------------------------------------------------------- properties
invariant "request credits conserved"
  (REQ_LIMIT - outstanding) + pool_count + credit_wire = REQ_LIMIT;

invariant "return credits conserved"
  sampler_credit + fifo_count + return_wire = RET_DEPTH;

invariant "tag limit held"
  tags_in_use() <= TAG_LIMIT;

invariant "tag held by one packet"
  forall i : 0..REQ_LIMIT-1 do
    i >= pool_count |
    (tags[sampler_pool[i].tag].valid &
     tags[sampler_pool[i].tag].slot = sampler_pool[i].slot &
     tags[sampler_pool[i].tag].first + sampler_pool[i].pos = sampler_pool[i].quad)
  end &
  forall i : 0..RET_DEPTH-1 do
    i >= fifo_count | return_fifo[i].kind != GOOD |
    (tags[return_fifo[i].tag].valid &
     tags[return_fifo[i].tag].slot = return_fifo[i].slot &
     tags[return_fifo[i].tag].first + return_fifo[i].pos = return_fifo[i].quad)
  end;

invariant "slot count matches quads seen"
  forall s : slot_t do
    !slots[s].busy | slots[s].count = quads_seen(s)
  end;

liveness "every accepted instruction completes"
  issue_count = 0 & forall s : slot_t do !slots[s].busy end;
