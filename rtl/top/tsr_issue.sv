// ============================================================================
// tsr_issue.sv
// Issue commands and source release pulses
// ============================================================================

module tsr_issue
  import tsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // issue queue head
  input  logic                 head_valid,
  input  logic                 head_empty,
  input  logic                 head_entry,
  input  logic [WAVE_BITS-1:0] head_wave,
  input  logic [REG_BITS-1:0]  head_coord_reg,
  input  logic [REG_BITS-1:0]  head_dest_reg,
  output logic                 head_pop,

  // issue command, registered in the control bus
  output logic                 issue_valid,
  output logic                 issue_entry,
  output logic [WAVE_BITS-1:0] issue_wave,
  output logic [REG_BITS-1:0]  issue_reg,

  // staging entry complete enough to select from
  output logic                 entry_ready,
  output logic                 entry_ready_index,

  // source pulse, and done pulse of an empty instruction in the same cycle
  output logic                 seq_src_valid,
  output logic [WAVE_BITS-1:0] seq_src_wave,
  output logic                 empty_done_valid,
  output logic [WAVE_BITS-1:0] empty_done_wave,
  output logic [REG_BITS-1:0]  empty_done_reg
);

  // Stage k of the delay line is loaded k-1 edges after the issue edge T.
  // The source pulse register follows stage 7 and is loaded at T+7.
  localparam int DELAY = 7;
  localparam int READY_STAGE = 6;

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // The slice reads four registers per command, so commands are spaced by
  // four edges. Empty instructions need no spacing.
  logic [1:0] spacing;

  assign head_pop    = head_valid && (head_empty || spacing == '0);
  assign issue_valid = head_pop && !head_empty;
  assign issue_entry = head_entry;
  assign issue_wave  = head_wave;
  assign issue_reg   = head_coord_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (issue_valid) begin
      spacing <= 2'd3;
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  typedef struct packed {
    logic                 empty;
    logic                 entry;
    logic [WAVE_BITS-1:0] wave;
    logic [REG_BITS-1:0]  dest_reg;
  } stage_t;

  logic   stage_valid [1:DELAY];
  stage_t stage       [1:DELAY];

  always_ff @(posedge clk) begin
    stage[1] <= '{
      empty:    head_empty,
      entry:    head_entry,
      wave:     head_wave,
      dest_reg: head_dest_reg
    };
    for (int k = 2; k <= DELAY; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DELAY; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= head_pop;
      for (int k = 2; k <= DELAY; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  // Loaded at T+5, so the entry is selectable from T+6 and the first select
  // command lands in the control bus at T+7
  assign entry_ready       = stage_valid[READY_STAGE] && !stage[READY_STAGE].empty;
  assign entry_ready_index = stage[READY_STAGE].entry;

  // ==========================================================================
  // Source pulse
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_src_valid <= 1'b0;
      seq_src_wave  <= '0;
    end else begin
      seq_src_valid <= stage_valid[DELAY];
      if (stage_valid[DELAY]) begin
        seq_src_wave <= stage[DELAY].wave;
      end
    end
  end

  assign empty_done_valid = stage_valid[DELAY] && stage[DELAY].empty;
  assign empty_done_wave  = stage[DELAY].wave;
  assign empty_done_reg   = stage[DELAY].dest_reg;

  // ==========================================================================
  // Checks
  // ==========================================================================

  issue_spacing: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    issue_valid |-> !$past(issue_valid) && !$past(issue_valid, 2) && !$past(issue_valid, 3)
  );

endmodule
