// ============================================================================
// tsr_packetizer.sv
// Quad selection, packets, tags and request credits
// ============================================================================

module tsr_packetizer
  import tsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // job for a staging entry, from the intake
  input  logic                  job_write,
  input  logic                  job_entry,
  input  logic [SLOT_BITS-1:0]  job_slot,
  input  logic [DESC_BITS-1:0]  job_desc,
  input  logic [WAVE_LANES-1:0] job_active_mask,
  input  logic [QUADS-1:0]      job_quads,
  input  logic [QUAD_BITS:0]    job_quad_count,

  // staging entry filled, from issue
  input  logic                  entry_ready,
  input  logic                  entry_ready_index,
  output logic                  entry_release,

  // request credits
  input  logic [4:0]            cfg_req_credits,
  input  logic                  smp_req_credit,
  output logic                  credit_returned,

  // tag allocator
  input  logic                  alloc_valid,
  input  logic [TAG_BITS-1:0]   alloc_tag,
  output logic                  alloc_take,

  // select command, to the control bus and the tag table
  output logic                  select_valid,
  output logic                  select_entry,
  output logic [QUAD_BITS-1:0]  select_quad,
  output logic                  select_first,
  output logic [TAG_BITS-1:0]   select_tag,
  output logic [1:0]            select_pos,
  output logic [SLOT_BITS-1:0]  select_slot,
  output logic [1:0]            select_length,

  // sideband, three edges after the select
  output logic                  side_valid,
  output logic [TAG_BITS-1:0]   side_tag,
  output logic [1:0]            side_pos,
  output logic                  side_last,
  output logic [3:0]            side_lanes,
  output logic [DESC_BITS-1:0]  side_desc
);

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic [SLOT_BITS-1:0]  slot        [STAGING_ENTRIES];
  logic [DESC_BITS-1:0]  desc        [STAGING_ENTRIES];
  logic [WAVE_LANES-1:0] active_mask [STAGING_ENTRIES];
  logic [QUADS-1:0]      pending     [STAGING_ENTRIES];
  logic [QUAD_BITS:0]    remaining   [STAGING_ENTRIES];
  logic                  ready       [STAGING_ENTRIES];

  for (genvar e = 0; e < STAGING_ENTRIES; e++) begin : g_job
    logic                  job_clk;
    logic [SLOT_BITS-1:0]  slot_q;
    logic [DESC_BITS-1:0]  desc_q;
    logic [WAVE_LANES-1:0] active_mask_q;

    tsr_clock_gate u_gate (
      .clk        (clk),
      .enable     (job_write && job_entry == e[0]),
      .test_enable(scan_en),
      .gated_clk  (job_clk)
    );

    always_ff @(posedge job_clk) begin
      slot_q        <= job_slot;
      desc_q        <= job_desc;
      active_mask_q <= job_active_mask;
    end

    assign slot[e]        = slot_q;
    assign desc[e]        = desc_q;
    assign active_mask[e] = active_mask_q;
  end

  // ==========================================================================
  // Select decision
  // ==========================================================================

  logic                 current;
  logic [1:0]           pos;
  logic [TAG_BITS-1:0]  packet_tag;
  logic                 credit_ok;
  logic                 first;
  logic                 last;
  logic                 job_done;
  logic [QUAD_BITS-1:0] quad;
  logic                 quad_found;
  logic [QUAD_BITS:0]   left;

  assign left  = remaining[current];
  assign first = pos == 2'd0;

  tsr_first_set #(
    .WIDTH(QUADS)
  ) u_quad_search (
    .bits (pending[current]),
    .found(quad_found),
    .index(quad)
  );

  assign select_valid = ready[current] && credit_ok && (!first || alloc_valid);
  assign last         = pos == 2'd3 || left == (QUAD_BITS+1)'(1);
  assign job_done     = select_valid && left == (QUAD_BITS+1)'(1);

  assign select_entry  = current;
  assign select_quad   = quad;
  assign select_first  = first;
  assign select_tag    = first ? alloc_tag : packet_tag;
  assign select_pos    = pos;
  assign select_slot   = slot[current];
  assign select_length = left >= (QUAD_BITS+1)'(4) ? 2'd3 : 2'(left - 1'b1);
  assign alloc_take    = select_valid && first;

  // The entry is free from the edge of its last select. The slice launches
  // that quad two edges later, and a new issue writes the entry no earlier
  // than five edges after it is sent.
  assign entry_release = job_done;

  // ==========================================================================
  // Job and packet state
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGING_ENTRIES; e++) begin
      if (job_write && job_entry == e[0]) begin
        pending[e]   <= job_quads;
        remaining[e] <= job_quad_count;
      end else if (select_valid && current == e[0]) begin
        pending[e][quad] <= 1'b0;
        remaining[e]     <= remaining[e] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < STAGING_ENTRIES; e++) begin
        ready[e] <= 1'b0;
      end
      current <= 1'b0;
      pos     <= '0;
    end else begin
      for (int e = 0; e < STAGING_ENTRIES; e++) begin
        if (entry_ready && entry_ready_index == e[0]) begin
          ready[e] <= 1'b1;
        end else if (job_done && current == e[0]) begin
          ready[e] <= 1'b0;
        end
      end
      if (job_done) begin
        current <= !current;
      end
      if (select_valid) begin
        pos <= last ? 2'd0 : pos + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      packet_tag <= select_tag;
    end
  end

  // ==========================================================================
  // Request credits
  // ==========================================================================

  // Beats are counted from their select, so the ones still on their way to
  // the port are covered by the limit. A credit is counted one edge after
  // it arrives.
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;
  logic [4:0] credit_limit;

  assign credit_limit     = cfg_req_credits > 5'(REQ_CREDITS_MAX) ? 5'(REQ_CREDITS_MAX) : cfg_req_credits;
  assign outstanding_next = outstanding + 5'(select_valid) - 5'(credit_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      outstanding     <= '0;
      credit_ok       <= 1'b0;
    end else begin
      credit_returned <= smp_req_credit;
      outstanding     <= outstanding_next;
      credit_ok       <= outstanding_next < credit_limit;
    end
  end

  // ==========================================================================
  // Sideband delay line
  // ==========================================================================

  // Lanes and descriptor are read from the job one edge after the select,
  // off the select path. The job cannot be rewritten before its last
  // select's second edge.
  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           pos;
    logic                 last;
    logic [3:0]           lanes;
    logic [DESC_BITS-1:0] desc;
  } side_t;

  localparam int SIDE_STAGES = 3 + REQ_STATIONS;

  logic                 select_stage_valid;
  logic                 select_stage_entry;
  logic [QUAD_BITS-1:0] select_stage_quad;
  logic [TAG_BITS-1:0]  select_stage_tag;
  logic [1:0]           select_stage_pos;
  logic                 select_stage_last;
  logic                 stage_valid [1:SIDE_STAGES-1];
  side_t                stage       [1:SIDE_STAGES-1];

  always_ff @(posedge clk) begin
    select_stage_entry <= current;
    select_stage_quad  <= quad;
    select_stage_tag   <= select_tag;
    select_stage_pos   <= pos;
    select_stage_last  <= last;
    stage[1] <= '{
      tag:   select_stage_tag,
      pos:   select_stage_pos,
      last:  select_stage_last,
      lanes: active_mask[select_stage_entry][4*select_stage_quad +: 4],
      desc:  desc[select_stage_entry]
    };
    for (int k = 2; k < SIDE_STAGES; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_stage_valid <= 1'b0;
      for (int k = 1; k < SIDE_STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      select_stage_valid <= select_valid;
      stage_valid[1]     <= select_stage_valid;
      for (int k = 2; k < SIDE_STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  assign side_valid = stage_valid[SIDE_STAGES-1];
  assign side_tag   = stage[SIDE_STAGES-1].tag;
  assign side_pos   = stage[SIDE_STAGES-1].pos;
  assign side_last  = stage[SIDE_STAGES-1].last;
  assign side_lanes = stage[SIDE_STAGES-1].lanes;
  assign side_desc  = stage[SIDE_STAGES-1].desc;

  // ==========================================================================
  // Checks
  // ==========================================================================

  select_has_quad: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    select_valid |-> quad_found && left != '0
  );

  credit_for_beat: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    credit_returned |-> outstanding != '0
  );

  credits_within_limit: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    outstanding <= 5'(REQ_CREDITS_MAX)
  );

  job_written_when_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    job_write |-> !ready[job_entry] && !(entry_ready && entry_ready_index == job_entry)
  );

endmodule
