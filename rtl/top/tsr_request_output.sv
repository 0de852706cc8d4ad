// ============================================================================
// tsr_request_output.sv
// Request bus capture and sampler request port
// ============================================================================

module tsr_request_output
  import tsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // request bus from slice 0
  input  logic [QUAD_DATA_BITS-1:0] req_in,

  // sideband, three edges after the select
  input  logic                      side_valid,
  input  logic [TAG_BITS-1:0]       side_tag,
  input  logic [1:0]                side_pos,
  input  logic                      side_last,
  input  logic [3:0]                side_lanes,
  input  logic [DESC_BITS-1:0]      side_desc,

  // sampler request
  output logic                      smp_req_valid,
  output logic [QUAD_DATA_BITS-1:0] smp_req_data,
  output logic [TAG_BITS-1:0]       smp_req_tag,
  output logic [1:0]                smp_req_pos,
  output logic                      smp_req_last,
  output logic [3:0]                smp_req_lanes,
  output logic [DESC_BITS-1:0]      smp_req_desc,
  input  logic                      credit_returned,

  output logic [4:0]                stat_req_outstanding
);

  // ==========================================================================
  // Capture, select plus 4
  // ==========================================================================

  logic                      capture_clk;
  logic [QUAD_DATA_BITS-1:0] capture;
  logic                      capture_valid;
  logic [TAG_BITS-1:0]       capture_tag;
  logic [1:0]                capture_pos;
  logic                      capture_last;
  logic [3:0]                capture_lanes;
  logic [DESC_BITS-1:0]      capture_desc;

  tsr_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (side_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture       <= req_in;
    capture_tag   <= side_tag;
    capture_pos   <= side_pos;
    capture_last  <= side_last;
    capture_lanes <= side_lanes;
    capture_desc  <= side_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= side_valid;
    end
  end

  // ==========================================================================
  // Port registers, select plus 5
  // ==========================================================================

  logic output_clk;

  tsr_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    smp_req_data <= capture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_req_valid <= 1'b0;
      smp_req_tag   <= '0;
      smp_req_pos   <= '0;
      smp_req_last  <= 1'b0;
      smp_req_lanes <= '0;
      smp_req_desc  <= '0;
    end else begin
      smp_req_valid <= capture_valid;
      if (capture_valid) begin
        smp_req_tag   <= capture_tag;
        smp_req_pos   <= capture_pos;
        smp_req_last  <= capture_last;
        smp_req_lanes <= capture_lanes;
        smp_req_desc  <= capture_desc;
      end
    end
  end

  // ==========================================================================
  // Beats outstanding at the port
  // ==========================================================================

  logic [4:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= sent + 5'(smp_req_valid) - 5'(credit_returned);
    end
  end

  assign stat_req_outstanding = sent;

endmodule
