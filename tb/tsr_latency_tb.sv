// ============================================================================
// tsr_latency_tb.sv
// Cycle-exact request and return latency of every slice
// ============================================================================

`timescale 1ns/1ps

module tsr_latency_tb;

  import tsr_pkg::*;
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
  // Request path: launch register to smp_req_data
  // ==========================================================================

  typedef struct {
    int                        slice;
    int                        edge_number;
    logic [QUAD_DATA_BITS-1:0] data;
  } launch_t;

  launch_t launches [$];
  int      request_min [SLICES];
  int      request_max [SLICES];
  int      request_count [SLICES];

  // Values seen between edges were loaded at the edge before.
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    always @(negedge u_bench.core_clk) begin
      launch_t launch;
      if (u_bench.dut.g_slice[s].u_slice.u_launch.launch_valid) begin
        launch.slice = s;
        launch.edge_number = cycle;
        launch.data = u_bench.dut.g_slice[s].u_slice.u_launch.launch_q;
        launches.push_back(launch);
      end
    end
  end

  always @(negedge u_bench.core_clk) begin
    #(skew_ns / 20);
    if (u_bench.smp_req_valid) begin
      int found;
      found = -1;
      foreach (launches[k]) begin
        if (launches[k].data == u_bench.smp_req_data) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        bench_fail("request beat with no launch register that held it");
      end else begin
        int s;
        int latency;
        s = launches[found].slice;
        latency = cycle - launches[found].edge_number + 1;
        if (latency < request_min[s]) request_min[s] = latency;
        if (latency > request_max[s]) request_max[s] = latency;
        request_count[s]++;
        if (latency > request_limit) begin
          bench_fail($sformatf("request latency of slice %0d is %0d edges, limit %0d", s, latency, request_limit));
        end
        launches.delete(found);
      end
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
    pass = total_errors() == 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("LATENCY slice %0d: request %0d to %0d edges over %0d beats, return %0d to %0d edges over %0d beats",
               s, request_min[s], request_max[s], request_count[s], return_min[s], return_max[s], return_count[s]);
      if (request_count[s] == 0 || return_count[s] == 0) pass = 0;
    end
    if (pass) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
  end

endmodule
