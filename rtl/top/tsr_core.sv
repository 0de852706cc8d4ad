// ============================================================================
// tsr_core.sv
// Shared control of the top level
// ============================================================================

module tsr_core
  import tsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // sequencer
  input  logic                      seq_valid,
  output logic                      seq_ready,
  input  logic [INSTR_BITS-1:0]     seq_instr,
  output logic                      seq_src_valid,
  output logic [WAVE_BITS-1:0]      seq_src_wave,
  output logic                      seq_done_valid,
  output logic [WAVE_BITS-1:0]      seq_done_wave,
  output logic [REG_BITS-1:0]       seq_done_reg,

  // sampler request
  output logic                      smp_req_valid,
  output logic [QUAD_DATA_BITS-1:0] smp_req_data,
  output logic [TAG_BITS-1:0]       smp_req_tag,
  output logic [1:0]                smp_req_pos,
  output logic                      smp_req_last,
  output logic [3:0]                smp_req_lanes,
  output logic [DESC_BITS-1:0]      smp_req_desc,
  input  logic                      smp_req_credit,

  // sampler return
  input  logic                      smp_rsp_valid,
  input  logic [QUAD_DATA_BITS-1:0] smp_rsp_data,
  input  logic [TAG_BITS-1:0]       smp_rsp_tag,
  input  logic [1:0]                smp_rsp_pos,
  output logic                      smp_rsp_credit,

  // slice column
  output ctl_t                      ctl_out,
  output ret_beat_t                 ret_out,
  input  logic [QUAD_DATA_BITS-1:0] req_in,

  // registers
  input  logic [4:0]                cfg_req_credits,
  input  logic [7:0]                cfg_tag_limit,
  output logic [6:0]                stat_slots,
  output logic [7:0]                stat_tags,
  output logic [4:0]                stat_req_outstanding,
  output logic                      err_unknown_tag,
  output logic                      err_bad_pos,
  output logic                      err_repeat
);

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic                  take;
  logic [SLOT_BITS-1:0]  take_slot;
  logic                  take_entry;
  logic [WAVE_BITS-1:0]  take_wave;
  logic [REG_BITS-1:0]   take_dest_reg;
  logic [CHANNELS-1:0]   take_channel_mask;
  logic [WAVE_LANES-1:0] take_active_mask;
  logic [DESC_BITS-1:0]  take_desc;
  logic [QUADS-1:0]      take_quads;
  logic [QUAD_BITS:0]    take_quad_count;
  logic                  head_valid;
  logic                  head_empty;
  logic                  head_entry;
  logic [WAVE_BITS-1:0]  head_wave;
  logic [REG_BITS-1:0]   head_coord_reg;
  logic [REG_BITS-1:0]   head_dest_reg;
  logic                  head_pop;
  logic                  slot_release;
  logic [SLOT_BITS-1:0]  slot_release_index;
  logic                  entry_release;

  tsr_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .seq_valid         (seq_valid),
    .seq_ready         (seq_ready),
    .seq_instr         (seq_instr),
    .slot_release      (slot_release),
    .slot_release_index(slot_release_index),
    .entry_release     (entry_release),
    .take              (take),
    .take_slot         (take_slot),
    .take_entry        (take_entry),
    .take_wave         (take_wave),
    .take_dest_reg     (take_dest_reg),
    .take_channel_mask (take_channel_mask),
    .take_active_mask  (take_active_mask),
    .take_desc         (take_desc),
    .take_quads        (take_quads),
    .take_quad_count   (take_quad_count),
    .head_valid        (head_valid),
    .head_empty        (head_empty),
    .head_entry        (head_entry),
    .head_wave         (head_wave),
    .head_coord_reg    (head_coord_reg),
    .head_dest_reg     (head_dest_reg),
    .head_pop          (head_pop),
    .stat_slots        (stat_slots)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic                  issue_valid;
  logic                  issue_entry;
  logic [WAVE_BITS-1:0]  issue_wave;
  logic [REG_BITS-1:0]   issue_reg;
  logic                  entry_ready;
  logic                  entry_ready_index;
  logic                  empty_done_valid;
  logic [WAVE_BITS-1:0]  empty_done_wave;
  logic [REG_BITS-1:0]   empty_done_reg;

  tsr_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_empty       (head_empty),
    .head_entry       (head_entry),
    .head_wave        (head_wave),
    .head_coord_reg   (head_coord_reg),
    .head_dest_reg    (head_dest_reg),
    .head_pop         (head_pop),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .issue_wave       (issue_wave),
    .issue_reg        (issue_reg),
    .entry_ready      (entry_ready),
    .entry_ready_index(entry_ready_index),
    .seq_src_valid    (seq_src_valid),
    .seq_src_wave     (seq_src_wave),
    .empty_done_valid (empty_done_valid),
    .empty_done_wave  (empty_done_wave),
    .empty_done_reg   (empty_done_reg)
  );

  // ==========================================================================
  // Packetizer and tags
  // ==========================================================================

  logic                  credit_returned;
  logic                  alloc_valid;
  logic [TAG_BITS-1:0]   alloc_tag;
  logic                  alloc_take;
  logic                  select_valid;
  logic                  select_entry;
  logic [QUAD_BITS-1:0]  select_quad;
  logic                  select_first;
  logic [TAG_BITS-1:0]   select_tag;
  logic [1:0]            select_pos;
  logic [SLOT_BITS-1:0]  select_slot;
  logic [1:0]            select_length;
  logic                  side_valid;
  logic [TAG_BITS-1:0]   side_tag;
  logic [1:0]            side_pos;
  logic                  side_last;
  logic [3:0]            side_lanes;
  logic [DESC_BITS-1:0]  side_desc;

  tsr_packetizer u_packetizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .job_write        (take),
    .job_entry        (take_entry),
    .job_slot         (take_slot),
    .job_desc         (take_desc),
    .job_active_mask  (take_active_mask),
    .job_quads        (take_quads),
    .job_quad_count   (take_quad_count),
    .entry_ready      (entry_ready),
    .entry_ready_index(entry_ready_index),
    .entry_release    (entry_release),
    .cfg_req_credits  (cfg_req_credits),
    .smp_req_credit   (smp_req_credit),
    .credit_returned  (credit_returned),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_take       (alloc_take),
    .select_valid     (select_valid),
    .select_entry     (select_entry),
    .select_quad      (select_quad),
    .select_first     (select_first),
    .select_tag       (select_tag),
    .select_pos       (select_pos),
    .select_slot      (select_slot),
    .select_length    (select_length),
    .side_valid       (side_valid),
    .side_tag         (side_tag),
    .side_pos         (side_pos),
    .side_last        (side_last),
    .side_lanes       (side_lanes),
    .side_desc        (side_desc)
  );

  logic [TAGS-1:0]       tag_in_use;
  logic                  update_valid;
  logic [TAG_BITS-1:0]   update_tag;
  logic [1:0]            update_pos;
  logic                  update_complete;
  logic [TAGS-1:0]       read_tag_select;
  logic                  read_in_use;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [1:0]            read_length;
  logic [QUAD_BITS-1:0]  read_quads [4];
  logic [3:0]            read_received;

  tsr_tag_allocator u_tag_allocator (
    .clk          (clk),
    .rst_n        (rst_n),
    .tag_in_use   (tag_in_use),
    .cfg_tag_limit(cfg_tag_limit),
    .take         (alloc_take),
    .release_tag  (update_valid && update_complete),
    .alloc_valid  (alloc_valid),
    .alloc_tag    (alloc_tag),
    .stat_tags    (stat_tags)
  );

  tsr_tag_table u_tag_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .select_valid   (select_valid),
    .select_first   (select_first),
    .select_tag     (select_tag),
    .select_pos     (select_pos),
    .select_quad    (select_quad),
    .select_slot    (select_slot),
    .select_length  (select_length),
    .update_valid   (update_valid),
    .update_tag     (update_tag),
    .update_pos     (update_pos),
    .update_complete(update_complete),
    .read_select    (read_tag_select),
    .read_in_use    (read_in_use),
    .read_slot      (read_slot),
    .read_length    (read_length),
    .read_quads     (read_quads),
    .read_received  (read_received),
    .tag_in_use     (tag_in_use)
  );

  // ==========================================================================
  // Request output
  // ==========================================================================

  tsr_request_output u_request_output (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_in              (req_in),
    .side_valid          (side_valid),
    .side_tag            (side_tag),
    .side_pos            (side_pos),
    .side_last           (side_last),
    .side_lanes          (side_lanes),
    .side_desc           (side_desc),
    .smp_req_valid       (smp_req_valid),
    .smp_req_data        (smp_req_data),
    .smp_req_tag         (smp_req_tag),
    .smp_req_pos         (smp_req_pos),
    .smp_req_last        (smp_req_last),
    .smp_req_lanes       (smp_req_lanes),
    .smp_req_desc        (smp_req_desc),
    .credit_returned     (credit_returned),
    .stat_req_outstanding(stat_req_outstanding)
  );

  // ==========================================================================
  // Return input and lookup
  // ==========================================================================

  logic                      beat_valid;
  logic [QUAD_DATA_BITS-1:0] beat_data;
  logic [TAG_BITS-1:0]       beat_tag;
  logic [TAGS-1:0]           beat_tag_select;
  logic [1:0]                beat_pos;
  logic                      write_valid;
  logic [QUAD_BITS-1:0]      write_quad;
  logic [SLOT_BITS-1:0]      write_slot;
  logic [QUAD_DATA_BITS-1:0] write_data;
  logic                      early_write;
  logic [2:0]                early_slice;

  tsr_return_input u_return_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_rsp_valid  (smp_rsp_valid),
    .smp_rsp_data   (smp_rsp_data),
    .smp_rsp_tag    (smp_rsp_tag),
    .smp_rsp_pos    (smp_rsp_pos),
    .smp_rsp_credit (smp_rsp_credit),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tag       (beat_tag),
    .beat_tag_select(beat_tag_select),
    .beat_pos       (beat_pos)
  );

  tsr_return_lookup u_return_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tag       (beat_tag),
    .beat_tag_select(beat_tag_select),
    .beat_pos       (beat_pos),
    .read_select    (read_tag_select),
    .read_in_use    (read_in_use),
    .read_slot      (read_slot),
    .read_length    (read_length),
    .read_quads     (read_quads),
    .read_received  (read_received),
    .update_valid   (update_valid),
    .update_tag     (update_tag),
    .update_pos     (update_pos),
    .update_complete(update_complete),
    .write_valid    (write_valid),
    .write_quad     (write_quad),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .early_write    (early_write),
    .early_slice    (early_slice),
    .err_unknown_tag(err_unknown_tag),
    .err_bad_pos    (err_bad_pos),
    .err_repeat     (err_repeat)
  );

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic                  complete;
  logic [SLOT_BITS-1:0]  channel_read_slot;
  logic [CHANNELS-1:0]   channel_read_mask;
  logic                  read_valid;
  logic [PAIR_BITS-1:0]  read_pair;
  logic [SLOT_BITS-1:0]  read_slot_index;
  logic [SLOTS-1:0]      read_select;
  logic                  read_info;
  logic                  read_decide;
  logic [WAVE_BITS-1:0]  info_wave;
  logic [REG_BITS-1:0]   info_dest_reg;
  logic [CHANNELS-1:0]   info_channel_mask;
  logic [WAVE_LANES-1:0] info_active_mask;

  tsr_slot_table u_slot_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_valid       (take),
    .write_slot        (take_slot),
    .write_wave        (take_wave),
    .write_dest_reg    (take_dest_reg),
    .write_channel_mask(take_channel_mask),
    .write_active_mask (take_active_mask),
    .write_quad_count  (take_quad_count),
    .count_valid       (write_valid),
    .count_slot        (write_slot),
    .complete          (complete),
    .channel_read_slot (channel_read_slot),
    .channel_read_mask (channel_read_mask),
    .info_read_select  (read_select),
    .info_wave         (info_wave),
    .info_dest_reg     (info_dest_reg),
    .info_channel_mask (info_channel_mask),
    .info_active_mask  (info_active_mask)
  );

  // ==========================================================================
  // Completion scheduler
  // ==========================================================================

  tsr_completion u_completion (
    .clk               (clk),
    .rst_n             (rst_n),
    .complete          (complete),
    .complete_slot     (write_slot),
    .write_valid       (write_valid),
    .write_quad        (write_quad),
    .channel_read_slot (channel_read_slot),
    .channel_read_mask (channel_read_mask),
    .info_wave         (info_wave),
    .info_dest_reg     (info_dest_reg),
    .info_channel_mask (info_channel_mask),
    .read_decide       (read_decide),
    .read_valid        (read_valid),
    .read_pair         (read_pair),
    .read_slot         (read_slot_index),
    .read_select       (read_select),
    .read_info         (read_info),
    .slot_release      (slot_release),
    .slot_release_index(slot_release_index),
    .empty_done_valid  (empty_done_valid),
    .empty_done_wave   (empty_done_wave),
    .empty_done_reg    (empty_done_reg),
    .seq_done_valid    (seq_done_valid),
    .seq_done_wave     (seq_done_wave),
    .seq_done_reg      (seq_done_reg)
  );

  // ==========================================================================
  // Return bus and control bus
  // ==========================================================================

  tsr_return_broadcast u_return_broadcast (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_quad       (write_quad),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_slot        (read_slot_index),
    .read_info        (read_info),
    .info_wave        (info_wave),
    .info_dest_reg    (info_dest_reg),
    .info_channel_mask(info_channel_mask),
    .info_active_mask (info_active_mask),
    .ret_out          (ret_out)
  );

  tsr_control_bus u_control_bus (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_entry (issue_entry),
    .issue_wave  (issue_wave),
    .issue_reg   (issue_reg),
    .select_valid(select_valid),
    .select_entry(select_entry),
    .select_quad (select_quad),
    .early_write (early_write),
    .early_slice (early_slice),
    .early_read  (read_decide),
    .ctl_out     (ctl_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [PAIR_BITS-1:0] bus_write_pair;
  logic [2:0]           bus_write_slice;

  assign bus_write_pair  = quad_pair(ret_out.wr_quad);
  assign bus_write_slice = quad_slice(ret_out.wr_quad);

  // Edges since the core left reset. A check that looks back over several
  // edges starts only once all of them are out of reset, since a beat or a
  // select taken before a reset is lost.
  logic [3:0] edges_out_of_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_out_of_reset <= '0;
    end else if (edges_out_of_reset != '1) begin
      edges_out_of_reset <= edges_out_of_reset + 1'b1;
    end
  end

  // A good beat reaches the return bus two edges after the return input
  return_input_to_bus: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    edges_out_of_reset >= 2 |-> ret_out.wr_valid == $past(beat_valid && early_write, 2)
  );

  return_credit_delay: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    edges_out_of_reset >= 2 |-> smp_rsp_credit == $past(smp_rsp_valid, 2)
  );

  select_to_port: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    edges_out_of_reset >= 4 + REQ_STATIONS |-> smp_req_valid == $past(ctl_out.sel_valid, 4 + REQ_STATIONS)
  );

  // Hold register filled by a read of its pair, or refilled by a second
  // write to the same pair of the same slice
  read_after_held_write: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ret_out.rd_valid
    && $past(ret_out.wr_valid && ret_out.rd_valid && ret_out.rd_pair == bus_write_pair)
    |-> ret_out.rd_pair != $past(bus_write_pair)
  );

  read_after_refilled_hold: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ret_out.rd_valid
    && $past(ret_out.wr_valid && ret_out.rd_valid && ret_out.rd_pair == bus_write_pair, 2)
    && $past(ret_out.wr_valid)
    && $past(bus_write_slice) == $past(bus_write_slice, 2)
    && $past(bus_write_pair) == $past(bus_write_pair, 2)
    |-> ret_out.rd_pair != $past(bus_write_pair)
  );

  read_after_last_write: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ret_out.rd_valid
    |-> !(ret_out.wr_valid && ret_out.wr_slot == ret_out.rd_slot)
     && !($past(ret_out.wr_valid) && $past(ret_out.wr_slot) == ret_out.rd_slot)
  );

  info_with_read: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    ret_out.info_valid |-> ret_out.rd_valid
  );

  // No select for an entry in the six edges after the issue that fills it
  for (genvar k = 1; k < 7; k++) begin : g_select_after_issue
    select_after_issue: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      ctl_out.sel_valid && $past(ctl_out.iss_valid, k)
      |-> ctl_out.sel_entry != $past(ctl_out.iss_entry, k)
    );
  end

endmodule
