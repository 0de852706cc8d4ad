// ============================================================================
// kit_cells.sv
// Simulation models of the kit cells that the RTL instantiates
// ============================================================================

// The sign-off command brings its own models of these cells; the project's
// simulations outside it read this file instead.

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module OR2x6_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A | B;

endmodule

module BUFx12f_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule
