// ============================================================================
// tsr_ahb_master.svh
// AHB-Lite master for register accesses
// ============================================================================

class tsr_ahb_master;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  // HWDATA is free during a reset, so the master drives a word that no test writes
  localparam logic [31:0] RESET_DATA = 32'hA5A5_A501;

  function new();
    bus_idle();
    ahb_hsize = WORD;
    ahb_hwdata = '0;
  endfunction

  // ------------------------------------------------------------ phases
  // Every task leaves a skew after a rising edge of the fabric clock.
  function void address_phase(bit select, bit write, logic [11:0] address, logic [2:0] size, logic [1:0] trans);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
  endfunction

  function void bus_idle();
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_haddr = '0;
  endfunction

  // from the fall of fab_rst_n
  function void reset_bus();
    bus_idle();
    ahb_hwdata = RESET_DATA;
  endfunction

  task next_edge();
    @(posedge fabric_clock);
    #(skew_ns);
  endtask

  // ------------------------------------------------------------ transfers
  // The _now forms start at once, for a caller already a skew after an edge.
  task write_now(logic [11:0] address, logic [31:0] data, logic [2:0] size = WORD, bit select = 1,
                 logic [1:0] trans = NONSEQ);
    address_phase(select, 1, address, size, trans);
    next_edge();
    bus_idle();
    ahb_hwdata = data;
    next_edge();
  endtask

  task read_now(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = WORD);
    address_phase(1, 0, address, size, NONSEQ);
    next_edge();
    bus_idle();
    @(negedge fabric_clock);
    data = ahb_read_data;
    next_edge();
  endtask

  task write(logic [11:0] address, logic [31:0] data, logic [2:0] size = WORD, bit select = 1,
             logic [1:0] trans = NONSEQ);
    next_edge();
    write_now(address, data, size, select, trans);
  endtask

  task read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = WORD);
    next_edge();
    read_now(address, data, size);
  endtask

  // Two transfers back to back, the first address phase driven at once.
  // address_edge is the edge that took it.
  int address_edge = -1;

  task pair_now(bit first_write, logic [11:0] first_address, logic [31:0] first_data,
                bit second_write, logic [11:0] second_address, logic [31:0] second_data,
                output logic [31:0] first_read, output logic [31:0] second_read);
    address_phase(1, first_write, first_address, WORD, NONSEQ);
    next_edge();
    address_edge = fabric_cycle;
    address_phase(1, second_write, second_address, WORD, NONSEQ);
    if (first_write) ahb_hwdata = first_data;
    @(negedge fabric_clock);
    first_read = ahb_read_data;
    next_edge();
    bus_idle();
    if (second_write) ahb_hwdata = second_data;
    @(negedge fabric_clock);
    second_read = ahb_read_data;
    next_edge();
  endtask

  // A write offered while another slave holds HREADY low is not taken.
  task write_not_ready(logic [11:0] address, logic [31:0] data);
    next_edge();
    address_phase(1, 1, address, WORD, NONSEQ);
    ahb_hready = 0;
    ahb_hwdata = data;
    next_edge();
    bus_idle();
    ahb_hready = 1;
    next_edge();
  endtask

  // the write's data phase overlaps the read's address phase
  task write_read(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    next_edge();
    address_phase(1, 1, address, WORD, NONSEQ);
    next_edge();
    address_phase(1, 0, address, WORD, NONSEQ);
    ahb_hwdata = data;
    next_edge();
    bus_idle();
    @(negedge fabric_clock);
    read_data = ahb_read_data;
    next_edge();
  endtask

endclass
