-- ============================================================================
-- return_pipeline.m
-- Return bus, SRAM pairs and write-back, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLICES        : 1;
  PAIRS         : 2;
  QUADS         : 2;
  SLOTS         : 3;
  CHANNELS      : 4;
  WIDTHS        : 2;

  -- longest wait of the head slot for a read, over its settle time, the
  -- buffer spacing and a run of held writes to one pair
  WAIT_LIMIT    : 6;

  -- Rule switches. Either set to false gives the plan as it stood before the
  -- second review.
  BUFFER_SPACING : true;
  HOLD_RELOAD    : true;

-- ---------------------------------------------------------------- types
type
  slot_t    : 0..SLOTS-1;
  quad_t    : 0..QUADS-1;
  slice_t   : 0..SLICES-1;
  pair_t    : 0..PAIRS-1;
  gen_t     : 0..1;
  chan_t    : 1..CHANNELS;
  count_t   : 0..QUADS;

  -- texels are tracked only as the instance that wrote them
  data_t : record
    slot : slot_t;
    gen  : gen_t;
  end;

  return_t : record
    valid : boolean;
    slot  : slot_t;
    quad  : quad_t;
  end;

  beat_t : record
    wr_valid      : boolean;
    wr_slot       : slot_t;
    wr_quad       : quad_t;
    wr_gen        : gen_t;
    rd_valid      : boolean;
    rd_pair       : pair_t;
    rd_slot       : slot_t;
    rd_gen        : gen_t;
    info_valid    : boolean;
    info_channels : chan_t;
  end;

  hold_t : record
    valid : boolean;
    slot  : slot_t;
    gen   : gen_t;
  end;

  info_t : record
    valid    : boolean;
    data     : data_t;
    channels : chan_t;
  end;

  writeback_t : record
    active   : boolean;
    data     : data_t;
    channels : chan_t;
    next     : 0..CHANNELS;
  end;

  slot_entry_t : record
    active   : boolean;
    gen      : gen_t;
    channels : chan_t;
    arrived  : array [quad_t] of boolean;
    count    : count_t;
    settle   : 0..2;
  end;

-- ---------------------------------------------------------------- state
var
  -- top
  slots         : array [slot_t] of slot_entry_t;
  input_reg     : return_t;
  lookup_reg    : return_t;
  queue         : array [0..SLOTS-1] of slot_t;
  queue_count   : 0..SLOTS;
  second_read   : boolean;
  spacing       : 0..CHANNELS-2;
  head_wait     : 0..WAIT_LIMIT;
  held_valid    : boolean;
  held_slice    : slice_t;
  held_pair     : pair_t;
  bus           : beat_t;

  -- slices
  capture       : beat_t;
  hold          : array [slice_t] of array [pair_t] of hold_t;
  sram          : array [slice_t] of array [pair_t] of array [slot_t] of gen_t;
  sram_out      : array [slice_t] of array [pair_t] of data_t;
  load_first    : boolean;
  buffer        : array [slice_t] of array [pair_t] of data_t;
  info_next     : info_t;
  writeback     : writeback_t;

-- ---------------------------------------------------------------- helpers
function slice_of(q : quad_t) : slice_t;
begin
  return q / PAIRS;
end;

function pair_of(q : quad_t) : pair_t;
begin
  return q % PAIRS;
end;

function same_data(a : data_t; b : data_t) : boolean;
begin
  return !isundefined(a.slot) & a.slot = b.slot & a.gen = b.gen;
end;

procedure clear_beat(var b : beat_t);
begin
  b.wr_valid := false;
  undefine b.wr_slot;
  undefine b.wr_quad;
  undefine b.wr_gen;
  b.rd_valid := false;
  undefine b.rd_pair;
  undefine b.rd_slot;
  undefine b.rd_gen;
  b.info_valid := false;
  undefine b.info_channels;
end;

procedure clear_return(var r : return_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.quad;
end;

-- ---------------------------------------------------------------- clock edge
-- One rule is one core clock edge. The sampler picks the next return, the
-- sequencer may fill a free slot, and the completion scheduler reads as early
-- as the rules allow.
ruleset arrival : 0..SLOTS*QUADS; fill : 0..SLOTS*WIDTHS do
  rule "core clock edge"
    (arrival = 0 |
       (slots[(arrival-1) / QUADS].active &
        !slots[(arrival-1) / QUADS].arrived[(arrival-1) % QUADS])) &
    (fill = 0 | !slots[(fill-1) / WIDTHS].active)
  ==>
  var data    : data_t;
  var done    : boolean;
  var drain   : boolean;
  var read    : boolean;
  var write   : boolean;
  var head    : slot_t;
  var pair    : pair_t;
  var allowed : boolean;
  var s       : slot_t;
  begin

    -- write-back channel
    done := false;
    if writeback.active then
      for x : slice_t do
        for p : pair_t do
          assert same_data(buffer[x][p], writeback.data)
            "write-back beat carries another slot's texels";
        end;
      end;
      writeback.next := writeback.next + 1;
      done := writeback.next = writeback.channels;
    end;

    if info_next.valid then
      assert !writeback.active | done "write-back of a slot cut short";
      for x : slice_t do
        assert same_data(buffer[x][0], info_next.data)
          "channel 0 carries another slot's texels in pair A";
        assert same_data(sram_out[x][PAIRS-1], info_next.data)
          "channel 0 carries another slot's texels in pair B";
      end;
      writeback.active := info_next.channels > 1;
      writeback.data := info_next.data;
      writeback.channels := info_next.channels;
      writeback.next := 1;
      for x : slice_t do
        buffer[x][PAIRS-1] := sram_out[x][PAIRS-1];
        undefine sram_out[x][PAIRS-1];
      end;
      if !writeback.active then
        done := true;
      else
        done := false;
      end;
    end;

    if done then
      writeback.active := false;
      undefine writeback.data;
      undefine writeback.channels;
      writeback.next := 0;
      for x : slice_t do
        for p : pair_t do
          undefine buffer[x][p];
        end;
      end;
    end;

    -- pair A data into the buffer
    if load_first then
      for x : slice_t do
        buffer[x][0] := sram_out[x][0];
        undefine sram_out[x][0];
      end;
    end;
    load_first := capture.rd_valid & capture.rd_pair = 0;

    -- information register
    if capture.rd_valid & capture.info_valid then
      info_next.valid := true;
      info_next.data.slot := capture.rd_slot;
      info_next.data.gen := capture.rd_gen;
      info_next.channels := capture.info_channels;
    else
      info_next.valid := false;
      undefine info_next.data;
      undefine info_next.channels;
    end;

    -- SRAM accesses of every slice
    for x : slice_t do
      for p : pair_t do
        drain := hold[x][p].valid;
        read := capture.rd_valid & capture.rd_pair = p;
        write := capture.wr_valid & slice_of(capture.wr_quad) = x &
                 pair_of(capture.wr_quad) = p;
        assert !(read & drain) "pair read meets a draining hold register";

        if drain then
          assert isundefined(sram[x][p][hold[x][p].slot]) "write over unread texels";
          sram[x][p][hold[x][p].slot] := hold[x][p].gen;
        end;

        if read then
          assert !isundefined(sram[x][p][capture.rd_slot]) "pair read before its write";
          assert sram[x][p][capture.rd_slot] = capture.rd_gen "pair read returns stale texels";
          sram_out[x][p].slot := capture.rd_slot;
          sram_out[x][p].gen := capture.rd_gen;
          undefine sram[x][p][capture.rd_slot];
        end;

        if write & (read | drain) then
          assert HOLD_RELOAD | !drain "hold register full when a write needs it";
          hold[x][p].valid := true;
          hold[x][p].slot := capture.wr_slot;
          hold[x][p].gen := capture.wr_gen;
        else
          hold[x][p].valid := false;
          undefine hold[x][p].slot;
          undefine hold[x][p].gen;
          if write then
            assert isundefined(sram[x][p][capture.wr_slot]) "write over unread texels";
            sram[x][p][capture.wr_slot] := capture.wr_gen;
          end;
        end;
      end;
    end;

    -- return capture
    capture := bus;

    -- return broadcast, write part
    clear_beat(bus);
    if lookup_reg.valid then
      bus.wr_valid := true;
      bus.wr_slot := lookup_reg.slot;
      bus.wr_quad := lookup_reg.quad;
      bus.wr_gen := slots[lookup_reg.slot].gen;
    end;

    -- completion scheduler
    allowed := false;
    if queue_count > 0 then
      head := queue[0];
      if second_read then
        pair := PAIRS - 1;
      else
        pair := 0;
      end;
      allowed := slots[head].settle = 0 &
                 (second_read | spacing = 0) &
                 !(held_valid & held_pair = pair);
    end;
    if spacing > 0 then
      spacing := spacing - 1;
    end;

    -- deadlock watchdog
    if queue_count > 0 & !allowed then
      assert head_wait < WAIT_LIMIT "head slot waits too long for a read";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    end;

    if allowed then
      bus.rd_valid := true;
      bus.rd_pair := pair;
      bus.rd_slot := head;
      bus.rd_gen := slots[head].gen;
      if second_read then
        bus.info_valid := true;
        bus.info_channels := slots[head].channels;
        if BUFFER_SPACING & slots[head].channels > 2 then
          spacing := slots[head].channels - 2;
        end;
        second_read := false;

        -- slot is free once both reads are on the bus
        slots[head].active := false;
        undefine slots[head].channels;
        slots[head].count := 0;
        for q : quad_t do
          slots[head].arrived[q] := false;
        end;
        for i : 0..SLOTS-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i+1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      else
        second_read := true;
      end;
    end;

    -- hold register the top must avoid next beat
    if bus.wr_valid &
       ((bus.rd_valid & bus.rd_pair = pair_of(bus.wr_quad)) |
        (held_valid & held_slice = slice_of(bus.wr_quad) &
         held_pair = pair_of(bus.wr_quad))) then
      held_valid := true;
      held_slice := slice_of(bus.wr_quad);
      held_pair := pair_of(bus.wr_quad);
    else
      held_valid := false;
      undefine held_slice;
      undefine held_pair;
    end;

    for t : slot_t do
      if slots[t].settle > 0 then
        slots[t].settle := slots[t].settle - 1;
      end;
    end;

    -- return lookup with bypassed count
    lookup_reg := input_reg;
    if input_reg.valid then
      s := input_reg.slot;
      slots[s].count := slots[s].count + 1;
      if slots[s].count = QUADS then
        assert queue_count < SLOTS "completion queue overflow";
        queue[queue_count] := s;
        queue_count := queue_count + 1;
        slots[s].settle := 2;
      end;
    end;

    -- sampler return
    if arrival = 0 then
      clear_return(input_reg);
    else
      input_reg.valid := true;
      input_reg.slot := (arrival - 1) / QUADS;
      input_reg.quad := (arrival - 1) % QUADS;
      slots[input_reg.slot].arrived[input_reg.quad] := true;
    end;

    -- intake fills a slot
    if fill != 0 then
      s := (fill - 1) / WIDTHS;
      slots[s].active := true;
      slots[s].gen := 1 - slots[s].gen;
      if (fill - 1) % WIDTHS = 0 then
        slots[s].channels := 1;
      else
        slots[s].channels := CHANNELS;
      end;
      slots[s].count := 0;
      slots[s].settle := 0;
      for q : quad_t do
        slots[s].arrived[q] := false;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  for s : slot_t do
    slots[s].active := false;
    slots[s].gen := 0;
    undefine slots[s].channels;
    slots[s].count := 0;
    slots[s].settle := 0;
    for q : quad_t do
      slots[s].arrived[q] := false;
    end;
  end;
  clear_return(input_reg);
  clear_return(lookup_reg);
  undefine queue;
  queue_count := 0;
  second_read := false;
  spacing := 0;
  head_wait := 0;
  held_valid := false;
  undefine held_slice;
  undefine held_pair;
  clear_beat(bus);
  clear_beat(capture);
  for x : slice_t do
    for p : pair_t do
      hold[x][p].valid := false;
      undefine hold[x][p].slot;
      undefine hold[x][p].gen;
      undefine sram[x][p];
      undefine sram_out[x][p];
      undefine buffer[x][p];
    end;
  end;
  load_first := false;
  info_next.valid := false;
  undefine info_next.data;
  undefine info_next.channels;
  writeback.active := false;
  undefine writeback.data;
  undefine writeback.channels;
  writeback.next := 0;
end;

-- ---------------------------------------------------------------- properties
invariant "at most one hold register full"
  forall x : slice_t do forall p : pair_t do
    !hold[x][p].valid |
    forall y : slice_t do forall r : pair_t do
      (x = y & p = r) | !hold[y][r].valid
    end end
  end end;
