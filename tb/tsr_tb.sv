// ============================================================================
// tsr_tb.sv
// Self-checking top-level testbench of the block
// ============================================================================

`timescale 1ns/1ps

module tsr_tb;

  import tsr_pkg::*;
  import tsr_reference_pkg::*;
  import tsr_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   core_period_ns = 0.7407;
  real   fab_period_ns  = 2.0;
  int    cycle_limit    = 150000;

  logic  core_clk        = 0;
  logic  fab_clk         = 0;
  logic  core_rst_n      = 1'b1;
  logic  fab_rst_n       = 1'b1;
  logic  env_rst_n       = 1'b1;
  logic  sequencer_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    core_period = core_period_ns;
    fabric_period = fab_period_ns;
  end

  initial begin
    #(0.05);
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  // the fabric clock starts at an unrelated phase
  initial begin
    #(0.37);
    forever #(fab_period_ns / 2) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) cycle++;
  always @(posedge fab_clk) fabric_cycle++;

  // copies for the test program, which waits on them
  always @(core_clk) core_clock = core_clk;
  always @(fab_clk) fabric_clock = fab_clk;

  // power-up order
  int  fabric_low_edges = 0;
  bit  core_released = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n && !core_released) fabric_low_edges++;
  end

  always @(posedge core_rst_n) begin
    if (!core_released && fabric_low_edges < 2) begin
      bench_fail($sformatf("core_rst_n released after %0d fab_clk edges of fab_rst_n low, at least 2 are needed",
                           fabric_low_edges));
    end
    core_released = 1;
  end

  // assertions at power-up
  int  core_reset_edges = -1;
  int  fabric_reset_edges = -1;

  always @(posedge core_clk) begin
    if (core_reset_edges >= 0 || !core_rst_n) core_reset_edges++;
  end

  always @(posedge fab_clk) begin
    if (fabric_reset_edges >= 0 || !fab_rst_n) fabric_reset_edges++;
  end

  // The synchronized resets start at their power-up value, so assertions wait until edges A+4 and F+2 have passed.
  initial begin
    $assertoff;
    wait (core_reset_edges > 4 && fabric_reset_edges > 2);
    $asserton;
  end

  // ==========================================================================
  // Block and its partners
  // ==========================================================================

  logic                              seq_valid;
  logic                              seq_ready;
  logic [INSTR_BITS-1:0]             seq_instr;
  logic                              seq_src_valid;
  logic [WAVE_BITS-1:0]              seq_src_wave;
  logic                              seq_done_valid;
  logic [WAVE_BITS-1:0]              seq_done_wave;
  logic [REG_BITS-1:0]               seq_done_reg;
  logic                              smp_req_valid;
  logic [QUAD_DATA_BITS-1:0]         smp_req_data;
  logic [TAG_BITS-1:0]               smp_req_tag;
  logic [1:0]                        smp_req_pos;
  logic                              smp_req_last;
  logic [3:0]                        smp_req_lanes;
  logic [DESC_BITS-1:0]              smp_req_desc;
  logic                              smp_req_credit;
  logic                              smp_rsp_valid;
  logic [QUAD_DATA_BITS-1:0]         smp_rsp_data;
  logic [TAG_BITS-1:0]               smp_rsp_tag;
  logic [1:0]                        smp_rsp_pos;
  logic                              smp_rsp_credit;
  logic [SLICES-1:0]                 rf_rd_en;
  logic [SLICES*RF_ADDR_BITS-1:0]    rf_rd_addr;
  logic [SLICES*RF_DATA_BITS-1:0]    rf_rd_data;
  logic [SLICES-1:0]                 rf_wr_en;
  logic [SLICES*RF_ADDR_BITS-1:0]    rf_wr_addr;
  logic [SLICES*LANES_PER_SLICE-1:0] rf_wr_mask;
  logic [SLICES*RF_DATA_BITS-1:0]    rf_wr_data;
  logic                              ahb_hsel;
  logic [11:0]                       ahb_haddr;
  logic [1:0]                        ahb_htrans;
  logic                              ahb_hwrite;
  logic [2:0]                        ahb_hsize;
  logic [31:0]                       ahb_hwdata;
  logic                              ahb_hready;
  logic [31:0]                       ahb_hrdata;
  logic                              ahb_hreadyout;
  logic                              ahb_hresp;
  logic [TOP_SCAN_PORTS-1:0]         scan_out;

  logic                              sampler_req_credit;
  logic                              sampler_rsp_valid;
  logic [TAG_BITS-1:0]               sampler_rsp_tag;
  logic [1:0]                        sampler_rsp_pos;
  logic                              stray_valid = 1'b0;
  logic [TAG_BITS-1:0]               stray_tag = '0;
  logic [1:0]                        stray_pos = '0;
  logic                              stray_credit = 1'b0;

  tsr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_instr      (seq_instr),
    .seq_src_valid  (seq_src_valid),
    .seq_src_wave   (seq_src_wave),
    .seq_done_valid (seq_done_valid),
    .seq_done_wave  (seq_done_wave),
    .seq_done_reg   (seq_done_reg),
    .smp_req_valid  (smp_req_valid),
    .smp_req_data   (smp_req_data),
    .smp_req_tag    (smp_req_tag),
    .smp_req_pos    (smp_req_pos),
    .smp_req_last   (smp_req_last),
    .smp_req_lanes  (smp_req_lanes),
    .smp_req_desc   (smp_req_desc),
    .smp_req_credit (smp_req_credit),
    .smp_rsp_valid  (smp_rsp_valid),
    .smp_rsp_data   (smp_rsp_data),
    .smp_rsp_tag    (smp_rsp_tag),
    .smp_rsp_pos    (smp_rsp_pos),
    .smp_rsp_credit (smp_rsp_credit),
    .rf_rd_en       (rf_rd_en),
    .rf_rd_addr     (rf_rd_addr),
    .rf_rd_data     (rf_rd_data),
    .rf_wr_en       (rf_wr_en),
    .rf_wr_addr     (rf_wr_addr),
    .rf_wr_mask     (rf_wr_mask),
    .rf_wr_data     (rf_wr_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  tsr_sequencer u_sequencer (
    .clk   (core_clk),
    .rst_n (sequencer_rst_n),
    .ready (seq_ready),
    .valid (seq_valid),
    .instr (seq_instr)
  );

  tsr_sampler u_sampler (
    .clk        (core_clk),
    .rst_n      (env_rst_n),
    .req_valid  (smp_req_valid),
    .req_data   (smp_req_data),
    .req_tag    (smp_req_tag),
    .req_pos    (smp_req_pos),
    .req_last   (smp_req_last),
    .req_credit (sampler_req_credit),
    .rsp_valid  (sampler_rsp_valid),
    .rsp_data   (smp_rsp_data),
    .rsp_tag    (sampler_rsp_tag),
    .rsp_pos    (sampler_rsp_pos),
    .rsp_credit (smp_rsp_credit)
  );

  // stray beats and credits join the sampler's own while it is in reset
  assign smp_req_credit = sampler_req_credit | stray_credit;
  assign smp_rsp_valid  = sampler_rsp_valid | stray_valid;
  assign smp_rsp_tag    = stray_valid ? stray_tag : sampler_rsp_tag;
  assign smp_rsp_pos    = stray_valid ? stray_pos : sampler_rsp_pos;

  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    tsr_rf_bank #(.SLICE(s)) u_bank (
      .clk     (core_clk),
      .rst_n   (env_rst_n),
      .rd_en   (rf_rd_en[s]),
      .rd_addr (rf_rd_addr[RF_ADDR_BITS*s +: RF_ADDR_BITS]),
      .rd_data (rf_rd_data[RF_DATA_BITS*s +: RF_DATA_BITS]),
      .wr_en   (rf_wr_en[s]),
      .wr_addr (rf_wr_addr[RF_ADDR_BITS*s +: RF_ADDR_BITS]),
      .wr_mask (rf_wr_mask[LANES_PER_SLICE*s +: LANES_PER_SLICE]),
      .wr_data (rf_wr_data[RF_DATA_BITS*s +: RF_DATA_BITS])
    );
  end

  tsr_scoreboard u_scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_instr      (seq_instr),
    .seq_src_valid  (seq_src_valid),
    .seq_src_wave   (seq_src_wave),
    .seq_done_valid (seq_done_valid),
    .seq_done_wave  (seq_done_wave),
    .seq_done_reg   (seq_done_reg),
    .smp_req_valid  (smp_req_valid),
    .smp_req_data   (smp_req_data),
    .smp_req_tag    (smp_req_tag),
    .smp_req_pos    (smp_req_pos),
    .smp_req_last   (smp_req_last),
    .smp_req_lanes  (smp_req_lanes),
    .smp_req_desc   (smp_req_desc),
    .smp_req_credit (smp_req_credit),
    .smp_rsp_valid  (smp_rsp_valid),
    .smp_rsp_data   (smp_rsp_data),
    .smp_rsp_tag    (smp_rsp_tag),
    .smp_rsp_pos    (smp_rsp_pos),
    .smp_rsp_credit (smp_rsp_credit),
    .rf_rd_en       (rf_rd_en),
    .rf_rd_addr     (rf_rd_addr),
    .rf_wr_en       (rf_wr_en),
    .rf_wr_addr     (rf_wr_addr),
    .rf_wr_mask     (rf_wr_mask),
    .rf_wr_data     (rf_wr_data),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // ==========================================================================
  // Test program
  // ==========================================================================

  // The program's pins are copied with nonblocking assignments, because
  // logic that a class writes directly through a continuous assignment is
  // not always evaluated again in the simulator.
  always @(core_rst_drive, fab_rst_drive, env_rst_drive, sequencer_rst_drive) begin
    core_rst_n      <= core_rst_drive;
    fab_rst_n       <= fab_rst_drive;
    env_rst_n       <= env_rst_drive;
    sequencer_rst_n <= sequencer_rst_drive;
  end

  always @(tsr_tb_pkg::stray_rsp_valid, tsr_tb_pkg::stray_rsp_tag, tsr_tb_pkg::stray_rsp_pos,
           tsr_tb_pkg::stray_req_credit) begin
    stray_valid  <= tsr_tb_pkg::stray_rsp_valid;
    stray_tag    <= tsr_tb_pkg::stray_rsp_tag;
    stray_pos    <= tsr_tb_pkg::stray_rsp_pos;
    stray_credit <= tsr_tb_pkg::stray_req_credit;
  end

  // The resets start high and fall just after time 0, so that the reset
  // synchronizer sees a falling edge before the first clock edge whatever
  // state the flops start in.
  initial begin
    #1ps;
    core_rst_n      <= core_rst_drive;
    fab_rst_n       <= fab_rst_drive;
    env_rst_n       <= env_rst_drive;
    sequencer_rst_n <= sequencer_rst_drive;
  end

  always @(tsr_tb_pkg::ahb_hsel, tsr_tb_pkg::ahb_haddr, tsr_tb_pkg::ahb_htrans, tsr_tb_pkg::ahb_hwrite,
           tsr_tb_pkg::ahb_hsize, tsr_tb_pkg::ahb_hwdata, tsr_tb_pkg::ahb_hready) begin
    ahb_hsel   <= tsr_tb_pkg::ahb_hsel;
    ahb_haddr  <= tsr_tb_pkg::ahb_haddr;
    ahb_htrans <= tsr_tb_pkg::ahb_htrans;
    ahb_hwrite <= tsr_tb_pkg::ahb_hwrite;
    ahb_hsize  <= tsr_tb_pkg::ahb_hsize;
    ahb_hwdata <= tsr_tb_pkg::ahb_hwdata;
    ahb_hready <= tsr_tb_pkg::ahb_hready;
  end

  always @(ahb_hrdata) ahb_read_data = ahb_hrdata;

  initial begin
    tsr_test test;
    model = new();
    test = new();
    test.run();
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
