// ============================================================================
// tsr_test.svh
// Test programs, resets and register accesses
// ============================================================================

class tsr_test;

  localparam logic [11:0] REQ_CREDITS = 12'h000;
  localparam logic [11:0] TAG_LIMIT   = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] ERR_TAG     = 12'h00C;
  localparam logic [11:0] ERR_POS     = 12'h010;
  localparam logic [11:0] ERR_REPEAT  = 12'h014;
  localparam logic [CHANNELS-1:0] ALL_CHANNELS = '1;
  localparam logic [WAVE_LANES-1:0] FULL = '1;
  localparam int CORE_RESET_MIN_CYCLES = 5;
  localparam int STREAM_BEATS = 192;

  string test_name = "workload";
  int    seed = 1;

  tsr_ahb_master ahb = new();

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task wait_cycles(int count);
    repeat (count) @(posedge core_clock);
    #(skew_ns);
  endtask

  function bit idle();
    return instruction_queue.size() == 0 && !sequencer_busy && model.pending() == 0 && sampler_pending == 0;
  endfunction

  task drain(int timeout = 20000);
    int quiet = 0;
    int start = cycle;
    while (quiet < 12) begin
      @(posedge core_clock);
      quiet = idle() ? quiet + 1 : 0;
      if (cycle - start > timeout) begin
        bench_fail($sformatf("no drain after %0d cycles: %0d queued, %0d pending, %0d beats at the sampler",
                             timeout, instruction_queue.size(), model.pending(), sampler_pending));
        finish();
      end
    end
    #(skew_ns);
  endtask

  task issue(instr_t instr);
    instruction_queue.push_back(instr);
  endtask

  function logic [WAVE_LANES-1:0] random_mask();
    logic [WAVE_LANES-1:0] mask = '0;
    int kind = random_below(100);
    if (kind < 25) begin
      mask = '1;
    end else if (kind < 50) begin
      for (int l = 0; l < WAVE_LANES; l++) mask[l] = random_percent(50);
    end else if (kind < 65) begin
      for (int q = 0; q < QUADS; q++) if (random_percent(50)) mask[4*q +: 4] = 4'hF;
    end else if (kind < 75) begin
      mask[random_below(WAVE_LANES)] = 1;
    end else if (kind < 85) begin
      mask = quad_mask(random_below(QUADS));
    end else if (kind < 95) begin
      for (int l = 0; l < WAVE_LANES; l++) mask[l] = random_percent(8);
    end else begin
      mask = '0;
    end
    return mask;
  endfunction

  function instr_t random_instr(int waves);
    logic [CHANNELS-1:0] channels = CHANNELS'(random_range(1, 15));
    if (random_percent(3)) channels = '0;
    return make_instr(random_below(waves), random_mask(), random_below(256), channels, random_below(256),
                      random_below(64));
  endfunction

  function instr_t full_wave(int index);
    return make_instr(index % 64, FULL, 128, ALL_CHANNELS, 0, index % 64);
  endfunction

  // Probes take waves in rotation, so that their backlog never waits on
  // an earlier instruction of the same wave.
  int probe_wave = 0;

  function instr_t probe_instr();
    probe_wave++;
    return make_instr(probe_wave % 64, FULL, 192, ALL_CHANNELS, 64, probe_wave % 64);
  endfunction

  // ------------------------------------------------------------ registers
  task register_write(logic [11:0] address, logic [31:0] data);
    model.register_write(cycle, address, data);
    ahb.write(address, data);
  endtask

  task register_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb.read(address, value);
    if (value !== expected) begin
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // every register against the model once the snapshot has settled
  task register_check_all(string what);
    repeat (34) @(posedge fabric_clock);
    for (int a = 0; a <= 'h14; a += 4) begin
      register_check(12'(a), model.idle_register(12'(a)), what);
    end
  endtask

  // In traffic STATUS is only bounded. Each field must fit the block's sizes
  // and the limits in force.
  task status_check(string what);
    logic [31:0] value;
    ahb.read(STATUS, value);
    if (value[6:0] > SLOTS || value[15:8] > TAGS || value[20:16] > REQ_CREDITS_MAX || value[31:21] != 0 ||
        value[7] != 0) begin
      bench_fail($sformatf("%s: STATUS reads 0x%08h", what, value));
    end
  endtask

  // ------------------------------------------------------------ limit probes
  // With credits held, the block must stop at its limit and not below it.
  task probe_request_limit(int expected, string what);
    int last = -1;
    int stable = 0;
    int start = cycle;
    for (int i = 0; i < 2; i++) issue(probe_instr());
    sampler_hold_credits = 1;
    while (stable < 40 && cycle - start < 3000) begin
      @(posedge core_clock);
      stable = (model.requests_outstanding == last) ? stable + 1 : 0;
      last = model.requests_outstanding;
    end
    if (model.requests_outstanding != expected) begin
      bench_fail($sformatf("%s: %0d request beats outstanding with credits held, expected %0d",
                           what, model.requests_outstanding, expected));
    end
    $display("probe %s: %0d request beats outstanding", what, model.requests_outstanding);
    sampler_hold_credits = 0;
    #(skew_ns);
  endtask

  task probe_tag_limit(int expected, string what);
    int last = -1;
    int stable = 0;
    int start = cycle;
    for (int i = 0; i < (expected + 3) * 4 / QUADS + 2 && i < SLOTS + 2; i++) issue(probe_instr());
    sampler_hold_returns = 1;
    while (stable < 40 && cycle - start < 4000) begin
      @(posedge core_clock);
      stable = (model.tags_in_use == last) ? stable + 1 : 0;
      last = model.tags_in_use;
    end
    if (model.tags_in_use != expected) begin
      bench_fail($sformatf("%s: %0d tags in use with returns held, expected %0d", what, model.tags_in_use, expected));
    end
    $display("probe %s: %0d tags in use", what, model.tags_in_use);
    sampler_hold_returns = 0;
    #(skew_ns);
  endtask

  // With returns held, short instructions fill every slot and intake must
  // stop there. Neighboring slots differ in their masks and quad counts, and
  // the last one filled alone has three quads, so a slot that took another
  // slot's return count completes early or never. All four channels are
  // enabled to keep completions four cycles apart, because the model's
  // bound on slots in use allows only one slot freed ahead of its writes.
  function instr_t slot_instr(int index);
    logic [WAVE_LANES-1:0] mask = '0;
    int quads = index == SLOTS - 1 ? 3 : 1 + index % 2;
    for (int k = 0; k < quads; k++) begin
      mask[4 * ((index + 5 * k) % QUADS) +: 4] = 4'(1 + (index + k) % 15);
    end
    return make_instr(index % 64, mask, 160 + 8 * (index / 64), ALL_CHANNELS, 24 + 4 * (index / 64), index % 64);
  endfunction

  task probe_slots(string what);
    int last = -1;
    int stable = 0;
    int start = cycle;
    sampler_hold_returns = 1;
    for (int i = 0; i < SLOTS + 8; i++) issue(slot_instr(i));
    while (stable < 40 && cycle - start < 4000) begin
      @(posedge core_clock);
      stable = (model.slots_in_use() == last) ? stable + 1 : 0;
      last = model.slots_in_use();
    end
    if (model.slots_in_use() != SLOTS) begin
      bench_fail($sformatf("%s: %0d instructions in flight with returns held, expected %0d", what,
                           model.slots_in_use(), SLOTS));
    end
    $display("probe %s: %0d slots in use", what, model.slots_in_use());
    status_exact(what);
    sampler_hold_returns = 0;
    #(skew_ns);
  endtask

  // Once the counts have settled, STATUS reads them exactly, and the
  // addresses one bit away from it read 0.
  task status_exact(string what);
    logic [31:0] expected;
    int stable = 0;
    int start = cycle;
    while (stable < 40 && cycle - start < 2000) begin
      expected = {11'b0, 5'(model.requests_outstanding), 8'(model.tags_in_use), 1'b0, 7'(model.slots_in_use())};
      @(posedge core_clock);
      stable = (expected == {11'b0, 5'(model.requests_outstanding), 8'(model.tags_in_use), 1'b0,
                             7'(model.slots_in_use())}) ? stable + 1 : 0;
    end
    repeat (34) @(posedge fabric_clock);
    register_check(STATUS, expected, $sformatf("%s, settled", what));
    for (int b = 4; b < 12; b++) begin
      register_check(STATUS | 12'(1 << b), 0, $sformatf("%s, unused address", what));
    end
    $display("probe %s: STATUS 0x%08h", what, expected);
  endtask

  // ------------------------------------------------------------ resets
  // The sampler, sequencer and banks share the core reset. They take the
  // pin at edge A like the block, and their release is offset from the
  // pin's by partner_delay edges.
  //
  // With first_beat set, the sampler sends an unknown tag in cycle 1, so
  // that the block takes it at edge 2, the first edge out of reset.
  task core_reset(int hold, int partner_delay, bit first_beat = 0);
    @(posedge core_clock);
    #(skew_ns);
    core_rst_drive = 0;
    $display("core reset asserted in cycle %0d at %0.3f ns, partners released %0d edges after the pin", cycle,
             $realtime, partner_delay);
    @(posedge core_clock);
    #(skew_ns);
    env_rst_drive = 0;
    sequencer_rst_drive = 0;
    repeat (hold - 1) @(posedge core_clock);
    #(skew_ns);
    core_rst_drive = 1;
    if (first_beat) inject_unknown = 1;
    repeat (partner_delay) @(posedge core_clock);
    #(skew_ns);
    env_rst_drive = 1;
    sequencer_rst_drive = 1;
  endtask

  // asserts at any phase, releases a skew after a fabric edge
  task fabric_reset(real offset_ns, int hold);
    #(offset_ns);
    fab_rst_drive = 0;
    ahb.reset_bus();
    repeat (hold) @(posedge fabric_clock);
    #(skew_ns);
    fab_rst_drive = 1;
  endtask

  // ------------------------------------------------------------ end of run
  task finish();
    model.final_check();
    $display("instructions accepted %0d, retired %0d, errors %0d", model.accepted, model.retired, total_errors());
    $display("instructions back to back on the request link, by side of the station:%s", request_meetings_text());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task check_link_idle(string what);
    if (sampler_credits != RET_FIFO_DEPTH) begin
      bench_fail($sformatf("%s: sampler holds %0d return credits, expected %0d", what, sampler_credits,
                           RET_FIFO_DEPTH));
    end
    if (model.requests_outstanding != 0) begin
      bench_fail($sformatf("%s: %0d request credits not returned", what, model.requests_outstanding));
    end
  endtask

  // With returns at one per cycle the return FIFO must stay empty, so every
  // credit comes back after the same delay and the sampler never waits.
  task check_return_rate(string what);
    if (sampler_credit_stalls != 0) begin
      bench_fail($sformatf("%s: sampler waited %0d cycles for return credits", what, sampler_credit_stalls));
    end
    if (return_credit_delay_max != 2 || return_credit_delay_min != 2) begin
      bench_fail($sformatf("%s: return credit delay from %0d to %0d cycles, expected 2 with the return queue empty",
                           what, return_credit_delay_min, return_credit_delay_max));
    end
    $display("%s: return credit delay %0d cycles, credit stalls %0d", what, return_credit_delay_max,
             sampler_credit_stalls);
  endtask

  function real cycles_per_wave(int starts [$], int first, int last);
    return real'(starts[last] - starts[first]) / real'(last - first);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ------------------------------------------------------------ workload
  task test_workload();
    real wave_cycles;
    real return_cycles;
    int  first;
    int  spans;
    int  meetings;
    int  base [SLICES];

    // lone quad of the farthest slice, for the latencies seen at the ports
    sampler_latency_min = 4;
    sampler_latency_max = 4;
    issue(make_instr(1, quad_mask(QUADS - 1), 128, ALL_CHANNELS, 0, 1));
    drain();
    if (model.request_latencies.size() != 1 || model.return_latencies.size() != 1) begin
      bench_fail("lone instruction gave no latency figures");
    end else begin
      $display("port latency: last coordinate word to request %0d cycles, last return to first write %0d cycles",
               model.request_latencies[0], model.return_latencies[0]);
      if (model.request_latencies[0] > 7) begin
        bench_fail($sformatf("request of the farthest slice %0d cycles after its coordinates, limit 7",
                             model.request_latencies[0]));
      end
      if (model.return_latencies[0] > 10) begin
        bench_fail($sformatf("first write %0d cycles after the last return, limit 10", model.return_latencies[0]));
      end
    end

    // sustained fully active waves
    sampler_statistics_clear();
    first = model.request_starts.size();
    spans = model.request_spans.size();
    meetings = request_meetings[SIDE_NORTH][SIDE_SOUTH];
    for (int i = 0; i < 48; i++) issue(full_wave(i));
    drain();
    meetings = request_meetings[SIDE_NORTH][SIDE_SOUTH] - meetings;
    $display("workload: %0d of 47 waves began in the cycle after the last quad of the wave ahead", meetings);
    if (meetings < 32) begin
      bench_fail($sformatf("only %0d waves began in the cycle after the last quad of the wave ahead, expected 32 or more",
                           meetings));
    end
    wave_cycles = cycles_per_wave(model.request_starts, first + 8, first + 40);
    return_cycles = cycles_per_wave(model.return_starts, first + 8, first + 40);
    $display("FIGURE wave_cycles %0.2f", wave_cycles);
    $display("return link: %0.2f cycles per wave", return_cycles);
    if (wave_cycles > real'(QUADS) + 0.1) begin
      bench_fail($sformatf("request link takes %0.2f cycles per wave, limit %0d", wave_cycles, QUADS));
    end
    if (return_cycles > real'(QUADS) + 0.1) begin
      bench_fail($sformatf("return link takes %0.2f cycles per wave, limit %0d", return_cycles, QUADS));
    end
    check_return_rate("workload");
    for (int k = spans; k < model.request_spans.size(); k++) begin
      if (model.request_spans[k] != QUADS) begin
        bench_fail($sformatf("a fully active wave took %0d cycles on the request link, expected %0d consecutive",
                             model.request_spans[k], QUADS));
      end
    end
    foreach (model.return_latencies[k]) begin
      if (model.return_latencies[k] > 10) begin
        bench_fail($sformatf("first write %0d cycles after the last return, limit 10", model.return_latencies[k]));
      end
    end

    // completions back to back: write-back at one channel per cycle
    for (int s = 0; s < SLICES; s++) base[s] = model.write_back_starts[s].size();
    sampler_order = ORDER_HOLD_LAST;
    sampler_hold_last_count = 8;
    for (int i = 0; i < 8; i++) issue(full_wave(48 + i));
    drain();
    sampler_order = ORDER_IN_ORDER;
    check_write_back_gaps(base, 8, CHANNELS, "workload");

    mixed_instructions();
    same_quad_stream();
    check_link_idle("workload");
  endtask

  // ------------------------------------------------------------ mixed instructions
  task mixed_instructions();
    logic [WAVE_LANES-1:0] mask;
    logic [WAVE_LANES-1:0] spread;

    // lone channels and coordinate registers across 32, 64 and 255
    issue(make_instr(2, FULL, 40, 4'b1000, 30, 3));
    issue(make_instr(3, FULL, 44, 4'b0001, 62, 4));
    issue(make_instr(4, FULL, 48, 4'b1110, 254, 5));

    // lane 3 of every quad idle
    mask = '0;
    for (int q = 0; q < QUADS; q++) mask[4*q +: 4] = 4'b0111;
    issue(make_instr(5, mask, 52, 4'b0011, 94, 6));
    issue(make_instr(6, mask, 56, 4'b1101, 126, 7));
    drain();

    // The first pair of slices 0 to 4 makes two packets, and the second
    // one's quad is parked at the sampler. The first packet's tag is freed
    // and can be taken by the next instruction while the slot still waits
    // and the return link is idle.
    spread = '0;
    for (int s = 0; s < 5; s++) spread |= quad_mask(s * PAIRS);
    sampler_park_quad = 4 * PAIRS;
    issue(make_instr(7, spread, 60, ALL_CHANNELS, 8, 8));
    wait_cycles(60);
    issue(make_instr(8, quad_mask(0) | quad_mask(1) | quad_mask(2) | quad_mask(3), 64, ALL_CHANNELS, 12, 9));
    wait_cycles(60);
    sampler_park_quad = -1;
    drain();
  endtask

  // ------------------------------------------------------------ one quad back to back
  // Eight one-channel instructions on quad 0 return back to back, so one
  // pair of slice 0 takes a write in every beat while the first of them
  // already read that pair for write-back. The lone instruction ahead leaves
  // the pair's last write and a read of it behind, as earlier traffic would.
  task same_quad_stream();
    sampler_order = ORDER_IN_ORDER;
    issue(make_instr(9, quad_mask(0), 68, 4'b0001, 16, 10));
    drain();

    sampler_order = ORDER_HOLD_LAST;
    sampler_hold_last_count = 8;
    for (int i = 0; i < 8; i++) issue(make_instr(10 + i, quad_mask(0), 72, 4'b0001, 16, 11 + i));
    drain();
    sampler_order = ORDER_IN_ORDER;
  endtask

  task check_write_back_gaps(int base [SLICES], int count, int gap, string what);
    for (int s = 0; s < SLICES; s++) begin
      if (model.write_back_starts[s].size() < base[s] + count) begin
        bench_fail($sformatf("%s: slice %0d wrote back %0d instructions, expected %0d", what, s,
                             model.write_back_starts[s].size() - base[s], count));
        continue;
      end
      for (int k = base[s] + 1; k < base[s] + count; k++) begin
        int distance = model.write_back_starts[s][k] - model.write_back_starts[s][k-1];
        if (distance != gap) begin
          bench_fail($sformatf("%s: slice %0d channel 0 writes of consecutive completions %0d cycles apart, expected %0d",
                               what, s, distance, gap));
        end
      end
    end
  endtask

  // ------------------------------------------------------------ random
  task test_random();
    sampler_order = ORDER_RANDOM;
    sampler_latency_min = 1;
    sampler_latency_max = 30;
    sampler_credit_delay_max = 6;
    sequencer_gap_max = 3;
    sequencer_withdraw_percent = 10;
    for (int i = 0; i < 220; i++) begin
      issue(random_instr(i < 110 ? 8 : 64));
    end
    wait_cycles(600);
    register_write(REQ_CREDITS, random_range(2, 20));
    register_write(TAG_LIMIT, random_range(2, 40));
    wait_cycles(900);
    register_write(REQ_CREDITS, REQ_CREDITS_MAX);
    register_write(TAG_LIMIT, TAGS);
    drain();
    register_check_all("random");
    check_link_idle("random");
  endtask

  // ------------------------------------------------------------ return orders
  task test_order(return_order_t order, string what);
    real wave_cycles;
    int  first;
    sampler_order = order;
    sampler_latency_min = 2;
    sampler_latency_max = 2;
    sampler_statistics_clear();
    first = model.request_starts.size();
    for (int i = 0; i < 36; i++) issue(full_wave(i));
    drain();
    wave_cycles = cycles_per_wave(model.request_starts, first + 4, first + 32);
    $display("%s: %0.2f request cycles per wave", what, wave_cycles);
    if (wave_cycles > real'(QUADS) + 0.1) begin
      bench_fail($sformatf("%s: request link takes %0.2f cycles per wave, limit %0d", what, wave_cycles, QUADS));
    end
    check_return_rate(what);

    // partial waves and other channel masks in the same order
    for (int i = 0; i < 40; i++) begin
      issue(make_instr(i % 64, random_mask(), 64 + 4 * (i % 8), CHANNELS'(random_range(1, 15)), 200,
                       random_below(64)));
    end
    drain();
    check_link_idle(what);
  endtask

  // ------------------------------------------------------------ directed
  // The directed cases are read from a text file of commands. Masks are
  // written by quad or lane, so one file serves every lane count.
  string cases_file = "tests/cases/directed.txt";

  function int quad_number(string text);
    if (text == "last") return QUADS - 1;
    if (text == "before_last") return QUADS - 2;
    return text.atoi();
  endfunction

  // a comma-separated list of numbers or quad names
  function void parse_list(string text, output int values [$], input bit quads);
    string item = "";
    values.delete();
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        if (item.len() != 0) values.push_back(quads ? quad_number(item) : item.atoi());
        item = "";
      end else begin
        item = {item, string'(text[k])};
      end
    end
  endfunction

  // terms joined by +: all, none, quads:LIST, lanes:LIST, slices:LIST (every
  // lane of those slices), pattern:HEX (one nibble for every quad), spread:N
  // (N quads spread evenly), slice_lane (lane s of slice s)
  function logic [WAVE_LANES-1:0] parse_mask(string text);
    logic [WAVE_LANES-1:0] mask = '0;
    string term = "";
    int values [$];
    int nibble;
    for (int k = 0; k <= text.len(); k++) begin
      if (k < text.len() && text[k] != "+") begin
        term = {term, string'(text[k])};
        continue;
      end
      if (term == "all") begin
        mask = '1;
      end else if (term == "none") begin
        mask |= '0;
      end else if (term == "slice_lane") begin
        for (int s = 0; s < SLICES; s++) mask[s * LANES_PER_SLICE + (s % LANES_PER_SLICE)] = 1;
      end else if (term.substr(0, 5) == "quads:") begin
        parse_list(term.substr(6, term.len() - 1), values, 1);
        foreach (values[v]) mask |= quad_mask(values[v]);
      end else if (term.substr(0, 5) == "lanes:") begin
        parse_list(term.substr(6, term.len() - 1), values, 0);
        foreach (values[v]) mask[values[v]] = 1;
      end else if (term.substr(0, 6) == "slices:") begin
        parse_list(term.substr(7, term.len() - 1), values, 0);
        foreach (values[v]) mask[values[v] * LANES_PER_SLICE +: LANES_PER_SLICE] = '1;
      end else if (term.substr(0, 7) == "pattern:") begin
        void'($sscanf(term.substr(8, term.len() - 1), "%h", nibble));
        for (int q = 0; q < QUADS; q++) mask[4*q +: 4] |= 4'(nibble);
      end else if (term.substr(0, 6) == "spread:") begin
        for (int q = 0; q < term.substr(7, term.len() - 1).atoi(); q++) begin
          mask |= quad_mask(q * (QUADS / term.substr(7, term.len() - 1).atoi()));
        end
      end else begin
        bench_fail($sformatf("%s: unknown mask term %s", cases_file, term));
      end
      term = "";
    end
    return mask;
  endfunction

  function return_order_t parse_order(string text);
    case (text)
      "in_order":   return ORDER_IN_ORDER;
      "random":     return ORDER_RANDOM;
      "reverse":    return ORDER_REVERSE;
      "even_first": return ORDER_EVEN_FIRST;
      "hold_last":  return ORDER_HOLD_LAST;
      default: begin
        bench_fail($sformatf("%s: unknown return order %s", cases_file, text));
        return ORDER_IN_ORDER;
      end
    endcase
  endfunction

  function int parse_side(string text);
    for (int side = 0; side < 3; side++) begin
      if (text == side_name(side)) return side;
    end
    bench_fail($sformatf("%s: unknown side %s", cases_file, text));
    return SIDE_SOUTH;
  endfunction

  function void check_meeting(int base [3][3], string from_text, string to_text, string what);
    int from = parse_side(from_text);
    int to = parse_side(to_text);
    $display("%s: %0d first quads from the %s side right behind a last quad from the %s side",
             what, request_meetings[from][to] - base[from][to], to_text, from_text);
    if (request_meetings[from][to] == base[from][to]) begin
      bench_fail($sformatf("%s: no first quad from the %s side right behind a last quad from the %s side",
                           what, to_text, from_text));
    end
  endfunction

  task test_directed();
    int    file;
    int    line_number = 0;
    int    base [SLICES];
    int    meetings_base [3][3];
    string line;
    string word [7];
    logic [CHANNELS-1:0] channels;

    void'($value$plusargs("cases=%s", cases_file));
    file = $fopen(cases_file, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot read %s", cases_file));
      return;
    end
    for (int s = 0; s < SLICES; s++) base[s] = model.write_back_starts[s].size();
    meetings_base = request_meetings;

    while ($fgets(line, file) != 0) begin
      line_number++;
      foreach (word[k]) word[k] = "";
      // the count of a short line is not used, since some simulators give -1
      void'($sscanf(line, "%s %s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5], word[6]));
      if (word[0] == "" || word[0].substr(0, 0) == "#") continue;
      case (word[0])
        "case": begin
          $display("case: %s", line.substr(5, line.len() - 2));
        end
        "order": begin
          sampler_order = parse_order(word[1]);
          if (word[3] != "") begin
            sampler_latency_min = word[2].atoi();
            sampler_latency_max = word[3].atoi();
          end
        end
        "hold": sampler_hold_last_count = word[1].atoi();
        "instr": begin
          void'($sscanf(word[4], "%b", channels));
          issue(make_instr(word[1].atoi(), parse_mask(word[2]), word[3].atoi(), channels, word[5].atoi(),
                           word[6].atoi()));
        end
        "repeat": begin
          void'($sscanf(word[5], "%b", channels));
          for (int i = 0; i < word[1].atoi(); i++) begin
            issue(make_instr(word[2].atoi() + i, parse_mask(word[3]), word[4].atoi(), channels, word[6].atoi(), i));
          end
        end
        "drain": drain();
        "mark": begin
          for (int s = 0; s < SLICES; s++) base[s] = model.write_back_starts[s].size();
          meetings_base = request_meetings;
        end
        "meet": check_meeting(meetings_base, word[1], word[2], $sformatf("%s line %0d", cases_file, line_number));
        "gaps": check_write_back_gaps(base, word[1].atoi(), word[2].atoi(), $sformatf("%s line %0d", cases_file,
                                      line_number));
        default: bench_fail($sformatf("%s line %0d: unknown command %s", cases_file, line_number, word[0]));
      endcase
    end
    $fclose(file);
    drain();
    if (line_number == 0) bench_fail($sformatf("%s holds no case", cases_file));
    check_link_idle("directed");
  endtask

  // ------------------------------------------------------------ errors
  task test_errors();
    logic [WAVE_LANES-1:0] mask;
    sampler_order = ORDER_IN_ORDER;
    sampler_latency_min = 2;
    sampler_latency_max = 6;

    // nine unknown tags while no packet is out, one more than the credits
    wait_cycles(20);
    inject_unknown = 9;
    wait_cycles(60);

    // unknown tags above the tag limit, repeats and bad positions, in traffic
    register_write(TAG_LIMIT, TAGS / 2);
    wait_cycles(120);
    inject_unknown_floor = TAGS / 2;
    inject_unknown = 5;
    inject_repeat = 4;
    inject_bad_pos = 4;
    for (int i = 0; i < 40; i++) begin
      mask = '0;
      for (int q = 0; q < 6; q++) mask |= quad_mask((i + 3 * q) % QUADS);
      issue(make_instr(i % 64, i % 3 == 0 ? FULL : mask, 128, ALL_CHANNELS, 0, i % 64));
    end
    drain();
    if (inject_repeat != 0 || inject_bad_pos != 0 || inject_unknown != 0) begin
      bench_fail("not every planned error beat was sent");
    end

    // the link still runs
    for (int i = 0; i < 8; i++) issue(full_wave(i));
    drain();
    check_link_idle("errors");
    $display("errors sent: unknown tag %0d, bad position %0d, repeat %0d", injected_unknown, injected_bad_pos,
             injected_repeat);
    if (model.errors_tag != 14 || model.errors_pos != injected_bad_pos || model.errors_repeat != injected_repeat) begin
      bench_fail($sformatf("model counted %0d, %0d, %0d error beats, sent %0d, %0d, %0d", model.errors_tag,
                           model.errors_pos, model.errors_repeat, 14, injected_bad_pos, injected_repeat));
    end
    register_check_all("errors");
  endtask

  // ------------------------------------------------------------ core reset
  task test_core_reset();
    sampler_order = ORDER_RANDOM;
    sampler_latency_min = 1;
    sampler_latency_max = 12;
    sampler_credit_delay_max = 3;
    register_write(REQ_CREDITS, 5);
    register_write(TAG_LIMIT, 3);
    inject_unknown = 2;
    wait_cycles(40);
    register_check(ERR_TAG, 2, "before core reset");

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 60; i++) issue(make_instr(i % 64, random_mask(), 128, ALL_CHANNELS, 0, i));
      wait_cycles(150 + 37 * round);
      core_reset(8, round == 0 ? 1 : 3, round == 0);
      wait_cycles(6);
      check_link_idle("after core reset");
      for (int i = 0; i < 24; i++) issue(full_wave(i));
      wait_cycles(200);
      register_check(REQ_CREDITS, 5, "after core reset");
      register_check(TAG_LIMIT, 3, "after core reset");
      register_check(ERR_TAG, round == 0 ? 1 : 0, "beat in the first cycle after core reset");
      probe_request_limit(5, "request limit after core reset");
      probe_tag_limit(3, "tag limit after core reset");
      drain();
      check_link_idle("after core reset");
    end
    register_check_all("core reset");
  endtask

  // ------------------------------------------------------------ fabric reset
  task test_fabric_reset();
    logic [31:0] value;

    // error counts live in the core and survive a fabric reset
    inject_unknown = 3;
    wait_cycles(40);

    // write, and separately read, in the first cycle after the release
    ahb.write(REQ_CREDITS, 9);
    model.register_write(cycle, REQ_CREDITS, 9);
    fabric_reset(0.3, 2);
    model.register_write(cycle, REQ_CREDITS, 7);
    ahb.write_now(REQ_CREDITS, 7);
    register_check(REQ_CREDITS, 7, "write in the first cycle after fabric reset");
    fabric_reset(0.7, 2);
    ahb.read_now(REQ_CREDITS, value);
    if (value !== 32'(REQ_CREDITS_MAX)) begin
      bench_fail($sformatf("read in the first cycle after fabric reset gives 0x%08h", value));
    end

    // reset swept across two fabric cycles after a write
    sampler_order = ORDER_IN_ORDER;
    sampler_latency_min = 2;
    sampler_latency_max = 2;
    for (int k = 0; k < 16; k++) begin
      real offset = real'(k) * 0.25 + 0.05;
      for (int i = 0; i < 4; i++) issue(full_wave(i + 4 * k));
      register_write(REQ_CREDITS, 3);
      fabric_reset(offset, 2);
      register_check(REQ_CREDITS, REQ_CREDITS_MAX, $sformatf("fabric reset %0.2f ns after a write", offset));
      wait_cycles(40);
      probe_request_limit(REQ_CREDITS_MAX, $sformatf("request limit, reset %0.2f ns after a write", offset));
      drain();
    end

    // fabric reset alone in traffic with both limits changed
    register_write(REQ_CREDITS, 6);
    register_write(TAG_LIMIT, 2);
    for (int i = 0; i < 40; i++) issue(make_instr(i % 64, random_mask(), 128, ALL_CHANNELS, 0, i));
    wait_cycles(120);
    probe_request_limit(6, "request limit before fabric reset");
    wait_cycles(30);
    fabric_reset(0.9, 3);
    register_check(REQ_CREDITS, REQ_CREDITS_MAX, "fabric reset in traffic");
    register_check(TAG_LIMIT, TAGS, "fabric reset in traffic");
    register_check(ERR_TAG, 3, "error count after fabric reset");
    status_check("fabric reset in traffic");
    for (int i = 0; i < 40; i++) issue(full_wave(i));
    wait_cycles(100);
    probe_request_limit(REQ_CREDITS_MAX, "request limit after fabric reset");
    drain();
    check_link_idle("fabric reset");
  endtask

  // ------------------------------------------------------------ core reset phases
  // Four quads in four slices with every channel, so that with the sampler
  // answering at once both links and both register-file ports are busy in
  // most cycles.
  function instr_t dense_instr(int index);
    logic [WAVE_LANES-1:0] mask = '0;
    for (int k = 0; k < 4; k++) mask |= quad_mask(k * QUADS / 4);
    return make_instr(index % 64, mask, 96, ALL_CHANNELS, 8, index % 64);
  endfunction

  // one quad only, so that intake is seldom blocked and seq_ready stays mostly high
  function instr_t short_instr();
    return make_instr(random_below(64), quad_mask(random_below(QUADS)), 8 * random_below(32),
                      CHANNELS'(random_range(1, 15)), 4 + 8 * random_below(31), random_below(64));
  endfunction

  task wait_activity(activity_t wanted, string what);
    int start = cycle;
    do begin
      @(posedge core_clock);
      #(skew_ns);
      if (cycle - start > 400) begin
        bench_fail($sformatf("%s: ports never active together:%s", what, activity_text(wanted)));
        return;
      end
    end while ((core_activity & wanted) != wanted);
  endtask

  task stray_return();
    stray_rsp_valid = 1;
    stray_rsp_tag = TAG_BITS'(random_below(TAGS));
    stray_rsp_pos = 2'(random_below(4));
  endtask

  // The sampler and the banks take the pin at edge A like the block and
  // leave reset a skew after edge 0. The sequencer stays out of reset and
  // offers instructions all through. The sampler side sends a stray return
  // beat in every cycle from A to 0 and a stray request credit from A+1 to
  // 0, and its own first beat, an unknown tag, in cycle 1.
  task partners_through_core_reset(string what);
    @(posedge core_clock);
    #(skew_ns);
    if (core_assert_edge != cycle) begin
      bench_fail($sformatf("%s: core_rst_n first sampled low at edge %0d, expected %0d", what, core_assert_edge,
                           cycle));
    end
    env_rst_drive = 0;
    stray_return();

    do begin
      @(posedge core_clock);
      #(skew_ns);
      stray_return();
      stray_req_credit = 1;
    end while (core_release_edge < 0);

    env_rst_drive = 1;
    inject_unknown = 1;
    @(posedge core_clock);
    #(skew_ns);
    stray_rsp_valid = 0;
    stray_req_credit = 0;
  endtask

  task core_reset_round(real phase, real width, bit dense);
    string what = $sformatf("core reset %0.2f of a cycle after an edge, %0.1f cycles long, %s traffic", phase,
                            width, dense ? "dense" : "light");
    activity_t wanted = '0;

    // traffic in full flow
    sequencer_gap_max = 0;
    if (dense) begin
      sampler_order = ORDER_IN_ORDER;
      sampler_latency_min = 2;
      sampler_latency_max = 4;
      for (int i = 0; i < 48; i++) issue(dense_instr(i));
      wait_cycles(40);
      wanted.request = 1;
      wanted.return_credit = 1;
      wanted.read = 1;
      wanted.write = 1;
    end else begin
      sampler_order = ORDER_RANDOM;
      sampler_latency_min = 12;
      sampler_latency_max = 30;
      for (int i = 0; i < 10; i++) begin
        issue(short_instr());
        wait_cycles(random_range(3, 6));
      end
      wanted.ready = 1;
      wanted.return_beat = 1;
    end
    wait_activity(wanted, what);

    // the pin, its partners, and a register read that the core reset must not disturb
    @(posedge core_clock);
    #(phase * core_period);
    core_rst_drive = 0;
    if (!dense) for (int i = 0; i < 3; i++) issue(short_instr());
    fork
      begin
        #(width * core_period);
        core_rst_drive = 1;
      end
      partners_through_core_reset(what);
      register_check(REQ_CREDITS, model.register_req_credits, $sformatf("%s, read during the reset", what));
    join

    // first transfers after release
    wait_cycles(8);
    $display("%s: edge A %0d, edge 0 %0d, first instruction taken at edge %0d, first return beat at edge %0d",
             what, core_assert_edge, core_release_edge, first_accept_edge, first_return_edge);
    if (first_return_edge != 2) begin
      bench_fail($sformatf("%s: the sampler's first beat was taken at edge %0d, expected 2", what, first_return_edge));
    end
    if (first_accept_edge < 0) begin
      bench_fail($sformatf("%s: no instruction taken in the first 8 cycles after release", what));
    end

    // with the minimum width the banks, which leave reset at edge 0, see no access of the lost work
    if (last_lost_access >= 0) begin
      $display("%s: last register-file access of the lost work in cycle A+%0d", what,
               last_lost_access - core_assert_edge);
    end
    if (width >= CORE_RESET_MIN_CYCLES && last_lost_access >= core_release_edge) begin
      bench_fail($sformatf("%s: register-file access in cycle A+%0d, at or after edge 0 (A+%0d)", what,
                           last_lost_access - core_assert_edge, core_release_edge - core_assert_edge));
    end

    // everything accepted after the reset completes, and only the beat at edge 2 was counted
    drain(3000);
    check_link_idle(what);
    if (model.errors_tag != 1) begin
      bench_fail($sformatf("%s: the model counted %0d unknown tags, expected 1", what, model.errors_tag));
    end
    register_check_all(what);
  endtask

  task test_core_reset_phases();
    real phases [4] = '{0.03, 0.4, 0.6, 0.97};
    register_write(REQ_CREDITS, 7);
    register_write(TAG_LIMIT, 40);
    wait_cycles(100);
    for (int round = 0; round < 8; round++) begin
      real width = round < 4 ? real'(CORE_RESET_MIN_CYCLES) : 7.4;
      core_reset_round(phases[round % 4], width, (round + round / 4) % 2 == 0);
    end
    probe_request_limit(7, "request limit after the core resets");
    drain();
    check_link_idle("core reset phases");
  endtask

  // ------------------------------------------------------------ fabric reset phases
  // The master drives a transfer at the moment fab_rst_n rises, which the
  // slave takes at edge 0. Each round cuts the data phase of a write (or of
  // a read) and ends with a different pair of transfers back to back.
  //
  // The slave takes the master's reset data as the cut write's data. Full
  // waves run from before the pin falls until the limits have settled, and
  // the request link must carry a beat in every cycle of them. A request
  // limit of 8 already leaves gaps, so the values written here are 12 and
  // 13 beats and at least 11 tags, and a cut value of 1 stalls the link.
  task fabric_reset_round(int round, real phase, real hold);
    string       what = $sformatf("fabric reset %0.2f of a cycle after an edge, %0.1f cycles long", phase, hold);
    int          kind = round % 4;
    bit          cut_read = round == 3;
    logic [11:0] cut_address = round % 3 == 2 ? TAG_LIMIT : REQ_CREDITS;
    int          tag_limit = 20 + round;
    int          waves = STREAM_BEATS / QUADS;
    int          first_start;
    int          first_span;
    int          link_cycles;
    int          request_limit;
    realtime     fall;
    logic [31:0] first;
    logic [31:0] second;

    register_write(REQ_CREDITS, 12);
    register_write(TAG_LIMIT, tag_limit);
    first_start = model.request_starts.size();
    first_span = model.request_spans.size();
    for (int i = 0; i < waves; i++) issue(full_wave(i));
    wait_cycles(30);

    // a transfer, the next address phase offered, and the pin falling in the data phase
    ahb.next_edge();
    if (cut_read) begin
      ahb.address_phase(1, 0, TAG_LIMIT, tsr_ahb_master::WORD, tsr_ahb_master::NONSEQ);
    end else begin
      ahb.address_phase(1, 1, cut_address, tsr_ahb_master::WORD, tsr_ahb_master::NONSEQ);
    end
    @(posedge fabric_clock);
    #(fabric_period / 200);
    ahb.address_phase(1, 0, STATUS, tsr_ahb_master::WORD, tsr_ahb_master::NONSEQ);
    ahb_hwdata = 3;
    #(phase * fabric_period - fabric_period / 200);
    fab_rst_drive = 0;
    fall = $realtime;
    ahb.reset_bus();
    if (model.request_starts.size() == first_start) begin
      bench_fail($sformatf("%s: no wave on the request link when the pin fell", what));
    end
    if (cut_read) begin
      #((1.0 - phase) * fabric_period - 0.02);
      if (ahb_read_data !== 32'(tag_limit)) begin
        bench_fail($sformatf("%s: read cut by the reset gives 0x%08h, expected %0d", what, ahb_read_data, tag_limit));
      end
    end

    // release, with the first transfer driven at once
    #(fall + hold * fabric_period - $realtime);
    fab_rst_drive = 1;
    case (kind)
      0: begin
        ahb.pair_now(0, REQ_CREDITS, 0, 0, TAG_LIMIT, 0, first, second);
        if (first !== 32'(REQ_CREDITS_MAX) || second !== 32'(TAGS)) begin
          bench_fail($sformatf("%s: REQ_CREDITS and TAG_LIMIT read 0x%08h and 0x%08h at edges 0 and 1, expected %0d and %0d",
                               what, first, second, REQ_CREDITS_MAX, TAGS));
        end
      end
      1: begin
        model.register_write(cycle, REQ_CREDITS, 13);
        ahb.pair_now(1, REQ_CREDITS, 13, 0, REQ_CREDITS, 0, first, second);
        if (second !== 32'd13) begin
          bench_fail($sformatf("%s: REQ_CREDITS written at edge 0 reads 0x%08h at edge 1, expected 13", what, second));
        end
      end
      2: begin
        ahb.pair_now(0, ERR_TAG, 0, 0, STATUS, 0, first, second);
        if (first !== 0 || second !== 0) begin
          bench_fail($sformatf("%s: ERR_TAG and STATUS read 0x%08h and 0x%08h at edges 0 and 1, expected 0", what,
                               first, second));
        end
      end
      default: begin
        model.register_write(cycle, TAG_LIMIT, 11);
        ahb.pair_now(1, TAG_LIMIT, 11, 0, REQ_CREDITS, 0, first, second);
        if (second !== 32'(REQ_CREDITS_MAX)) begin
          bench_fail($sformatf("%s: REQ_CREDITS reads 0x%08h at edge 1, expected %0d", what, second,
                               REQ_CREDITS_MAX));
        end
        register_check(TAG_LIMIT, 11, $sformatf("%s, written at edge 0", what));
      end
    endcase
    if (ahb.address_edge != fabric_release_edge) begin
      bench_fail($sformatf("%s: first transfer taken at fabric edge %0d, edge 0 is %0d", what, ahb.address_edge,
                           fabric_release_edge));
    end
    $display("%s: edge F %0d, edge 0 %0d, reads 0x%08h and 0x%08h", what, fabric_assert_edge, fabric_release_edge,
             first, second);

    // the core's counts come back with the next snapshot, and the limits in force reach the core
    repeat (34) @(posedge fabric_clock);
    if (instruction_queue.size() == 0 && model.requests.size() == 0) begin
      bench_fail($sformatf("%s: the waves ended before the limits settled", what));
    end
    for (int a = 0; a <= 'h14; a += 4) begin
      if (a != 'h8) register_check(12'(a), model.idle_register(12'(a)), $sformatf("%s, after the snapshot", what));
    end
    status_check(what);

    // no limit below the credit round trip, during the reset or after it
    drain();
    if (model.request_starts.size() - first_start != waves || model.request_spans.size() - first_span != waves) begin
      bench_fail($sformatf("%s: %0d full waves sent, expected %0d", what, model.request_spans.size() - first_span,
                           waves));
    end else begin
      link_cycles = model.request_starts[first_start + waves - 1] + model.request_spans[first_span + waves - 1] -
                    model.request_starts[first_start];
      if (link_cycles != waves * QUADS) begin
        bench_fail($sformatf("%s: %0d request beats took %0d cycles on the request link, expected one in every cycle",
                             what, waves * QUADS, link_cycles));
      end
    end
    request_limit = model.current_req_limit();
    probe_request_limit(request_limit, $sformatf("request limit after %s", what));
    drain();
  endtask

  task test_fabric_reset_phases();
    real phases [6] = '{0.03, 0.3, 0.45, 0.7, 0.97, 0.6};

    // error counts live in the core and survive a fabric reset
    inject_unknown = 3;
    wait_cycles(40);

    sampler_order = ORDER_RANDOM;
    sampler_latency_min = 1;
    sampler_latency_max = 12;
    sampler_credit_delay_max = 0;
    sequencer_gap_max = 2;
    for (int round = 0; round < 6; round++) begin
      fabric_reset_round(round, phases[round], round % 2 == 1 ? 4.6 : 2.0);
    end
    drain();
    check_link_idle("fabric reset phases");
    if (model.errors_tag != 3) bench_fail($sformatf("the model counted %0d unknown tags, expected 3", model.errors_tag));
    register_check_all("fabric reset phases");
  endtask

  // ------------------------------------------------------------ slot counts
  // One instruction waits for a return parked in the last quad while every
  // other slot completes and is filled again by instructions with other
  // quad counts. Its own count must decide its completion, so a count
  // loaded by another slot's write makes it complete early or never.
  function instr_t count_instr(int index, int quads, bit parked, int dest);
    logic [WAVE_LANES-1:0] mask = '0;
    int first = index % (QUADS - 1);
    for (int k = 0; k < quads; k++) begin
      int quad = (parked && k == quads - 1) ? QUADS - 1 : (first + k) % (QUADS - 1);
      mask[4*quad +: 4] = 4'(1 + (index + k) % 15);
    end
    return make_instr(index % 64, mask, dest + 8 * (index / 64), ALL_CHANNELS, 24 + 4 * (index / 64), index % 64);
  endfunction

  task slot_count_round(int waiting_quads, int other_quads [$], int dest, string what);
    int stable = 0;
    int last = -1;
    int start = cycle;

    // fill every slot, the last one with the parked quad
    sampler_park_quad = QUADS - 1;
    sampler_hold_returns = 1;
    for (int i = 0; i < SLOTS + 8; i++) begin
      if (i == SLOTS - 1) begin
        issue(count_instr(i, waiting_quads, 1, dest));
      end else begin
        issue(count_instr(i, other_quads[i % other_quads.size()], 0, dest));
      end
    end
    while (stable < 40 && cycle - start < 4000) begin
      @(posedge core_clock);
      stable = (model.slots_in_use() == last) ? stable + 1 : 0;
      last = model.slots_in_use();
    end
    if (model.slots_in_use() != SLOTS) begin
      bench_fail($sformatf("%s: %0d instructions in flight with returns held, expected %0d", what,
                           model.slots_in_use(), SLOTS));
    end

    // the rest complete and later instructions take their slots
    sampler_hold_returns = 0;
    start = cycle;
    while (model.pending() > 1 && cycle - start < 4000) @(posedge core_clock);
    wait_cycles(20);
    if (model.pending() != 1) begin
      bench_fail($sformatf("%s: %0d instructions pending with one quad parked, expected 1", what, model.pending()));
    end

    // parked return last
    sampler_park_quad = -1;
    drain(2000);
    $display("%s: waiting instruction of %0d quads completed", what, waiting_quads);
  endtask

  task slot_counts();
    return_order_t order = sampler_order;
    int latency_min = sampler_latency_min;
    int latency_max = sampler_latency_max;

    sampler_order = ORDER_IN_ORDER;
    sampler_latency_min = 2;
    sampler_latency_max = 2;
    slot_count_round(1, '{2, 3, 4}, 160, "slot counts, one quad among more");
    slot_count_round(4, '{1}, 176, "slot counts, four quads among one");
    sampler_order = order;
    sampler_latency_min = latency_min;
    sampler_latency_max = latency_max;
  endtask

  task test_slot_counts();
    slot_counts();
    check_link_idle("slot counts");
  endtask

  // ------------------------------------------------------------ registers
  task test_registers();
    logic [31:0] value;
    int sent;

    // reset values and unused addresses
    for (int a = 0; a <= 'h14; a += 4) register_check(12'(a), model.idle_register(12'(a)), "reset value");
    register_check(12'h018, 0, "unused address");
    register_check(12'hFFC, 0, "unused address");

    // field widths, read-only and unused addresses
    register_write(REQ_CREDITS, 32'hFFFF_FFFF);
    register_check(REQ_CREDITS, 32'h1F, "request credits field");
    register_write(TAG_LIMIT, 32'hFFFF_FFFF);
    register_check(TAG_LIMIT, 32'hFF, "tag limit field");
    ahb.write(STATUS, 32'hFFFF_FFFF);
    ahb.write(ERR_TAG, 32'hFFFF_FFFF);
    ahb.write(12'h020, 32'hFFFF_FFFF);
    register_check(STATUS, 0, "status after a write");
    register_check(ERR_TAG, 0, "error count after a write");
    register_check(12'h020, 0, "unused address after a write");

    // ignored transfers: byte and halfword, no select, idle
    ahb.write(REQ_CREDITS, 3, 3'b000);
    ahb.write(REQ_CREDITS, 3, 3'b001);
    ahb.write(REQ_CREDITS, 3, 3'b010, 0);
    ahb.write(REQ_CREDITS, 3, 3'b010, 1, 2'b00);
    register_check(REQ_CREDITS, 32'h1F, "ignored transfers");

    // a transfer is taken only with HREADY high, SEQ counts like NONSEQ,
    // BUSY not at all, and the address is decoded from bits 11:2
    ahb.write_not_ready(REQ_CREDITS, 3);
    ahb.write(REQ_CREDITS, 3, 3'b010, 1, 2'b01);
    register_check(REQ_CREDITS, 32'h1F, "transfers not taken");
    model.register_write(cycle, REQ_CREDITS, 9);
    ahb.write(REQ_CREDITS, 9, 3'b010, 1, 2'b11);
    register_check(REQ_CREDITS, 9, "SEQ write");
    register_check(12'h002, 9, "address decoded from bits 11:2");
    ahb.read(REQ_CREDITS, value, 3'b000);
    if (value !== 9) bench_fail($sformatf("byte read gives 0x%08h, expected the whole word 0x00000009", value));

    // read right behind a write
    model.register_write(cycle, TAG_LIMIT, 77);
    ahb.write_read(TAG_LIMIT, 77, value);
    if (value !== 77) bench_fail($sformatf("read right after a write gives %0d", value));
    register_write(TAG_LIMIT, TAGS);
    register_write(REQ_CREDITS, REQ_CREDITS_MAX);

    // one credit and one tag in traffic
    register_write(REQ_CREDITS, 1);
    register_write(TAG_LIMIT, 1);
    sampler_order = ORDER_RANDOM;
    sampler_latency_min = 1;
    sampler_latency_max = 8;
    for (int i = 0; i < 30; i++) issue(random_instr(64));
    wait_cycles(300);
    probe_request_limit(1, "one credit");
    probe_tag_limit(1, "one tag");
    drain();

    // zero stops requests, and a tag limit of zero stops packets
    register_write(REQ_CREDITS, 0);
    wait_cycles(200);
    sent = model.requests_sent;
    for (int i = 0; i < 4; i++) issue(full_wave(i));
    wait_cycles(200);
    if (model.requests_sent != sent) bench_fail("requests sent with a request credit limit of zero");
    register_write(TAG_LIMIT, 0);
    wait_cycles(200);
    register_write(REQ_CREDITS, 5);
    wait_cycles(200);
    if (model.requests_sent != sent) bench_fail("requests sent with a tag limit of zero");
    register_write(TAG_LIMIT, 3);
    wait_cycles(100);
    probe_request_limit(5, "five credits");
    probe_tag_limit(3, "three tags");
    drain();

    // the fixed sizes: all slots, and all tags at the default limit
    register_write(REQ_CREDITS, REQ_CREDITS_MAX);
    register_write(TAG_LIMIT, TAGS);
    wait_cycles(100);
    probe_slots("all slots");
    drain();
    slot_counts();

    // Limits that end inside a bank of 32 tags. When returns resume, the
    // first freed tag gives room while every tag below the limit is in use.
    register_write(TAG_LIMIT, 27);
    wait_cycles(120);
    probe_tag_limit(27, "tag limit 27");
    drain();
    register_write(TAG_LIMIT, 117);
    wait_cycles(120);
    probe_tag_limit(117, "tag limit 117");
    drain();
    register_write(TAG_LIMIT, TAGS);
    wait_cycles(120);
    probe_tag_limit(TAGS, "default tag limit");
    drain();
    register_check_all("registers");
    check_link_idle("registers");
  endtask

  // ------------------------------------------------------------ tag limit churn
  // TAG_LIMIT alternates between 1 and 128 under fully active waves. The
  // writes are pipelined on the bus, so two of them can land on consecutive
  // fab_clk edges, and the core can apply a new limit while a packet takes
  // its tag.
  localparam int CHURN_INTERVAL_MAX = 12;

  // Destinations rotate with each pass over the wave slots, so a wave waits
  // only for the source release of its previous instruction, never its done.
  function instr_t churn_wave(int index);
    return make_instr(index % 64, FULL, 128 + 4 * (index / 64 % 32), ALL_CHANNELS, 0, index % 64);
  endfunction

  task test_tag_limit_churn();
    int          writes = 4000;
    int          waves = 0;
    int          written = 0;
    int          interval = 1;
    int          start;
    int          beats;
    bit          data_phase = 0;
    logic [31:0] value = TAGS;

    void'($value$plusargs("writes=%d", writes));
    sampler_order = ORDER_RANDOM;
    sampler_latency_min = 1;
    sampler_latency_max = 6;
    sampler_credit_delay_max = 0;
    sequencer_gap_max = 0;
    while (waves < 8) issue(churn_wave(waves++));
    wait_cycles(40);

    // one write every 1 to 12 fab_clk cycles, waves always queued
    start = cycle;
    beats = model.requests_sent;
    ahb.next_edge();
    while (written < writes || data_phase) begin
      if (data_phase) ahb_hwdata = value;
      data_phase = 0;
      ahb.bus_idle();
      interval--;
      if (interval == 0 && written < writes) begin
        value = value == 1 ? TAGS : 1;
        model.register_write(cycle, TAG_LIMIT, value);
        ahb.address_phase(1, 1, TAG_LIMIT, tsr_ahb_master::WORD, tsr_ahb_master::NONSEQ);
        data_phase = 1;
        written++;
        interval = random_range(1, CHURN_INTERVAL_MAX);
      end
      while (instruction_queue.size() < 4) issue(churn_wave(waves++));
      ahb.next_edge();
    end
    $display("tag limit churn: %0d writes in %0d cycles, %0d waves, %0d request beats, at most %0d tags in use",
             written, cycle - start, waves, model.requests_sent - beats, model.tags_in_use_max);

    // the last write, 128, restores the default
    drain();
    probe_tag_limit(TAGS, "tag limit after churn");
    drain();
    check_link_idle("tag limit churn");
    register_check_all("tag limit churn");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task run_test(string name);
    case (name)
      "workload":          test_workload();
      "random":            test_random();
      "reverse":           test_order(ORDER_REVERSE, "reverse");
      "even_first":        test_order(ORDER_EVEN_FIRST, "even_first");
      "directed":          test_directed();
      "errors":            test_errors();
      "core_reset":        test_core_reset();
      "fab_reset":         test_fabric_reset();
      "core_reset_phases": test_core_reset_phases();
      "fab_reset_phases":  test_fabric_reset_phases();
      "registers":         test_registers();
      "slot_counts":       test_slot_counts();
      "tag_limit_churn":   test_tag_limit_churn();
      default:             bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task run();
    int start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    core_rst_drive = 0;
    env_rst_drive = 0;
    sequencer_rst_drive = 0;
    fab_rst_drive = 0;

    repeat (4) @(posedge fabric_clock);
    #(skew_ns);
    fab_rst_drive = 1;
    repeat (10) @(posedge core_clock);
    #(skew_ns);
    core_rst_drive = 1;
    repeat (2) @(posedge core_clock);
    #(skew_ns);
    env_rst_drive = 1;
    sequencer_rst_drive = 1;
    wait_cycles(4);

    // A run can chain tests with '+', such as registers+tag_limit_churn,
    // because the sign-off bench takes at most 12 runs.
    $display("test %s, seed %0d, lanes per slice %0d", test_name, seed, LANES_PER_SLICE);
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    finish();
  endtask

endclass
