// ============================================================================
// tsr_request_launch.sv
// Launch register and request bus OR
// ============================================================================

module tsr_request_launch
  import tsr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             bus_rst_n,
  input  logic                                             scan_en,
  input  logic [2:0]                                       slice_id,

  // select command
  input  logic                                             select_valid,
  input  logic                                             select_entry,
  input  logic [QUAD_BITS-1:0]                             select_quad,

  // staging entries
  input  logic [STAGING_ENTRIES-1:0][3:0][RF_DATA_BITS-1:0] entries,

  // request bus
  input  logic [QUAD_DATA_BITS-1:0]                        req_in,
  output logic [QUAD_DATA_BITS-1:0]                        req_out,
  output logic                                             launch_valid
);

  // ==========================================================================
  // Quad selection
  // ==========================================================================

  logic                                hit;
  logic [PAIR_BITS-1:0]                pair;
  logic [3:0][RF_DATA_BITS-1:0]        entry_coords;
  logic [PAIRS-1:0][QUAD_DATA_BITS-1:0] pair_words;
  logic [QUAD_DATA_BITS-1:0]           quad_word;

  assign hit          = select_valid && quad_slice(select_quad) == slice_id;
  assign pair         = quad_pair(select_quad);
  assign entry_coords = entries[select_entry];

  // Lane j of a pair's quad is local lane 4p+j, coordinate c at [32c +: 32]
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar j = 0; j < 4; j++) begin : g_lane
      for (genvar c = 0; c < 4; c++) begin : g_coord
        assign pair_words[p][128*j + 32*c +: 32] = entry_coords[c][32*(4*p + j) +: 32];
      end
    end
  end

  assign quad_word = pair_words[pair];

  // ==========================================================================
  // Launch register
  // ==========================================================================

  logic                      launch_enable;
  logic                      launch_clk;
  logic [QUAD_DATA_BITS-1:0] launch_q;

  // The register also loads in the cycle after a launch and during reset, so
  // that it drives zero onto the bus whenever it holds no quad.
  assign launch_enable = hit || launch_valid || !rst_n;

  tsr_clock_gate u_launch_gate (
    .clk        (clk),
    .enable     (launch_enable),
    .test_enable(scan_en),
    .gated_clk  (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_q <= hit ? quad_word : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= hit;
    end
  end

  // ==========================================================================
  // Station and late launch
  // ==========================================================================

  // slice_id decides the position. The station slice registers the bus and
  // passes nothing straight through. A slice south of it sends its own quad
  // through the same register, one edge late, so that every quad reaches the
  // top at the same depth. The decoded position is registered, so that the
  // strap has no path to req_out.
  logic station;
  logic delayed;
  logic passing;

  always_ff @(posedge clk) begin
    station <= slice_id == 3'(REQ_STATION_SLICE);
    delayed <= slice_id < 3'(REQ_STATION_SLICE);
    passing <= slice_id > 3'(REQ_STATION_SLICE);
  end

  logic                      station_enable;
  logic                      station_clk;
  logic                      station_valid;
  logic [QUAD_DATA_BITS-1:0] station_q;
  logic [QUAD_DATA_BITS-1:0] upstream;
  logic [QUAD_DATA_BITS-1:0] upstream_inverted;

  // The port buffer of each request bit inverts.
  assign upstream = ~upstream_inverted;

  assign station_enable = station || (delayed && (launch_valid || station_valid)) || !rst_n;

  tsr_clock_gate u_station_gate (
    .clk        (clk),
    .enable     (station_enable),
    .test_enable(scan_en),
    .gated_clk  (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_q <= (station ? upstream : '0) | launch_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= launch_valid;
    end
  end

  tsr_request_merge #(.WIDTH(QUAD_DATA_BITS)) u_merge (
    .feed_disable     (station),
    .launch_enable    (passing),
    .upstream         (req_in),
    .launch_data      (launch_q),
    .station_data     (station_q),
    .upstream_inverted(upstream_inverted),
    .downstream       (req_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  launch_holds_quad: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    hit |=> launch_q == $past(quad_word)
  );

  launch_idle_zero: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    !hit |=> launch_q == '0
  );

  // The top's constraints take no path through the station slice from req_in
  // to req_out. This holds them to it.
  station_blocks_feed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    station |-> req_out == station_q
  );

  station_holds_bus: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    station |=> station_q == ($past(upstream) | $past(launch_q))
  );

  late_launch: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    delayed |=> station_q == $past(launch_q) && req_out == (req_in | station_q)
  );

  // The slice's constraints take the position registers as static in the
  // functional mode, which holds because the top ties slice_id.
  position_static: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    $stable({station, delayed, passing}) && $onehot({station, delayed, passing})
  );

  station_idle_zero: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    passing |-> station_q == '0
  );

  early_launch: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    passing |-> req_out == (req_in | launch_q)
  );

endmodule
