.. ============================================================================
   interface.rst
   Ports, transfers and registers of the block
   ============================================================================

#################################
TSR Block Interface Specification
#################################

========
1 Design
========

The TSR block takes sample instructions from the wave sequencer, reads the
coordinates of the active lanes from the eight register-file banks, sends them
to the texture sampler one quad per cycle, collects the texels that return out
of order, and writes each completed instruction back to the register file. It
tells the sequencer when an instruction's coordinates have been read and when
its results have been written. A 32-bit AHB-Lite port holds the credit limits
and the error counters.

Every port belongs to ``core_clk`` except the AHB-Lite port, which belongs to
``fab_clk``. The two clocks are asynchronous. All transfers on ``core_clk``
ports are sampled on the rising edge.

The ports and bus formats of the hardened slice ``tsr_slice`` are given in
section 10. The internal pipeline is described in the TSR Block Plan.

1.1 Sizing parameter
--------------------

The widths follow from the parameter ``LANES_PER_SLICE`` (L below). The
planned value is 8, and 4 is also supported. The block always has eight
slices. The derived sizes are given in the following table.

=====================  ==============  ===========  ===========
Size                   Expression      L = 8        L = 4
=====================  ==============  ===========  ===========
Lanes per wave         8L              64           32
Quads per wave         2L              16           8
Cycles per full wave   2L              16           8
Pairs per slice        L/4             2            1
SRAMs per slice        L/2             4            2
``seq_instr`` width    32 + 8L         96           64
Quad number width      log2(2L)        4            3
=====================  ==============  ===========  ===========

The fixed sizes are 64 instruction slots, 128 sequence tags, 8 return
credits and a request credit limit of at most 16.

1.2 Cycle convention
--------------------

Edges are rising edges of ``core_clk`` and are numbered. A register loaded
at edge E drives its value during cycle E, which ends at edge E+1. An input
driven during cycle E is taken at edge E+1.

=======
2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==============  ====  =====  ============  ============================================
Name            Dir   Width  Clock         Meaning
==============  ====  =====  ============  ============================================
``core_clk``    in    1                    Core clock, 1.35 GHz
``core_rst_n``  in    1      async         Core reset, asserted low, synchronized (section 8.1)
``fab_clk``     in    1                    Fabric clock, 500 MHz
``fab_rst_n``   in    1      async         AHB-Lite HRESETn, asserted low, synchronized (section 8.2)
``scan_en``     in    1      both          Scan shift enable, 0 in functional mode
``test_mode``   in    1      both          Test mode, 0 in functional mode
``scan_in``     in    80     both          Scan chain inputs
``scan_out``    out   80     both          Scan chain outputs
==============  ====  =====  ============  ============================================

The 80 scan chains are 16 in the top and 8 in each slice. In functional mode
``scan_en`` and ``test_mode`` are 0 and ``scan_out`` carries no information.
In shift mode both are 1 and both clocks run at 100 MHz.

2.2 Sequencer
-------------

The sequencer ports are listed below. Each output is driven from a register.

==================  ====  ======  ============  ============================================
Name                Dir   Width   Clock         Meaning
==================  ====  ======  ============  ============================================
``seq_valid``       in    1       ``core_clk``  Instruction offered
``seq_ready``       out   1       ``core_clk``  Block can take an instruction
``seq_instr``       in    32+8L   ``core_clk``  Instruction word (section 3.1)
``seq_src_valid``   out   1       ``core_clk``  Coordinates of one instruction read
``seq_src_wave``    out   6       ``core_clk``  Wave slot of that instruction
``seq_done_valid``  out   1       ``core_clk``  Results of one instruction written
``seq_done_wave``   out   6       ``core_clk``  Wave slot of that instruction
``seq_done_reg``    out   8       ``core_clk``  Destination register of that instruction
==================  ====  ======  ============  ============================================

2.3 Sampler request
-------------------

The request side of the sampler link is listed below. Every field is valid
in a cycle in which ``smp_req_valid`` is 1.

==================  ====  =====  ============  ============================================
Name                Dir   Width  Clock         Meaning
==================  ====  =====  ============  ============================================
``smp_req_valid``   out   1      ``core_clk``  One request beat (one quad)
``smp_req_data``    out   512    ``core_clk``  Coordinates of the quad (section 5.1)
``smp_req_tag``     out   7      ``core_clk``  Sequence tag of the packet
``smp_req_pos``     out   2      ``core_clk``  Position of the quad in its packet
``smp_req_last``    out   1      ``core_clk``  Final quad of the packet
``smp_req_lanes``   out   4      ``core_clk``  Active mask of the quad's four lanes
``smp_req_desc``    out   6      ``core_clk``  Texture descriptor index
``smp_req_credit``  in    1      ``core_clk``  One request beat released by the sampler
==================  ====  =====  ============  ============================================

2.4 Sampler return
------------------

The return side of the sampler link is listed below.

==================  ====  =====  ============  ============================================
Name                Dir   Width  Clock         Meaning
==================  ====  =====  ============  ============================================
``smp_rsp_valid``   in    1      ``core_clk``  One return beat (one quad)
``smp_rsp_data``    in    512    ``core_clk``  Texels of the quad (section 5.4)
``smp_rsp_tag``     in    7      ``core_clk``  Tag of the request
``smp_rsp_pos``     in    2      ``core_clk``  Position of the request in its packet
``smp_rsp_credit``  out   1      ``core_clk``  One return beat released by the block
==================  ====  =====  ============  ============================================

2.5 Register file
-----------------

Each slice has its own bank. The ports are packed by slice, with slice s at
the index ranges given in the table.

================  ====  ==========  ============  =======================  ================================
Name              Dir   Width       Clock         Slice s at               Meaning
================  ====  ==========  ============  =======================  ================================
``rf_rd_en``      out   8           ``core_clk``  ``[s]``                  Read of all L lanes
``rf_rd_addr``    out   8 x 14      ``core_clk``  ``[14s +: 14]``          Read address (section 4.1)
``rf_rd_data``    in    8 x 32L     ``core_clk``  ``[32Ls +: 32L]``        Read data, lane i at ``[32i +: 32]``
``rf_wr_en``      out   8           ``core_clk``  ``[s]``                  Write
``rf_wr_addr``    out   8 x 14      ``core_clk``  ``[14s +: 14]``          Write address
``rf_wr_mask``    out   8 x L       ``core_clk``  ``[Ls +: L]``            Lane write enables, lane i at bit i
``rf_wr_data``    out   8 x 32L     ``core_clk``  ``[32Ls +: 32L]``        Write data, lane i at ``[32i +: 32]``
================  ====  ==========  ============  =======================  ================================

Local lane i of slice s is lane L·s + i of the wave.

2.6 AHB-Lite
------------

The register port is an AHB-Lite slave with the ports below.

=================  ====  =====  ===========  ============================================
Name               Dir   Width  Clock        Meaning
=================  ====  =====  ===========  ============================================
``ahb_hsel``       in    1      ``fab_clk``  HSEL
``ahb_haddr``      in    12     ``fab_clk``  HADDR
``ahb_htrans``     in    2      ``fab_clk``  HTRANS
``ahb_hwrite``     in    1      ``fab_clk``  HWRITE
``ahb_hsize``      in    3      ``fab_clk``  HSIZE
``ahb_hwdata``     in    32     ``fab_clk``  HWDATA
``ahb_hready``     in    1      ``fab_clk``  HREADY from the bus
``ahb_hrdata``     out   32     ``fab_clk``  HRDATA
``ahb_hreadyout``  out   1      ``fab_clk``  HREADYOUT, always 1
``ahb_hresp``      out   1      ``fab_clk``  HRESP, always 0 (OKAY)
=================  ====  =====  ===========  ============================================

=====================
3 Sequencer transfers
=====================

3.1 Instruction word
--------------------

The instruction word contains the fields below. The bit positions are given
for L = 8 and in general.

=======================  ==========  ==================  ===================================
Field                    L = 8       General             Meaning
=======================  ==========  ==================  ===================================
Wave slot                5:0         5:0                 Wave that issued the instruction
Active mask              69:6        8L+5:6              Lane n at bit 6+n
Destination register     77:70       8L+13:8L+6          First register written
Channel mask             81:78       8L+17:8L+14         Bit c enables channel c (r, g, b, a)
Coordinate register      89:82       8L+25:8L+18         First of four coordinate registers
Descriptor index         95:90       8L+31:8L+26         Copied to ``smp_req_desc``
=======================  ==========  ==================  ===================================

An instruction is empty when its active mask or its channel mask is zero.

3.2 Acceptance
--------------

An instruction is taken at every edge at which ``seq_valid`` and
``seq_ready`` are both 1, at most one per edge. ``seq_instr`` is ignored in
other cycles. The sequencer need not hold ``seq_valid`` until it is taken.

``seq_ready`` depends on neither ``seq_valid`` nor ``seq_instr`` in the same
cycle. It can be 0 whenever the block cannot take an instruction, for example
when all 64 slots or both coordinate staging entries are in use.
``seq_ready`` can also be 0 in the cycle after a non-empty instruction and the
next one are taken at consecutive edges. A non-empty instruction takes a slot
and a staging entry when it is accepted. An empty instruction takes neither.

3.3 Coordinate reads and source release
---------------------------------------

For every non-empty instruction, every slice reads the four coordinate
registers of the wave, one per cycle, in four consecutive cycles C to C+3.
All eight slices read in the same cycles. Read k (k = 0 to 3) is register
coordinate + k, which holds coordinate x, y, z or w. The reads of one
instruction never overlap those of another, so C moves on by at least four
cycles from one instruction to the next, and instructions are read in
acceptance order.

``seq_src_valid`` is 1 for exactly one cycle per accepted instruction, with
the instruction's wave on ``seq_src_wave``. For a non-empty instruction this
is cycle C+5, two cycles after its last read. From then on the sequencer may
overwrite the coordinate registers. The source pulses follow acceptance order
exactly, empty instructions included, and at most one occurs per cycle.

3.4 Write-back and done
-----------------------

An instruction is complete when every quad of every one of its packets has
been returned and counted (section 5.5). Its results are then written back.
With N enabled channels, every slice that has at least one active lane
asserts ``rf_wr_en`` in N consecutive cycles W to W+N-1, and all such slices
write in the same cycles. In cycle
W+k the slice writes the k-th enabled channel, in ascending channel order,
to register destination + k of the wave. ``rf_wr_mask`` holds the slice's
own lanes of the active mask. A slice whose lanes are all inactive writes
nothing for that instruction. The data of a lane whose mask bit is 0 is not
specified.

For example, channel mask 1010 (g and a) and destination register 20 write g
to register 20 in cycle W and a to register 21 in cycle W+1.

``seq_done_valid`` is 1 for exactly one cycle per accepted instruction, with
its wave and destination register on ``seq_done_wave`` and ``seq_done_reg``.
For a non-empty instruction it occurs in cycle W+N or later, never before
the bank has taken the last write. Write-backs of two instructions never
interleave. Queued write-backs of N channels start every max(N, 2) cycles
while no return arrives.

Completion order is free. Instructions are written back in the order in
which their final returns reach the block, which need not be the acceptance
order, and their done pulses follow the same order. The done of a non-empty
instruction can be delayed by one cycle or more where it would meet the done
of an empty instruction.

3.5 Empty instructions
----------------------

An empty instruction is accepted like any other and passes through the
block's issue queue in acceptance order. It reads no register, sends no
request, takes no slot, staging entry or tag and writes nothing. Its
``seq_src_valid`` and ``seq_done_valid`` pulses occur in the same cycle, and
its source pulse keeps its place in acceptance order. For example, if a
sample for wave 5 is followed in the next cycle by an empty instruction, the
empty instruction's pulses come after the source pulse of the wave 5 sample,
which is two cycles after that sample's last coordinate read.

An empty instruction does not wait for the four-cycle spacing of coordinate
reads. Its pulses come in cycle a+8, where a is the edge that accepts it, or
in the cycle after the source pulse of the instruction accepted before it if
that is later.

3.6 Obligations of the sequencer
--------------------------------

The block does not check the following rules. The register-file contents
that a broken rule affects are not specified, and the block's own state
stays consistent.

* The coordinate registers of an instruction must not be written before its
  source pulse.
* No instruction may be issued that writes any register that an earlier
  instruction of the same wave writes, before the earlier one's done pulse.
  Two instructions to one destination complete in either order.
* No instruction may be issued that reads, as coordinates, a register that an
  earlier instruction of the same wave writes, before the earlier one's done
  pulse.
* The destination registers must not be read or written by other units of
  the core between acceptance and the done pulse.

Several instructions of one wave can be in flight. The sequencer matches
their source pulses in acceptance order and their done pulses by
destination register.

=====================
4 Register-file banks
=====================

4.1 Addressing
--------------

A register-file address is 14 bits, the wave slot in bits 13:8 and the
register number in bits 7:0. Register numbers wrap modulo 256, so
coordinate + k and destination + k wrap as well.

4.2 Bank model
--------------

The block assumes the following behavior of each bank.

* A read address is taken at the edge that ends the cycle in which
  ``rf_rd_en`` is 1, and the data is driven on ``rf_rd_data`` during the next
  cycle. The block takes it at the edge after that.
* A write is taken at the edge that ends the cycle in which ``rf_wr_en`` is
  1, for every lane whose ``rf_wr_mask`` bit is 1. The bank never refuses a
  write.
* A read and a write can be made in the same cycle. While the sequencer keeps
  its obligations they never name the same address.

Inactive lanes are read like active ones. Their values are sent to the
sampler in active quads and are otherwise unused.

==============
5 Sampler link
==============

The link carries one quad per cycle in each direction. Neither direction has
a ready signal. Each side may send a beat only while it holds a credit.

5.1 Request beat
----------------

A request beat carries one non-empty quad q, which holds lanes 4q to 4q+3 of
the wave. ``smp_req_data`` holds lane j (0 to 3) of the quad at
``[128j +: 128]`` and coordinate c (x, y, z, w = 0 to 3) of that lane at
``[32c +: 32]`` within it. Coordinate c is the value that register
coordinate + c of the lane held when it was read. Inactive lanes of the quad
carry their register values as well, and ``smp_req_lanes`` bit j is the
active-mask bit of lane 4q+j. ``smp_req_desc`` is the descriptor index of the
instruction.

5.2 Packets and tags
--------------------

The non-empty quads of an instruction are taken in ascending order and
grouped in fours into packets. A packet never contains quads of two
instructions, and only the final packet of an instruction can hold fewer than
four quads. ``smp_req_pos`` is the quad's index within its packet (0 to 3)
and ``smp_req_last`` is 1 on the packet's final quad.

Requests leave in acceptance order of their instructions, quads ascending,
so all beats of one instruction precede those of the next. Gaps between
beats are allowed. With credits and tags available a fully active wave is
sent in 2L consecutive cycles.

Each packet has one tag, carried on all of its beats. The following is
fixed and free.

* Fixed: a tag is in use from its packet's first beat until the final return
  of that packet has been counted, and it is never given to another packet
  while in use.
* Fixed: a new packet takes a tag only while the number of tags in use is
  below the effective TAG_LIMIT, and only a tag numbered below it.
* Free: which of the allowed free tags a packet takes. A freed tag can
  reappear on the next packet.

5.3 Request credits
-------------------

The block counts the request beats that it has sent and for which no
``smp_req_credit`` pulse has arrived. The count is zero after a core reset
and never exceeds the effective REQ_CREDITS limit (min(REQ_CREDITS, 16)). The
sampler returns exactly one credit per beat, at the earliest in the cycle
after the beat, and must take every beat it is sent. A credit pulse and a
beat in the same cycle leave the count unchanged.

5.4 Return beat
---------------

A return beat answers one request beat and carries its tag and position.
``smp_rsp_data`` holds lane j of the quad at ``[128j +: 128]`` and channel c
(r, g, b, a = 0 to 3) of that lane at ``[32c +: 32]`` within it. The sampler
returns the beats of every packet in any order, and packets in any order.

5.5 Return checks
-----------------

Every beat is checked in the order in which it arrived at the port. The
checks below are made in order, and a beat that fails one is dropped and
counted in exactly that counter.

====  ========================================================  ==============
Step  Condition                                                 Counter
====  ========================================================  ==============
1     The tag is not in use                                     ERR_TAG
2     The position is not below the packet's quad count         ERR_POS
3     The position of this packet has already been returned     ERR_REPEAT
====  ========================================================  ==============

A dropped beat has no other effect. The first copy of a repeated position is
the one that is written back. A beat that passes is counted against its
instruction, and the tag is freed when the packet's final return has been
counted, whichever position that is.

Note that a beat whose tag has already been freed cannot be told apart from
a return of a newer packet that took the same tag. The outcome of such a
beat is fixed only when no instruction is in flight, or when its tag is at or
above the effective TAG_LIMIT and no packet with that tag is outstanding. It
is then dropped as an unknown tag.

5.6 Return credits
------------------

The sampler holds 8 return credits after a core reset and sends a beat only
while it holds one. The block returns exactly one ``smp_rsp_credit`` pulse
per beat that it takes, dropped beats included. The credit for a beat
driven in cycle c is asserted in cycle c+2. The return path takes one beat in
every cycle and never stalls, so the block holds no beat waiting. No credit is
sent to announce a reset.

5.7 Throughput
--------------

With the credit limits at their reset values and a sampler that releases and
returns beats at one per cycle, the block sustains one request beat per
cycle, one return beat per cycle and one write-back cycle per enabled
channel. The sustained workload must show no more than 2L·16.1/16
request-link cycles per fully active wave (16.1 at L = 8, 8.05 at L = 4),
reported as ``FIGURE wave_cycles``.

=====================
6 Cycle relationships
=====================

The cycle relationships that the testbench checks are collected in the
following table. C and W are defined in sections 3.3 and 3.4.

====================================  =========================================  ===============
Relationship                          Value                                      Limit
====================================  =========================================  ===============
Coordinate reads of an instruction    cycles C to C+3, all slices                
Source pulse                          cycle C+5                                  
Next instruction's first read         cycle C+4 or later                         
Write-back of N channels              cycles W to W+N-1, all slices              
Done pulse                            cycle W+N or later                         
Return credit, queue empty            two cycles after the beat                  
Request latency                       4 cycles                                   5 cycles
Return latency                        5 cycles, 6 when the write is held         6 cycles
====================================  =========================================  ===============

The source pulse comes seven edges after the issue command that starts the
reads. The two latencies are internal and are measured by the testbench on
every slice, and the request latency is the same from every slice. Request latency counts the edges
from the one that moves a quad out of the slice's coordinate staging entry
into its launch register to the edge that loads ``smp_req_data``, both
included. Return latency counts the edges from the one that takes a beat
from ``smp_rsp_data`` to the edge that writes it into the SRAM, both
included. A write is held for one cycle when it meets a read of the same SRAM
pair. Both latencies hold at every load, including one return in every
cycle.

===========
7 Registers
===========

7.1 Register map
----------------

The registers are word-aligned in the 12-bit address space and are decoded
from ``ahb_haddr[11:2]``. They are listed below.

=======  ===============  ======  =====  =========================================================
Offset   Name             Access  Reset  Contents
=======  ===============  ======  =====  =========================================================
0x000    REQ_CREDITS      RW      16     [4:0] request beats outstanding at most, effective
                                         min(value, 16), 0 stops requests
0x004    TAG_LIMIT        RW      128    [7:0] tags in use at most, effective min(value, 128),
                                         0 stops new packets
0x008    STATUS           RO      0      [6:0] slots in use, [15:8] tags in use, [20:16]
                                         request beats outstanding
0x00C    ERR_TAG          RO      0      [15:0] beats dropped for an unknown tag
0x010    ERR_POS          RO      0      [15:0] beats dropped for a bad position
0x014    ERR_REPEAT       RO      0      [15:0] beats dropped for a repeated position
=======  ===============  ======  =====  =========================================================

Unused bits read 0. Other addresses read 0 and ignore writes. The error
counters saturate at 0xFFFF and are cleared only by a core reset. A written
limit reads back as written within its field, for example 20 in REQ_CREDITS,
while 16 is applied. A write keeps only the field's bits, so 32 in
REQ_CREDITS is 0 and stops requests.

STATUS shows the core's counters. A tag counts from the select of its
packet's first quad, five cycles before the beat leaves, until its final
return has been counted. A beat counts one edge after the port shows it, and
a credit two edges after. A slot counts until its last read for write-back
is on the return bus.

7.2 Access rules
----------------

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are 1 at a ``fab_clk`` edge (NONSEQ or SEQ). There are no wait states and
  no error responses.
* A write takes effect only when ``ahb_hsize`` is 3'b010 (word). Other
  writes are ignored. Writes to read-only registers are ignored.
* A read of any size returns the whole word on ``ahb_hrdata`` in its data
  phase. ``ahb_hrdata`` is not specified outside read data phases.
* A read whose address phase coincides with the data phase of a write to
  the same register returns the new value.

7.3 Values crossing the clock domains
-------------------------------------

The limits are written on ``fab_clk`` and used on ``core_clk``. STATUS and
the error counters are kept on ``core_clk`` and read on ``fab_clk``. Both
directions cross by handshake, so the following bounds apply.

* A written limit is applied in the core within 32 ``fab_clk`` cycles of the
  write's data phase. A lowered limit stops new beats or packets until the
  count in use falls below it, and nothing already sent is recalled.
* The core never applies a limit value that was neither written nor a
  default.
* STATUS and the error counters are sent continuously. A read returns values
  that the core held no more than 32 ``fab_clk`` cycles earlier.

========
8 Resets
========

Each clock domain has its own reset pin, and a reset of one domain leaves the
other running. Both pins are asynchronous. Each enters a two-stage
synchronizer on the clock of its own domain, which takes the assertion as well
as the release at a clock edge, and every flip-flop behind it that is reset
has a synchronous reset. A pin that changes inside the setup window of an edge can
be taken at that edge or at the next one. In test mode both synchronizers are
bypassed and the pins act directly as synchronous resets, so that scan
controls them.

No port accepts a transfer at an edge at which the logic behind it is reset.
Sections 8.1 and 8.2 give, for each domain, the edges at which its logic is
reset and the cycles in which its ports are closed.

At power-up ``fab_rst_n`` must be held low for at least 2 ``fab_clk`` cycles
with ``fab_clk`` running before ``core_rst_n`` is released. Otherwise the core
can apply a register image taken from the fabric side's power-up state until
the fabric side sends its first image.

8.1 Core reset alone
--------------------

``core_rst_n`` is the shader core's reset, which the sequencer, the sampler's
side of the link and the register-file banks share. It must be held low for
at least 5 ``core_clk`` cycles while ``core_clk`` runs. The slices' last
register-file access after the assertion is made in cycle A+3, so with 5
cycles it falls before edge 0, while the banks are still in reset. A pulse
shorter than 2 cycles can be missed, and one of 2 to 4 cycles leaves
register-file writes of a lost instruction after edge 0.

Let edge A be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled low, and edge 0 the first rising edge after it at which
``core_rst_n`` is sampled high. The synchronized reset is low in cycles A+1
to 0. The registers of the top take their reset values at edges A+2 to 1, and
the top takes transfers again from edge 2. The slices follow the top by two
edges on entry and on release, so they are reset at edges A+4 to 3.

``seq_ready``, ``smp_req_valid`` and ``smp_rsp_credit`` are gated with the
synchronized reset, so they are 0 from cycle A+1 up to and including cycle 1.
The gate is needed because these ports come from registers that are reset only
at edge A+2. Without it, ``seq_ready`` could be 1 in cycle A+1, and an
instruction offered then would be taken at edge A+2, at which the intake is
cleared. In the same way a request beat or a return credit sent in cycle A+1
would be lost from the counts that the block and the sampler start from after
the reset.

An instruction taken at edge A+1 or earlier that has not completed is lost
with the others in flight, and no pulse is given for it afterwards.
``seq_ready`` comes from a register that is still reset at edge 1, so the
first instruction after the reset can be taken at edge 3.

A core reset clears the slots, tags, credit counts, staging entries, queues,
STATUS and the error counters. The AHB-Lite registers keep their values. The
core applies the defaults (REQ_CREDITS 16, TAG_LIMIT 128) from edge 2 until
the fabric side has sent its register image again, which happens once after
every core reset, within 32 ``fab_clk`` cycles.

The behavior of each port from the assertion and after the release is given
below, with the edges and cycles numbered as above.

========================================  ============================================  ==========================================
Port                                      From the assertion                            After release
========================================  ============================================  ==========================================
``seq_ready``                             can be 1 up to cycle A, 0 from cycle A+1      0 up to cycle 1, can be 1 from cycle 2,
                                                                                        and is 1 by cycle 4 unless section 3.2
                                                                                        holds it at 0
``seq_valid``, ``seq_instr``              taken at edge A+1 at the latest               taken from edge 3
``seq_src_valid``, ``seq_done_valid``     can pulse up to cycle A+1, 0 from cycle A+2   no pulse until an instruction
                                                                                        accepted after the reset
``smp_req_valid``                         can be 1 up to cycle A, 0 from cycle A+1      0 until a new request
``smp_req_credit``                        counted up to edge A+1, ignored from A+2      counted from edge 2
``smp_rsp_valid``                         no credit for a beat taken at edge A or       taken from edge 2
                                          later, ignored from edge A+2
``smp_rsp_credit``                        can be 1 up to cycle A, 0 from cycle A+1      pulses only for beats taken
``rf_rd_en``, ``rf_wr_en``                can be 1 up to cycle A+3, 0 from cycle A+4    0 until a new instruction
AHB-Lite ports                            unaffected                                    unaffected
========================================  ============================================  ==========================================

The register-file accesses in cycles A to A+3 finish work started before the
reset. The banks are in reset then, so the contents they touch are not
specified. The sampler holds no outstanding request after a core reset, so a
return beat that it sends is dropped as an unknown tag from edge 2 on.

8.2 Fabric reset alone
----------------------

``fab_rst_n`` is HRESETn. It can be asserted and released at any time and
must be held low for at least 2 ``fab_clk`` cycles while ``fab_clk`` runs.
In this section edges are rising edges of ``fab_clk``. Let edge F be the
first edge at which ``fab_rst_n`` is sampled low, and edge 0 the first edge
after it at which it is sampled high. The synchronized reset is low in cycles
F+1 to 0, and the fabric side of the handshakes and the copies of STATUS and
the error counters take their reset values at edges F+2 to 1.

The AHB-Lite slave takes an address phase at every edge from edge 0 on. Its
address-phase registers have no reset, a write in its data phase takes
precedence over the reset of REQ_CREDITS and TAG_LIMIT, and a read whose
address phase is taken while the synchronized reset is low returns the reset
values. A transfer driven in the first cycle after the release is taken at
edge 0 and completes as at any other time, so the port never accepts a
transfer that the reset then discards. While ``fab_rst_n`` is low the master
keeps HTRANS at IDLE, as AHB-Lite requires of every master in reset. A write
whose data phase is cut by the assertion is lost: a written value goes into
a register image only two edges after it lands, and by then the synchronized
reset is low, so the core never applies a value whose write was cut, and the
defaults are loaded after it.

A fabric reset returns REQ_CREDITS and TAG_LIMIT to their defaults, and the
copies of STATUS and the error counters read 0 until the next snapshot
arrives, within 32 ``fab_clk`` cycles. The core domain runs on without loss.
The counters in the core are not cleared, so they read their counts again
after the snapshot. The defaults, or a value written from edge 0 on, are then
sent to the core as a new register image and are applied there.

The behavior of each port from the assertion and in the first cycle after the
release is given below.

========================================  ============================================  ==========================================
Port                                      From the assertion                            First cycle after release
========================================  ============================================  ==========================================
``ahb_hreadyout``                         1                                             1
``ahb_hresp``                             0                                             0
AHB-Lite address phase                    no effect while ``fab_rst_n`` is low          taken at edge 0, a write lands at edge 1
``ahb_hrdata``                            not specified outside a read data phase       valid in a read data phase, a read taken
                                                                                        at edge 0 or 1 returns REQ_CREDITS 16,
                                                                                        TAG_LIMIT 128 and 0 elsewhere unless a
                                                                                        write from edge 0 on changed a limit
``core_clk`` ports                        unaffected                                    unaffected
========================================  ============================================  ==========================================

====================================
9 Requests that meet on one resource
====================================

The outcome of every case in which requests meet on one address or resource
is given below, or the order is stated to be free.

==================================  ==============================================================
Case                                Outcome
==================================  ==============================================================
Back-to-back returns, one slot      Both are counted. The instruction completes after its last
                                    quad, with no return lost.
Packet returned in reverse order    Accepted. The tag is freed after the final return counted,
                                    whatever its position.
Repeat, packet outstanding          Dropped and counted in ERR_REPEAT, credit returned. The first
                                    copy's data is kept, also when the repeat follows the first copy in the
                                    next cycle.
Position beyond the packet          Dropped and counted in ERR_POS, credit returned.
Unknown tag                         Dropped and counted in ERR_TAG, credit returned. A beat that
                                    fails several checks counts only in the first.
Return for a freed tag              See section 5.5.
Pair read and write in one beat     Internal. The write lands one cycle later. Results and the
                                    write-back are unaffected, and the return latency is 6 cycles.
Consecutive writes to one pair      Internal. Each write is held one cycle. Reads of that pair
                                    wait, which can delay a write-back and its done pulse, never
                                    change its data.
Completions out of order            Free. Write-backs and done pulses follow the order of final
                                    returns.
Two instructions, one destination   Not allowed before the first one's done (section 3.6).
Empty behind non-empty              Its pulses come after the earlier source pulse (section 3.5).
Two done pulses in one cycle        The empty instruction's done goes first, and the other is
                                    delayed.
Instructions in consecutive cycles  Their coordinate reads are at least four cycles apart.
Bank read and write in one cycle    Allowed, always to different addresses while the sequencer
                                    keeps its obligations.
Request beat and credit together    Both are counted.
Limit lowered below count in use    No new beat or packet until the count falls below the limit.
AHB-Lite read right after a write   Returns the new value.
==================================  ==============================================================

============================
10 Slice partition interface
============================

10.1 Slice ports
----------------

The slice ``tsr_slice`` is placed eight times. Its ports are listed below
with the edge on which each lies.

===============  ====  ============  =====  ===================================================
Name             Dir   Width         Edge   Meaning
===============  ====  ============  =====  ===================================================
``core_clk``     in    1             west   Core clock
``scan_en``      in    1             west   Scan shift enable
``test_mode``    in    1             west   Test mode
``scan_in``      in    8             west   Scan chain inputs
``scan_out``     out   8             west   Scan chain outputs
``slice_id``     in    3             west   Position, tied by the top (0 southmost)
``rf_rd_en``     out   1             west   Register-file read
``rf_rd_addr``   out   14            west   Read address
``rf_rd_data``   in    32L           west   Read data
``rf_wr_en``     out   1             west   Register-file write
``rf_wr_addr``   out   14            west   Write address
``rf_wr_mask``   out   L             west   Lane write enables
``rf_wr_data``   out   32L           west   Write data
``req_in``       in    512           north  Request bus from the slice above
``req_out``      out   512           south  Request bus toward the top
``ret_in``       in    RET_W         south  Return bus from the top
``ret_out``      out   RET_W         north  Return bus to the slice above
``ctl_in``       in    CTL_W         south  Control bus from the top
``ctl_out``      out   CTL_W         north  Control bus to the slice above
``rst_in_n``     in    1             south  Core reset from the top
``rst_out_n``    out   1             north  Core reset to the slice above
===============  ====  ============  =====  ===================================================

``req_out`` depends on the slice's position, which ``slice_id`` gives
(TSR Bus Plan, section 2). Slices 4 to 7 drive the OR of ``req_in`` and the
launch register. Slice 3 drives its station register, which takes the OR of
``req_in`` and its launch register. Slices 0 to 2 drive the OR of ``req_in``
and their station register, which takes the launch register one edge late.
Every request port has its own buffer. ``ret_out``, ``ctl_out`` and ``rst_out_n`` repeat
their inputs through buffers only. The slice registers ``ctl_in`` and
``rst_in_n`` every cycle, and the registered reset is its synchronous reset.
The top ties ``req_in`` of slice 7 to 0 and leaves the outputs of slice 7 on
its north edge open.

10.2 Return bus
---------------

A return-bus beat contains the fields below, packed with the first field at
the most significant end. RET_W is 614 at L = 8 and 581 at L = 4.

=====================  ==========  ===============================================
Field                  Width       Meaning
=====================  ==========  ===============================================
``wr_valid``           1           Pair write present
``wr_quad``            log2(2L)    Quad of the wave, naming the slice and pair
``wr_slot``            6           Slot, which is the SRAM address
``wr_data``            512         Texels, layout as ``smp_rsp_data``
``rd_valid``           1           Pair read present, in every slice
``rd_pair``            1           Pair to read (0 = A, 1 = B)
``rd_slot``            6           Slot to read
``info_valid``         1           Write-back information present
``info_wave``          6           Wave slot
``info_dest``          8           Destination register
``info_chmask``        4           Channel mask
``info_mask``          8L          Active mask of the whole wave
=====================  ==========  ===============================================

Quad q belongs to slice q / (L/4) and to pair q mod (L/4) of that slice.
Within a pair, the even SRAM holds quad lanes 0 and 1 (``wr_data[255:0]``)
and the odd SRAM holds lanes 2 and 3 (``wr_data[511:256]``). An SRAM word
holds lane k of its two at ``[128k +: 128]`` and channel c at
``[32c +: 32]`` within it.

10.3 Control bus
----------------

A control-bus beat contains the fields below, packed in the same way. CTL_W
is 27 at L = 8 and 26 at L = 4.

==================  ==========  ===============================================
Field               Width       Meaning
==================  ==========  ===============================================
``iss_valid``       1           Issue command present
``iss_entry``       1           Staging entry to fill
``iss_wave``        6           Wave slot to read
``iss_reg``         8           Coordinate register
``sel_valid``       1           Select command present
``sel_entry``       1           Staging entry to launch from
``sel_quad``        log2(2L)    Quad to launch
``ret_wr_en``       1           Next return beat carries a write
``ret_wr_slice``    3           Slice that the write names
``ret_rd_en``       1           Next return beat carries a read
==================  ==========  ===============================================

The capture enables describe the return beat that the top sends one cycle
later, so each slice captures a return beat with an enable that it has
already registered.

10.4 Bus timing
---------------

The bus timing seen at the slice ports is given below, for a command or beat
in the top's output register at edge T.

==================================  ==============================================
Event                               Edge
==================================  ==============================================
Slice registers ``ctl_in``          T+1
Issue: read k at ``rf_rd_*``        T+2+k, data taken at T+4+k
Issue: staging quarter k written    T+5+k
Select: launch register loaded      T+2, station T+3, captured in the top at T+4
Return beat captured                T+1, with enables registered at T
SRAM access                         T+2, a held write at T+3
==================================  ==============================================

Issue commands are at least four edges apart, and a select for an entry is
sent no earlier than seven edges after the issue that fills it. The slices
leave a core reset two edges after the top, so the top sends no command in
its first two cycles after release.
