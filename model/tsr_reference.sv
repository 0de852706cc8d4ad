// ============================================================================
// tsr_reference.sv
// Reference model of the block at its ports
// ============================================================================

package tsr_reference_pkg;

  import tsr_pkg::*;

  typedef logic [QUAD_DATA_BITS-1:0] quad_data_t;
  typedef logic [RF_DATA_BITS-1:0]   rf_word_t;
  typedef logic [RF_ADDR_BITS-1:0]   rf_addr_t;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int          id;
    instr_t      instr;
    bit          empty;
    int          quad_count;
    int          channel_count;
    int          accept_cycle;
    quad_data_t  coords [QUADS];
    quad_data_t  texels [QUADS];
    bit          returned [QUADS];
    int          returns_left;
    int          complete_cycle;
    int          src_cycle;
    int          done_cycle;
    bit          src_seen;
    bit          done_seen;
    int          reads_seen [SLICES];
    int          last_read_cycle [SLICES];
    int          next_channel [SLICES];
    int          read_start;
    int          write_start;
    int          first_write_cycle;
    int          last_write_cycle;
    int          first_request_cycle;
    int          last_request_cycle;
    int          far_request_cycle;
  } instruction_t;

  typedef struct {
    int          id;
    int          quad;
    int          pos;
    bit          last;
    int          length;
    logic [3:0]  lanes;
    logic [5:0]  desc;
    quad_data_t  data;
  } request_t;

  typedef struct {
    bit          in_use;
    int          id;
    int          length;
    int          sent;
    int          left;
    int          quads [4];
    bit          returned [4];
  } tag_entry_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  // Cycles from the one in which an instruction is offered and taken to its
  // source pulse, when nothing is ahead of it
  localparam int EMPTY_SOURCE_DELAY = 9;

  class tsr_reference;

    int                   error_count;
    int                   cycle;

    instruction_t         instructions [int];
    int                   next_id;
    int                   source_order [$];
    request_t             requests [$];
    tag_entry_t           tags [TAGS];
    int                   open_tag;
    int                   empty_done_id;
    int                   accepted;
    int                   retired;
    int                   completed_ids [$];
    int                   read_queue [$];
    int                   last_read_start;
    int                   last_source_cycle;
    int                   done_queue [$];
    int                   writeback_id;
    int                   writeback_end;

    int                   requests_outstanding;
    int                   requests_sent;
    int                   requests_outstanding_max;
    int                   tags_in_use;
    int                   tags_in_use_max;

    int                   errors_tag;
    int                   errors_pos;
    int                   errors_repeat;

    int                   write_back_starts [SLICES][$];
    int                   request_starts [$];
    int                   request_spans [$];
    int                   return_starts [$];
    int                   return_latencies [$];
    int                   request_latencies [$];

    // fabric register values and the limits the core may still be using
    int                   register_req_credits;
    int                   register_tag_limit;
    int                   req_limit_bound;
    int                   req_limit_changed;
    int                   tag_limit_bound;
    int                   tag_limit_changed;
    int                   limit_settle_cycles;

    function new();
      error_count = 0;
      cycle = 0;
      next_id = 0;
      accepted = 0;
      retired = 0;
      requests_sent = 0;
      requests_outstanding_max = 0;
      tags_in_use_max = 0;
      req_limit_bound = REQ_CREDITS_MAX;
      tag_limit_bound = TAGS;
      req_limit_changed = -1000;
      tag_limit_changed = -1000;
      limit_settle_cycles = 100;
      register_req_credits = REQ_CREDITS_MAX;
      register_tag_limit = TAGS;
      core_reset(0);
    endfunction

    // ------------------------------------------------------------ reporting
    function void fail(string message);
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------ instruction fields
    function automatic int count_channels(logic [CHANNELS-1:0] mask);
      int count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        count += int'(mask[c]);
      end
      return count;
    endfunction

    function automatic int channel_of(logic [CHANNELS-1:0] mask, int index);
      int seen = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) begin
          if (seen == index) begin
            return c;
          end
          seen++;
        end
      end
      return -1;
    endfunction

    function automatic logic [3:0] quad_lanes(instr_t instr, int quad);
      return instr.active_mask[4*quad +: 4];
    endfunction

    function automatic bit is_empty(instr_t instr);
      return instr.active_mask == '0 || instr.channel_mask == '0;
    endfunction

    function automatic bit slice_has_lanes(instr_t instr, int slice);
      return instr.active_mask[slice*LANES_PER_SLICE +: LANES_PER_SLICE] != '0;
    endfunction

    // A slice reads coordinates when one of its quads is sent, because the
    // inactive lanes of a sent quad carry register-file contents too.
    function automatic bit slice_sends(instr_t instr, int slice);
      for (int q = 0; q < QUADS; q++) begin
        if (int'(quad_slice(QUAD_BITS'(q))) == slice && quad_lanes(instr, q) != 4'b0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function automatic bit register_in(logic [7:0] register, logic [7:0] first, int count);
      logic [7:0] offset = register - first;
      return int'(offset) < count;
    endfunction

    function automatic bit ranges_overlap(logic [7:0] first_a, int count_a, logic [7:0] first_b, int count_b);
      for (int k = 0; k < count_a; k++) begin
        if (register_in(first_a + 8'(k), first_b, count_b)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------ resets
    function void core_reset(int at_cycle);
      instructions.delete();
      source_order.delete();
      requests.delete();
      completed_ids.delete();
      read_queue.delete();
      done_queue.delete();
      last_read_start = -100;
      last_source_cycle = -100;
      writeback_id = -1;
      writeback_end = -100;
      for (int t = 0; t < TAGS; t++) begin
        tags[t].in_use = 0;
      end
      open_tag = -1;
      empty_done_id = -1;
      requests_outstanding = 0;
      tags_in_use = 0;
      errors_tag = 0;
      errors_pos = 0;
      errors_repeat = 0;
      // the core runs on its defaults until the register image arrives
      note_req_limit(at_cycle, REQ_CREDITS_MAX, register_req_credits);
      note_tag_limit(at_cycle, TAGS, register_tag_limit);
    endfunction

    function void fabric_reset(int at_cycle);
      note_req_limit(at_cycle, register_req_credits, REQ_CREDITS_MAX);
      note_tag_limit(at_cycle, register_tag_limit, TAGS);
      register_req_credits = REQ_CREDITS_MAX;
      register_tag_limit = TAGS;
    endfunction

    // ------------------------------------------------------------ limits
    function automatic int effective_req_limit(int value);
      return value > REQ_CREDITS_MAX ? REQ_CREDITS_MAX : value;
    endfunction

    function automatic int effective_tag_limit(int value);
      return value > TAGS ? TAGS : value;
    endfunction

    // While a new limit crosses to the core, the old and the new value may
    // both be in force. The bound is the larger one until the window ends.
    function void note_req_limit(int at_cycle, int old_value, int new_value);
      int limit = effective_req_limit(new_value > old_value ? new_value : old_value);
      if (at_cycle - req_limit_changed < limit_settle_cycles && req_limit_bound > limit) limit = req_limit_bound;
      req_limit_bound = limit;
      req_limit_changed = at_cycle;
    endfunction

    function void note_tag_limit(int at_cycle, int old_value, int new_value);
      int limit = effective_tag_limit(new_value > old_value ? new_value : old_value);
      if (at_cycle - tag_limit_changed < limit_settle_cycles && tag_limit_bound > limit) limit = tag_limit_bound;
      tag_limit_bound = limit;
      tag_limit_changed = at_cycle;
    endfunction

    function automatic int current_req_limit();
      return effective_req_limit(register_req_credits);
    endfunction

    function automatic int current_tag_limit();
      return effective_tag_limit(register_tag_limit);
    endfunction

    function automatic int req_bound();
      if (cycle - req_limit_changed < limit_settle_cycles) begin
        return req_limit_bound;
      end
      return current_req_limit();
    endfunction

    function automatic int tag_bound();
      if (cycle - tag_limit_changed < limit_settle_cycles) begin
        return tag_limit_bound;
      end
      return current_tag_limit();
    endfunction

    // ------------------------------------------------------------ registers
    function void register_write(int at_cycle, logic [11:0] address, logic [31:0] data);
      case (address)
        12'h000: begin
          note_req_limit(at_cycle, register_req_credits, int'(data[4:0]));
          register_req_credits = int'(data[4:0]);
        end
        12'h004: begin
          note_tag_limit(at_cycle, register_tag_limit, int'(data[7:0]));
          register_tag_limit = int'(data[7:0]);
        end
        default: begin
        end
      endcase
    endfunction

    function automatic logic [31:0] error_register(logic [11:0] address);
      int count;
      case (address)
        12'h00C: count = errors_tag;
        12'h010: count = errors_pos;
        12'h014: count = errors_repeat;
        default: count = 0;
      endcase
      return 32'(count > 16'hFFFF ? 16'hFFFF : count);
    endfunction

    function automatic logic [31:0] idle_register(logic [11:0] address);
      case (address)
        12'h000: return 32'(register_req_credits);
        12'h004: return 32'(register_tag_limit);
        12'h008: return 32'(0);
        12'h00C, 12'h010, 12'h014: return error_register(address);
        default: return 32'(0);
      endcase
    endfunction

    // ------------------------------------------------------------ sequencer rules
    // The sequencer waits on the events that the block reports, exactly as a
    // shader core must: a writer of the same registers until its done, a
    // reader of the registers it rewrites until its source release.
    function automatic bit hazard(instr_t instr);
      int channels;
      if (is_empty(instr)) begin
        return 0;
      end
      channels = count_channels(instr.channel_mask);
      foreach (instructions[id]) begin
        instruction_t other = instructions[id];
        if (other.empty || other.instr.wave != instr.wave) begin
          continue;
        end
        if (!other.done_seen) begin
          if (ranges_overlap(instr.dest_reg, channels, other.instr.dest_reg, other.channel_count)) return 1;
          if (ranges_overlap(instr.coord_reg, 4, other.instr.dest_reg, other.channel_count)) return 1;
        end
        if (!other.src_seen) begin
          if (ranges_overlap(instr.dest_reg, channels, other.instr.coord_reg, 4)) return 1;
          if (ranges_overlap(instr.coord_reg, 4, other.instr.coord_reg, 4)) return 1;
        end
      end
      return 0;
    endfunction

    function automatic int pending();
      return instructions.num();
    endfunction

    // A slot is held at least until the write-back of its instruction starts.
    function automatic int slots_in_use();
      int count = 0;
      foreach (instructions[id]) if (!instructions[id].empty && instructions[id].write_start < 0) count++;
      return count;
    endfunction

    // ------------------------------------------------------------ acceptance
    function void accept(int at_cycle, instr_t instr, quad_data_t coords [QUADS]);
      instruction_t record;
      int index;
      int packet_first;
      record.id = next_id++;
      record.instr = instr;
      record.empty = is_empty(instr);
      record.channel_count = count_channels(instr.channel_mask);
      record.accept_cycle = at_cycle;
      record.quad_count = 0;
      record.src_seen = 0;
      record.done_seen = 0;
      record.complete_cycle = -1;
      record.read_start = -1;
      record.write_start = -1;
      record.first_write_cycle = -1;
      record.last_write_cycle = -1;
      record.first_request_cycle = -1;
      record.last_request_cycle = -1;
      record.far_request_cycle = -1;
      for (int s = 0; s < SLICES; s++) begin
        record.reads_seen[s] = 0;
        record.last_read_cycle[s] = -1;
        record.next_channel[s] = 0;
      end
      for (int q = 0; q < QUADS; q++) begin
        record.coords[q] = coords[q];
        record.texels[q] = 'x;
        record.returned[q] = 0;
        if (!record.empty && quad_lanes(instr, q) != 4'b0) begin
          record.quad_count++;
        end
      end
      record.returns_left = record.empty ? 0 : record.quad_count;
      instructions[record.id] = record;
      // one more is allowed, whose slot was freed by its reads before its writes
      if (!record.empty && slots_in_use() > SLOTS + 1) begin
        fail($sformatf("instruction %0d accepted with all %0d slots in use", record.id, SLOTS));
      end
      source_order.push_back(record.id);
      if (!record.empty) read_queue.push_back(record.id);
      accepted++;

      // packets of up to four non-empty quads in ascending order
      if (!record.empty) begin
        index = 0;
        for (int q = 0; q < QUADS; q++) begin
          request_t beat;
          if (quad_lanes(instr, q) == 4'b0) begin
            continue;
          end
          packet_first = index - (index % 4);
          beat.id = record.id;
          beat.quad = q;
          beat.pos = index % 4;
          beat.length = (record.quad_count - packet_first) < 4 ? record.quad_count - packet_first : 4;
          beat.last = (beat.pos == beat.length - 1);
          beat.lanes = quad_lanes(instr, q);
          beat.desc = instr.desc;
          beat.data = coords[q];
          requests.push_back(beat);
          index++;
        end
      end
    endfunction

    // ------------------------------------------------------------ register-file reads
    // Every slice reads the four coordinate registers in cycles C to C+3,
    // one instruction after another in acceptance order.
    function void check_read(int at_cycle, int slice, rf_addr_t address);
      logic [5:0] wave = address[RF_ADDR_BITS-1 -: WAVE_BITS];
      logic [7:0] register = address[REG_BITS-1:0];
      int id;
      int k;
      if (read_queue.size() == 0) begin
        fail($sformatf("slice %0d reads wave %0d register %0d with no instruction to read", slice, wave, register));
        return;
      end
      id = read_queue[0];
      if (instructions[id].read_start < 0) begin
        instructions[id].read_start = at_cycle;
        if (at_cycle < last_read_start + 4) begin
          fail($sformatf("reads of instruction %0d start %0d cycles after the previous instruction's",
                         id, at_cycle - last_read_start));
        end
        last_read_start = at_cycle;
      end
      k = at_cycle - instructions[id].read_start;
      if (wave != instructions[id].instr.wave || register != instructions[id].instr.coord_reg + 8'(k)) begin
        fail($sformatf("slice %0d reads wave %0d register %0d in cycle C+%0d of instruction %0d, expected wave %0d register %0d",
                       slice, wave, register, k, id, instructions[id].instr.wave,
                       8'(instructions[id].instr.coord_reg + 8'(k))));
        return;
      end
      instructions[id].reads_seen[slice] |= 1 << k;
      instructions[id].last_read_cycle[slice] = at_cycle;
    endfunction

    // ------------------------------------------------------------ sampler requests
    function void check_request(int at_cycle, logic [QUAD_DATA_BITS-1:0] data, logic [TAG_BITS-1:0] tag,
                                logic [1:0] pos, logic last, logic [3:0] lanes, logic [DESC_BITS-1:0] desc);
      request_t expected;
      int t = int'(tag);
      if (requests.size() == 0) begin
        fail($sformatf("request beat (tag %0d pos %0d) with no instruction to send", tag, pos));
        return;
      end
      expected = requests.pop_front();
      if (int'(pos) != expected.pos || last !== expected.last || lanes !== expected.lanes || desc !== expected.desc) begin
        fail($sformatf("request of instruction %0d quad %0d: pos %0d last %0d lanes %b desc %0d, expected pos %0d last %0d lanes %b desc %0d",
                       expected.id, expected.quad, pos, last, lanes, desc,
                       expected.pos, expected.last, expected.lanes, expected.desc));
      end
      if (data !== expected.data) begin
        fail($sformatf("request of instruction %0d quad %0d carries wrong coordinates (first word %h, expected %h)",
                       expected.id, expected.quad, data[31:0], expected.data[31:0]));
      end

      // tags
      if (expected.pos == 0) begin
        if (tags[t].in_use) begin
          fail($sformatf("tag %0d reused while instruction %0d still has returns outstanding on it", t, tags[t].id));
        end
        if (t >= tag_bound()) begin
          fail($sformatf("new packet takes tag %0d, limit %0d", t, tag_bound()));
        end
        tags[t].in_use = 1;
        tags[t].id = expected.id;
        tags[t].length = expected.length;
        tags[t].sent = 0;
        tags[t].left = expected.length;
        for (int p = 0; p < 4; p++) begin
          tags[t].returned[p] = 0;
          tags[t].quads[p] = -1;
        end
        open_tag = t;
        tags_in_use++;
        if (tags_in_use > tags_in_use_max) tags_in_use_max = tags_in_use;
        if (tags_in_use > tag_bound()) begin
          fail($sformatf("%0d tags in use at the sampler port, limit %0d", tags_in_use, tag_bound()));
        end
      end else if (t != open_tag) begin
        fail($sformatf("request of instruction %0d quad %0d pos %0d uses tag %0d, its packet took tag %0d",
                       expected.id, expected.quad, expected.pos, t, open_tag));
      end
      tags[t].quads[expected.pos] = expected.quad;
      tags[t].sent++;

      // credits
      requests_sent++;
      requests_outstanding++;
      if (requests_outstanding > requests_outstanding_max) requests_outstanding_max = requests_outstanding;
      if (requests_outstanding > req_bound()) begin
        fail($sformatf("%0d request beats outstanding, limit %0d", requests_outstanding, req_bound()));
      end

      if (instructions.exists(expected.id)) begin
        if ((requests.size() == 0 || requests[0].id != expected.id) && instructions[expected.id].quad_count == QUADS) begin
          request_spans.push_back(at_cycle - instructions[expected.id].first_request_cycle + 1);
        end
        if (instructions[expected.id].first_request_cycle < 0) begin
          instructions[expected.id].first_request_cycle = at_cycle;
          request_starts.push_back(at_cycle);
        end
        instructions[expected.id].last_request_cycle = at_cycle;
        if (int'(quad_slice(QUAD_BITS'(expected.quad))) == SLICES - 1 && instructions[expected.id].far_request_cycle < 0) begin
          instructions[expected.id].far_request_cycle = at_cycle;
          if (instructions[expected.id].last_read_cycle[SLICES-1] >= 0) begin
            request_latencies.push_back(at_cycle - instructions[expected.id].last_read_cycle[SLICES-1] - 1);
          end
        end
      end
    endfunction

    function void request_credit();
      requests_outstanding--;
      if (requests_outstanding < 0) begin
        fail("sampler returned more request credits than beats were sent");
        requests_outstanding = 0;
      end
    endfunction

    // Owner of a beat as the block should see it, for the sampler's ordering
    function automatic int tag_owner(int t);
      return tags[t].in_use ? tags[t].id : -1;
    endfunction

    function automatic int tag_quad(int t, int p);
      return tags[t].in_use ? tags[t].quads[p] : -1;
    endfunction

    // ------------------------------------------------------------ sampler returns
    // Classified in the order the lookup checks: unknown tag, bad position,
    // repeated position. A dropped beat has no effect but its count.
    function void observe_return(int at_cycle, logic [TAG_BITS-1:0] tag, logic [1:0] pos,
                                 logic [QUAD_DATA_BITS-1:0] data);
      int t = int'(tag);
      int p = int'(pos);
      int id;
      int quad;
      if (!tags[t].in_use) begin
        if (errors_tag < 16'hFFFF) errors_tag++;
        return;
      end
      if (p >= tags[t].length) begin
        if (errors_pos < 16'hFFFF) errors_pos++;
        return;
      end
      if (tags[t].returned[p]) begin
        if (errors_repeat < 16'hFFFF) errors_repeat++;
        return;
      end
      id = tags[t].id;
      quad = tags[t].quads[p];
      if (quad < 0) begin
        fail($sformatf("sampler returned tag %0d pos %0d before it was requested", t, p));
        return;
      end
      tags[t].returned[p] = 1;
      tags[t].left--;
      if (tags[t].left == 0) begin
        tags[t].in_use = 0;
        tags_in_use--;
      end
      if (!instructions.exists(id)) begin
        return;
      end
      if (instructions[id].returns_left == instructions[id].quad_count) begin
        return_starts.push_back(at_cycle);
      end
      instructions[id].texels[quad] = data;
      instructions[id].returned[quad] = 1;
      instructions[id].returns_left--;
      if (instructions[id].returns_left == 0) begin
        instructions[id].complete_cycle = at_cycle;
        completed_ids.push_back(id);
      end
    endfunction

    // ------------------------------------------------------------ register-file writes
    // Every slice with an active lane writes channel k of the enabled ones
    // in cycle W+k. Write-backs follow the order of final returns and never
    // interleave.
    function void check_write(int at_cycle, int slice, rf_addr_t address, logic [LANES_PER_SLICE-1:0] mask,
                              rf_word_t data);
      logic [5:0] wave = address[RF_ADDR_BITS-1 -: WAVE_BITS];
      logic [7:0] register = address[REG_BITS-1:0];
      logic [LANES_PER_SLICE-1:0] expected_mask;
      int index;
      int channel;
      int found = -1;
      foreach (instructions[id]) begin
        if (instructions[id].empty || instructions[id].done_seen) continue;
        if (instructions[id].instr.wave != wave) continue;
        if (register_in(register, instructions[id].instr.dest_reg, instructions[id].channel_count)) begin
          found = id;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("slice %0d writes wave %0d register %0d mask %b, which no pending instruction names",
                       slice, wave, register, mask));
        return;
      end
      if (instructions[found].returns_left != 0) begin
        fail($sformatf("slice %0d writes back instruction %0d (wave %0d register %0d) before all its returns",
                       slice, found, wave, register));
        return;
      end

      // start of a write-back
      if (found != writeback_id) begin
        if (completed_ids.size() == 0 || completed_ids[0] != found) begin
          fail($sformatf("write-back of instruction %0d out of the order of final returns (next is %0d)",
                         found, completed_ids.size() != 0 ? completed_ids[0] : -1));
        end
        foreach (completed_ids[k]) begin
          if (completed_ids[k] == found) begin
            completed_ids.delete(k);
            break;
          end
        end
        if (at_cycle <= writeback_end) begin
          fail($sformatf("write-back of instruction %0d starts in cycle %0d, inside the previous one (ends %0d)",
                         found, at_cycle, writeback_end));
        end
        writeback_id = found;
        writeback_end = at_cycle + instructions[found].channel_count - 1;
        instructions[found].write_start = at_cycle;
        done_queue.push_back(found);
        write_back_starts[slice].push_back(at_cycle);
        if (instructions[found].complete_cycle >= 0) begin
          return_latencies.push_back(at_cycle - instructions[found].complete_cycle);
        end
        for (int s = 0; s < SLICES; s++) begin
          if (s != slice && slice_has_lanes(instructions[found].instr, s)) write_back_starts[s].push_back(at_cycle);
        end
      end

      index = int'(8'(register - instructions[found].instr.dest_reg));
      channel = channel_of(instructions[found].instr.channel_mask, index);
      expected_mask = instructions[found].instr.active_mask[slice*LANES_PER_SLICE +: LANES_PER_SLICE];
      if (expected_mask == '0) begin
        fail($sformatf("slice %0d writes instruction %0d register %0d but has no active lane", slice, found, register));
        return;
      end
      if (index != at_cycle - instructions[found].write_start || index != instructions[found].next_channel[slice]) begin
        fail($sformatf("slice %0d writes instruction %0d register %0d (channel index %0d) in cycle W+%0d, expected index %0d",
                       slice, found, register, index, at_cycle - instructions[found].write_start,
                       instructions[found].next_channel[slice]));
      end
      if (mask !== expected_mask) begin
        fail($sformatf("slice %0d write of instruction %0d register %0d has mask %b, expected %b",
                       slice, found, register, mask, expected_mask));
      end
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        int lane = slice * LANES_PER_SLICE + l;
        logic [31:0] texel = instructions[found].texels[lane / 4][128*(lane % 4) + 32*channel +: 32];
        if (expected_mask[l] && data[32*l +: 32] !== texel) begin
          fail($sformatf("slice %0d write of instruction %0d register %0d lane %0d channel %0d: %h, expected %h",
                         slice, found, register, l, channel, data[32*l +: 32], texel));
        end
      end
      instructions[found].next_channel[slice] = index + 1;
      if (instructions[found].first_write_cycle < 0) instructions[found].first_write_cycle = at_cycle;
      instructions[found].last_write_cycle = at_cycle;
    endfunction

    // ------------------------------------------------------------ sequencer pulses
    function void check_source(int at_cycle, logic [5:0] wave);
      int id;
      int expected;
      int previous_source;
      if (source_order.size() == 0) begin
        fail($sformatf("source release for wave %0d with no instruction waiting", wave));
        return;
      end
      id = source_order.pop_front();
      if (!instructions.exists(id)) return;
      if (instructions[id].instr.wave != wave) begin
        fail($sformatf("source release for wave %0d, expected instruction %0d of wave %0d (acceptance order)",
                       wave, id, instructions[id].instr.wave));
      end
      instructions[id].src_seen = 1;
      instructions[id].src_cycle = at_cycle;
      previous_source = last_source_cycle;
      last_source_cycle = at_cycle;

      // An empty instruction waits for no issue spacing, only for the
      // instruction ahead of it.
      if (instructions[id].empty) begin
        expected = instructions[id].accept_cycle + EMPTY_SOURCE_DELAY;
        if (previous_source + 1 > expected) expected = previous_source + 1;
        if (at_cycle != expected) begin
          fail($sformatf("pulses of empty instruction %0d in cycle %0d, expected %0d (accepted in %0d, previous source pulse in %0d)",
                         id, at_cycle, expected, instructions[id].accept_cycle, previous_source));
        end
        empty_done_id = id;
        return;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (instructions[id].reads_seen[s] != 4'hF) begin
          fail($sformatf("source release of instruction %0d before slice %0d read its coordinates (read mask %b)",
                         id, s, instructions[id].reads_seen[s]));
          break;
        end
      end
      if (at_cycle != instructions[id].read_start + 5) begin
        fail($sformatf("source release of instruction %0d in cycle C+%0d, expected C+5", id,
                       at_cycle - instructions[id].read_start));
      end
    endfunction

    function void check_done(int at_cycle, logic [5:0] wave, logic [7:0] register);
      int found = -1;
      if (empty_done_id >= 0) begin
        found = empty_done_id;
        empty_done_id = -1;
        if (instructions[found].instr.wave != wave || instructions[found].instr.dest_reg != register) begin
          fail($sformatf("done wave %0d register %0d in the source-release cycle of empty instruction %0d (wave %0d register %0d)",
                         wave, register, found, instructions[found].instr.wave, instructions[found].instr.dest_reg));
        end
        retire(found, at_cycle);
        return;
      end
      foreach (instructions[id]) begin
        if (instructions[id].empty || instructions[id].done_seen) continue;
        if (instructions[id].instr.wave == wave && instructions[id].instr.dest_reg == register) begin
          found = id;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("done for wave %0d register %0d, which no pending instruction names", wave, register));
        return;
      end
      if (instructions[found].returns_left != 0) begin
        fail($sformatf("done of instruction %0d with %0d returns missing", found, instructions[found].returns_left));
      end
      if (done_queue.size() == 0 || done_queue[0] != found) begin
        fail($sformatf("done of instruction %0d out of write-back order (next is %0d)", found,
                       done_queue.size() != 0 ? done_queue[0] : -1));
      end
      foreach (done_queue[k]) begin
        if (done_queue[k] == found) begin
          done_queue.delete(k);
          break;
        end
      end
      if (instructions[found].write_start >= 0 && at_cycle < instructions[found].write_start + instructions[found].channel_count) begin
        fail($sformatf("done of instruction %0d in cycle W+%0d, before W+%0d", found,
                       at_cycle - instructions[found].write_start, instructions[found].channel_count));
      end
      for (int s = 0; s < SLICES; s++) begin
        if (slice_has_lanes(instructions[found].instr, s) &&
            instructions[found].next_channel[s] != instructions[found].channel_count) begin
          fail($sformatf("done of instruction %0d before slice %0d wrote all channels (%0d of %0d)",
                         found, s, instructions[found].next_channel[s], instructions[found].channel_count));
        end
      end
      if (instructions[found].last_write_cycle >= at_cycle) begin
        fail($sformatf("done of instruction %0d in the cycle of its last write", found));
      end
      if (!instructions[found].src_seen) begin
        fail($sformatf("done of instruction %0d before its source release", found));
      end
      retire(found, at_cycle);
    endfunction

    function void retire(int id, int at_cycle);
      instructions.delete(id);
      retired++;
    endfunction

    function void end_of_cycle();
      if (read_queue.size() != 0) begin
        int id = read_queue[0];
        if (instructions[id].read_start >= 0 && cycle >= instructions[id].read_start + 3) begin
          void'(read_queue.pop_front());
        end
      end
      if (empty_done_id >= 0) begin
        fail($sformatf("empty instruction %0d got its source release without a done in the same cycle", empty_done_id));
        retire(empty_done_id, cycle);
        empty_done_id = -1;
      end
    endfunction

    // ------------------------------------------------------------ end of test
    function void final_check();
      if (instructions.num() != 0) begin
        foreach (instructions[id]) begin
          fail($sformatf("instruction %0d (wave %0d register %0d) never retired: source %0d, returns missing %0d",
                         id, instructions[id].instr.wave, instructions[id].instr.dest_reg,
                         instructions[id].src_seen, instructions[id].returns_left));
          break;
        end
      end
      if (requests.size() != 0) begin
        fail($sformatf("%0d request beats never sent", requests.size()));
      end
    endfunction

  endclass

endpackage
