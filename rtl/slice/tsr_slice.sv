// ============================================================================
// tsr_slice.sv
// Eight-lane slice: staging, launch, texel store, write-back
// ============================================================================

module tsr_slice
  import tsr_pkg::*;
(
  // west edge
  input  logic                       core_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out,
  input  logic [2:0]                 slice_id,
  output logic                       rf_rd_en,
  output logic [RF_ADDR_BITS-1:0]    rf_rd_addr,
  input  logic [RF_DATA_BITS-1:0]    rf_rd_data,
  output logic                       rf_wr_en,
  output logic [RF_ADDR_BITS-1:0]    rf_wr_addr,
  output logic [LANES_PER_SLICE-1:0] rf_wr_mask,
  output logic [RF_DATA_BITS-1:0]    rf_wr_data,

  // north edge
  input  logic [QUAD_DATA_BITS-1:0]  req_in,
  output logic [RET_BITS-1:0]        ret_out,
  output logic [CTL_BITS-1:0]        ctl_out,
  output logic                       rst_out_n,

  // south edge
  output logic [QUAD_DATA_BITS-1:0]  req_out,
  input  logic [RET_BITS-1:0]        ret_in,
  input  logic [CTL_BITS-1:0]        ctl_in,
  input  logic                       rst_in_n
);

  // ==========================================================================
  // Bus repeaters
  // ==========================================================================

  // Buses pass through without a register, so any slice fits any position
  tsr_bus_repeater #(.WIDTH(RET_BITS)) u_return_repeater (
    .upstream  (ret_in),
    .downstream(ret_out)
  );

  tsr_bus_repeater #(.WIDTH(CTL_BITS + 1)) u_control_repeater (
    .upstream  ({ctl_in, rst_in_n}),
    .downstream({ctl_out, rst_out_n})
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Control capture
  // ==========================================================================

  ctl_t      ctl_bus;
  ret_beat_t ret_beat;
  ctl_t      ctl_q;
  logic      rst_q_n;

  assign ctl_bus  = ctl_in;

  // The return beat is taken in front of the repeater through a tap buffer
  // of its own beside it. Taken behind the repeater, the capture's input
  // check depended on the load on ret_out, which the last slice leaves
  // open, so no single timing view of the slice was exact at every slice.
  // Taken straight from the long wire, the capture registers loaded it.
  tsr_bus_tap #(.WIDTH(RET_BITS)) u_return_tap (
    .upstream(ret_in),
    .tapped  (ret_beat)
  );

  tsr_slice_control u_control (
    .core_clk(core_clk),
    .ctl_in  (ctl_bus),
    .rst_in_n(rst_in_n),
    .ctl_q   (ctl_q),
    .rst_q_n (rst_q_n)
  );

  // ==========================================================================
  // Register-file reader and staging
  // ==========================================================================

  logic                                             stage_valid;
  logic                                             stage_entry;
  logic [1:0]                                       stage_coord;
  logic [RF_DATA_BITS-1:0]                          stage_data;
  logic [STAGING_ENTRIES-1:0][3:0][RF_DATA_BITS-1:0] entries;

  tsr_rf_reader u_reader (
    .clk        (core_clk),
    .rst_n      (rst_q_n),
    .bus_rst_n  (rst_in_n),
    .scan_en    (scan_en),
    .issue_valid(ctl_q.iss_valid),
    .issue_entry(ctl_q.iss_entry),
    .issue_wave (ctl_q.iss_wave),
    .issue_reg  (ctl_q.iss_reg),
    .rf_rd_en   (rf_rd_en),
    .rf_rd_addr (rf_rd_addr),
    .rf_rd_data (rf_rd_data),
    .stage_valid(stage_valid),
    .stage_entry(stage_entry),
    .stage_coord(stage_coord),
    .stage_data (stage_data)
  );

  tsr_staging u_staging (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .write_valid(stage_valid),
    .write_entry(stage_entry),
    .write_coord(stage_coord),
    .write_data (stage_data),
    .entries    (entries)
  );

  // ==========================================================================
  // Request launch
  // ==========================================================================

  logic launch_valid;

  tsr_request_launch u_launch (
    .clk         (core_clk),
    .rst_n       (rst_q_n),
    .bus_rst_n   (rst_in_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .select_valid(ctl_q.sel_valid),
    .select_entry(ctl_q.sel_entry),
    .select_quad (ctl_q.sel_quad),
    .entries     (entries),
    .req_in      (req_in),
    .req_out     (req_out),
    .launch_valid(launch_valid)
  );

  // ==========================================================================
  // Return capture
  // ==========================================================================

  logic                      write_valid;
  logic [PAIR_BITS-1:0]      write_pair;
  logic [SLOT_BITS-1:0]      write_slot;
  logic [QUAD_DATA_BITS-1:0] write_data;
  logic                      read_valid;
  logic [PAIR_BITS-1:0]      read_pair;
  logic [SLOT_BITS-1:0]      read_slot;
  logic                      info_valid;
  logic [WAVE_BITS-1:0]      info_wave;
  logic [REG_BITS-1:0]       info_dest;
  logic [CHANNELS-1:0]       info_channel_mask;
  logic [WAVE_LANES-1:0]     info_active_mask;

  tsr_return_capture u_capture (
    .clk              (core_clk),
    .rst_n            (rst_q_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .write_enable     (ctl_q.ret_wr_en),
    .write_slice      (ctl_q.ret_wr_slice),
    .read_enable      (ctl_q.ret_rd_en),
    .ret_in           (ret_beat),
    .write_valid      (write_valid),
    .write_pair       (write_pair),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_slot        (read_slot),
    .info_valid       (info_valid),
    .info_wave        (info_wave),
    .info_dest        (info_dest),
    .info_channel_mask(info_channel_mask),
    .info_active_mask (info_active_mask)
  );

  // ==========================================================================
  // SRAM pairs
  // ==========================================================================

  logic [PAIRS-1:0]                     read_done;
  logic [PAIRS-1:0][QUAD_DATA_BITS-1:0] read_data;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    tsr_sram_pair #(
      .PAIR(p)
    ) u_pair (
      .clk        (core_clk),
      .rst_n      (rst_q_n),
      .bus_rst_n  (rst_in_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .write_valid(write_valid),
      .write_pair (write_pair),
      .write_slot (write_slot),
      .write_data (write_data),
      .read_valid (read_valid),
      .read_pair  (read_pair),
      .read_slot  (read_slot),
      .read_done  (read_done[p]),
      .read_data  (read_data[p])
    );
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  tsr_writeback u_writeback (
    .clk              (core_clk),
    .rst_n            (rst_q_n),
    .bus_rst_n        (rst_in_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .read_done        (read_done),
    .read_data        (read_data),
    .info_valid       (info_valid),
    .info_wave        (info_wave),
    .info_dest        (info_dest),
    .info_channel_mask(info_channel_mask),
    .info_active_mask (info_active_mask),
    .rf_wr_en         (rf_wr_en),
    .rf_wr_addr       (rf_wr_addr),
    .rf_wr_mask       (rf_wr_mask),
    .rf_wr_data       (rf_wr_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic select_here;

  assign select_here = ctl_bus.sel_valid && quad_slice(ctl_bus.sel_quad) == slice_id;

  // The early enables must match the beat they announce. A core reset reaches
  // the top two edges before the slice, so these hold only while neither the
  // slice nor its reset input is in reset.
  logic write_here;

  assign write_here = ctl_q.ret_wr_en && ctl_q.ret_wr_slice == slice_id;

  write_enable_matches: assert property (
    @(posedge core_clk) disable iff (rst_q_n !== 1'b1 || rst_in_n !== 1'b1)
    write_here == (ret_beat.wr_valid && quad_slice(ret_beat.wr_quad) == slice_id)
  );

  read_enable_matches: assert property (
    @(posedge core_clk) disable iff (rst_q_n !== 1'b1 || rst_in_n !== 1'b1)
    ctl_q.ret_rd_en == ret_beat.rd_valid
  );

  info_with_read: assert property (
    @(posedge core_clk) disable iff (rst_q_n !== 1'b1 || rst_in_n !== 1'b1)
    ret_beat.info_valid |-> ret_beat.rd_valid
  );

  // The constraints take slice_id as a strap that never switches
  slice_id_static: assert property (
    @(posedge core_clk) disable iff (rst_q_n !== 1'b1 || rst_in_n !== 1'b1)
    $stable(slice_id)
  );

  // A select on ctl_in fills the launch register two edges later
  select_to_launch: assert property (
    @(posedge core_clk) disable iff (rst_q_n !== 1'b1 || rst_in_n !== 1'b1)
    launch_valid == $past(select_here, 2)
  );

endmodule
