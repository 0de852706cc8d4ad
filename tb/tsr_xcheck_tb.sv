// ============================================================================
// tsr_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tsr_xcheck_tb;

  import tsr_pkg::*;

  localparam real CORE_PERIOD = 0.7407;
  localparam real FAB_PERIOD  = 2.0;
  localparam real SKEW        = 0.1;

  logic core_clk = 0;
  logic fab_clk  = 0;
  logic core_rst_n = 0;
  logic fab_rst_n  = 0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  logic                              seq_valid = 0;
  logic                              seq_ready;
  logic [INSTR_BITS-1:0]             seq_instr = '0;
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
  logic                              smp_req_credit = 0;
  logic                              smp_rsp_valid = 0;
  logic [QUAD_DATA_BITS-1:0]         smp_rsp_data = '0;
  logic [TAG_BITS-1:0]               smp_rsp_tag = '0;
  logic [1:0]                        smp_rsp_pos = '0;
  logic                              smp_rsp_credit;
  logic [SLICES-1:0]                 rf_rd_en;
  logic [SLICES*RF_ADDR_BITS-1:0]    rf_rd_addr;
  logic [SLICES*RF_DATA_BITS-1:0]    rf_rd_data = '0;
  logic [SLICES-1:0]                 rf_wr_en;
  logic [SLICES*RF_ADDR_BITS-1:0]    rf_wr_addr;
  logic [SLICES*LANES_PER_SLICE-1:0] rf_wr_mask;
  logic [SLICES*RF_DATA_BITS-1:0]    rf_wr_data;
  logic                              ahb_hsel = 0;
  logic [11:0]                       ahb_haddr = '0;
  logic [1:0]                        ahb_htrans = '0;
  logic                              ahb_hwrite = 0;
  logic [2:0]                        ahb_hsize = 3'b010;
  logic [31:0]                       ahb_hwdata = '0;
  logic [31:0]                       ahb_hrdata;
  logic                              ahb_hreadyout;
  logic                              ahb_hresp;
  logic [TOP_SCAN_PORTS-1:0]         scan_out;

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
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Control outputs never unknown once reset has acted
  // ==========================================================================

  int core_edges_in_reset;
  int fabric_edges_in_reset;
  int unknown_count;
  int checked_cycles;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges_in_reset < 100) core_edges_in_reset++;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n && fabric_edges_in_reset < 100) fabric_edges_in_reset++;
  end

  // The top is reset at edge A+2 and the slices at A+4, edge A being the
  // first that samples core_rst_n low (interface, section 8.1)
  always @(negedge core_clk) begin
    if (core_edges_in_reset >= 5) begin
      checked_cycles++;
      if ($isunknown({seq_ready, seq_src_valid, seq_done_valid, smp_req_valid, smp_rsp_credit, rf_rd_en, rf_wr_en})) begin
        unknown_count++;
        if (unknown_count <= 10) $error("unknown core control output at %0t: seq_ready %b seq_src_valid %b seq_done_valid %b smp_req_valid %b smp_rsp_credit %b rf_rd_en %b rf_wr_en %b",
               $time, seq_ready, seq_src_valid, seq_done_valid, smp_req_valid, smp_rsp_credit, rf_rd_en, rf_wr_en);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fabric_edges_in_reset >= 3 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_count++;
      if (unknown_count <= 10) $error("unknown AHB-Lite control output at %0t: hreadyout %b hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // ==========================================================================
  // Partners: banks answer reads, the sampler echoes requests
  // ==========================================================================

  logic [TAG_BITS-1:0] echo_tag [$];
  logic [1:0]          echo_pos [$];
  int                  return_credits = RET_FIFO_DEPTH;

  always @(posedge core_clk) begin
    logic [SLICES-1:0] reading;
    logic              request;
    logic              credit;
    reading = rf_rd_en;
    request = smp_req_valid === 1'b1;
    credit = smp_rsp_credit === 1'b1;
    if (request) begin
      echo_tag.push_back(smp_req_tag);
      echo_pos.push_back(smp_req_pos);
    end
    if (credit) return_credits++;
    #(SKEW);
    for (int s = 0; s < SLICES; s++) begin
      rf_rd_data[RF_DATA_BITS*s +: RF_DATA_BITS] = reading[s] === 1'b1 ? {RF_DATA_BITS/32{32'h3F80_0000 + 32'(s)}} : '0;
    end
    smp_req_credit = request;
    smp_rsp_valid = 0;
    if (echo_tag.size() != 0 && return_credits > 0 && core_rst_n) begin
      smp_rsp_valid = 1;
      smp_rsp_tag = echo_tag.pop_front();
      smp_rsp_pos = echo_pos.pop_front();
      smp_rsp_data = {QUAD_DATA_BITS/32{32'h4000_0000}};
      return_credits--;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic logic [INSTR_BITS-1:0] instruction(int wave, logic [WAVE_LANES-1:0] mask,
                                                        logic [CHANNELS-1:0] channels);
    instr_t word;
    word.wave = WAVE_BITS'(wave);
    word.active_mask = mask;
    word.dest_reg = 8'd40;
    word.channel_mask = channels;
    word.coord_reg = 8'd4;
    word.desc = 6'd9;
    return word;
  endfunction

  task automatic send(logic [INSTR_BITS-1:0] word);
    @(posedge core_clk);
    #(SKEW);
    seq_instr = word;
    seq_valid = 1;
    for (int wait_cycles = 0; wait_cycles < 50 && seq_ready !== 1'b1; wait_cycles++) @(posedge core_clk);
    #(SKEW);
    seq_valid = 0;
  endtask

  initial begin
    repeat (3) @(posedge fab_clk);
    #(SKEW);
    fab_rst_n = 1;
    repeat (8) @(posedge core_clk);
    #(SKEW);
    core_rst_n = 1;

    send(instruction(1, '1, 4'hF));
    send(instruction(2, {WAVE_LANES/8{8'h0F}}, 4'h5));
    send(instruction(3, '0, 4'hF));
    send(instruction(4, {{WAVE_LANES-4{1'b0}}, 4'h1}, 4'h8));

    @(posedge fab_clk);
    #(SKEW);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = 12'h000;
    @(posedge fab_clk);
    #(SKEW);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd8;

    repeat (300) @(posedge core_clk);
    if (checked_cycles < 300) begin
      $error("only %0d cycles checked", checked_cycles);
    end
    if (unknown_count == 0) begin
      $display("XCHECK PASS: %0d cycles checked", checked_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", unknown_count);
    end
    $finish;
  end

endmodule
