// ============================================================================
// tsr_writeback.sv
// Texel write-back to the register-file bank
// ============================================================================

module tsr_writeback
  import tsr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  bus_rst_n,
  input  logic                                  scan_en,
  input  logic [2:0]                            slice_id,

  // SRAM pair outputs
  input  logic [PAIRS-1:0]                      read_done,
  input  logic [PAIRS-1:0][QUAD_DATA_BITS-1:0]  read_data,

  // captured write-back information
  input  logic                                  info_valid,
  input  logic [WAVE_BITS-1:0]                  info_wave,
  input  logic [REG_BITS-1:0]                   info_dest,
  input  logic [CHANNELS-1:0]                   info_channel_mask,
  input  logic [WAVE_LANES-1:0]                 info_active_mask,

  // register-file write port
  output logic                                  rf_wr_en,
  output logic [RF_ADDR_BITS-1:0]               rf_wr_addr,
  output logic [LANES_PER_SLICE-1:0]            rf_wr_mask,
  output logic [RF_DATA_BITS-1:0]               rf_wr_data
);

  localparam int LAST_PAIR = PAIRS - 1;

  // ==========================================================================
  // Texel buffer
  // ==========================================================================

  // An enabled channel 0 is always a slot's first channel, which the last
  // pair takes straight from its SRAMs. That pair's buffer leaves it out.
  logic [PAIRS-1:0][3:0][CHANNELS-1:0][WORD_BITS-1:0] buffer;

  for (genvar p = 0; p < PAIRS; p++) begin : g_buffer
    localparam int FIRST_CHANNEL = p == LAST_PAIR ? 1 : 0;

    logic buffer_clk;

    tsr_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_done[p]),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : g_lane
      for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        if (c >= FIRST_CHANNEL) begin : g_word
          logic [WORD_BITS-1:0] word_q;

          always_ff @(posedge buffer_clk) begin
            word_q <= read_data[p][128*j + 32*c +: 32];
          end

          assign buffer[p][j][c] = word_q;
        end else begin : g_unused
          assign buffer[p][j][c] = '0;
        end
      end
    end
  end

  // ==========================================================================
  // Information registers
  // ==========================================================================

  // Pending information arrives with the last pair's read and is always
  // taken at the next edge, when its first channel is written.
  logic                       pending_valid;
  logic [WAVE_BITS-1:0]       pending_wave;
  logic [REG_BITS-1:0]        pending_dest;
  logic [CHANNELS-1:0]        pending_channels;
  logic [LANES_PER_SLICE-1:0] pending_mask;
  logic                       pending_active;
  logic [LANES_PER_SLICE-1:0] slice_mask;

  assign slice_mask = info_active_mask[LANES_PER_SLICE*slice_id +: LANES_PER_SLICE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= info_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid) begin
      pending_wave     <= info_wave;
      pending_dest     <= info_dest;
      pending_channels <= info_channel_mask;
      pending_mask     <= slice_mask;
      pending_active   <= |slice_mask;
    end
  end

  // current slot
  logic                       start;
  logic                       write;
  logic [CHANNELS-1:0]        channels;
  logic [CHANNELS-1:0]        channel_select;
  logic [CHANNELS-1:0]        current_channels;
  logic [WAVE_BITS-1:0]       current_wave;
  logic [REG_BITS-1:0]        current_reg;
  logic [LANES_PER_SLICE-1:0] current_mask;
  logic                       current_active;
  logic [WAVE_BITS-1:0]       write_wave;
  logic [REG_BITS-1:0]        write_reg;
  logic [LANES_PER_SLICE-1:0] write_mask;
  logic                       write_active;

  assign start          = pending_valid;
  assign channels       = start ? pending_channels : current_channels;
  assign channel_select = channels & (~channels + 1'b1);
  assign write          = channels != '0;

  assign write_wave   = start ? pending_wave : current_wave;
  assign write_reg    = start ? pending_dest : current_reg;
  assign write_mask   = start ? pending_mask : current_mask;
  assign write_active = start ? pending_active : current_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_channels <= '0;
    end else begin
      current_channels <= channels & ~channel_select;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_wave   <= pending_wave;
      current_mask   <= pending_mask;
      current_active <= pending_active;
    end
    if (write) begin
      current_reg <= write_reg + 1'b1;
    end
  end

  // ==========================================================================
  // Channel selection
  // ==========================================================================

  logic [RF_DATA_BITS-1:0] write_data;

  for (genvar l = 0; l < LANES_PER_SLICE; l++) begin : g_lane
    localparam int PAIR = l / 4;
    localparam int LANE = l % 4;

    logic [CHANNELS-1:0][WORD_BITS-1:0] lane_words;
    logic [WORD_BITS-1:0]               lane_data;

    // The last pair's lanes bypass the buffer on a slot's first channel
    if (PAIR == LAST_PAIR) begin : g_direct
      assign lane_words[0] = read_data[PAIR][128*LANE +: 32];
      for (genvar c = 1; c < CHANNELS; c++) begin : g_channel
        assign lane_words[c] = start ? read_data[PAIR][128*LANE + 32*c +: 32] : buffer[PAIR][LANE][c];
      end
    end else begin : g_buffered
      assign lane_words = buffer[PAIR][LANE];
    end

    always_comb begin
      lane_data = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        lane_data = lane_data | ({WORD_BITS{channel_select[c]}} & lane_words[c]);
      end
    end

    assign write_data[WORD_BITS*l +: WORD_BITS] = lane_data;
  end

  // ==========================================================================
  // Write port registers
  // ==========================================================================

  logic port_clk;

  tsr_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rf_wr_addr <= {write_wave, write_reg};
    rf_wr_mask <= write_mask;
    rf_wr_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wr_en <= 1'b0;
    end else begin
      rf_wr_en <= write && write_active;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A new slot starts only after the last channel of the previous one
  start_when_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    start |-> current_channels == '0
  );

  start_with_last_pair: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    start |-> read_done[LAST_PAIR]
  );

  start_with_channel: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_rst_n !== 1'b1)
    start |-> pending_channels != '0
  );

endmodule
