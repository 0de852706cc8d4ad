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

  // ==========================================================================
  // Search
  // ==========================================================================

  // The lowest allowed free tag is found again every cycle, so a freed
  // lower tag or a lowered limit takes effect. A taken tag shows in
  // tag_in_use one edge later, so the held tag is not offered in the cycle
  // after a take and two packets never start in consecutive cycles.
  logic                tag_valid;
  logic [TAG_BITS-1:0] tag_held;
  logic [TAGS-1:0]     allowed;
  logic                found;
  logic [TAG_BITS-1:0] found_tag;

  // The limit is decoded into whole banks of 32 tags and a threshold within
  // the bank it ends in, and registered, which keeps the register-block
  // copy's fanout off the search. A new limit applies one edge later.
  logic [BANKS-1:0]     bank_below;
  logic [BANKS-1:0]     bank_partial;
  logic [BANK_TAGS-1:0] partial_below;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_below[b]   <= cfg_tag_limit[7] || cfg_tag_limit[6:5] > 2'(b);
      bank_partial[b] <= !cfg_tag_limit[7] && cfg_tag_limit[6:5] == 2'(b);
    end
    for (int t = 0; t < BANK_TAGS; t++) begin
      partial_below[t] <= 5'(t) < cfg_tag_limit[4:0];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < BANK_TAGS; t++) begin
        allowed[BANK_TAGS*b + t] = !tag_in_use[BANK_TAGS*b + t]
                                && (bank_below[b] || (bank_partial[b] && partial_below[t]));
      end
    end
  end

  tsr_first_set #(
    .WIDTH(TAGS)
  ) u_tag_search (
    .bits (allowed),
    .found(found),
    .index(found_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= found && !take;
    end
  end

  always_ff @(posedge clk) begin
    tag_held <= found_tag;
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

  // A new limit reaches room one edge after it is loaded and the held tag
  // two edges after, so a take is held to the limits that were applied.
  take_when_valid: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> alloc_valid && !tag_in_use[alloc_tag]
             && 8'(alloc_tag) < $past(cfg_tag_limit, 2) && in_use_count < $past(cfg_tag_limit)
  );

  count_in_range: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    in_use_count <= 8'(TAGS)
  );

endmodule
