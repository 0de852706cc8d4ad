// ============================================================================
// tsr_reset.sv
// Reset synchronizers, test bypass and slice reset
// ============================================================================

module tsr_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic slice_rst_n,
  output logic fabric_rst_n
);

  // ---------------------------------------------------------------- core
  logic core_sync_n;
  logic slice_rst_q_n;

  tsr_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n (core_sync_n)
  );

  // Test mode takes each reset straight from its port, so that scan tests
  // control it; the synchronizers are bypassed only there.
  assign rst_n = test_mode ? core_rst_n : core_sync_n;

  // Slice reset, registered at the north edge of the top region
  always_ff @(posedge core_clk) begin
    slice_rst_q_n <= rst_n;
  end

  assign slice_rst_n = slice_rst_q_n;

  // ---------------------------------------------------------------- fabric
  logic fabric_sync_n;

  tsr_reset_sync u_fabric_sync (
    .clk        (fab_clk),
    .rst_async_n(fab_rst_n),
    .rst_sync_n (fabric_sync_n)
  );

  assign fabric_rst_n = test_mode ? fab_rst_n : fabric_sync_n;

endmodule
