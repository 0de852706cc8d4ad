// ============================================================================
// tsr_sampler.sv
// Texture sampler model on the credit link
// ============================================================================

`timescale 1ns/1ps

module tsr_sampler
  import tsr_pkg::*;
  import tsr_reference_pkg::*;
  import tsr_tb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      req_valid,
  input  logic [QUAD_DATA_BITS-1:0] req_data,
  input  logic [TAG_BITS-1:0]       req_tag,
  input  logic [1:0]                req_pos,
  input  logic                      req_last,
  output logic                      req_credit,

  output logic                      rsp_valid,
  output logic [QUAD_DATA_BITS-1:0] rsp_data,
  output logic [TAG_BITS-1:0]       rsp_tag,
  output logic [1:0]                rsp_pos,
  input  logic                      rsp_credit
);

  typedef struct {
    int tag;
    int pos;
    int id;
    int quad;
    int ready;
    bit good;
  } beat_t;

  // ==========================================================================
  // State
  // ==========================================================================

  beat_t  pool [$];
  beat_t  send_queue [$];
  beat_t  inject_queue [$];
  beat_t  groups [int][$];
  beat_t  held_last [$];
  beat_t  parked [$];
  int     credit_due [$];
  int     credits_held;
  int     received [int];
  int     sent_cycles [$];
  int     last_receive = 0;

  logic                      next_req_credit;
  logic                      next_rsp_valid;
  logic [QUAD_DATA_BITS-1:0] next_rsp_data;
  logic [TAG_BITS-1:0]       next_rsp_tag;
  logic [1:0]                next_rsp_pos;

  initial begin
    sampler_statistics_clear();
    clear_state();
  end

  function automatic void clear_state();
    pool.delete();
    send_queue.delete();
    inject_queue.delete();
    groups.delete();
    held_last.delete();
    parked.delete();
    received.delete();
    credit_due.delete();
    sent_cycles.delete();
    credits_held = 0;
    sampler_credits = RET_FIFO_DEPTH;
    sampler_pending = 0;
    next_req_credit = 0;
    next_rsp_valid = 0;
    next_rsp_data = '0;
    next_rsp_tag = '0;
    next_rsp_pos = '0;
  endfunction

  function automatic int latency();
    return random_range(sampler_latency_min, sampler_latency_max);
  endfunction

  function automatic int same_tag_waiting(int tag);
    int count = 0;
    foreach (pool[k]) if (pool[k].tag == tag) count++;
    foreach (send_queue[k]) if (send_queue[k].tag == tag) count++;
    foreach (held_last[k]) if (held_last[k].tag == tag) count++;
    foreach (parked[k]) if (parked[k].tag == tag) count++;
    foreach (groups[id]) begin
      beat_t group [$] = groups[id];
      foreach (group[k]) if (group[k].tag == tag) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Grouped orders
  // ==========================================================================

  // Reverse and even-first orders hold an instruction until all its quads
  // are in, then send them back to back.
  function automatic void release_group(int id);
    beat_t ordered [$];
    beat_t group [$] = groups[id];
    int ready = 0;
    foreach (group[k]) begin
      if (group[k].ready > ready) ready = group[k].ready;
    end
    if (sampler_order == ORDER_REVERSE) begin
      for (int k = group.size() - 1; k >= 0; k--) ordered.push_back(group[k]);
    end else begin
      foreach (group[k]) if (group[k].quad % 2 == 0) ordered.push_back(group[k]);
      foreach (group[k]) if (group[k].quad % 2 == 1) ordered.push_back(group[k]);
    end
    foreach (ordered[k]) begin
      ordered[k].ready = ready;
      send_queue.push_back(ordered[k]);
    end
    groups.delete(id);
  endfunction

  // The quad returned last rotates with the instruction, so that final
  // returns in consecutive cycles name different pairs.
  function automatic int held_quad(int id);
    int count = 0;
    int choice;
    instr_t instr;
    if (!model.instructions.exists(id)) return -1;
    instr = model.instructions[id].instr;
    choice = (3 * id) % model.instructions[id].quad_count;
    for (int q = 0; q < QUADS; q++) begin
      if (instr.active_mask[4*q +: 4] != 4'b0) begin
        if (count == choice) return q;
        count++;
      end
    end
    return -1;
  endfunction

  // Held quads leave together once their instructions are fully received,
  // so that the instructions complete in consecutive cycles.
  function automatic bit held_complete();
    foreach (held_last[k]) begin
      int id = held_last[k].id;
      if (!model.instructions.exists(id) || received[id] < model.instructions[id].quad_count) return 0;
    end
    return 1;
  endfunction

  function automatic void receive(beat_t beat);
    int expected;
    if (beat.quad == sampler_park_quad) begin
      parked.push_back(beat);
      return;
    end
    case (sampler_order)
      ORDER_IN_ORDER, ORDER_RANDOM: begin
        pool.push_back(beat);
      end
      ORDER_REVERSE, ORDER_EVEN_FIRST: begin
        groups[beat.id].push_back(beat);
        expected = model.instructions.exists(beat.id) ? model.instructions[beat.id].quad_count : 0;
        if (groups[beat.id].size() >= expected) release_group(beat.id);
      end
      ORDER_HOLD_LAST: begin
        if (beat.quad == held_quad(beat.id)) begin
          held_last.push_back(beat);
        end else begin
          send_queue.push_back(beat);
        end
        received[beat.id]++;
        if (held_last.size() >= sampler_hold_last_count && held_complete()) begin
          foreach (held_last[k]) send_queue.push_back(held_last[k]);
          held_last.delete();
        end
      end
      default: pool.push_back(beat);
    endcase
  endfunction

  // Held final quads leave once traffic stops, so a short batch still ends.
  // Parked quads leave only when the test releases them.
  function automatic void flush_held();
    if (sampler_park_quad < 0 && parked.size() != 0) begin
      foreach (parked[k]) begin
        parked[k].ready = cycle + latency();
        send_queue.push_back(parked[k]);
      end
      parked.delete();
    end
    if (held_last.size() != 0 && cycle - last_receive > 40) begin
      foreach (held_last[k]) send_queue.push_back(held_last[k]);
      held_last.delete();
    end
    if (sampler_order != ORDER_REVERSE && sampler_order != ORDER_EVEN_FIRST && groups.num() != 0 &&
        sampler_order != ORDER_HOLD_LAST) begin
      foreach (groups[id]) begin
        beat_t group [$] = groups[id];
        foreach (group[k]) pool.push_back(group[k]);
      end
      groups.delete();
    end
  endfunction

  // ==========================================================================
  // Choice of the next return beat
  // ==========================================================================

  function automatic bit pick(int at_cycle, output beat_t beat);
    int choices [$];
    if (inject_queue.size() != 0) begin
      beat = inject_queue.pop_front();
      return 1;
    end
    if (send_queue.size() != 0 && send_queue[0].ready <= at_cycle) begin
      beat = send_queue.pop_front();
      return 1;
    end
    if (sampler_order == ORDER_RANDOM) begin
      foreach (pool[k]) if (pool[k].ready <= at_cycle) choices.push_back(k);
      if (choices.size() != 0) begin
        int k = choices[random_below(choices.size())];
        beat = pool[k];
        pool.delete(k);
        return 1;
      end
    end else if (pool.size() != 0 && pool[0].ready <= at_cycle) begin
      beat = pool.pop_front();
      return 1;
    end
    return 0;
  endfunction

  function automatic bit unknown_tag(output int tag);
    for (int tries = 0; tries < 4 * TAGS; tries++) begin
      tag = random_range(inject_unknown_floor, TAGS - 1);
      if (!model.tags[tag].in_use) return 1;
    end
    return 0;
  endfunction

  // Errors go in right behind a good beat whose packet still has a return
  // to come, so the tag stays in use when the bad copy is looked up.
  function automatic void plan_injection(beat_t beat);
    beat_t bad;
    int length = model.tags[beat.tag].length;
    if (!beat.good || same_tag_waiting(beat.tag) == 0) return;
    if (inject_repeat > 0) begin
      bad = beat;
      bad.good = 0;
      inject_queue.push_back(bad);
      inject_repeat--;
      injected_repeat++;
    end else if (inject_bad_pos > 0 && length < 4) begin
      bad = beat;
      bad.good = 0;
      bad.pos = random_range(length, 3);
      inject_queue.push_back(bad);
      inject_bad_pos--;
      injected_bad_pos++;
    end
  endfunction

  // ==========================================================================
  // Sample, then drive a skew after the edge
  // ==========================================================================

  beat_t beat;
  int    due;
  int    delay;
  int    tag;

  always @(negedge clk) begin
    #(skew_ns / 10);
    if (!rst_n) begin
      sampler_in_reset = 1;
      clear_state();
    end else begin
      sampler_in_reset = 0;

      // request beats
      if (req_valid) begin
        beat.tag = int'(req_tag);
        beat.pos = int'(req_pos);
        beat.id = model.tag_owner(beat.tag);
        beat.quad = model.tag_quad(beat.tag, beat.pos);
        beat.ready = cycle + latency();
        beat.good = 1;
        last_receive = cycle;
        receive(beat);
        if (sampler_hold_credits) begin
          credits_held++;
        end else begin
          due = cycle + 1 + random_range(0, sampler_credit_delay_max);
          if (credit_due.size() != 0 && credit_due[$] > due) due = credit_due[$];
          credit_due.push_back(due);
        end
      end
      flush_held();

      // return credits
      if (rsp_credit) begin
        sampler_credits++;
        if (sent_cycles.size() != 0) begin
          delay = cycle - sent_cycles.pop_front();
          if (delay < 2) bench_fail($sformatf("return credit %0d cycles after its beat, at least 2", delay));
          if (delay < return_credit_delay_min) return_credit_delay_min = delay;
          if (delay > return_credit_delay_max) return_credit_delay_max = delay;
        end
        if (sampler_credits > RET_FIFO_DEPTH) begin
          bench_fail($sformatf("sampler holds %0d return credits, more than %0d", sampler_credits, RET_FIFO_DEPTH));
        end
      end

      // request credit for the next cycle
      next_req_credit = 0;
      if (!sampler_hold_credits && credits_held > 0) begin
        credits_held--;
        next_req_credit = 1;
      end else if (credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
        void'(credit_due.pop_front());
        next_req_credit = 1;
      end

      // unknown tags are sent only while the block holds no packet
      if (inject_unknown > 0 && inject_queue.size() == 0) begin
        if (unknown_tag(tag)) begin
          beat.tag = tag;
          beat.pos = random_below(4);
          beat.id = -1;
          beat.quad = -1;
          beat.ready = 0;
          beat.good = 0;
          inject_queue.push_back(beat);
          inject_unknown--;
          injected_unknown++;
        end
      end

      // return beat for the next cycle
      next_rsp_valid = 0;
      if (!sampler_hold_returns || inject_queue.size() != 0) begin
        if (sampler_credits == 0) begin
          if (inject_queue.size() != 0 || (send_queue.size() != 0 && send_queue[0].ready <= cycle + 1) ||
              (pool.size() != 0 && pool[0].ready <= cycle + 1)) begin
            sampler_credit_stalls++;
          end
        end else if (pick(cycle + 1, beat)) begin
          sampler_credits--;
          sent_cycles.push_back(cycle + 1);
          next_rsp_valid = 1;
          next_rsp_tag = TAG_BITS'(beat.tag);
          next_rsp_pos = 2'(beat.pos);
          next_rsp_data = random_quad();
          plan_injection(beat);
        end
      end
      sampler_pending = pool.size() + send_queue.size() + inject_queue.size() + held_last.size() +
                        parked.size() + groups.num() + credit_due.size() + credits_held;
    end
  end

  logic req_credit_q;
  logic rsp_valid_q;

  always @(posedge clk) begin
    #(skew_ns);
    req_credit_q <= next_req_credit;
    rsp_valid_q <= next_rsp_valid;
    rsp_data <= next_rsp_data;
    rsp_tag <= next_rsp_tag;
    rsp_pos <= next_rsp_pos;
  end

  // reset forces the link idle at once, as the block's own side does
  assign req_credit = req_credit_q && rst_n;
  assign rsp_valid = rsp_valid_q && rst_n;

endmodule
