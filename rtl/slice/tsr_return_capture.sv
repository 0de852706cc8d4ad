// ============================================================================
// tsr_return_capture.sv
// Return bus capture under early enables
// ============================================================================

module tsr_return_capture
  import tsr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  slice_id,

  // early enables, registered from the control bus
  input  logic                        write_enable,
  input  logic [2:0]                  write_slice,
  input  logic                        read_enable,

  // return bus
  input  ret_beat_t                   ret_in,

  // captured pair write
  output logic                        write_valid,
  output logic [PAIR_BITS-1:0]        write_pair,
  output logic [SLOT_BITS-1:0]        write_slot,
  output logic [QUAD_DATA_BITS-1:0]   write_data,

  // captured pair read and write-back information
  output logic                        read_valid,
  output logic [PAIR_BITS-1:0]        read_pair,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic                        info_valid,
  output logic [WAVE_BITS-1:0]        info_wave,
  output logic [REG_BITS-1:0]         info_dest,
  output logic [CHANNELS-1:0]         info_channel_mask,
  output logic [WAVE_LANES-1:0]       info_active_mask
);

  // ==========================================================================
  // Pair write
  // ==========================================================================

  logic write_here;
  logic write_clk;

  assign write_here = write_enable && write_slice == slice_id;

  tsr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_here),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pair <= quad_pair(ret_in.wr_quad);
    write_slot <= ret_in.wr_slot;
    write_data <= ret_in.wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_here;
    end
  end

  // ==========================================================================
  // Pair read and information
  // ==========================================================================

  logic read_clk;
  logic info_flag;

  tsr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // The whole wave mask is captured, and the slice's own lanes are picked
  // one stage later, to keep ret_in free of logic before this register.
  always_ff @(posedge read_clk) begin
    read_pair         <= ret_in.rd_pair;
    read_slot         <= ret_in.rd_slot;
    info_flag         <= ret_in.info_valid;
    info_wave         <= ret_in.info_wave;
    info_dest         <= ret_in.info_dest;
    info_channel_mask <= ret_in.info_channel_mask;
    info_active_mask  <= ret_in.info_active_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  assign info_valid = read_valid && info_flag;

endmodule
