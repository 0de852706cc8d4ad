// ============================================================================
// tsr_intake.sv
// Instruction intake, slot allocation and issue queue
// ============================================================================

module tsr_intake
  import tsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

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
  instr_t port_instr;
  logic   intake_clk;
  logic   empty;

  assign seq_ready  = ready_q;
  assign accept     = seq_valid && ready_q;
  assign port_instr = instr_t'(seq_instr);

  tsr_clock_gate u_intake_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (intake_clk)
  );

  // Emptiness is found at the port, so the take decision starts from a flop
  always_ff @(posedge intake_clk) begin
    intake_instr <= port_instr;
    empty        <= port_instr.active_mask == '0 || port_instr.channel_mask == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= accept;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [QUADS-1:0]   quads;
  logic [QUAD_BITS:0] quad_count;

  always_comb begin
    quad_count = '0;
    for (int q = 0; q < QUADS; q++) begin
      quads[q]   = |intake_instr.active_mask[4*q +: 4];
      quad_count = quad_count + (QUAD_BITS+1)'(quads[q]);
    end
  end

  assign take = intake_valid && !empty;

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // The next slot is found a cycle ahead and marked unavailable as it is
  // loaded, so the search never waits on the take decision and needs no
  // decode of the held slot in front of it.
  logic [SLOTS-1:0]     slot_available;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_slot_valid;
  logic [SLOTS-1:0]     found_select;
  logic [SLOT_BITS-1:0] found_slot;
  logic                 found_valid;
  logic                 reload;
  logic [6:0]           used_count;

  tsr_first_set #(
    .WIDTH(SLOTS)
  ) u_slot_search (
    .bits (slot_available),
    .found(found_valid),
    .index(found_slot)
  );

  assign found_select = SLOTS'(found_valid) << found_slot;

  assign reload = take || !next_slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available  <= '1;
      next_slot_valid <= 1'b0;
    end else begin
      slot_available <= (slot_available & ~(reload ? found_select : '0))
                      | (slot_release ? SLOTS'(1) << slot_release_index : '0);
      if (reload) begin
        next_slot_valid <= found_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      next_slot <= found_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
    end else begin
      used_count <= used_count + 7'(take) - 7'(slot_release);
    end
  end

  assign stat_slots = used_count;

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

  assign take_slot         = next_slot;
  assign take_entry        = entry_pointer;
  assign take_wave         = intake_instr.wave;
  assign take_dest_reg     = intake_instr.dest_reg;
  assign take_channel_mask = intake_instr.channel_mask;
  assign take_active_mask  = intake_instr.active_mask;
  assign take_desc         = intake_instr.desc;
  assign take_quads        = quads;
  assign take_quad_count   = quad_count;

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
  // the next both find a slot, an entry and a queue place. The slot limit
  // is compared on the registered count, shifted by this cycle's take and
  // release, to keep the adder off the path.
  logic [6:0] slot_limit;
  logic       slots_ok;
  logic       ready_next;

  always_comb begin
    slot_limit = 7'(SLOTS - 1) - 7'(accept);
    if (take && !slot_release) begin
      slots_ok = used_count < slot_limit;
    end else if (slot_release && !take) begin
      slots_ok = used_count <= slot_limit + 1'b1;
    end else begin
      slots_ok = used_count <= slot_limit;
    end
  end

  assign ready_next = slots_ok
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
    @(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> next_slot_valid && !slot_available[next_slot]
  );

  take_has_entry: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> entries_free != '0
  );

  // A slot is never freed twice
  release_of_used_slot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    slot_release |-> !slot_available[slot_release_index]
                  && !(next_slot_valid && next_slot == slot_release_index)
  );

  queue_no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    queue_count <= 3'(QUEUE_DEPTH)
  );

  pop_from_queue: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    head_pop |-> head_valid
  );

endmodule
