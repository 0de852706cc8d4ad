// ============================================================================
// tsr_slice_feed_tb.sv
// Slice alone: the return, control and reset buses pass through unchanged
// ============================================================================

// In the top, the last slice's ret_out, ctl_out and rst_out_n drive no other
// slice, and the slice captures each bus in front of its repeater, so the
// top-level bench cannot see the last slice's repeaters. This bench holds
// the slice alone in reset, where its checks are off, drives random beats on
// the buses that run north and checks that each leaves on the other edge as
// it came, in every cycle. The reset input rises for single cycles only, so the
// slice's synchronized reset never releases the checks that need a legal
// beat.

module tsr_slice_feed_tb;
  import tsr_pkg::*;

  real period_ns;
  int  cycles;
  int  slice;
  int  errors;

  logic                       core_clk;
  logic                       scan_en;
  logic                       test_mode;
  logic [SLICE_CHAINS-1:0]    scan_in;
  logic [SLICE_CHAINS-1:0]    scan_out;
  logic [2:0]                 slice_id;
  logic                       rf_rd_en;
  logic [RF_ADDR_BITS-1:0]    rf_rd_addr;
  logic [RF_DATA_BITS-1:0]    rf_rd_data;
  logic                       rf_wr_en;
  logic [RF_ADDR_BITS-1:0]    rf_wr_addr;
  logic [LANES_PER_SLICE-1:0] rf_wr_mask;
  logic [RF_DATA_BITS-1:0]    rf_wr_data;
  logic [QUAD_DATA_BITS-1:0]  req_in;
  logic [QUAD_DATA_BITS-1:0]  req_out;
  logic [RET_BITS-1:0]        ret_in;
  logic [RET_BITS-1:0]        ret_out;
  logic [CTL_BITS-1:0]        ctl_in;
  logic [CTL_BITS-1:0]        ctl_out;
  logic                       rst_in_n;
  logic                       rst_out_n;

  tsr_slice dut (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .slice_id  (slice_id),
    .rf_rd_en  (rf_rd_en),
    .rf_rd_addr(rf_rd_addr),
    .rf_rd_data(rf_rd_data),
    .rf_wr_en  (rf_wr_en),
    .rf_wr_addr(rf_wr_addr),
    .rf_wr_mask(rf_wr_mask),
    .rf_wr_data(rf_wr_data),
    .req_in    (req_in),
    .ret_out   (ret_out),
    .ctl_out   (ctl_out),
    .rst_out_n (rst_out_n),
    .req_out   (req_out),
    .ret_in    (ret_in),
    .ctl_in    (ctl_in),
    .rst_in_n  (rst_in_n)
  );

  // Random words of any width, 32 bits at a time
  function automatic logic [RET_BITS-1:0] random_ret();
    logic [RET_BITS-1:0] word;
    for (int i = 0; i < RET_BITS; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [QUAD_DATA_BITS-1:0] random_req();
    logic [QUAD_DATA_BITS-1:0] word;
    for (int i = 0; i < QUAD_DATA_BITS; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [RF_DATA_BITS-1:0] random_rf();
    logic [RF_DATA_BITS-1:0] word;
    for (int i = 0; i < RF_DATA_BITS; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    if (!$value$plusargs("slice=%d", slice)) begin
      slice = 7;
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Inputs change on the falling edge and are checked just before the next
  // one, so every check sees settled outputs.
  initial begin
    errors     = 0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    slice_id   = 3'(slice);
    rf_rd_data = '0;
    req_in     = '0;
    ret_in     = '0;
    ctl_in     = '0;
    rst_in_n   = 1'b0;
    repeat (4) @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      ret_in     = random_ret();
      req_in     = random_req();
      rf_rd_data = random_rf();
      ctl_in     = CTL_BITS'({$urandom(), $urandom()});
      // High for one cycle in four at most, never twice in a row
      rst_in_n   = !rst_in_n && ($urandom_range(3) == 0);
      #(period_ns * 0.45);
      if (ret_out !== ret_in) begin
        errors++;
        $display("ERROR cycle %0d: ret_out differs from ret_in in %0d bits", cycle, $countones(ret_out ^ ret_in));
      end
      if (ctl_out !== ctl_in) begin
        errors++;
        $display("ERROR cycle %0d: ctl_out differs from ctl_in in %0d bits", cycle, $countones(ctl_out ^ ctl_in));
      end
      if (rst_out_n !== rst_in_n) begin
        errors++;
        $display("ERROR cycle %0d: rst_out_n %b against rst_in_n %b", cycle, rst_out_n, rst_in_n);
      end
      @(negedge core_clk);
    end
    $display("- %0d cycles, slice %0d, %0d errors", cycles, slice, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 100000.0);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
