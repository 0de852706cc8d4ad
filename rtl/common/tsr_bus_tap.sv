// ============================================================================
// tsr_bus_tap.sv
// Return bus capture tap, one per bit
// ============================================================================

module tsr_bus_tap #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] upstream,
  output logic [WIDTH-1:0] tapped
);

  // One small SLVT buffer per bit beside the bit's repeater, on the
  // repeater's input. The capture registers hang on its output, so the
  // slice's input checks do not depend on the load on the bus output, and
  // the long wire from the south pin carries one more small input only. The
  // layout flow fixes these cells beside their repeaters and keeps them as
  // they are.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    BUFx2_ASAP7_75t_SL u_tap (
      .A(upstream[bit_index]),
      .Y(tapped[bit_index])
    );
  end

endmodule
