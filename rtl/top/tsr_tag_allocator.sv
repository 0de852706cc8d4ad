// ============================================================================
// tsr_tag_allocator.sv
// Free tag search under the tag limit
// ============================================================================

module tsr_tag_allocator
  import tsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [TAGS-1:0]     tag_in_use,
  input  logic [7:0]          cfg_tag_limit,

  input  logic                take,
  input  logic                release_tag,

  output logic                alloc_valid,
  output logic [TAG_BITS-1:0] alloc_tag,

  output logic [7:0]          stat_tags
);

  localparam int BANKS     = 4;
  localparam int BANK_TAGS = TAGS / BANKS;
  localparam int BANK_BITS = $clog2(BANK_TAGS);

  // ==========================================================================
  // Search
  // ==========================================================================

  // The lowest allowed free tag is held in a register and found again every
  // cycle, so a lowered limit or a freed lower tag takes effect. The search
  // runs in four banks of 32, twice per bank: with the held tag still free,
  // and with it taken, which the late take decision then picks.
  logic                 tag_valid;
  logic [TAG_BITS-1:0]  tag_held;
  logic [TAGS-1:0]      allowed;
  logic [TAGS-1:0]      allowed_taken;
  logic [BANKS-1:0]     bank_found;
  logic [BANKS-1:0]     bank_found_taken;
  logic [BANK_BITS-1:0] bank_tag       [BANKS];
  logic [BANK_BITS-1:0] bank_tag_taken [BANKS];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      allowed[t] = !tag_in_use[t] && 8'(t) < cfg_tag_limit;
    end
    allowed_taken = allowed;
    if (tag_valid) begin
      allowed_taken[tag_held] = 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_found[b]       = 1'b0;
      bank_found_taken[b] = 1'b0;
      bank_tag[b]         = '0;
      bank_tag_taken[b]   = '0;
      for (int t = BANK_TAGS-1; t >= 0; t--) begin
        if (allowed[BANK_TAGS*b + t]) begin
          bank_found[b] = 1'b1;
          bank_tag[b]   = BANK_BITS'(t);
        end
        if (allowed_taken[BANK_TAGS*b + t]) begin
          bank_found_taken[b] = 1'b1;
          bank_tag_taken[b]   = BANK_BITS'(t);
        end
      end
    end
  end

  logic                found;
  logic [TAG_BITS-1:0] found_tag;
  logic                found_taken;
  logic [TAG_BITS-1:0] found_tag_taken;

  always_comb begin
    found           = 1'b0;
    found_tag       = '0;
    found_taken     = 1'b0;
    found_tag_taken = '0;
    for (int b = BANKS-1; b >= 0; b--) begin
      if (bank_found[b]) begin
        found     = 1'b1;
        found_tag = {2'(b), bank_tag[b]};
      end
      if (bank_found_taken[b]) begin
        found_taken     = 1'b1;
        found_tag_taken = {2'(b), bank_tag_taken[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_held  <= '0;
    end else if (take) begin
      tag_valid <= found_taken;
      tag_held  <= found_tag_taken;
    end else begin
      tag_valid <= found;
      tag_held  <= found_tag;
    end
  end

  // ==========================================================================
  // Tags in use
  // ==========================================================================

  logic [7:0] in_use_count;
  logic [7:0] in_use_next;
  logic       room;

  assign in_use_next = in_use_count + 8'(take) - 8'(release_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_count <= '0;
      room         <= 1'b0;
    end else begin
      in_use_count <= in_use_next;
      room         <= in_use_next < cfg_tag_limit && !in_use_next[7];
    end
  end

  assign alloc_valid = tag_valid && room;
  assign alloc_tag   = tag_held;
  assign stat_tags   = in_use_count;

  // ==========================================================================
  // Checks
  // ==========================================================================

  take_when_valid: assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> alloc_valid && !tag_in_use[alloc_tag]
  );

  count_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    in_use_count <= 8'(TAGS)
  );

endmodule
