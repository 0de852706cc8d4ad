// ============================================================================
// tsr_regs.sv
// Register block with its fabric and core crossings
// ============================================================================

module tsr_regs (
  // fabric clock
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // core clock
  input  logic        core_clk,
  input  logic        core_rst_n,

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

  // core configuration
  output logic [4:0]  cfg_req_credits,
  output logic [7:0]  cfg_tag_limit,

  // core status and error events
  input  logic [6:0]  stat_slots,
  input  logic [7:0]  stat_tags,
  input  logic [4:0]  stat_req_outstanding,
  input  logic        err_unknown_tag,
  input  logic        err_bad_pos,
  input  logic        err_repeat
);

  // ---------------------------------------------------------------- crossing signals
  logic        image_request;
  logic        image_request_sync;
  logic        image_ack;
  logic        image_ack_sync;
  logic        image_loaded;
  logic        image_loaded_sync;
  logic [12:0] image_word;

  logic        snapshot_request;
  logic        snapshot_request_sync;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic [67:0] snapshot_word;

  // ---------------------------------------------------------------- fabric side
  tsr_regs_fabric u_fabric (
    .clk                   (fab_clk),
    .rst_n                 (fab_rst_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .image_request         (image_request),
    .image_word            (image_word),
    .image_ack_sync        (image_ack_sync),
    .image_loaded_sync     (image_loaded_sync),
    .snapshot_request_sync (snapshot_request_sync),
    .snapshot_ack          (snapshot_ack),
    .snapshot_word         (snapshot_word)
  );

  // ---------------------------------------------------------------- core side
  tsr_regs_core u_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .image_request_sync   (image_request_sync),
    .image_ack            (image_ack),
    .image_loaded         (image_loaded),
    .image_word           (image_word),
    .cfg_req_credits      (cfg_req_credits),
    .cfg_tag_limit        (cfg_tag_limit),
    .stat_slots           (stat_slots),
    .stat_tags            (stat_tags),
    .stat_req_outstanding (stat_req_outstanding),
    .err_unknown_tag      (err_unknown_tag),
    .err_bad_pos          (err_bad_pos),
    .err_repeat           (err_repeat),
    .snapshot_request     (snapshot_request),
    .snapshot_word        (snapshot_word),
    .snapshot_ack_sync    (snapshot_ack_sync)
  );

  // ---------------------------------------------------------------- synchronizers into the core
  tsr_sync u_image_request_sync (
    .clk (core_clk),
    .d   (image_request),
    .q   (image_request_sync)
  );

  tsr_sync u_snapshot_ack_sync (
    .clk (core_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  // ---------------------------------------------------------------- synchronizers into the fabric
  tsr_sync u_image_ack_sync (
    .clk (fab_clk),
    .d   (image_ack),
    .q   (image_ack_sync)
  );

  tsr_sync u_image_loaded_sync (
    .clk (fab_clk),
    .d   (image_loaded),
    .q   (image_loaded_sync)
  );

  tsr_sync u_snapshot_request_sync (
    .clk (fab_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // ---------------------------------------------------------------- crossing assertions
  // A capture must find the held word unchanged since the previous edge of
  // its own clock. A word that changes near the capture edge can be taken
  // half old and half new.
  image_word_settled: assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    image_request_sync && !image_ack |-> $stable(image_word));

  snapshot_word_settled: assert property (
    @(posedge fab_clk) disable iff (fab_rst_n !== 1'b1)
    snapshot_request_sync && !snapshot_ack |-> $stable(snapshot_word));

endmodule
