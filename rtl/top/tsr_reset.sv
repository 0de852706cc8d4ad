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

  // Slice reset, registered at the north edge of the top region
  always_ff @(posedge core_clk) begin
    slice_rst_q_n <= rst_n;
  end

  assign slice_rst_n = slice_rst_q_n;

endmodule
