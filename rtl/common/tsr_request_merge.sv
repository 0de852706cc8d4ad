// ============================================================================
// tsr_request_merge.sv
// Request bus port buffers and merge gates, per bit
// ============================================================================

module tsr_request_merge #(
  parameter int WIDTH = 1
) (
  input  logic             feed_disable,
  input  logic             launch_enable,
  input  logic [WIDTH-1:0] upstream,
  input  logic [WIDTH-1:0] launch_data,
  input  logic [WIDTH-1:0] station_data,
  output logic [WIDTH-1:0] upstream_inverted,
  output logic [WIDTH-1:0] downstream
);

  // Each bit passes an inverting port buffer, one OAI21 gate and an output
  // buffer, all SLVT: downstream = (upstream & !feed_disable) | local, where
  // local = (launch_data & launch_enable) | station_data comes inverted from
  // an AOI21 gate of its own. The bit thus crosses four inverting stages in
  // place of the six of a buffer, an AO221 gate and a buffer. The layout
  // flow keeps these cells as they are and fixes them in the request band,
  // so every slice position has the same crossing.
  logic [WIDTH-1:0] local_inverted;
  logic [WIDTH-1:0] merged;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    INVx4_ASAP7_75t_SL u_input (
      .A(upstream[bit_index]),
      .Y(upstream_inverted[bit_index])
    );

    AOI21xp5_ASAP7_75t_SL u_local (
      .A1(launch_data[bit_index]),
      .A2(launch_enable),
      .B (station_data[bit_index]),
      .Y (local_inverted[bit_index])
    );

    OAI21x1_ASAP7_75t_SL u_merge (
      .A1(upstream_inverted[bit_index]),
      .A2(feed_disable),
      .B (local_inverted[bit_index]),
      .Y (merged[bit_index])
    );

    BUFx12f_ASAP7_75t_SL u_output (
      .A(merged[bit_index]),
      .Y(downstream[bit_index])
    );
  end

endmodule
