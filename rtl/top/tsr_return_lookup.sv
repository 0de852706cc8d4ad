// ============================================================================
// tsr_return_lookup.sv
// Return checks, tag release and pair write
// ============================================================================

module tsr_return_lookup
  import tsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // beat from the return input
  input  logic                      beat_valid,
  input  logic [QUAD_DATA_BITS-1:0] beat_data,
  input  logic [TAG_BITS-1:0]       beat_tag,
  input  logic [TAGS-1:0]           beat_tag_select,
  input  logic [1:0]                beat_pos,

  // tag table
  output logic [TAGS-1:0]           read_select,
  input  logic                      read_in_use,
  input  logic [SLOT_BITS-1:0]      read_slot,
  input  logic [1:0]                read_length,
  input  logic [QUAD_BITS-1:0]      read_quads [4],
  input  logic [3:0]                read_received,
  output logic                      update_valid,
  output logic [TAG_BITS-1:0]       update_tag,
  output logic [1:0]                update_pos,
  output logic                      update_complete,

  // pair write of the next return beat
  output logic                      write_valid,
  output logic [QUAD_BITS-1:0]      write_quad,
  output logic [SLOT_BITS-1:0]      write_slot,
  output logic [QUAD_DATA_BITS-1:0] write_data,

  // capture enables of the next return beat
  output logic                      early_write,
  output logic [2:0]                early_slice,

  output logic                      err_unknown_tag,
  output logic                      err_bad_pos,
  output logic                      err_repeat
);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The table takes a counted return one edge after the check, so a return
  // for the same tag in the next cycle sees it through this bypass.
  logic       bypass;
  logic       in_use;
  logic [3:0] received;
  logic       bad_pos;
  logic       repeated;
  logic       good;
  logic [3:0] now_received;
  logic [3:0] packet_positions;
  logic       complete;

  assign read_select = beat_tag_select;

  assign bypass   = update_valid && update_tag == beat_tag;
  assign in_use   = read_in_use && !(bypass && update_complete);
  assign received = read_received | (bypass ? 4'(1) << update_pos : 4'b0000);
  assign bad_pos  = beat_pos > read_length;
  assign repeated = received[beat_pos];
  assign good     = beat_valid && in_use && !bad_pos && !repeated;

  assign now_received     = received | 4'(1) << beat_pos;
  assign packet_positions = 4'((5'(2) << read_length) - 1'b1);
  assign complete         = now_received == packet_positions;

  // ==========================================================================
  // Table update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= good;
    end
  end

  always_ff @(posedge clk) begin
    update_tag      <= beat_tag;
    update_pos      <= beat_pos;
    update_complete <= complete;
  end

  // ==========================================================================
  // Pair write
  // ==========================================================================

  logic data_clk;

  tsr_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_quad <= read_quads[beat_pos];
    write_slot <= read_slot;
    write_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= good;
    end
  end

  assign early_write = good;
  assign early_slice = quad_slice(read_quads[beat_pos]);

  // ==========================================================================
  // Error pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_unknown_tag <= 1'b0;
      err_bad_pos     <= 1'b0;
      err_repeat      <= 1'b0;
    end else begin
      err_unknown_tag <= beat_valid && !in_use;
      err_bad_pos     <= beat_valid && in_use && bad_pos;
      err_repeat      <= beat_valid && in_use && !bad_pos && repeated;
    end
  end

endmodule
