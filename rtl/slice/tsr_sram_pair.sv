// ============================================================================
// tsr_sram_pair.sv
// Two texel SRAMs with a write hold register
// ============================================================================

module tsr_sram_pair
  import tsr_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bus_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  // captured pair write
  input  logic                      write_valid,
  input  logic [PAIR_BITS-1:0]      write_pair,
  input  logic [SLOT_BITS-1:0]      write_slot,
  input  logic [QUAD_DATA_BITS-1:0] write_data,

  // captured pair read
  input  logic                      read_valid,
  input  logic [PAIR_BITS-1:0]      read_pair,
  input  logic [SLOT_BITS-1:0]      read_slot,

  // SRAM output, lanes 0 and 1 in the low half
  output logic                      read_done,
  output logic [QUAD_DATA_BITS-1:0] read_data
);

  // ==========================================================================
  // Access selection
  // ==========================================================================

  logic                      read_here;
  logic                      write_here;
  logic                      hold_valid;
  logic [SLOT_BITS-1:0]      hold_slot;
  logic [QUAD_DATA_BITS-1:0] hold_data;
  logic                      hold_load;
  logic                      sram_write;
  logic                      chip_enable;
  logic [SLOT_BITS-1:0]      address;
  logic [QUAD_DATA_BITS-1:0] sram_data;

  assign read_here  = read_valid && read_pair == PAIR_BITS'(PAIR);
  assign write_here = write_valid && write_pair == PAIR_BITS'(PAIR);

  // A read goes first. A new write waits in the hold register when it meets
  // a read or a held write, which drains in the same cycle.
  assign hold_load  = write_here && (read_here || hold_valid);
  assign sram_write = !read_here && (hold_valid || write_here);

  // Shift patterns must not reach the macros
  assign chip_enable = (read_here || sram_write) && !test_mode;

  assign address   = read_here ? read_slot : hold_valid ? hold_slot : write_slot;
  assign sram_data = hold_valid ? hold_data : write_data;

  // ==========================================================================
  // Hold register
  // ==========================================================================

  logic hold_clk;

  tsr_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_slot <= write_slot;
    hold_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      hold_valid <= hold_load;
      read_done  <= read_here;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  // SRAM 2*PAIR holds the quad's lanes 0 and 1, SRAM 2*PAIR+1 lanes 2 and 3
  for (genvar k = 0; k < 2; k++) begin : g_sram
    tsr_sram u_sram (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(sram_write),
      .address     (address),
      .write_data  (sram_data[SRAM_WORD_BITS*k +: SRAM_WORD_BITS]),
      .read_data   (read_data[SRAM_WORD_BITS*k +: SRAM_WORD_BITS])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_never_meets_hold: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    hold_valid |-> !read_here
  );

  held_write_drains: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    hold_valid |-> sram_write && address == hold_slot && sram_data == hold_data
  );

  write_direct: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    write_here && !read_here && !hold_valid |-> sram_write && address == write_slot && sram_data == write_data
  );

  write_held: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    write_here && (read_here || hold_valid) |=> sram_write && address == $past(write_slot)
  );

endmodule
