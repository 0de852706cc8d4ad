// ============================================================================
// tsr_reset.sv
// Core reset synchronizer, test bypass and slice reset
// ============================================================================

module tsr_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic slice_rst_n
);

  logic rst_sync_n;
  logic slice_rst_q_n;

  tsr_reset_sync u_sync (
    .clk        (core_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Test mode takes the reset straight from its port, so that scan tests
  // control it; the synchronizer is bypassed only there.
  assign rst_n = test_mode ? core_rst_n : rst_sync_n;

  // Slice reset, registered at the north edge of the top region. It is
  // cleared with the synchronizer, so the slices see a reset from the start
  // and not only after the first edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_rst_q_n <= 1'b0;
    end else begin
      slice_rst_q_n <= rst_n;
    end
  end

  assign slice_rst_n = slice_rst_q_n;

endmodule
