// ============================================================================
// tsr_pkg.sv
// Sizes, field layouts and bus formats of the block
// ============================================================================

package tsr_pkg;

  // ---------------------------------------------------------------- sizing
  parameter int LANES_PER_SLICE = 8;
  parameter int SLICES          = 8;
  parameter int WAVE_LANES      = SLICES * LANES_PER_SLICE;
  parameter int QUADS           = WAVE_LANES / 4;
  parameter int PAIRS           = LANES_PER_SLICE / 4;
  parameter int SRAMS           = LANES_PER_SLICE / 2;
  parameter int QUAD_BITS       = $clog2(QUADS);
  parameter int PAIR_BITS       = 1;

  parameter int SLOTS           = 64;
  parameter int SLOT_BITS       = 6;
  parameter int TAGS            = 128;
  parameter int TAG_BITS        = 7;
  parameter int RET_FIFO_DEPTH  = 8;
  parameter int REQ_CREDITS_MAX = 16;
  parameter int STAGING_ENTRIES = 2;

  // ---------------------------------------------------------------- request bus
  // Slices above the station feed it, the station slice registers the bus,
  // and slices below it launch one edge late.
  parameter int REQ_STATION_SLICE = 3;
  parameter int REQ_STATIONS      = 1;

  // ---------------------------------------------------------------- fields
  parameter int WAVE_BITS       = 6;
  parameter int REG_BITS        = 8;
  parameter int CHANNELS        = 4;
  parameter int DESC_BITS       = 6;
  parameter int RF_ADDR_BITS    = WAVE_BITS + REG_BITS;
  parameter int WORD_BITS       = 32;
  parameter int RF_DATA_BITS    = WORD_BITS * LANES_PER_SLICE;
  parameter int QUAD_DATA_BITS  = 4 * CHANNELS * WORD_BITS;
  parameter int SRAM_WORD_BITS  = 2 * CHANNELS * WORD_BITS;
  parameter int SRAM_ADDR_BITS  = 6;

  // ---------------------------------------------------------------- sequencer word
  parameter int INSTR_BITS      = WAVE_BITS + WAVE_LANES + REG_BITS + CHANNELS + REG_BITS + DESC_BITS;

  typedef struct packed {
    logic [DESC_BITS-1:0]  desc;
    logic [REG_BITS-1:0]   coord_reg;
    logic [CHANNELS-1:0]   channel_mask;
    logic [REG_BITS-1:0]   dest_reg;
    logic [WAVE_LANES-1:0] active_mask;
    logic [WAVE_BITS-1:0]  wave;
  } instr_t;

  // ---------------------------------------------------------------- return bus
  typedef struct packed {
    logic                      wr_valid;
    logic [QUAD_BITS-1:0]      wr_quad;
    logic [SLOT_BITS-1:0]      wr_slot;
    logic [QUAD_DATA_BITS-1:0] wr_data;
    logic                      rd_valid;
    logic [PAIR_BITS-1:0]      rd_pair;
    logic [SLOT_BITS-1:0]      rd_slot;
    logic                      info_valid;
    logic [WAVE_BITS-1:0]      info_wave;
    logic [REG_BITS-1:0]       info_dest;
    logic [CHANNELS-1:0]       info_channel_mask;
    logic [WAVE_LANES-1:0]     info_active_mask;
  } ret_beat_t;

  parameter int RET_BITS = $bits(ret_beat_t);

  // ---------------------------------------------------------------- control bus
  typedef struct packed {
    logic                 iss_valid;
    logic                 iss_entry;
    logic [WAVE_BITS-1:0] iss_wave;
    logic [REG_BITS-1:0]  iss_reg;
    logic                 sel_valid;
    logic                 sel_entry;
    logic [QUAD_BITS-1:0] sel_quad;
    logic                 ret_wr_en;
    logic [2:0]           ret_wr_slice;
    logic                 ret_rd_en;
  } ctl_t;

  parameter int CTL_BITS = $bits(ctl_t);

  // ---------------------------------------------------------------- scan
  parameter int SLICE_CHAINS    = 8;
  parameter int TOP_CHAINS      = 16;
  parameter int TOP_SCAN_PORTS  = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // ---------------------------------------------------------------- quad ownership
  function automatic logic [2:0] quad_slice(input logic [QUAD_BITS-1:0] quad);
    return 3'(quad / PAIRS);
  endfunction

  function automatic logic [PAIR_BITS-1:0] quad_pair(input logic [QUAD_BITS-1:0] quad);
    return PAIR_BITS'(quad % PAIRS);
  endfunction

endpackage
