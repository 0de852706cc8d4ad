// ============================================================================
// tsr_bus_repeater.sv
// Return and control bus repeater, one per bit
// ============================================================================

module tsr_bus_repeater #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] upstream,
  output logic [WIDTH-1:0] downstream
);

  // One strong SLVT buffer per bit and slice, as the bus plan budgets it; the
  // layout flow keeps these cells as they are.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    BUFx12f_ASAP7_75t_SL u_buffer (
      .A(upstream[bit_index]),
      .Y(downstream[bit_index])
    );
  end

endmodule
