// ============================================================================
// tsr_completion.sv
// Completion queue, pair reads and done pulses
// ============================================================================

module tsr_completion
  import tsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // slot whose final return was counted
  input  logic                 complete,
  input  logic [SLOT_BITS-1:0] complete_slot,

  // pair write of the next return beat
  input  logic                 write_valid,
  input  logic [QUAD_BITS-1:0] write_quad,

  // slot table reads
  output logic [SLOT_BITS-1:0] channel_read_slot,
  input  logic [CHANNELS-1:0]  channel_read_mask,
  input  logic [WAVE_BITS-1:0] info_wave,
  input  logic [REG_BITS-1:0]  info_dest_reg,
  input  logic [CHANNELS-1:0]  info_channel_mask,

  // read of the beat after next, and of the next beat
  output logic                 read_decide,
  output logic                 read_valid,
  output logic [PAIR_BITS-1:0] read_pair,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [SLOTS-1:0]     read_select,
  output logic                 read_info,

  output logic                 slot_release,
  output logic [SLOT_BITS-1:0] slot_release_index,

  // done pulse of an empty instruction, which goes first
  input  logic                 empty_done_valid,
  input  logic [WAVE_BITS-1:0] empty_done_wave,
  input  logic [REG_BITS-1:0]  empty_done_reg,

  output logic                 seq_done_valid,
  output logic [WAVE_BITS-1:0] seq_done_wave,
  output logic [REG_BITS-1:0]  seq_done_reg
);

  localparam int DONE_DEPTH = 4;

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  logic                 completed_valid;
  logic [SLOT_BITS-1:0] completed_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_valid <= 1'b0;
    end else begin
      completed_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    completed_slot <= complete_slot;
  end

  logic [SLOT_BITS-1:0] queue [SLOTS];
  logic [SLOT_BITS-1:0] write_pointer;
  logic [SLOT_BITS-1:0] read_pointer;
  logic [SLOT_BITS:0]   queue_count;
  logic                 queue_empty;
  logic                 push;
  logic                 pop;

  // Current slot, in its first or second read
  logic                 current_valid;
  logic [SLOT_BITS-1:0] current_slot;
  logic                 current_phase;
  logic                 current_free;

  assign queue_empty = queue_count == '0;
  assign pop         = current_free && !queue_empty;
  assign push        = completed_valid && !(current_free && queue_empty);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= completed_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop);
    end
  end

  // ==========================================================================
  // Hold register tracking
  // ==========================================================================

  // At most one write per beat, so at most one hold register of all slices
  // can be full. This is its state after the next beat, whose write sits in
  // the lookup register and whose read was decided in the last cycle.
  logic                 hold_full;
  logic [2:0]           hold_slice;
  logic [PAIR_BITS-1:0] hold_pair;
  logic                 hold_next;
  logic [2:0]           write_slice;
  logic [PAIR_BITS-1:0] write_pair;

  assign write_slice = quad_slice(write_quad);
  assign write_pair  = quad_pair(write_quad);
  assign hold_next   = write_valid
                    && ((read_valid && read_pair == write_pair)
                     || (hold_full && hold_slice == write_slice && hold_pair == write_pair));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else begin
      hold_full <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    hold_slice <= write_slice;
    hold_pair  <= write_pair;
  end

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // The next slot's info read waits max(N, 2) beats after the current one's,
  // N its enabled channels, so its first channel follows the current last
  // channel and the slice write-back buffer is not overwritten early. With
  // two pairs the first read comes one beat before the info read.
  logic [PAIR_BITS-1:0] pair_now;
  logic                 first_now;
  logic                 info_now;
  logic                 blocked;
  logic [2:0]           gap;
  logic [2:0]           spacing;
  logic [2:0]           channels;
  logic [2:0]           done_count;
  logic                 done_room;

  assign pair_now  = PAIRS == 2 ? PAIR_BITS'(current_phase) : '0;
  assign first_now = PAIRS == 1 || !current_phase;
  assign info_now  = PAIRS == 1 || current_phase;
  assign blocked   = hold_next && write_pair == pair_now;
  assign done_room = 3'(done_count + 3'(read_valid && read_info)) < 3'(DONE_DEPTH);

  // The channel mask of a new current slot is registered one cycle after
  // it loads. With two pairs its first read covers that cycle, and with one
  // pair the read waits for it.
  logic current_new;

  assign read_decide = current_valid
                    && !blocked
                    && (!first_now || gap == '0)
                    && (!info_now || done_room)
                    && !(PAIRS == 1 && current_new);

  assign current_free = !current_valid || (read_decide && info_now);

  assign channel_read_slot = current_slot;

  logic [CHANNELS-1:0] channel_mask;

  always_ff @(posedge clk) begin
    channel_mask <= channel_read_mask;
  end

  always_comb begin
    channels = 3'(channel_mask[0]) + 3'(channel_mask[1]) + 3'(channel_mask[2]) + 3'(channel_mask[3]);
    spacing  = channels < 3'd2 ? 3'd2 : channels;
    if (PAIRS == 2) begin
      spacing = spacing - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_phase <= 1'b0;
      current_new   <= 1'b0;
      gap           <= '0;
    end else begin
      current_new <= current_free;
      if (current_free) begin
        current_valid <= !queue_empty || completed_valid;
        current_phase <= 1'b0;
      end else if (read_decide) begin
        current_phase <= 1'b1;
      end
      if (read_decide && info_now) begin
        gap <= spacing - 1'b1;
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      current_slot <= queue_empty ? completed_slot : queue[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_decide;
    end
  end

  // The slot is also kept decoded, which leaves the next cycle's wide
  // slot table read to the broadcast register a plain AND-OR.
  always_ff @(posedge clk) begin
    read_pair   <= pair_now;
    read_slot   <= current_slot;
    read_select <= SLOTS'(1) << current_slot;
    read_info   <= info_now;
  end

  // Freed as the info read enters the return bus
  assign slot_release       = read_valid && read_info;
  assign slot_release_index = read_slot;

  // ==========================================================================
  // Done queue
  // ==========================================================================

  // An entry waits N+2 cycles from its info read, so the done register is
  // loaded N+3 edges after that beat, as the bank takes the last channel.
  typedef struct packed {
    logic [WAVE_BITS-1:0] wave;
    logic [REG_BITS-1:0]  dest_reg;
  } done_t;

  done_t      done_entry [DONE_DEPTH];
  logic [2:0] done_wait  [DONE_DEPTH];
  logic [1:0] done_write_pointer;
  logic [1:0] done_read_pointer;
  logic       done_push;
  logic       done_pop;
  logic [2:0] info_channels;

  always_comb begin
    info_channels = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      info_channels = info_channels + 3'(info_channel_mask[c]);
    end
  end

  assign done_push = slot_release;
  assign done_pop  = done_count != '0 && done_wait[done_read_pointer] == '0 && !empty_done_valid;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DONE_DEPTH; d++) begin
      if (done_push && done_write_pointer == 2'(d)) begin
        done_entry[d] <= '{wave: info_wave, dest_reg: info_dest_reg};
        done_wait[d]  <= info_channels + 3'd2;
      end else if (done_wait[d] != '0) begin
        done_wait[d] <= done_wait[d] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write_pointer <= '0;
      done_read_pointer  <= '0;
      done_count         <= '0;
    end else begin
      if (done_push) begin
        done_write_pointer <= done_write_pointer + 1'b1;
      end
      if (done_pop) begin
        done_read_pointer <= done_read_pointer + 1'b1;
      end
      done_count <= done_count + 3'(done_push) - 3'(done_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_done_valid <= 1'b0;
      seq_done_wave  <= '0;
      seq_done_reg   <= '0;
    end else if (empty_done_valid) begin
      seq_done_valid <= 1'b1;
      seq_done_wave  <= empty_done_wave;
      seq_done_reg   <= empty_done_reg;
    end else begin
      seq_done_valid <= done_pop;
      if (done_pop) begin
        seq_done_wave <= done_entry[done_read_pointer].wave;
        seq_done_reg  <= done_entry[done_read_pointer].dest_reg;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  queue_no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    queue_count <= (SLOT_BITS+1)'(SLOTS)
  );

  done_no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    done_count <= 3'(DONE_DEPTH)
  );

  read_not_held: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    read_decide |-> !(hold_next && write_pair == pair_now)
  );

endmodule
