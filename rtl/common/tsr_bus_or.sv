// ============================================================================
// tsr_bus_or.sv
// Request bus merge gate, one per bit
// ============================================================================

module tsr_bus_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] upstream,
  input  logic [WIDTH-1:0] local_data,
  output logic [WIDTH-1:0] downstream
);

  // One strong SLVT gate per bit and slice, as the bus plan budgets it; the
  // layout flow keeps these cells as they are.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    OR2x6_ASAP7_75t_SL u_or (
      .A(upstream[bit_index]),
      .B(local_data[bit_index]),
      .Y(downstream[bit_index])
    );
  end

endmodule
