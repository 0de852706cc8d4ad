// ============================================================================
// tsr_scoreboard.sv
// Port monitors checked against the reference model
// ============================================================================

`timescale 1ns/1ps

module tsr_scoreboard
  import tsr_pkg::*;
  import tsr_reference_pkg::*;
  import tsr_tb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              fab_clk,
  input  logic                              fab_rst_n,

  input  logic                              seq_valid,
  input  logic                              seq_ready,
  input  logic [INSTR_BITS-1:0]             seq_instr,
  input  logic                              seq_src_valid,
  input  logic [WAVE_BITS-1:0]              seq_src_wave,
  input  logic                              seq_done_valid,
  input  logic [WAVE_BITS-1:0]              seq_done_wave,
  input  logic [REG_BITS-1:0]               seq_done_reg,

  input  logic                              smp_req_valid,
  input  logic [QUAD_DATA_BITS-1:0]         smp_req_data,
  input  logic [TAG_BITS-1:0]               smp_req_tag,
  input  logic [1:0]                        smp_req_pos,
  input  logic                              smp_req_last,
  input  logic [3:0]                        smp_req_lanes,
  input  logic [DESC_BITS-1:0]              smp_req_desc,
  input  logic                              smp_req_credit,
  input  logic                              smp_rsp_valid,
  input  logic [QUAD_DATA_BITS-1:0]         smp_rsp_data,
  input  logic [TAG_BITS-1:0]               smp_rsp_tag,
  input  logic [1:0]                        smp_rsp_pos,
  input  logic                              smp_rsp_credit,

  input  logic [SLICES-1:0]                 rf_rd_en,
  input  logic [SLICES*RF_ADDR_BITS-1:0]    rf_rd_addr,
  input  logic [SLICES-1:0]                 rf_wr_en,
  input  logic [SLICES*RF_ADDR_BITS-1:0]    rf_wr_addr,
  input  logic [SLICES*LANES_PER_SLICE-1:0] rf_wr_mask,
  input  logic [SLICES*RF_DATA_BITS-1:0]    rf_wr_data,

  input  logic                              ahb_hreadyout,
  input  logic                              ahb_hresp
);

  int  reset_cycles = 0;
  int  release_cycles = 0;
  bit  ready_seen = 0;
  int  fabric_reset_cycles = 0;
  int  fabric_edges = 0;

  // ==========================================================================
  // Core clock ports
  // ==========================================================================

  always @(negedge core_clk) begin
    model.cycle = cycle;
    if (!core_rst_n) begin
      reset_cycles++;
      release_cycles = 0;
      if (reset_cycles == 1) begin
        model.core_reset(cycle);
      end
      check_reset_outputs();
    end else begin
      reset_cycles = 0;
      release_cycles++;
      check_release();
      monitor_cycle();
    end
  end

  // Cycle 0 follows the first edge that samples the reset released. The
  // block takes sampler transfers from edge 2 on, and seq_ready comes from a
  // flop that is still reset at edge 1.
  function automatic void check_release();
    if (release_cycles <= 3 && seq_ready) begin
      bench_fail($sformatf("seq_ready high in cycle %0d after core reset", release_cycles - 2));
    end
    if (release_cycles <= 2 && (smp_req_valid || smp_rsp_credit || seq_src_valid || seq_done_valid)) begin
      bench_fail($sformatf("output active in cycle %0d after core reset", release_cycles - 2));
    end
    if (release_cycles <= 2) ready_seen = 0;
    if (seq_ready) ready_seen = 1;
    if (release_cycles == 6 && !ready_seen) begin
      bench_fail("seq_ready not high by cycle 4 after core reset");
    end
  endfunction

  // Ready, request valid and the return credit fall with the reset pin.
  // Pulses clear at the first edge in reset and the slices two edges later.
  function automatic void check_reset_outputs();
    if (seq_ready) bench_fail("seq_ready high while core_rst_n is asserted");
    if (smp_rsp_credit) bench_fail("smp_rsp_credit high while core_rst_n is asserted");
    if (smp_req_valid) bench_fail("smp_req_valid high while core_rst_n is asserted");
    if (reset_cycles >= 2) begin
      if (seq_src_valid) bench_fail("seq_src_valid high in core reset");
      if (seq_done_valid) bench_fail("seq_done_valid high in core reset");
    end
    if (reset_cycles >= 4) begin
      if (rf_rd_en != '0) bench_fail("rf_rd_en high in core reset");
      if (rf_wr_en != '0) bench_fail("rf_wr_en high in core reset");
    end
  endfunction

  function automatic void monitor_cycle();
    quad_data_t coords [QUADS];

    if (sampler_in_reset && smp_req_valid) begin
      bench_fail("request beat while the sampler is in reset");
    end

    // register-file reads
    for (int s = 0; s < SLICES; s++) begin
      if (rf_rd_en[s]) model.check_read(cycle, s, rf_rd_addr[RF_ADDR_BITS*s +: RF_ADDR_BITS]);
    end

    // acceptance
    if (seq_valid && seq_ready) begin
      rf_coordinates(instr_t'(seq_instr), coords);
      model.accept(cycle, instr_t'(seq_instr), coords);
    end

    // sampler link
    if (smp_req_valid) begin
      if (model.requests.size() != 0) begin
        note_request_beat(cycle, model.requests[0].id, int'(quad_slice(QUAD_BITS'(model.requests[0].quad))));
      end
      model.check_request(cycle, smp_req_data, smp_req_tag, smp_req_pos, smp_req_last, smp_req_lanes, smp_req_desc);
    end
    if (smp_rsp_valid) begin
      model.observe_return(cycle, smp_rsp_tag, smp_rsp_pos, smp_rsp_data);
    end
    if (smp_req_credit) begin
      model.request_credit();
    end

    // register-file writes
    for (int s = 0; s < SLICES; s++) begin
      if (rf_wr_en[s]) begin
        model.check_write(cycle, s, rf_wr_addr[RF_ADDR_BITS*s +: RF_ADDR_BITS],
                          rf_wr_mask[LANES_PER_SLICE*s +: LANES_PER_SLICE],
                          rf_wr_data[RF_DATA_BITS*s +: RF_DATA_BITS]);
      end
    end

    // sequencer pulses
    if (seq_src_valid) model.check_source(cycle, seq_src_wave);
    if (seq_done_valid) model.check_done(cycle, seq_done_wave, seq_done_reg);
    model.end_of_cycle();
  endfunction

  // ==========================================================================
  // Registered outputs
  // ==========================================================================

  // Outputs are taken just after the edge, before any input moves, and
  // again mid-cycle. A difference means a path from an input to an output.
  logic [SLICES*(1+RF_ADDR_BITS)-1:0]                                      early_reads;
  logic [SLICES*(1+RF_ADDR_BITS+LANES_PER_SLICE+RF_DATA_BITS)-1:0]         early_writes;
  logic [1+QUAD_DATA_BITS+TAG_BITS+2+1+4+DESC_BITS-1:0]                    early_request;
  logic [1+1+WAVE_BITS+1+WAVE_BITS+REG_BITS+1-1:0]                         early_control;
  logic                                                                    early_reset;

  always @(posedge core_clk) begin
    #(skew_ns / 2);
    early_reads = {rf_rd_en, rf_rd_addr};
    early_writes = {rf_wr_en, rf_wr_addr, rf_wr_mask, rf_wr_data};
    early_request = {smp_req_valid, smp_req_data, smp_req_tag, smp_req_pos, smp_req_last, smp_req_lanes, smp_req_desc};
    early_control = {seq_ready, seq_src_valid, seq_src_wave, seq_done_valid, seq_done_wave, seq_done_reg,
                     smp_rsp_credit};
    early_reset = core_rst_n;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && early_reset && cycle > 2) begin
      if (early_reads != {rf_rd_en, rf_rd_addr}) bench_fail("rf_rd_* changed inside a cycle");
      if (early_writes != {rf_wr_en, rf_wr_addr, rf_wr_mask, rf_wr_data}) bench_fail("rf_wr_* changed inside a cycle");
      if (early_request != {smp_req_valid, smp_req_data, smp_req_tag, smp_req_pos, smp_req_last, smp_req_lanes,
                            smp_req_desc}) begin
        bench_fail("smp_req_* changed inside a cycle");
      end
      if (early_control != {seq_ready, seq_src_valid, seq_src_wave, seq_done_valid, seq_done_wave, seq_done_reg,
                            smp_rsp_credit}) begin
        bench_fail("a sequencer output or smp_rsp_credit changed inside a cycle");
      end
    end
  end

  // ==========================================================================
  // Fabric clock ports
  // ==========================================================================

  always @(negedge fab_clk) begin
    fabric_edges++;
    if (!fab_rst_n) begin
      fabric_reset_cycles++;
      if (fabric_reset_cycles == 1) begin
        model.fabric_reset(cycle);
      end
    end else begin
      fabric_reset_cycles = 0;
    end
    if (fabric_edges > 2) begin
      if (ahb_hreadyout !== 1'b1) bench_fail("ahb_hreadyout low");
      if (ahb_hresp !== 1'b0) bench_fail("ahb_hresp not OKAY");
    end
  end

endmodule
