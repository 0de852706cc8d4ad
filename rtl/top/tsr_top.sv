// ============================================================================
// tsr_top.sv
// Shared top level with eight slices
// ============================================================================

module tsr_top
  import tsr_pkg::*;
(
  // clocks and resets
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              fab_clk,
  input  logic                              fab_rst_n,

  // sequencer
  input  logic                              seq_valid,
  output logic                              seq_ready,
  input  logic [INSTR_BITS-1:0]             seq_instr,
  output logic                              seq_src_valid,
  output logic [WAVE_BITS-1:0]              seq_src_wave,
  output logic                              seq_done_valid,
  output logic [WAVE_BITS-1:0]              seq_done_wave,
  output logic [REG_BITS-1:0]               seq_done_reg,

  // sampler request
  output logic                              smp_req_valid,
  output logic [QUAD_DATA_BITS-1:0]         smp_req_data,
  output logic [TAG_BITS-1:0]               smp_req_tag,
  output logic [1:0]                        smp_req_pos,
  output logic                              smp_req_last,
  output logic [3:0]                        smp_req_lanes,
  output logic [DESC_BITS-1:0]              smp_req_desc,
  input  logic                              smp_req_credit,

  // sampler return
  input  logic                              smp_rsp_valid,
  input  logic [QUAD_DATA_BITS-1:0]         smp_rsp_data,
  input  logic [TAG_BITS-1:0]               smp_rsp_tag,
  input  logic [1:0]                        smp_rsp_pos,
  output logic                              smp_rsp_credit,

  // register-file banks, packed by slice
  output logic [SLICES-1:0]                 rf_rd_en,
  output logic [SLICES*RF_ADDR_BITS-1:0]    rf_rd_addr,
  input  logic [SLICES*RF_DATA_BITS-1:0]    rf_rd_data,
  output logic [SLICES-1:0]                 rf_wr_en,
  output logic [SLICES*RF_ADDR_BITS-1:0]    rf_wr_addr,
  output logic [SLICES*LANES_PER_SLICE-1:0] rf_wr_mask,
  output logic [SLICES*RF_DATA_BITS-1:0]    rf_wr_data,

  // AHB-Lite register port
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,

  // test
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [TOP_SCAN_PORTS-1:0]         scan_in,
  output logic [TOP_SCAN_PORTS-1:0]         scan_out
);

  // ---------------------------------------------------------------- reset
  logic rst_n;
  logic slice_rst_n;
  logic fabric_rst_n;

  tsr_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .fabric_rst_n(fabric_rst_n)
  );

  // ---------------------------------------------------------------- shared control
  logic                       core_seq_ready;
  logic                       core_smp_req_valid;
  logic                       core_smp_rsp_credit;
  ctl_t                       ctl_bus;
  ret_beat_t                  ret_bus;
  logic [QUAD_DATA_BITS-1:0]  req_bus;
  logic [4:0]                 cfg_req_credits;
  logic [7:0]                 cfg_tag_limit;
  logic [6:0]                 stat_slots;
  logic [7:0]                 stat_tags;
  logic [4:0]                 stat_req_outstanding;
  logic                       err_unknown_tag;
  logic                       err_bad_pos;
  logic                       err_repeat;

  tsr_core u_core (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .seq_valid            (seq_valid),
    .seq_ready            (core_seq_ready),
    .seq_instr            (seq_instr),
    .seq_src_valid        (seq_src_valid),
    .seq_src_wave         (seq_src_wave),
    .seq_done_valid       (seq_done_valid),
    .seq_done_wave        (seq_done_wave),
    .seq_done_reg         (seq_done_reg),
    .smp_req_valid        (core_smp_req_valid),
    .smp_req_data         (smp_req_data),
    .smp_req_tag          (smp_req_tag),
    .smp_req_pos          (smp_req_pos),
    .smp_req_last         (smp_req_last),
    .smp_req_lanes        (smp_req_lanes),
    .smp_req_desc         (smp_req_desc),
    .smp_req_credit       (smp_req_credit),
    .smp_rsp_valid        (smp_rsp_valid),
    .smp_rsp_data         (smp_rsp_data),
    .smp_rsp_tag          (smp_rsp_tag),
    .smp_rsp_pos          (smp_rsp_pos),
    .smp_rsp_credit       (core_smp_rsp_credit),
    .ctl_out              (ctl_bus),
    .ret_out              (ret_bus),
    .req_in               (req_bus),
    .cfg_req_credits      (cfg_req_credits),
    .cfg_tag_limit        (cfg_tag_limit),
    .stat_slots           (stat_slots),
    .stat_tags            (stat_tags),
    .stat_req_outstanding (stat_req_outstanding),
    .err_unknown_tag      (err_unknown_tag),
    .err_bad_pos          (err_bad_pos),
    .err_repeat           (err_repeat)
  );

  // The synchronized reset closes these ports one edge before it clears the
  // registers behind them, so that no transfer is taken at a reset edge.
  assign seq_ready      = core_seq_ready & rst_n;
  assign smp_rsp_credit = core_smp_rsp_credit & rst_n;
  assign smp_req_valid  = core_smp_req_valid & rst_n;

  // ---------------------------------------------------------------- registers
  tsr_regs u_regs (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fabric_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .cfg_req_credits      (cfg_req_credits),
    .cfg_tag_limit        (cfg_tag_limit),
    .stat_slots           (stat_slots),
    .stat_tags            (stat_tags),
    .stat_req_outstanding (stat_req_outstanding),
    .err_unknown_tag      (err_unknown_tag),
    .err_bad_pos          (err_bad_pos),
    .err_repeat           (err_repeat)
  );

  // ---------------------------------------------------------------- slice column
  logic [QUAD_DATA_BITS-1:0] req_chain [SLICES+1];
  ret_beat_t                 ret_chain [SLICES+1];
  ctl_t                      ctl_chain [SLICES+1];
  logic                      rst_chain [SLICES+1];

  // Slice 7 has nothing above it
  assign req_chain[SLICES] = '0;
  assign req_bus           = req_chain[0];
  assign ret_chain[0]      = ret_bus;
  assign ctl_chain[0]      = ctl_bus;
  assign rst_chain[0]      = slice_rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    tsr_slice u_slice (
      .core_clk  (core_clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[TOP_CHAINS + s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out  (scan_out[TOP_CHAINS + s*SLICE_CHAINS +: SLICE_CHAINS]),
      .slice_id  (3'(s)),
      .rf_rd_en  (rf_rd_en[s]),
      .rf_rd_addr(rf_rd_addr[s*RF_ADDR_BITS +: RF_ADDR_BITS]),
      .rf_rd_data(rf_rd_data[s*RF_DATA_BITS +: RF_DATA_BITS]),
      .rf_wr_en  (rf_wr_en[s]),
      .rf_wr_addr(rf_wr_addr[s*RF_ADDR_BITS +: RF_ADDR_BITS]),
      .rf_wr_mask(rf_wr_mask[s*LANES_PER_SLICE +: LANES_PER_SLICE]),
      .rf_wr_data(rf_wr_data[s*RF_DATA_BITS +: RF_DATA_BITS]),
      .req_in    (req_chain[s+1]),
      .req_out   (req_chain[s]),
      .ret_in    (ret_chain[s]),
      .ret_out   (ret_chain[s+1]),
      .ctl_in    (ctl_chain[s]),
      .ctl_out   (ctl_chain[s+1]),
      .rst_in_n  (rst_chain[s]),
      .rst_out_n (rst_chain[s+1])
    );
  end

  // Chains of the top's own flops are stitched in the layout flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
