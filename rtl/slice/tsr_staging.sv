// ============================================================================
// tsr_staging.sv
// Two coordinate staging entries
// ============================================================================

module tsr_staging
  import tsr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             scan_en,
  input  logic                                             write_valid,
  input  logic                                             write_entry,
  input  logic [1:0]                                       write_coord,
  input  logic [RF_DATA_BITS-1:0]                          write_data,
  output logic [STAGING_ENTRIES-1:0][3:0][RF_DATA_BITS-1:0] entries
);

  // One clock gate per coordinate quarter, written once per issue
  for (genvar e = 0; e < STAGING_ENTRIES; e++) begin : g_entry
    for (genvar c = 0; c < 4; c++) begin : g_coord
      logic                    enable;
      logic                    gated_clk;
      logic [RF_DATA_BITS-1:0] coord_q;

      assign enable = write_valid && write_entry == 1'(e) && write_coord == 2'(c);

      tsr_clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        coord_q <= write_data;
      end

      assign entries[e][c] = coord_q;
    end
  end

endmodule
