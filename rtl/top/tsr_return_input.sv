// ============================================================================
// tsr_return_input.sv
// Sampler return port registers and return credits
// ============================================================================

module tsr_return_input
  import tsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // sampler return
  input  logic                      smp_rsp_valid,
  input  logic [QUAD_DATA_BITS-1:0] smp_rsp_data,
  input  logic [TAG_BITS-1:0]       smp_rsp_tag,
  input  logic [1:0]                smp_rsp_pos,
  output logic                      smp_rsp_credit,

  // beat to the lookup
  output logic                      beat_valid,
  output logic [QUAD_DATA_BITS-1:0] beat_data,
  output logic [TAG_BITS-1:0]       beat_tag,
  output logic [TAGS-1:0]           beat_tag_select,
  output logic [1:0]                beat_pos
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic data_clk;

  tsr_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (smp_rsp_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // The tag is also kept decoded, which takes the decode out of the tag
  // table read in the lookup cycle.
  always_ff @(posedge data_clk) begin
    beat_data       <= smp_rsp_data;
    beat_tag        <= smp_rsp_tag;
    beat_tag_select <= TAGS'(1) << smp_rsp_tag;
    beat_pos        <= smp_rsp_pos;
  end

  // The lookup takes a beat in every cycle, so a beat never waits here and
  // its credit goes back as it leaves, one edge after it arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      smp_rsp_credit <= 1'b0;
    end else begin
      beat_valid     <= smp_rsp_valid;
      smp_rsp_credit <= beat_valid;
    end
  end

endmodule
