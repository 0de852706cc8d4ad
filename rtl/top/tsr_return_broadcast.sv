// ============================================================================
// tsr_return_broadcast.sv
// Return bus register at the north edge
// ============================================================================

module tsr_return_broadcast
  import tsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // pair write
  input  logic                      write_valid,
  input  logic [QUAD_BITS-1:0]      write_quad,
  input  logic [SLOT_BITS-1:0]      write_slot,
  input  logic [QUAD_DATA_BITS-1:0] write_data,

  // pair read and write-back information
  input  logic                      read_valid,
  input  logic [PAIR_BITS-1:0]      read_pair,
  input  logic [SLOT_BITS-1:0]      read_slot,
  input  logic                      read_info,
  input  logic [WAVE_BITS-1:0]      info_wave,
  input  logic [REG_BITS-1:0]       info_dest_reg,
  input  logic [CHANNELS-1:0]       info_channel_mask,
  input  logic [WAVE_LANES-1:0]     info_active_mask,

  output ret_beat_t                 ret_out
);

  logic                      wr_valid;
  logic [QUAD_BITS-1:0]      wr_quad;
  logic [SLOT_BITS-1:0]      wr_slot;
  logic [QUAD_DATA_BITS-1:0] wr_data;
  logic                      rd_valid;
  logic [PAIR_BITS-1:0]      rd_pair;
  logic [SLOT_BITS-1:0]      rd_slot;
  logic                      info_valid;
  logic [WAVE_BITS-1:0]      info_wave_q;
  logic [REG_BITS-1:0]       info_dest_q;
  logic [CHANNELS-1:0]       info_channel_mask_q;
  logic [WAVE_LANES-1:0]     info_active_mask_q;
  logic                      write_clk;
  logic                      info_clk;

  tsr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  tsr_clock_gate u_info_gate (
    .clk        (clk),
    .enable     (read_valid && read_info),
    .test_enable(scan_en),
    .gated_clk  (info_clk)
  );

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      rd_valid   <= 1'b0;
      info_valid <= 1'b0;
    end else begin
      wr_valid   <= write_valid;
      rd_valid   <= read_valid;
      info_valid <= read_valid && read_info;
    end
  end

  // ==========================================================================
  // Fields
  // ==========================================================================

  always_ff @(posedge write_clk) begin
    wr_quad <= write_quad;
    wr_slot <= write_slot;
    wr_data <= write_data;
  end

  always_ff @(posedge clk) begin
    rd_pair <= read_pair;
    rd_slot <= read_slot;
  end

  always_ff @(posedge info_clk) begin
    info_wave_q         <= info_wave;
    info_dest_q         <= info_dest_reg;
    info_channel_mask_q <= info_channel_mask;
    info_active_mask_q  <= info_active_mask;
  end

  assign ret_out = '{
    wr_valid:          wr_valid,
    wr_quad:           wr_quad,
    wr_slot:           wr_slot,
    wr_data:           wr_data,
    rd_valid:          rd_valid,
    rd_pair:           rd_pair,
    rd_slot:           rd_slot,
    info_valid:        info_valid,
    info_wave:         info_wave_q,
    info_dest:         info_dest_q,
    info_channel_mask: info_channel_mask_q,
    info_active_mask:  info_active_mask_q
  };

endmodule
