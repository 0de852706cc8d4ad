// ============================================================================
// tsr_request_merge.sv
// Request bus port buffers and merge gate, per bit
// ============================================================================

module tsr_request_merge #(
  parameter int WIDTH = 1
) (
  input  logic             feed_enable,
  input  logic             launch_enable,
  input  logic [WIDTH-1:0] upstream,
  input  logic [WIDTH-1:0] launch_data,
  input  logic [WIDTH-1:0] station_data,
  output logic [WIDTH-1:0] upstream_buffered,
  output logic [WIDTH-1:0] downstream
);

  // Each bit passes an input buffer, one complex gate and an output buffer,
  // all SLVT. The layout flow keeps these cells as they are and fixes them in
  // the request band, so every slice position has the same crossing.
  logic [WIDTH-1:0] merged;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    BUFx4f_ASAP7_75t_SL u_input (
      .A(upstream[bit_index]),
      .Y(upstream_buffered[bit_index])
    );

    AO221x2_ASAP7_75t_SL u_merge (
      .A1(upstream_buffered[bit_index]),
      .A2(feed_enable),
      .B1(launch_data[bit_index]),
      .B2(launch_enable),
      .C (station_data[bit_index]),
      .Y (merged[bit_index])
    );

    BUFx12f_ASAP7_75t_SL u_output (
      .A(merged[bit_index]),
      .Y(downstream[bit_index])
    );
  end

endmodule
