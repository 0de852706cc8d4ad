// ============================================================================
// tsr_slice.sv
// Eight-lane slice: staging, launch, texel store, write-back
// ============================================================================

module tsr_slice
  import tsr_pkg::*;
(
  // west edge
  input  logic                       core_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out,
  input  logic [2:0]                 slice_id,
  output logic                       rf_rd_en,
  output logic [RF_ADDR_BITS-1:0]    rf_rd_addr,
  input  logic [RF_DATA_BITS-1:0]    rf_rd_data,
  output logic                       rf_wr_en,
  output logic [RF_ADDR_BITS-1:0]    rf_wr_addr,
  output logic [LANES_PER_SLICE-1:0] rf_wr_mask,
  output logic [RF_DATA_BITS-1:0]    rf_wr_data,

  // north edge
  input  logic [QUAD_DATA_BITS-1:0]  req_in,
  output logic [RET_BITS-1:0]        ret_out,
  output logic [CTL_BITS-1:0]        ctl_out,
  output logic                       rst_out_n,

  // south edge
  output logic [QUAD_DATA_BITS-1:0]  req_out,
  input  logic [RET_BITS-1:0]        ret_in,
  input  logic [CTL_BITS-1:0]        ctl_in,
  input  logic                       rst_in_n
);

  // PLACEHOLDER BODY: pass-through and SRAMs only, replaced by the slice RTL
  assign ret_out   = ret_in;
  assign ctl_out   = ctl_in;
  assign rst_out_n = rst_in_n;
  assign scan_out  = '0;

  logic [QUAD_DATA_BITS-1:0] launch_q;
  logic [RF_DATA_BITS-1:0]   read_q;
  ret_beat_t                 beat_q;
  logic [SRAM_WORD_BITS-1:0] sram_data [SRAMS];

  always_ff @(posedge core_clk) begin
    beat_q   <= ret_in;
    read_q   <= rf_rd_data;
    launch_q <= {2{read_q}} ^ {sram_data[0], sram_data[1]};
  end

  assign req_out = req_in | launch_q;

  for (genvar m = 0; m < SRAMS; m++) begin : g_sram
    tsr_sram u_sram (
      .clk         (core_clk),
      .chip_enable (beat_q.wr_valid & ~test_mode),
      .write_enable(beat_q.wr_quad[0] == m[0]),
      .address     (beat_q.wr_slot),
      .write_data  (beat_q.wr_data[m[0]*256 +: 256]),
      .read_data   (sram_data[m])
    );
  end

  assign rf_rd_en   = beat_q.rd_valid;
  assign rf_rd_addr = {beat_q.info_wave, beat_q.info_dest};
  assign rf_wr_en   = beat_q.info_valid;
  assign rf_wr_addr = {beat_q.info_wave, beat_q.info_dest};
  assign rf_wr_mask = beat_q.info_active_mask[LANES_PER_SLICE-1:0];
  assign rf_wr_data = sram_data[2] ^ sram_data[3] ^ {scan_en, slice_id};

endmodule
