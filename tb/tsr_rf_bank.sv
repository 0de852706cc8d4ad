// ============================================================================
// tsr_rf_bank.sv
// Register-file bank model of one slice
// ============================================================================

`timescale 1ns/1ps

module tsr_rf_bank
  import tsr_pkg::*;
  import tsr_tb_pkg::*;
#(
  parameter int SLICE = 0
)(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rd_en,
  input  logic [RF_ADDR_BITS-1:0]    rd_addr,
  output logic [RF_DATA_BITS-1:0]    rd_data,
  input  logic                       wr_en,
  input  logic [RF_ADDR_BITS-1:0]    wr_addr,
  input  logic [LANES_PER_SLICE-1:0] wr_mask,
  input  logic [RF_DATA_BITS-1:0]    wr_data
);

  logic [RF_DATA_BITS-1:0] next_data;

  // The bank takes a port in the cycle before the edge and answers a read
  // after that edge. Idle cycles return noise, so that data taken in the
  // wrong cycle never matches.
  always @(negedge clk) begin
    next_data = random_rf_word();
    if (rst_n) begin
      if (wr_en) begin
        rf_write(SLICE, wr_addr, wr_mask, wr_data);
      end
      if (rd_en) begin
        next_data = rf_read(SLICE, rd_addr);
      end
    end
  end

  always @(posedge clk) begin
    #(skew_ns);
    rd_data <= next_data;
  end

endmodule
