// ============================================================================
// tsr_slice_control.sv
// Control bus and slice reset capture
// ============================================================================

module tsr_slice_control
  import tsr_pkg::*;
(
  input  logic core_clk,
  input  ctl_t ctl_in,
  input  logic rst_in_n,
  output ctl_t ctl_q,
  output logic rst_q_n
);

  // The top clears its control register while in reset, so ctl_q follows it
  // one cycle later and carries no reset of its own.
  always_ff @(posedge core_clk) begin
    ctl_q   <= ctl_in;
    rst_q_n <= rst_in_n;
  end

endmodule
