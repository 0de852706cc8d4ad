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

  // ==========================================================================
  // Core reset edges
  // ==========================================================================

  // Edge A samples core_rst_n low first, and edge 0 (release_edge) is the
  // first after it that samples it high. Edges are counted like cycle, so
  // cycle c begins at edge c.
  int  edge_count = 0;
  bit  pin_low = 0;
  bit  episode = 0;
  bit  released = 0;
  int  assert_edge = 0;
  int  release_edge = 0;
  bit  accepted_since_release = 0;
  bit  ready_since_release = 0;
  int  credit_due [$];

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n && !pin_low) begin
      pin_low = 1;
      episode = 1;
      released = 0;
      assert_edge = edge_count;
      core_assert_edge = edge_count;
      core_release_edge = -1;
      first_accept_edge = -1;
      first_return_edge = -1;
      last_lost_access = -1;
    end else if (core_rst_n && pin_low) begin
      pin_low = 0;
      released = 1;
      release_edge = edge_count;
      core_release_edge = edge_count;
    end
  end

  // ==========================================================================
  // Core clock ports
  // ==========================================================================

  always @(negedge core_clk) begin
    model.cycle = cycle;
    core_activity = {seq_ready, seq_valid && seq_ready, smp_req_valid, smp_rsp_valid, smp_rsp_credit,
                     rf_rd_en != '0, rf_wr_en != '0, seq_src_valid || seq_done_valid};
    if (episode && cycle == assert_edge) begin
      start_core_reset();
    end
    if (episode) begin
      check_core_reset();
      if (!accepted_since_release && (rf_rd_en != '0 || rf_wr_en != '0)) last_lost_access = cycle;
    end
    if (!episode) begin
      monitor_cycle(1, 1);
    end else if (released && cycle > release_edge) begin
      monitor_cycle(cycle >= assert_edge + 2, cycle >= assert_edge + 4);
    end
    check_return_credit();
    if (episode && released && cycle >= release_edge + 5 && cycle >= assert_edge + 4) begin
      episode = 0;
    end
  end

  // Work in flight is lost at edge A+1. Beats taken at edge A or later get
  // no return credit.
  function automatic void start_core_reset();
    model.core_reset(cycle);
    while (credit_due.size() != 0 && credit_due[$] > cycle) void'(credit_due.pop_back());
    accepted_since_release = 0;
    ready_since_release = 0;
    if (cycle > 2) begin
      $display("core reset: edge A %0d, ports active in cycle A:%s", cycle, activity_text(core_activity));
    end
  endfunction

  function automatic string reset_cycle_name();
    if (released) begin
      return $sformatf("cycle %0d after release (A+%0d)", cycle - release_edge, cycle - assert_edge);
    end
    return $sformatf("cycle A+%0d", cycle - assert_edge);
  endfunction

  // Each port closes and falls quiet from its own edge after A, and opens
  // again from its own edge after 0.
  function automatic void check_core_reset();
    int  since_assert = cycle - assert_edge;
    bit  closed = !released || cycle <= release_edge + 1;
    string when = reset_cycle_name();

    // gated outputs, 0 from cycle A+1 up to and including cycle 1
    if (since_assert >= 1 && closed) begin
      if (seq_ready && seq_valid) begin
        bench_fail($sformatf("seq_ready 1 in %s, expected 0, and an instruction is taken", when));
      end else if (seq_ready) begin
        bench_fail($sformatf("seq_ready 1 in %s, expected 0", when));
      end
      if (smp_req_valid) bench_fail($sformatf("smp_req_valid 1 in %s, expected 0", when));
      if (smp_rsp_credit) bench_fail($sformatf("smp_rsp_credit 1 in %s, expected 0", when));
    end

    // pulses from cycle A+2 and register-file ports from cycle A+4, until new work
    if (since_assert >= 2 && !accepted_since_release) begin
      if (seq_src_valid) bench_fail($sformatf("seq_src_valid 1 in %s, expected 0", when));
      if (seq_done_valid) bench_fail($sformatf("seq_done_valid 1 in %s, expected 0", when));
    end
    if (since_assert >= 4 && !accepted_since_release) begin
      if (rf_rd_en != '0) bench_fail($sformatf("rf_rd_en %b in %s, expected 0", rf_rd_en, when));
      if (rf_wr_en != '0) bench_fail($sformatf("rf_wr_en %b in %s, expected 0", rf_wr_en, when));
    end

    // seq_ready is 1 by cycle 4 after release
    if (released && cycle >= release_edge + 2 && cycle <= release_edge + 4 && seq_ready) begin
      ready_since_release = 1;
    end
    if (released && cycle == release_edge + 4 && !ready_since_release) begin
      bench_fail("seq_ready 0 in cycles 2 to 4 after release, expected 1 by cycle 4");
    end
  endfunction

  // A return beat driven in cycle c is credited in cycle c+2, and nothing
  // else is.
  function automatic void check_return_credit();
    bit due = credit_due.size() != 0 && credit_due[0] == cycle;
    if (due) void'(credit_due.pop_front());
    if (cycle <= 2) return;
    if (smp_rsp_credit && !due) begin
      bench_fail("smp_rsp_credit 1 with no return beat taken two cycles before");
    end
    if (!smp_rsp_credit && due) begin
      bench_fail("smp_rsp_credit 0 two cycles after a return beat, expected 1");
    end
  endfunction

  // Transfers of one cycle, taken at the edge that ends it. Pulses and
  // register-file ports are left out while they may still finish work
  // from before a core reset.
  function automatic void monitor_cycle(bit pulses, bit register_file);
    quad_data_t coords [QUADS];

    if (sampler_in_reset && smp_req_valid) begin
      bench_fail("request beat while the sampler is in reset");
    end

    // register-file reads
    for (int s = 0; s < SLICES; s++) begin
      if (register_file && rf_rd_en[s]) model.check_read(cycle, s, rf_rd_addr[RF_ADDR_BITS*s +: RF_ADDR_BITS]);
    end

    // acceptance
    if (seq_valid && seq_ready) begin
      rf_coordinates(instr_t'(seq_instr), coords);
      model.accept(cycle, instr_t'(seq_instr), coords);
      if (episode && !accepted_since_release) begin
        accepted_since_release = 1;
        first_accept_edge = cycle + 1 - release_edge;
      end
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
      credit_due.push_back(cycle + 2);
      if (episode && first_return_edge < 0) first_return_edge = cycle + 1 - release_edge;
    end
    if (smp_req_credit) begin
      model.request_credit();
    end

    // register-file writes
    for (int s = 0; s < SLICES; s++) begin
      if (register_file && rf_wr_en[s]) begin
        model.check_write(cycle, s, rf_wr_addr[RF_ADDR_BITS*s +: RF_ADDR_BITS],
                          rf_wr_mask[LANES_PER_SLICE*s +: LANES_PER_SLICE],
                          rf_wr_data[RF_DATA_BITS*s +: RF_DATA_BITS]);
      end
    end

    // sequencer pulses
    if (pulses && seq_src_valid) model.check_source(cycle, seq_src_wave);
    if (pulses && seq_done_valid) model.check_done(cycle, seq_done_wave, seq_done_reg);
    model.end_of_cycle();
  endfunction

  // ==========================================================================
  // Registered outputs
  // ==========================================================================

  // Outputs are taken just after the edge, before any input moves, and
  // again mid-cycle. A difference means a path from an input to an output,
  // the reset pins included, since the gates use the synchronized reset.
  logic [SLICES*(1+RF_ADDR_BITS)-1:0]                                      early_reads;
  logic [SLICES*(1+RF_ADDR_BITS+LANES_PER_SLICE+RF_DATA_BITS)-1:0]         early_writes;
  logic [1+QUAD_DATA_BITS+TAG_BITS+2+1+4+DESC_BITS-1:0]                    early_request;
  logic [1+1+WAVE_BITS+1+WAVE_BITS+REG_BITS+1-1:0]                         early_control;

  always @(posedge core_clk) begin
    #(skew_ns / 2);
    early_reads = {rf_rd_en, rf_rd_addr};
    early_writes = {rf_wr_en, rf_wr_addr, rf_wr_mask, rf_wr_data};
    early_request = {smp_req_valid, smp_req_data, smp_req_tag, smp_req_pos, smp_req_last, smp_req_lanes, smp_req_desc};
    early_control = {seq_ready, seq_src_valid, seq_src_wave, seq_done_valid, seq_done_wave, seq_done_reg,
                     smp_rsp_credit};
  end

  always @(negedge core_clk) begin
    if (cycle > 2) begin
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

  int  fabric_edge_count = 0;
  bit  fabric_pin_low = 0;
  int  fabric_reset_cycles = 0;
  int  fabric_edges = 0;

  // edges F and 0 of a fabric reset, counted like fabric_cycle
  always @(posedge fab_clk) begin
    fabric_edge_count++;
    if (!fab_rst_n && !fabric_pin_low) begin
      fabric_pin_low = 1;
      fabric_assert_edge = fabric_edge_count;
      fabric_release_edge = -1;
    end else if (fab_rst_n && fabric_pin_low) begin
      fabric_pin_low = 0;
      fabric_release_edge = fabric_edge_count;
    end
  end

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
