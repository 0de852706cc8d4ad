// ============================================================================
// tsr_sequencer.sv
// Wave sequencer model driving sample instructions
// ============================================================================

`timescale 1ns/1ps

module tsr_sequencer
  import tsr_pkg::*;
  import tsr_reference_pkg::*;
  import tsr_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,
  output logic                  valid,
  output logic [INSTR_BITS-1:0] instr
);

  bit     presenting;
  instr_t current;
  int     gap;

  logic                  next_valid;
  logic [INSTR_BITS-1:0] next_instr;

  initial begin
    presenting = 0;
    gap = 0;
    next_valid = 0;
    next_instr = '0;
  end

  // New coordinates go into the banks just before an instruction is shown,
  // as the shader's own writes would, so stale staging data never matches.
  function automatic void write_coordinates(instr_t word);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 4; c++) begin
        rf_write(s, {word.wave, 8'(word.coord_reg + 8'(c))}, '1, random_rf_word());
      end
    end
  endfunction

  // the word is not taken without valid, so it carries noise then
  function automatic logic [INSTR_BITS-1:0] garbage();
    logic [INSTR_BITS-1:0] value;
    for (int k = 0; k < INSTR_BITS; k += 32) value[k +: 32] = 32'(random64());
    return value;
  endfunction

  always @(negedge clk) begin
    #(skew_ns / 5);
    if (!rst_n) begin
      if (presenting) begin
        instruction_queue.push_front(current);
      end
      presenting = 0;
      gap = 0;
    end else begin
      if (presenting && valid && ready) begin
        presenting = 0;
        gap = random_range(0, sequencer_gap_max);
      end else if (presenting && valid && random_percent(sequencer_withdraw_percent)) begin
        instruction_queue.push_front(current);
        presenting = 0;
        gap = random_range(1, 3);
      end
      if (!presenting) begin
        if (gap > 0) begin
          gap--;
        end else if (instruction_queue.size() != 0 && !model.hazard(instruction_queue[0])) begin
          current = instruction_queue.pop_front();
          if (!model.is_empty(current)) begin
            write_coordinates(current);
          end
          presenting = 1;
        end
      end
    end
    sequencer_busy = presenting || instruction_queue.size() != 0;
    next_valid = presenting;
    next_instr = presenting ? INSTR_BITS'(current) : garbage();
  end

  logic valid_q;

  always @(posedge clk) begin
    #(skew_ns);
    valid_q <= next_valid;
    instr <= next_instr;
  end

  assign valid = valid_q && rst_n;

endmodule
