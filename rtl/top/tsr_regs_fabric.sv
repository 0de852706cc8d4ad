// ============================================================================
// tsr_regs_fabric.sv
// AHB-Lite slave and fabric side of the register crossings
// ============================================================================

module tsr_regs_fabric (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // image to the core
  output logic        image_request,
  output logic [12:0] image_word,
  input  logic        image_ack_sync,
  input  logic        image_loaded_sync,

  // snapshot from the core
  input  logic        snapshot_request_sync,
  output logic        snapshot_ack,
  input  logic [67:0] snapshot_word
);

  // ---------------------------------------------------------------- register map
  localparam logic [9:0] REQ_CREDITS_INDEX = 10'h000;
  localparam logic [9:0] TAG_LIMIT_INDEX   = 10'h001;
  localparam logic [9:0] STATUS_INDEX      = 10'h002;
  localparam logic [9:0] ERR_TAG_INDEX     = 10'h003;
  localparam logic [9:0] ERR_POS_INDEX     = 10'h004;
  localparam logic [9:0] ERR_REPEAT_INDEX  = 10'h005;

  localparam logic [2:0] SIZE_WORD         = 3'b010;
  localparam logic [4:0] REQ_CREDITS_RESET = 5'd16;
  localparam logic [7:0] TAG_LIMIT_RESET   = 8'd128;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ---------------------------------------------------------------- address phase
  logic       access;
  logic       write_access;
  logic       read_access;
  logic [9:0] index;

  assign access       = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign write_access = access && ahb_hwrite && (ahb_hsize == SIZE_WORD);
  assign read_access  = access && !ahb_hwrite;
  assign index        = ahb_haddr[11:2];

  // Bits that no register decodes
  logic unused_bus_bits;

  assign unused_bus_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:8]};

  logic write_req_credits;
  logic write_tag_limit;

  // The address phase is taken without reset, so that a transfer in the
  // first cycle after the reset pin rises is not lost while the synchronized
  // reset is still low. The master keeps the bus idle during its own reset.
  always_ff @(posedge clk) begin
    write_req_credits <= write_access && (index == REQ_CREDITS_INDEX);
    write_tag_limit   <= write_access && (index == TAG_LIMIT_INDEX);
  end

  // ---------------------------------------------------------------- writable registers
  logic [4:0] req_credits;
  logic [7:0] tag_limit;
  logic [4:0] req_credits_next;
  logic [7:0] tag_limit_next;

  // The next values carry a write in its data phase, so a read in the
  // following cycle and an image loaded at the same edge both see it. The
  // write takes precedence over the reset, which can still be low at the
  // edge that ends the first data phase after the pin rises.
  assign req_credits_next = write_req_credits ? ahb_hwdata[4:0]
                          : !rst_n            ? REQ_CREDITS_RESET
                          :                     req_credits;
  assign tag_limit_next   = write_tag_limit   ? ahb_hwdata[7:0]
                          : !rst_n            ? TAG_LIMIT_RESET
                          :                     tag_limit;

  always_ff @(posedge clk) begin
    req_credits <= req_credits_next;
    tag_limit   <= tag_limit_next;
  end

  // ---------------------------------------------------------------- core copies
  logic [6:0]  slots_copy;
  logic [7:0]  tags_copy;
  logic [4:0]  outstanding_copy;
  logic [15:0] err_tag_copy;
  logic [15:0] err_pos_copy;
  logic [15:0] err_repeat_copy;
  logic        snapshot_capture;

  assign snapshot_capture = snapshot_request_sync && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_copy       <= '0;
      tags_copy        <= '0;
      outstanding_copy <= '0;
      err_tag_copy     <= '0;
      err_pos_copy     <= '0;
      err_repeat_copy  <= '0;
    end else if (snapshot_capture) begin
      outstanding_copy <= snapshot_word[67:63];
      tags_copy        <= snapshot_word[62:55];
      slots_copy       <= snapshot_word[54:48];
      err_tag_copy     <= snapshot_word[47:32];
      err_pos_copy     <= snapshot_word[31:16];
      err_repeat_copy  <= snapshot_word[15:0];
    end
  end

  // ---------------------------------------------------------------- read data
  logic [20:0] read_value;

  always_comb begin
    read_value = '0;
    case (index)
      REQ_CREDITS_INDEX: read_value[4:0]  = req_credits_next;
      TAG_LIMIT_INDEX:   read_value[7:0]  = tag_limit_next;
      STATUS_INDEX:      read_value[20:0] = {outstanding_copy, tags_copy, 1'b0, slots_copy};
      ERR_TAG_INDEX:     read_value[15:0] = err_tag_copy;
      ERR_POS_INDEX:     read_value[15:0] = err_pos_copy;
      ERR_REPEAT_INDEX:  read_value[15:0] = err_repeat_copy;
      default:           read_value       = '0;
    endcase

    // After a short reset the copies are cleared only at its last edge, so
    // they are read as 0 while the reset is low.
    if (!rst_n && index != REQ_CREDITS_INDEX && index != TAG_LIMIT_INDEX) begin
      read_value = '0;
    end
  end

  logic [20:0] read_data;

  // Taken without reset, like the address phase
  always_ff @(posedge clk) begin
    if (read_access) begin
      read_data <= read_value;
    end else begin
      read_data <= '0;
    end
  end

  assign ahb_hrdata = {11'd0, read_data};

  // ---------------------------------------------------------------- image sender
  logic image_pending;
  logic image_quiet;
  logic image_start;

  // A new word waits until the request has been low for two cycles. After a
  // request cut short by a fabric reset, the core's synchronizer can still
  // hold it high for up to two core cycles, and its capture must not meet a
  // changing word.
  // A written value goes into no image until two edges after it lands. A
  // write whose data phase a fabric reset cuts is then blocked by the
  // synchronized reset, which is low by that edge, so the cut value never
  // reaches the core.
  logic [1:0] write_recent;

  always_ff @(posedge clk) begin
    write_recent <= {write_recent[0], write_req_credits || write_tag_limit};
  end

  assign image_start = rst_n
                    && !write_req_credits
                    && !write_tag_limit
                    && write_recent == 2'b00
                    && !image_request
                    && image_quiet
                    && !image_ack_sync
                    && (image_pending || !image_loaded_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_request <= 1'b0;
      image_quiet   <= 1'b0;
      image_pending <= 1'b1;
    end else begin
      image_quiet   <= !image_request;
      image_pending <= (image_pending || write_req_credits || write_tag_limit) && !image_start;
      if (image_start) begin
        image_request <= 1'b1;
      end else if (image_ack_sync) begin
        image_request <= 1'b0;
      end
    end
  end

  // Held word, not reset
  always_ff @(posedge clk) begin
    if (image_start) begin
      image_word <= {req_credits_next, tag_limit_next};
    end
  end

  // ---------------------------------------------------------------- assertions
  image_word_held: assert property (
    @(posedge clk) image_request && $past(image_request) |-> $stable(image_word));

  image_start_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) $rose(image_request) |-> $past(!image_ack_sync));

  image_end_acked: assert property (
    @(posedge clk) $fell(image_request) |-> $past(image_ack_sync || !rst_n));

  bus_always_ready: assert property (
    @(posedge clk) ahb_hreadyout && !ahb_hresp);

endmodule
