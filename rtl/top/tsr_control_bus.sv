// ============================================================================
// tsr_control_bus.sv
// Control bus register at the north edge
// ============================================================================

module tsr_control_bus
  import tsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // issue command
  input  logic                 issue_valid,
  input  logic                 issue_entry,
  input  logic [WAVE_BITS-1:0] issue_wave,
  input  logic [REG_BITS-1:0]  issue_reg,

  // select command
  input  logic                 select_valid,
  input  logic                 select_entry,
  input  logic [QUAD_BITS-1:0] select_quad,

  // capture enables of the next return beat
  input  logic                 early_write,
  input  logic [2:0]           early_slice,
  input  logic                 early_read,

  output ctl_t                 ctl_out
);

  logic                 iss_valid;
  logic                 iss_entry;
  logic [WAVE_BITS-1:0] iss_wave;
  logic [REG_BITS-1:0]  iss_reg;
  logic                 sel_valid;
  logic                 sel_entry;
  logic [QUAD_BITS-1:0] sel_quad;
  logic                 ret_wr_en;
  logic [2:0]           ret_wr_slice;
  logic                 ret_rd_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      sel_valid <= 1'b0;
      ret_wr_en <= 1'b0;
      ret_rd_en <= 1'b0;
    end else begin
      iss_valid <= issue_valid;
      sel_valid <= select_valid;
      ret_wr_en <= early_write;
      ret_rd_en <= early_read;
    end
  end

  always_ff @(posedge clk) begin
    iss_entry    <= issue_entry;
    iss_wave     <= issue_wave;
    iss_reg      <= issue_reg;
    sel_entry    <= select_entry;
    sel_quad     <= select_quad;
    ret_wr_slice <= early_slice;
  end

  assign ctl_out = '{
    iss_valid:    iss_valid,
    iss_entry:    iss_entry,
    iss_wave:     iss_wave,
    iss_reg:      iss_reg,
    sel_valid:    sel_valid,
    sel_entry:    sel_entry,
    sel_quad:     sel_quad,
    ret_wr_en:    ret_wr_en,
    ret_wr_slice: ret_wr_slice,
    ret_rd_en:    ret_rd_en
  };

endmodule
