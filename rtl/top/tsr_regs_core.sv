// ============================================================================
// tsr_regs_core.sv
// Core side of the register crossings and error counters
// ============================================================================

module tsr_regs_core (
  input  logic        clk,
  input  logic        rst_n,

  // image from the fabric
  input  logic        image_request_sync,
  output logic        image_ack,
  output logic        image_loaded,
  input  logic [12:0] image_word,

  // configuration
  output logic [4:0]  cfg_req_credits,
  output logic [7:0]  cfg_tag_limit,

  // status and error events
  input  logic [6:0]  stat_slots,
  input  logic [7:0]  stat_tags,
  input  logic [4:0]  stat_req_outstanding,
  input  logic        err_unknown_tag,
  input  logic        err_bad_pos,
  input  logic        err_repeat,

  // snapshot to the fabric
  output logic        snapshot_request,
  output logic [67:0] snapshot_word,
  input  logic        snapshot_ack_sync
);

  localparam logic [4:0] REQ_CREDITS_RESET = 5'd16;
  localparam logic [7:0] TAG_LIMIT_RESET   = 8'd128;

  // ---------------------------------------------------------------- image receiver
  logic image_capture;

  assign image_capture = image_request_sync && !image_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_ack       <= 1'b0;
      image_loaded    <= 1'b0;
      cfg_req_credits <= REQ_CREDITS_RESET;
      cfg_tag_limit   <= TAG_LIMIT_RESET;
    end else begin
      image_ack <= image_request_sync;
      if (image_capture) begin
        image_loaded    <= 1'b1;
        cfg_req_credits <= image_word[12:8];
        cfg_tag_limit   <= image_word[7:0];
      end
    end
  end

  // ---------------------------------------------------------------- error counters
  logic [15:0] err_tag_count;
  logic [15:0] err_pos_count;
  logic [15:0] err_repeat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tag_count    <= '0;
      err_pos_count    <= '0;
      err_repeat_count <= '0;
    end else begin
      if (err_unknown_tag && (err_tag_count != '1)) begin
        err_tag_count <= err_tag_count + 16'd1;
      end
      if (err_bad_pos && (err_pos_count != '1)) begin
        err_pos_count <= err_pos_count + 16'd1;
      end
      if (err_repeat && (err_repeat_count != '1)) begin
        err_repeat_count <= err_repeat_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- snapshot sender
  logic [2:0] snapshot_quiet;
  logic       snapshot_start;

  // A new word waits until the request has been low for eight core cycles,
  // which is longer than two fabric cycles. After a request cut short by a
  // core reset, the fabric synchronizer can still hold it high for two
  // fabric cycles, and its capture must not meet a changing word.
  assign snapshot_start = rst_n
                       && !snapshot_request
                       && !snapshot_ack_sync
                       && (snapshot_quiet == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || snapshot_request) begin
      snapshot_quiet <= '0;
    end else if (snapshot_quiet != 3'd7) begin
      snapshot_quiet <= snapshot_quiet + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  // Held word, not reset
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_word <= {stat_req_outstanding,
                        stat_tags,
                        stat_slots,
                        err_tag_count,
                        err_pos_count,
                        err_repeat_count};
    end
  end

  // ---------------------------------------------------------------- assertions
  snapshot_word_held: assert property (
    @(posedge clk) snapshot_request && $past(snapshot_request) |-> $stable(snapshot_word));

  snapshot_start_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) $rose(snapshot_request) |-> $past(!snapshot_ack_sync));

  snapshot_end_acked: assert property (
    @(posedge clk) $fell(snapshot_request) |-> $past(snapshot_ack_sync || !rst_n));

  cfg_changes_on_capture: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$stable({cfg_req_credits, cfg_tag_limit}) |-> $past(image_capture || !rst_n));

endmodule
