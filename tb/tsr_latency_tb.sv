// ============================================================================
// tsr_latency_tb.sv
// Cycle-exact request and return latency of every slice
// ============================================================================

`timescale 1ns/1ps

module tsr_latency_tb;

  import tsr_pkg::*;
  import tsr_reference_pkg::*;
  import tsr_tb_pkg::*;

  tsr_tb u_bench ();

  // the specification's limits, in edges with both ends counted
  int request_limit = 5;
  int return_limit  = 6;

  initial begin
    void'($value$plusargs("request_limit=%d", request_limit));
    void'($value$plusargs("return_limit=%d", return_limit));
  end

  // ==========================================================================
  // Request path: select command to smp_req_data
  // ==========================================================================

  // Every slice registers a select in the same cycle, and a slice that
  // launches at once loads its launch register two edges after the select
  // leaves the top. The count starts at that edge in every slice, so a slice
  // that delays its own launch shows the depth its quads really take.
  typedef struct {
    int                        slice;
    int                        start_edge;
    logic [QUAD_DATA_BITS-1:0] data;
  } launch_t;

  quad_data_t entry_coords [STAGING_ENTRIES][QUADS];
  launch_t    launches [$];
  int         request_min [SLICES];
  int         request_max [SLICES];
  int         request_count [SLICES];

  // Coordinates of an entry, taken from the banks when its issue command
  // leaves the top
  always @(negedge u_bench.core_clk) begin
    ctl_t command;
    command = u_bench.dut.g_slice[0].u_slice.ctl_in;
    if (u_bench.core_rst_n && command.iss_valid) begin
      rf_coordinates(make_instr(command.iss_wave, '1, 0, '1, command.iss_reg, 0), entry_coords[command.iss_entry]);
    end
  end

  // each slice takes the selects of its own quads from its ctl_in port
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    always @(negedge u_bench.core_clk) begin
      ctl_t    command;
      launch_t launch;
      command = u_bench.dut.g_slice[s].u_slice.ctl_in;
      if (u_bench.core_rst_n && command.sel_valid && int'(quad_slice(command.sel_quad)) == s) begin
        launch.slice = s;
        launch.start_edge = cycle + 2;
        launch.data = entry_coords[command.sel_entry][command.sel_quad];
        launches.push_back(launch);
      end
    end
  end

  // A quad that met another on the bus arrives merged with it, and a quad
  // that came early or late meets a beat that is not its own.
  always @(negedge u_bench.core_clk) begin
    int found;
    found = -1;
    if (!u_bench.core_rst_n) launches.delete();
    if (u_bench.smp_req_valid) begin
      foreach (launches[k]) begin
        if (launches[k].start_edge <= cycle && launches[k].data == u_bench.smp_req_data) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        bench_fail("request beat that carries no selected quad alone");
      end else begin
        int s;
        int latency;
        s = launches[found].slice;
        latency = cycle - launches[found].start_edge + 1;
        if (latency < request_min[s]) request_min[s] = latency;
        if (latency > request_max[s]) request_max[s] = latency;
        request_count[s]++;
        if (latency > request_limit) begin
          bench_fail($sformatf("request latency of slice %0d is %0d edges, limit %0d", s, latency, request_limit));
        end
        launches.delete(found);
      end
    end
    if (launches.size() != 0 && cycle - launches[0].start_edge >= request_limit + 4) begin
      bench_fail($sformatf("quad of slice %0d selected for edge %0d never reached smp_req_data alone",
                           launches[0].slice, launches[0].start_edge));
      void'(launches.pop_front());
    end
  end

  // ==========================================================================
  // Return path: smp_rsp_data to the SRAM write
  // ==========================================================================

  typedef struct {
    int                        edge_number;
    logic [QUAD_DATA_BITS-1:0] data;
  } return_t;

  return_t returns [$];
  int      return_min [SLICES];
  int      return_max [SLICES];
  int      return_count [SLICES];

  // a beat on the port during a cycle is taken at the edge that ends it
  always @(negedge u_bench.core_clk) begin
    return_t beat;
    if (u_bench.smp_rsp_valid) begin
      beat.edge_number = cycle + 1;
      beat.data = u_bench.smp_rsp_data;
      returns.push_back(beat);
      if (returns.size() > 4096) void'(returns.pop_front());
    end
  end

  function automatic void sram_write(int slice, int half, logic [SRAM_WORD_BITS-1:0] data);
    int latency;
    foreach (returns[k]) begin
      if (returns[k].data[SRAM_WORD_BITS*half +: SRAM_WORD_BITS] == data) begin
        latency = cycle + 1 - returns[k].edge_number + 1;
        if (latency < return_min[slice]) return_min[slice] = latency;
        if (latency > return_max[slice]) return_max[slice] = latency;
        if (half == 0) return_count[slice]++;
        if (latency > return_limit) begin
          bench_fail($sformatf("return latency of slice %0d is %0d edges, limit %0d", slice, latency, return_limit));
        end
        return;
      end
    end
    bench_fail($sformatf("slice %0d writes an SRAM word that no return beat carried", slice));
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      for (genvar k = 0; k < 2; k++) begin : g_sram
        always @(negedge u_bench.core_clk) begin
          if (u_bench.dut.g_slice[s].u_slice.g_pair[p].u_pair.g_sram[k].u_sram.u_macro.ce_in &&
              u_bench.dut.g_slice[s].u_slice.g_pair[p].u_pair.g_sram[k].u_sram.u_macro.we_in) begin
            sram_write(s, k, u_bench.dut.g_slice[s].u_slice.g_pair[p].u_pair.g_sram[k].u_sram.u_macro.wd_in);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      request_min[s] = 1 << 30;
      return_min[s] = 1 << 30;
    end
  end

  final begin
    bit pass;
    int lowest;
    int highest;
    pass = total_errors() == 0;
    lowest = 1 << 30;
    highest = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("LATENCY slice %0d: request %0d to %0d edges over %0d beats, return %0d to %0d edges over %0d beats",
               s, request_min[s], request_max[s], request_count[s], return_min[s], return_max[s], return_count[s]);
      if (request_count[s] == 0 || return_count[s] == 0) pass = 0;
      if (request_min[s] < lowest) lowest = request_min[s];
      if (request_max[s] > highest) highest = request_max[s];
    end

    // every quad must reach the top at the same depth
    if (lowest == highest) begin
      $display("LATENCY request %0d edges from every slice", highest);
    end else begin
      $display("ERROR: request latency ranges from %0d to %0d edges over the slices", lowest, highest);
      pass = 0;
    end
    if (pass) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
  end

endmodule
