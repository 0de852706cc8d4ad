// ============================================================================
// tsr_tag_table.sv
// Packet state for each of the 128 sequence tags
// ============================================================================

module tsr_tag_table
  import tsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // select command, one quad of a packet
  input  logic                 select_valid,
  input  logic                 select_first,
  input  logic [TAG_BITS-1:0]  select_tag,
  input  logic [1:0]           select_pos,
  input  logic [QUAD_BITS-1:0] select_quad,
  input  logic [SLOT_BITS-1:0] select_slot,
  input  logic [1:0]           select_length,

  // counted return
  input  logic                 update_valid,
  input  logic [TAG_BITS-1:0]  update_tag,
  input  logic [1:0]           update_pos,
  input  logic                 update_complete,

  // lookup
  input  logic [TAGS-1:0]      read_select,
  output logic                 read_in_use,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [1:0]           read_length,
  output logic [QUAD_BITS-1:0] read_quads [4],
  output logic [3:0]           read_received,

  output logic [TAGS-1:0]      tag_in_use
);

  // ==========================================================================
  // Packet fields
  // ==========================================================================

  // Written by select commands only, under one clock gate per tag. The
  // length is the packet's quad count minus one.
  logic [SLOT_BITS-1:0] slot     [TAGS];
  logic [1:0]           length   [TAGS];
  logic [QUAD_BITS-1:0] quads    [TAGS][4];

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic                 write_enable;
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] slot_q;
    logic [1:0]           length_q;
    logic [QUAD_BITS-1:0] quads_q [4];

    assign write_enable = select_valid && select_tag == TAG_BITS'(t);

    tsr_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (select_first) begin
        slot_q   <= select_slot;
        length_q <= select_length;
      end
      quads_q[select_pos] <= select_quad;
    end

    assign slot[t]   = slot_q;
    assign length[t] = length_q;
    assign quads[t]  = quads_q;
  end

  // ==========================================================================
  // Return state
  // ==========================================================================

  logic [3:0] received [TAGS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_in_use <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (select_valid && select_first && select_tag == TAG_BITS'(t)) begin
          tag_in_use[t] <= 1'b1;
        end else if (update_valid && update_complete && update_tag == TAG_BITS'(t)) begin
          tag_in_use[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (select_valid && select_first && select_tag == TAG_BITS'(t)) begin
        received[t] <= '0;
      end else if (update_valid && update_tag == TAG_BITS'(t)) begin
        received[t][update_pos] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  always_comb begin
    read_in_use   = |(tag_in_use & read_select);
    read_slot     = '0;
    read_length   = '0;
    read_received = '0;
    for (int k = 0; k < 4; k++) begin
      read_quads[k] = '0;
    end
    for (int t = 0; t < TAGS; t++) begin
      read_slot     = read_slot | ({SLOT_BITS{read_select[t]}} & slot[t]);
      read_length   = read_length | ({2{read_select[t]}} & length[t]);
      read_received = read_received | ({4{read_select[t]}} & received[t]);
      for (int k = 0; k < 4; k++) begin
        read_quads[k] = read_quads[k] | ({QUAD_BITS{read_select[t]}} & quads[t][k]);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  allocate_free_tag: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    select_valid && select_first |-> !tag_in_use[select_tag]
  );

  select_into_open_packet: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    select_valid && !select_first |-> tag_in_use[select_tag]
  );

  update_of_used_tag: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid |-> tag_in_use[update_tag]
  );

  no_update_on_allocation: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    select_valid && select_first && update_valid |-> select_tag != update_tag
  );

endmodule
