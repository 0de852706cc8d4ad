// ============================================================================
// tsr_reset_sync.sv
// Reset synchronizer, synchronous assert and release
// ============================================================================

module tsr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Both edges of the pin pass through the two stages. An asynchronous clear
  // here would carry the assertion into the D input of every synchronous
  // reset at a time unrelated to the clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
