// ============================================================================
// tsr_intake.sv
// Instruction intake, slot allocation and issue queue
// ============================================================================

module tsr_intake
  import tsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // sequencer
  input  logic                  seq_valid,
  output logic                  seq_ready,
  input  logic [INSTR_BITS-1:0] seq_instr,

  // releases
  input  logic                  slot_release,
  input  logic [SLOT_BITS-1:0]  slot_release_index,
  input  logic                  entry_release,

  // accepted non-empty instruction, to the slot table and packetizer
  output logic                  take,
  output logic [SLOT_BITS-1:0]  take_slot,
  output logic                  take_entry,
  output logic [WAVE_BITS-1:0]  take_wave,
  output logic [REG_BITS-1:0]   take_dest_reg,
  output logic [CHANNELS-1:0]   take_channel_mask,
  output logic [WAVE_LANES-1:0] take_active_mask,
  output logic [DESC_BITS-1:0]  take_desc,
  output logic [QUADS-1:0]      take_quads,
  output logic [QUAD_BITS:0]    take_quad_count,

  // issue queue head
  output logic                  head_valid,
  output logic                  head_empty,
  output logic                  head_entry,
  output logic [WAVE_BITS-1:0]  head_wave,
  output logic [REG_BITS-1:0]   head_coord_reg,
  output logic [REG_BITS-1:0]   head_dest_reg,
  input  logic                  head_pop,

  output logic [6:0]            stat_slots
);

  localparam int QUEUE_DEPTH = 4;

  // ==========================================================================
  // Intake register
  // ==========================================================================

  logic   ready_q;
  logic   accept;
  logic   intake_valid;
  instr_t intake_instr;

  assign seq_ready = ready_q;
  assign accept    = seq_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      intake_instr <= instr_t'(seq_instr);
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [QUADS-1:0]   quads;
  logic [QUAD_BITS:0] quad_count;
  logic               empty;

  always_comb begin
    quad_count = '0;
    for (int q = 0; q < QUADS; q++) begin
      quads[q]   = |intake_instr.active_mask[4*q +: 4];
      quad_count = quad_count + (QUAD_BITS+1)'(quads[q]);
    end
  end

  assign empty = intake_instr.active_mask == '0 || intake_instr.channel_mask == '0;
  assign take  = intake_valid && !empty;

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // The next slot is found a cycle ahead and excluded from the following
  // search, so the search never waits on the take decision.
  logic [SLOTS-1:0]     slot_free;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_slot_valid;
  logic [SLOTS-1:0]     search;
  logic [SLOT_BITS-1:0] found_slot;
  logic                 found_valid;
  logic [6:0]           free_count;
  logic [6:0]           free_count_next;

  always_comb begin
    search = slot_free;
    if (next_slot_valid) begin
      search[next_slot] = 1'b0;
    end
    found_slot  = '0;
    found_valid = 1'b0;
    for (int s = SLOTS-1; s >= 0; s--) begin
      if (search[s]) begin
        found_slot  = SLOT_BITS'(s);
        found_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free       <= '1;
      next_slot_valid <= 1'b0;
    end else begin
      if (take) begin
        slot_free[next_slot] <= 1'b0;
      end
      if (slot_release) begin
        slot_free[slot_release_index] <= 1'b1;
      end
      if (take || !next_slot_valid) begin
        next_slot_valid <= found_valid;
        next_slot       <= found_slot;
      end
    end
  end

  assign free_count_next = free_count - 7'(take) + 7'(slot_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(SLOTS);
    end else begin
      free_count <= free_count_next;
    end
  end

  assign stat_slots = 7'(SLOTS) - free_count;

  // ==========================================================================
  // Staging entries
  // ==========================================================================

  // Entries are filled and drained in acceptance order, so a pointer and a
  // count are enough.
  logic       entry_pointer;
  logic [1:0] entries_free;
  logic [1:0] entries_free_next;

  assign entries_free_next = entries_free - 2'(take) + 2'(entry_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pointer <= 1'b0;
      entries_free  <= 2'(STAGING_ENTRIES);
    end else begin
      entries_free <= entries_free_next;
      if (take) begin
        entry_pointer <= !entry_pointer;
      end
    end
  end

  assign take_slot       = next_slot;
  assign take_entry      = entry_pointer;
  assign take_wave         = intake_instr.wave;
  assign take_dest_reg     = intake_instr.dest_reg;
  assign take_channel_mask = intake_instr.channel_mask;
  assign take_active_mask  = intake_instr.active_mask;
  assign take_desc         = intake_instr.desc;
  assign take_quads      = quads;
  assign take_quad_count = quad_count;

  // ==========================================================================
  // Issue queue
  // ==========================================================================

  typedef struct packed {
    logic                 empty;
    logic                 entry;
    logic [WAVE_BITS-1:0] wave;
    logic [REG_BITS-1:0]  coord_reg;
    logic [REG_BITS-1:0]  dest_reg;
  } queue_entry_t;

  // An empty queue is bypassed, so an instruction can be issued in the
  // cycle after it is accepted. At four lanes per slice that keeps the next
  // wave's selects right behind the current one's.
  queue_entry_t queue [QUEUE_DEPTH];
  queue_entry_t intake_entry;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         queue_empty;
  logic         push;
  logic         pop;

  assign intake_entry = '{
    empty:     empty,
    entry:     entry_pointer,
    wave:      intake_instr.wave,
    coord_reg: intake_instr.coord_reg,
    dest_reg:  intake_instr.dest_reg
  };

  assign queue_empty = queue_count == '0;
  assign push        = intake_valid && !(queue_empty && head_pop);
  assign pop         = head_pop && !queue_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= intake_entry;
    end
  end

  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  queue_entry_t head;

  assign head           = queue_empty ? intake_entry : queue[read_pointer];
  assign head_valid     = !queue_empty || intake_valid;
  assign head_empty     = head.empty;
  assign head_entry     = head.entry;
  assign head_wave      = head.wave;
  assign head_coord_reg = head.coord_reg;
  assign head_dest_reg  = head.dest_reg;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Each accepted instruction is counted as non-empty until it is decoded,
  // so the instruction taken in this cycle and the one that ready admits in
  // the next both find a slot, an entry and a queue place.
  logic ready_next;

  assign ready_next = free_count_next > 7'(accept)
                   && entries_free_next > 2'(accept)
                   && 3'(queue_count_next + 3'(accept)) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  take_has_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> next_slot_valid && slot_free[next_slot]
  );

  take_has_entry: assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> entries_free != '0
  );

  release_of_used_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_release |-> !slot_free[slot_release_index]
  );

  queue_no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    queue_count <= 3'(QUEUE_DEPTH)
  );

  pop_from_queue: assert property (
    @(posedge clk) disable iff (!rst_n)
    head_pop |-> head_valid
  );

endmodule
