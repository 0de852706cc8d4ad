// ============================================================================
// tsr_tb_pkg.sv
// Shared state of the testbench components
// ============================================================================

package tsr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tsr_pkg::*;
  import tsr_reference_pkg::*;

  // ==========================================================================
  // Run state
  // ==========================================================================

  int            cycle = 0;
  int            fabric_cycle = 0;
  real           skew_ns = 0.1;
  tsr_reference  model;
  int            bench_errors = 0;

  logic          core_clock = '0;
  logic          fabric_clock = '0;

  // ==========================================================================
  // Pins driven by the test program
  // ==========================================================================

  logic          core_rst_drive = '0;
  logic          fab_rst_drive = '0;
  logic          env_rst_drive = '0;
  logic          sequencer_rst_drive = '0;
  logic          ahb_hsel = '0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = '0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic [31:0]   ahb_read_data = '0;
  logic          ahb_hready = 1'b1;

  // Beats and credits that the sampler side sends while the block is in
  // reset, which the block must ignore
  logic                stray_rsp_valid = '0;
  logic [TAG_BITS-1:0] stray_rsp_tag = '0;
  logic [1:0]          stray_rsp_pos = '0;
  logic                stray_req_credit = '0;

  // ==========================================================================
  // Reset edges seen by the scoreboard
  // ==========================================================================

  // Edges count like cycle, so cycle c begins at edge c. A release edge
  // of -1 means that the pin is still low. last_lost_access is the last
  // cycle from A on with a register-file access, before the first
  // instruction taken after the release.
  real  core_period = 0.7407;
  real  fabric_period = 2.0;
  int   core_assert_edge = -1;
  int   core_release_edge = -1;
  int   first_accept_edge = -1;
  int   first_return_edge = -1;
  int   last_lost_access = -1;
  int   fabric_assert_edge = -1;
  int   fabric_release_edge = -1;

  typedef struct packed {
    logic ready;
    logic accept;
    logic request;
    logic return_beat;
    logic return_credit;
    logic read;
    logic write;
    logic pulse;
  } activity_t;

  activity_t core_activity = '0;

  function automatic string activity_text(activity_t active);
    string text = "";
    if (active.ready) text = {text, " seq_ready"};
    if (active.accept) text = {text, " accept"};
    if (active.request) text = {text, " smp_req_valid"};
    if (active.return_beat) text = {text, " smp_rsp_valid"};
    if (active.return_credit) text = {text, " smp_rsp_credit"};
    if (active.read) text = {text, " rf_rd_en"};
    if (active.write) text = {text, " rf_wr_en"};
    if (active.pulse) text = {text, " seq_*_valid"};
    return text == "" ? " none" : text;
  endfunction

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.error_count;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A bench-owned generator keeps every run repeatable from its seed alone.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [QUAD_DATA_BITS-1:0] random_quad();
    logic [QUAD_DATA_BITS-1:0] value;
    for (int k = 0; k < QUAD_DATA_BITS / 64; k++) begin
      value[64*k +: 64] = random64();
    end
    return value;
  endfunction

  function automatic logic [RF_DATA_BITS-1:0] random_rf_word();
    logic [RF_DATA_BITS-1:0] value;
    for (int k = 0; k < RF_DATA_BITS / 32; k++) begin
      value[32*k +: 32] = 32'(random64());
    end
    return value;
  endfunction

  // ==========================================================================
  // Register-file contents
  // ==========================================================================

  logic [RF_DATA_BITS-1:0] rf_memory [int];

  function automatic int rf_key(int slice, logic [RF_ADDR_BITS-1:0] address);
    return slice * (1 << RF_ADDR_BITS) + int'(address);
  endfunction

  // Registers never written read a pattern of slice, lane and address.
  function automatic logic [RF_DATA_BITS-1:0] rf_read(int slice, logic [RF_ADDR_BITS-1:0] address);
    logic [RF_DATA_BITS-1:0] value;
    int key = rf_key(slice, address);
    if (rf_memory.exists(key)) return rf_memory[key];
    for (int l = 0; l < LANES_PER_SLICE; l++) begin
      value[32*l +: 32] = {8'hC0 | 8'(slice), 8'(l), 2'b00, address};
    end
    return value;
  endfunction

  function automatic void rf_write(int slice, logic [RF_ADDR_BITS-1:0] address,
                                   logic [LANES_PER_SLICE-1:0] mask, logic [RF_DATA_BITS-1:0] data);
    logic [RF_DATA_BITS-1:0] value = rf_read(slice, address);
    for (int l = 0; l < LANES_PER_SLICE; l++) begin
      if (mask[l]) value[32*l +: 32] = data[32*l +: 32];
    end
    rf_memory[rf_key(slice, address)] = value;
  endfunction

  // Coordinates of every quad as the sampler must see them
  function automatic void rf_coordinates(instr_t instr, output quad_data_t coords [QUADS]);
    for (int q = 0; q < QUADS; q++) begin
      for (int j = 0; j < 4; j++) begin
        int lane = 4 * q + j;
        int slice = lane / LANES_PER_SLICE;
        int local_lane = lane % LANES_PER_SLICE;
        for (int c = 0; c < 4; c++) begin
          logic [RF_DATA_BITS-1:0] word = rf_read(slice, {instr.wave, 8'(instr.coord_reg + 8'(c))});
          coords[q][128*j + 32*c +: 32] = word[32*local_lane +: 32];
        end
      end
    end
  endfunction

  // ==========================================================================
  // Sequencer controls
  // ==========================================================================

  instr_t  instruction_queue [$];
  int      sequencer_gap_max = 0;
  int      sequencer_withdraw_percent = 0;
  bit      sequencer_busy = 0;

  // ==========================================================================
  // Sampler controls and observations
  // ==========================================================================

  typedef enum int {
    ORDER_IN_ORDER,
    ORDER_RANDOM,
    ORDER_REVERSE,
    ORDER_EVEN_FIRST,
    ORDER_HOLD_LAST
  } return_order_t;

  return_order_t  sampler_order = ORDER_IN_ORDER;
  int             sampler_latency_min = 4;
  int             sampler_latency_max = 4;
  int             sampler_credit_delay_max = 0;
  int             sampler_hold_last_count = 8;
  bit             sampler_hold_credits = 0;
  bit             sampler_hold_returns = 0;
  int             sampler_park_quad = -1;
  int             inject_unknown = 0;
  int             inject_unknown_floor = 0;
  int             inject_repeat = 0;
  int             inject_bad_pos = 0;
  int             injected_unknown = 0;
  int             injected_repeat = 0;
  int             injected_bad_pos = 0;

  bit             sampler_in_reset = 0;
  int             sampler_credits = 0;
  int             sampler_pending = 0;
  int             sampler_credit_stalls = 0;
  int             return_credit_delay_min = 0;
  int             return_credit_delay_max = 0;

  function automatic void sampler_statistics_clear();
    sampler_credit_stalls = 0;
    return_credit_delay_min = 1 << 30;
    return_credit_delay_max = -1;
  endfunction

  // ==========================================================================
  // Request beats meeting across the station
  // ==========================================================================

  // Beats of two instructions in consecutive cycles, counted by the side of
  // the station that launched the first one's last quad and the second
  // one's first quad. These are the beats that merge on the request bus
  // when the two sides reach the top at different depths.
  typedef enum int {
    SIDE_SOUTH,
    SIDE_STATION,
    SIDE_NORTH
  } station_side_t;

  int  request_meetings [3][3];
  int  previous_beat_cycle = -2;
  int  previous_beat_id = -1;
  int  previous_beat_slice = 0;

  function automatic station_side_t station_side(int slice);
    if (slice < REQ_STATION_SLICE) return SIDE_SOUTH;
    if (slice == REQ_STATION_SLICE) return SIDE_STATION;
    return SIDE_NORTH;
  endfunction

  function automatic string side_name(int side);
    case (side)
      SIDE_SOUTH:   return "south";
      SIDE_STATION: return "station";
      default:      return "north";
    endcase
  endfunction

  function automatic void note_request_beat(int at_cycle, int id, int slice);
    if (at_cycle == previous_beat_cycle + 1 && id != previous_beat_id) begin
      request_meetings[station_side(previous_beat_slice)][station_side(slice)]++;
    end
    previous_beat_cycle = at_cycle;
    previous_beat_id = id;
    previous_beat_slice = slice;
  endfunction

  function automatic string request_meetings_text();
    string text = "";
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        text = {text, $sformatf(" %s-%s %0d", side_name(from), side_name(to), request_meetings[from][to])};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Instruction words
  // ==========================================================================

  function automatic instr_t make_instr(int wave, logic [WAVE_LANES-1:0] mask, int dest,
                                        logic [CHANNELS-1:0] channels, int coord, int desc);
    instr_t instr;
    instr.wave = WAVE_BITS'(wave);
    instr.active_mask = mask;
    instr.dest_reg = REG_BITS'(dest);
    instr.channel_mask = channels;
    instr.coord_reg = REG_BITS'(coord);
    instr.desc = DESC_BITS'(desc);
    return instr;
  endfunction

  function automatic logic [WAVE_LANES-1:0] quad_mask(int quad);
    logic [WAVE_LANES-1:0] mask = '0;
    mask[4*quad +: 4] = 4'hF;
    return mask;
  endfunction

  // ==========================================================================
  // Register master and test program
  // ==========================================================================

  `include "tsr_ahb_master.svh"
  `include "tsr_test.svh"

endpackage
