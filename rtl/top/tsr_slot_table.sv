// ============================================================================
// tsr_slot_table.sv
// Write-back fields and return counts of the 64 slots
// ============================================================================

module tsr_slot_table
  import tsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // intake
  input  logic                  write_valid,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [WAVE_BITS-1:0]  write_wave,
  input  logic [REG_BITS-1:0]   write_dest_reg,
  input  logic [CHANNELS-1:0]   write_channel_mask,
  input  logic [WAVE_LANES-1:0] write_active_mask,
  input  logic [QUAD_BITS:0]    write_quad_count,

  // counted return
  input  logic                  count_valid,
  input  logic [SLOT_BITS-1:0]  count_slot,
  output logic                  complete,

  // channel mask of the slot being scheduled
  input  logic [SLOT_BITS-1:0]  channel_read_slot,
  output logic [CHANNELS-1:0]   channel_read_mask,

  // write-back information of the slot being read
  input  logic [SLOTS-1:0]      info_read_select,
  output logic [WAVE_BITS-1:0]  info_wave,
  output logic [REG_BITS-1:0]   info_dest_reg,
  output logic [CHANNELS-1:0]   info_channel_mask,
  output logic [WAVE_LANES-1:0] info_active_mask
);

  // ==========================================================================
  // Write-back fields
  // ==========================================================================

  logic [WAVE_BITS-1:0]  wave         [SLOTS];
  logic [REG_BITS-1:0]   dest_reg     [SLOTS];
  logic [CHANNELS-1:0]   channel_mask [SLOTS];
  logic [WAVE_LANES-1:0] active_mask  [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  entry_clk;
    logic [WAVE_BITS-1:0]  wave_q;
    logic [REG_BITS-1:0]   dest_reg_q;
    logic [CHANNELS-1:0]   channel_mask_q;
    logic [WAVE_LANES-1:0] active_mask_q;

    tsr_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid && write_slot == SLOT_BITS'(s)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      wave_q         <= write_wave;
      dest_reg_q     <= write_dest_reg;
      channel_mask_q <= write_channel_mask;
      active_mask_q  <= write_active_mask;
    end

    assign wave[s]         = wave_q;
    assign dest_reg[s]     = dest_reg_q;
    assign channel_mask[s] = channel_mask_q;
    assign active_mask[s]  = active_mask_q;
  end

  assign channel_read_mask = channel_mask[channel_read_slot];

  always_comb begin
    info_wave         = '0;
    info_dest_reg     = '0;
    info_channel_mask = '0;
    info_active_mask  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      info_wave         = info_wave | ({WAVE_BITS{info_read_select[s]}} & wave[s]);
      info_dest_reg     = info_dest_reg | ({REG_BITS{info_read_select[s]}} & dest_reg[s]);
      info_channel_mask = info_channel_mask | ({CHANNELS{info_read_select[s]}} & channel_mask[s]);
      info_active_mask  = info_active_mask | ({WAVE_LANES{info_read_select[s]}} & active_mask[s]);
    end
  end

  // ==========================================================================
  // Return counts
  // ==========================================================================

  // Each slot decrements its own count, so the counted slot is decoded only
  // once and a return in the next cycle reads the new count.
  logic [QUAD_BITS:0] remaining [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (write_valid && write_slot == SLOT_BITS'(s)) begin
        remaining[s] <= write_quad_count;
      end else if (count_valid && count_slot == SLOT_BITS'(s)) begin
        remaining[s] <= remaining[s] - 1'b1;
      end
    end
  end

  always_comb begin
    complete = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      complete = complete || (count_slot == SLOT_BITS'(s) && remaining[s] == (QUAD_BITS+1)'(1));
    end
    complete = complete && count_valid;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  count_of_open_slot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    count_valid |-> remaining[count_slot] != '0
  );

endmodule
