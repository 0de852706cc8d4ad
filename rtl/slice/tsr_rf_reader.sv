// ============================================================================
// tsr_rf_reader.sv
// Coordinate reads from the register-file bank
// ============================================================================

module tsr_rf_reader
  import tsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bus_rst_n,
  input  logic                    scan_en,

  // issue command
  input  logic                    issue_valid,
  input  logic                    issue_entry,
  input  logic [WAVE_BITS-1:0]    issue_wave,
  input  logic [REG_BITS-1:0]     issue_reg,

  // register-file read port
  output logic                    rf_rd_en,
  output logic [RF_ADDR_BITS-1:0] rf_rd_addr,
  input  logic [RF_DATA_BITS-1:0] rf_rd_data,

  // staging write
  output logic                    stage_valid,
  output logic                    stage_entry,
  output logic [1:0]              stage_coord,
  output logic [RF_DATA_BITS-1:0] stage_data
);

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  logic       read_entry;
  logic [1:0] read_coord;
  logic       read_busy;

  assign read_busy = rf_rd_en && read_coord != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_rd_en <= 1'b0;
    end else if (issue_valid) begin
      rf_rd_en <= 1'b1;
    end else if (!read_busy) begin
      rf_rd_en <= 1'b0;
    end
  end

  // Register numbers wrap modulo 256 inside the wave
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      rf_rd_addr <= {issue_wave, issue_reg};
      read_entry <= issue_entry;
      read_coord <= 2'd0;
    end else if (read_busy) begin
      rf_rd_addr[REG_BITS-1:0] <= rf_rd_addr[REG_BITS-1:0] + 1'b1;
      read_coord               <= read_coord + 1'b1;
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  // The bank samples the address one edge after the port register and the
  // data comes back to this port one edge later.
  logic       bank_valid;
  logic       bank_entry;
  logic [1:0] bank_coord;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      bank_valid  <= rf_rd_en;
      stage_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_entry  <= read_entry;
    bank_coord  <= read_coord;
    stage_entry <= bank_entry;
    stage_coord <= bank_coord;
  end

  // read data port register
  logic data_clk;

  tsr_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (bank_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_data <= rf_rd_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  issue_while_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    issue_valid |-> !read_busy
  );

endmodule
