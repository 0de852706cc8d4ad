.. ============================================================================
   plan.rst
   Design specification with floorplan and clocking
   ============================================================================

##############
TSR Block Plan
##############

========
1 Design
========

The TSR block is the texture request splitter and reassembler of one wave64
shader core. It takes a sample instruction from the wave sequencer, reads the
coordinates of the active lanes from the eight register-file banks, sends
them to the sampler one quad per cycle, gathers the texels that come back out
of order, writes each completed instruction back to the register file, and
reports to the sequencer when the coordinates have been read and when the
results have been written. The GPU has 64 shader cores, each with one
instance.

The block has two levels. The slice ``tsr_slice`` owns L lanes (eight as
planned), is hardened once and is placed eight times. The top ``tsr_top``
holds the shared control, the sampler, sequencer and AHB-Lite ports, and the
eight slice instances. Both levels run on ``core_clk`` (1.35 GHz). Only the
top's register port runs on ``fab_clk`` (500 MHz). The block is about 270,000
cells and 32 SRAM macros, in ASAP7.

============
2 Parameters
============

The sizing parameter is ``LANES_PER_SLICE`` (L) in the RTL package. It is 8
as planned and 4 is also supported. The sizes below follow from it or are
fixed by the requirements.

==================================  =============  ==========================================
Size                                L = 8          Derivation
==================================  =============  ==========================================
Lanes per wave                      64             8L
Quads per wave, per slice           16, 2          lanes / 4
Cycles per fully active wave        16             one quad per cycle, 2L
Instruction slots                   64             depth of the texel SRAMs
Sequence tags                       128            fixed, one per packet
Quads per packet                    1 to 4         empty quads skipped
Texel SRAMs per slice               4              L/2, ``fakeram7_64x256``
Coordinate staging entries          2              section 4.3
Return credits                      8              section 5.3
Request credit limit                16             section 5.3
Core and fabric clock periods       740.7, 2000    1.35 GHz, 500 MHz (ps)
==================================  =============  ==========================================

A slot is addressed in the SRAM by its number. A word of 256 bits holds two
lanes of four 32-bit channels, so L lanes need L/2 SRAMs, grouped in pairs of
four lanes. At L = 4 a slice has one pair and the wave has 32 lanes.

2.1 Size
--------

The requirements estimate about 30,000 cells for each slice and 30,000 for
the top's own logic, about 270,000 in all with 32 SRAM macros. The counts
of the current build at L = 8 are compared with them below. Synthesis
counts are the standard cells of each level's synthesis report
(``build/<level>/reports/synth_results.txt``), less the four SRAMs of the
slice and the eight slice instances of the top. Placed counts are the
standard cells that the final stage counts in its log
(``build/<level>/logs/9_final.log``), without taps, fill, decaps and tie
cells. The slice is that of run 021 and the top that of run 022.

============================  ==========  ===========  ==========
Part                          Estimate    Synthesis    Placed
============================  ==========  ===========  ==========
Slice, each                   30,000      15,726       26,703
Top's own logic               30,000      35,446       54,544
Block, eight slices and top   270,000     161,254      268,168
SRAM macros                   32          32           32
============================  ==========  ===========  ==========

The slice synthesizes at about half the estimate and the top at about 18%
above it. Layout adds 10,977 cells to each slice, of which 10,132 are
buffers and 833 inverters, and 19,098 to the top, of which 19,060 are
buffers (counted from the final DEFs against the synthesis reports). The
placed block comes within 1% of the requirements' total.

Eight lanes per slice is the top of the accepted range of 4 to 8, so the
slice cannot grow toward its estimate. No logic is added to reach a size,
and no function is left out to save one. The planned size is therefore
corrected to the measured one: about 15,700 cells per slice and 35,400 in
the top at synthesis (161,000 in all), and about 26,700 per slice and
54,500 in the top as placed (268,000 in all), with 32 SRAMs. Each level
stays well below the 110,000 synthesized cells that one sign-off run can
take.

============
3 Interfaces
============

The ports, fields, transfers, registers and reset behavior are specified in
the TSR Block Interface Specification. The interfaces are summarized below.
Each group has one name prefix, one clock and one external delay.

===================  ===============  ==========  ================  =========================
Interface            Prefix           Clock       External delay    Transfer
===================  ===============  ==========  ================  =========================
Sequencer            ``seq_``         core        296 ps            valid and ready, pulses
Sampler request      ``smp_req_``     core        333 ps            one quad per cycle, credits
Sampler return       ``smp_rsp_``     core        333 ps            one quad per cycle, credits
Register file        ``rf_``          core        482 ps            one read and one write per
                                                                    cycle per slice
AHB-Lite             ``ahb_``         fabric      800 ps            zero wait states
===================  ===============  ==========  ================  =========================

=======================
4 Units and pipeline
=======================

4.1 Top units
-------------

The top holds the shared control in the units below, one module each.

====================  ===========================================================================
Unit                  Function
====================  ===========================================================================
Intake                Takes ``seq_instr`` into the in-order issue queue. A non-empty instruction
                      takes a slot and a staging entry at acceptance, and the slot table records
                      wave, destination, channel mask, active mask, coordinate register,
                      descriptor and quad count.
Issue                 Pops the issue queue and sends an issue command on the control bus, at most
                      one every four cycles. An empty instruction is popped without a command.
                      Raises ``seq_src_valid`` seven edges after each pop.
Packetizer            Scans the active mask into packets of up to four non-empty quads, takes a
                      tag per packet and sends one select per quad while it holds a request
                      credit, no earlier than seven edges after the issue that filled the entry.
                      Sideband fields wait in a delay line matched to the bus.
Request output        Captures the request bus at the north edge of the top region, joins the
                      sideband and drives ``smp_req_*``.
Return input          Registers ``smp_rsp_*`` and returns the beat's credit two cycles later.
Return lookup         Reads the tag table, drops and counts bad beats, counts returns per slot
                      with a bypass for back-to-back returns, and frees a tag after its final
                      return.
Completion scheduler  Reads the slot at the head of the completion queue under the rules of
                      section 6, sends its write-back information, raises ``seq_done_valid`` and
                      frees the slot.
Return broadcast      Registers each return-bus beat at the north edge of the top region and sends
                      its capture enables one beat early on the control bus.
Registers             AHB-Lite slave on ``fab_clk``. Limits cross to the core and the status
                      snapshot crosses back by request and acknowledge handshakes.
Reset                 Synchronizes ``core_rst_n`` and ``fab_rst_n``, gates ``seq_ready``,
                      ``smp_req_valid`` and ``smp_rsp_credit``, and sends the registered core
                      reset to the slices.
====================  ===========================================================================

4.2 Slice units
---------------

Each slice does the same work for its own lanes in the units below.

====================  ===========================================================================
Unit                  Function
====================  ===========================================================================
Control capture       Registers ``ctl_in`` and ``rst_in_n`` and repeats them north.
Register-file reader  Reads the four coordinate registers of an issued instruction into one
                      staging entry, 32L bits per cycle.
Request launch        Loads a selected quad into the launch register, which is zero otherwise,
                      and ORs it onto the request bus.
Return capture        Captures a return-bus beat with the enable registered from the control bus
                      one cycle before, and repeats the bus north.
SRAM pairs            Pair A (SRAMs 0 and 1, lanes 0 to 3) and pair B (SRAMs 2 and 3, lanes 4 to
                      7), each with a one-entry write hold register.
Write-back            A 32L-bit buffer and two information registers. Channel 0 is taken straight
                      from the second pair's SRAM output, and one enabled channel is written per
                      cycle to ``rf_wr_*``.
====================  ===========================================================================

4.3 Staging entries
-------------------

An entry is filled in four cycles, and its first select can go seven edges
after the issue. It then drains at one quad per cycle for 2L cycles. While
one entry drains the other is refilled, and the refill needs eight cycles
from the issue, fewer than the 16 cycles of a drain at L = 8 and the 8 at
L = 4. Two entries therefore keep the request link busy.

=====================
5 Buses and latency
=====================

5.1 Buses
---------

Three buses and the slice reset run the length of the strip. Only the
request bus has a register inside a slice that it passes through, the
station in slice 3, and every slice holds it behind a bypass selected by
``slice_id``, so every slice can be placed at any position. The widths are
given below at L = 8.

=========  ===============  ====  ==============================================================
Bus        Direction        Bits  Content
=========  ===============  ====  ==============================================================
Request    north to south   512   OR of the launch registers, one station
Return     south to north   614   pair write, pair read, write-back information
Control    south to north   27    issue command, select command, early capture enables
Reset      south to north   1     registered core reset
=========  ===============  ====  ==============================================================

The field layouts are given in the TSR Block Interface Specification,
section 10.

5.2 Request latency
-------------------

The request path from the staging entry of any slice to the sampler port has
four registers, against the limit of five. The station in slice 3 takes the
quads of slices 4 to 7, and slices 0 to 3 pass their own quads through their
station register one edge after the launch, so every slice has the same
depth. The edges are given below for slice 7.

=====  ==================================================
Edge   Register
=====  ==================================================
S      select command in the top's control register
S+1    control capture, slice 7
S+2    launch register, slice 7 (request latency 1)
S+3    station register, slice 3 (2)
S+4    request capture, top (3)
S+5    request output, ``smp_req_data`` (4)
=====  ==================================================

5.3 Return latency and credits
------------------------------

The return path from the sampler port to the SRAM write in slice 7 has four
registers and the SRAM edge, against the limit of six.

=====  =================================================
Edge   Register
=====  =================================================
R      return input, top (return latency 1)
R+1    return lookup, top (2)
R+2    return broadcast, top (3)
R+3    return capture, slice 7 (4)
R+4    SRAM write, slice 7 (5), or R+5 when held (6)
=====  =================================================

A write is held only when a read of the same pair shares its beat, or when
the write before it to the same pair was held. The top sends every write in
the beat after its lookup and delays only reads, so the return path never
stalls and the limit holds at every load. A return queue in front of the
lookup, as the first plan had with eight entries, could therefore never hold
a beat, and it is left out. The sampler's eight return credits cover the
loop of about four cycles from a beat to its credit.

The return credit for a beat is sent two cycles after the beat, and the
sampler can use it in the following cycle, so the return credit loop is
three cycles plus the sampler's own registers. Eight credits cover a loop of
up to eight cycles. The request credit loop is about eight cycles (three
register stages out, the sampler's input stage and the credit back), and
the limit of 16 leaves room for a sampler with a deeper input stage.

5.4 Return-link occupancy
-------------------------

A fully active wave at L = 8 needs 16 pair writes and two pair reads. A beat
carries one write and one read, so the reads fit in the beats of the writes
and the return link runs at one quad per cycle. Its write-back takes four
cycles for four channels.

===========================
6 Memories and access rules
===========================

Each slice holds L/2 single-port ``fakeram7_64x256`` SRAMs addressed by slot.
A returned quad writes one pair in one slice, and a write-back reads every
pair of every slice. The return bus is the only path to the SRAMs, so the top
sees every access and enforces the rules below.

1. A beat carries at most one pair write and one pair read, and the
   write-back information rides with the second read.
2. In the slice that the write names, a read of the same pair goes first and
   the write waits one cycle in that pair's hold register. A hold register
   can be reloaded in the cycle it drains, so writes in a row to one pair
   each wait one cycle.
3. The top never sends a read of pair p in a beat in which the hold register
   of pair p in any slice is full. At most one hold register can be full,
   because a beat carries at most one write, and the top tracks it. Reads
   are delayed, never writes.
4. A slot's reads enter the bus at least two beats after its last write, so
   a held write lands before the read.
5. The write-back information enters the slice's second information register
   and becomes current when channel 0 of its slot is written, so the next slot
   can be read while the current one is still being written.
6. Only the slot at the head of the completion queue is read. A slot is freed
   when both of its reads are on the bus.
7. The next slot's first read enters the bus at least max(N-1, 1) beats after
   the current slot's last read, where N is the current slot's number of
   enabled channels. The write-back buffer is then never overwritten before
   its last channel has been taken.

Rule 7 follows from the buffer timing. With the first read in beat e, the
buffer is loaded at edge e+3 and channel k leaves at edge e+4+k, so the last
use is at e+3+N. The next slot's buffer load at e'+3 must not come earlier,
which gives e' >= e+N, one beat less after the second read at e+1. At L = 4
the single read is the last read, and the same bound holds when channel 0
leaves from the SRAM output one edge earlier.

The SRAM model is the project's own, because the kit ships only a stub. Its
timing is typical only, so every figure that rests on it is an estimate.

==========================
7 Clocks, resets and modes
==========================

The block has two asynchronous clocks, listed below.

=============  ==============  ===========  =========================================
Clock          Functional      Shift        Sinks
=============  ==============  ===========  =========================================
``core_clk``   740.7 ps        10 ns        top logic, eight slices, 32 SRAMs
``fab_clk``    2000 ps         10 ns        AHB-Lite slave and its side of the handshakes
=============  ==============  ===========  =========================================

``core_rst_n`` is the shader core's reset, shared with the sequencer, the
sampler's side of the link and the register-file banks. It enters a
two-stage synchronizer on ``core_clk`` that has no asynchronous clear, so the
pin is sampled at a clock edge on assertion as well as on release and never
reaches the D input of a synchronous reset directly. The synchronized reset
gates ``seq_ready``, ``smp_req_valid`` and ``smp_rsp_credit`` in the cycle in
which it falls, one edge before the registers behind them are cleared, so
that no transfer is taken at a reset edge. The top registers the synchronized
reset before sending it north, and each slice registers it again, so the
slices enter and leave reset two edges after the top. The top sends no
control command in its first two cycles after release, because a command then
would reach slices that are still in reset.

``fab_rst_n`` is HRESETn, which the fabric can assert and release at any
time. It has its own two-stage synchronizer on ``fab_clk``. The AHB-Lite
address phase is registered without reset, and a write in its data phase
takes precedence over the reset of the two limits, so a transfer in the first
cycle after the pin rises lands while the synchronized reset is still low.
After either reset the fabric side sends its whole register image to the core
once, and the core runs on the defaults until it arrives. The core sends its
status snapshot continuously, so the AHB-Lite copies follow a reset of either
side without a special case. A handshake's held word is not reset, and a send
starts only when request and acknowledge are both low.

No flip-flop has an asynchronous reset, the synchronizers included, because
the kit has no scan flip-flop with one. In test mode
both synchronizers are bypassed, so that scan controls the resets from their
pins. The edges at which each domain enters and leaves reset, and the minimum
assertion widths, are given in the TSR Block Interface Specification,
section 8.

The two modes are below.

========  ===========  =============  ==============================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ==============================================
func      0            0              normal operation at the functional periods
shift     1            1              scan shift with both clocks at 100 MHz
========  ===========  =============  ==============================================

Every clock gate is an ``ICGx1`` cell behind the clock-gate wrapper, with its
test enable on ``scan_en``. Scan flip-flops are swapped in after the
floorplan and stitched by location into chains of about 1000 flip-flops at
most, with a lockup latch where a chain leaves a slice and no chain ending on
a synchronizer's first stage. The flow's own constraints leave ``scan_en``
free, so that shift paths get hold repair.

===========
8 Floorplan
===========

The outline below is the first estimate. It is replaced by the outline that
the first synthesis gives at 58% slice utilization, and it is fixed at RTL
freeze.

=====================  ==============  ===============================================
Region                 Size (um)       Position
=====================  ==============  ===============================================
Die                    204 x 848       strip, about four times as tall as wide
Top region             204 x 58        south end, full width
West column (top)      8 wide          west edge, from the top region to the north edge
Slices 0 to 7          196 x 88 each   stacked north of the top region, slice 0 south
Channels               10              between the top region and slice 0, and between
                                       slices, 12 at most
North strip (top)      4 tall          above slice 7, tie cells for unused inputs
=====================  ==============  ===============================================

The height is 58 + 8 x 88 + 8 x 10 + 4 = 846 um, rounded up to 848 um. The
width is 8 + 196 = 204 um. The slice and top areas are derived below. The
macro size is that of the abstract SRAM model, so the figures are estimates.

=====================================  ==========  ============================================
Item                                   Value       Derivation
=====================================  ==========  ============================================
Slice outline                          17,248 um2  196 x 88
SRAMs                                  6,224 um2   4 x 33.25 x 46.8
SRAM pin channels                      1,872 um2   2 x 20 x 46.8
Standard-cell area available           9,152 um2   outline less SRAMs and channels
Cell area at 58%                       5,308 um2   about 0.18 um2 for each of 30,000 cells
SRAM row width                         173 um      4 x 33.25 + 2 x 20, leaving 23 um west of it
Top region                             11,832 um2  204 x 58
Top logic                              6,200 um2   about 13,500 flip-flops (first synthesis)
Top utilization                        52%         6,200 / 11,832
=====================================  ==========  ============================================

The register-file pins of slice s lie on the die's west edge beside slice s,
and each passes through one buffer in the west column, because every top
port needs a buffer. The sampler, sequencer, AHB-Lite, clock, reset and scan
pins lie on the south edge. The east and north edges have no pins. The top's
request capture and return broadcast registers sit along the north edge of
the top region, so the rest of its height faces the sampler.

Inside a slice the SRAMs form one row along the south edge at the east end,
as two face-to-face pairs (orientations MY and R0) with a pin channel of
about 20 um in each pair. The register-file port registers sit along the west
edge. The band north of the SRAM row holds the staging entries, the launch
and capture registers and the bus repeaters. The bus plan is given in the TSR
Bus Plan.

The routing layers are used as follows.

======  ==============================================  ==============================================
Layer   Slice                                           Top
======  ==============================================  ==============================================
M1, M2  cell rails and local routing                    the same
M3, M4  local routing, west pins on M4                  the same, port hops in the west column
M5      bus pins and feedthroughs, vertical straps      channel wires between slices
M6      horizontal straps, supply pins                  the same in the top region
M7      not used                                        clock spine, scan and reset wires over slices
M8, M9  not used                                        power straps, stacked vias to the slice M6
======  ==============================================  ==============================================

The core clock enters on the south edge, drives the tree of the top region
and a spine in the west column, and reaches each slice's clock pin on its
west edge. The tree is balanced so that slice and top registers share one
mean arrival.

=========
9 Budgets
=========

9.1 Strip traverse
------------------

The critical path is the strip traverse. A return bit leaves the top and
is captured in slice 7 in the same cycle. A request bit leaves slice 7 and
is captured in the station of slice 3, and leaves that station and is
captured in the top, each in one cycle. A slice crossing is 98 um of M5 (88
um of slice and 10 um of channel) and, on the request bus, an input buffer,
one complex gate and an output buffer (as built, an inverting port buffer,
an OAI21 gate and a buffer). The budget at the slow corner with
the 5% derate is derived below.

===================================  ==============  ==============  ==============
Item                                 Request,        Request,        Return (ps)
                                     to station      to top
===================================  ==============  ==============  ==============
Period                               740.7           740.7           740.7
Setup uncertainty                    22              22              22
Derate on clock latency              46              46              46
Launch                               160             160             80
Slices passed through                300 (3 x 100)   300 (3 x 100)   350 (7 x 50)
Capture with setup                   150             60              130
Margin                               62.7            152.7           112.7
===================================  ==============  ==============  ==============

The derate is 5% of about 460 ps of clock latency on each side of the path
that is not common, 2 x 460 x 0.05 = 46 ps. The request launch runs from the
clock pin of slice 7, or of the station's slice, to its ``req_out`` pin, and
its capture from the top region's north edge to the capture register, or
from the ``req_in`` pin of slice 3 to its station register. The return
launch runs from the broadcast register to the top region's north edge, and
its capture from the ``ret_in`` pin of slice 7 to the capture register.

Without the station, seven request crossings of 65 ps each left 37.7 ps,
and placed timing left 14 ps, under the 30 ps at which section 11 takes the
station. Each port of a crossing also needs its own buffer, which costs
about 20 ps a crossing and could not fit seven times. With the station no
cycle holds more than three crossings, so the crossing budget rises to 100
ps and the launch budget to 160 ps. Slices 0 to 3 send their own quad
through their station register one edge after the launch, so every slice
has the same request depth of four cycles.

The capture figures include the capturing flop's setup time. The first plan
gave 30 ps and 40 ps, which no scan flop of the kit can meet because its
setup alone is about 50 ps at the slow corner (seen on the first placed
slice). They were raised to 60 ps and 130 ps. The return capture also
holds the spread of the capture registers' clock arrivals, about 30 ps
either side of the slice's mean, seen on the first routed slice.

9.2 Port budgets
----------------

Every slice port has an input or output delay in each mode, set by the
slice's constraints, and the rest of the cycle is the slice's own. The bus
ports are set so that each slice takes exactly its share of the strip
traverse of section 9.1. The register-file, test and strap ports do not lie
on the traverse. The delays are derived below, with T the period (740.7 ps
in ``func``, 10 ns in ``shift``), U the setup uncertainty of 22 ps and D the
clock derate that a bus port gives back.

==============================================  ===============  ============================================
Delay                                           Value (ps)       Derivation
==============================================  ===============  ============================================
D, the derate given back                        21               5% of about 210 ps of slice insertion, at
                                                                 both ends of a bus path
``req_out``                                     T - U - 160 - D  launch budget of 160 ps
``req_in``, maximum                             60               160 - 100, a launch less one crossing
``req_in``, minimum                             25               the earliest ``req_out`` of the slice above,
                                                                 49 ps after its mean clock arrival at the
                                                                 fast corner, less 20 ps of spread between
                                                                 the slices' clock arrivals at the top
``ret_in``, ``ctl_in``, ``rst_in_n``, maximum   T - U - 130 - D  capture budget of 130 ps, setup included
``ret_in``, ``ctl_in``, ``rst_in_n``, minimum   15               clock to output of the top's broadcast
                                                                 register at the fast corner
``ret_out``, ``ctl_out``, ``rst_out_n``         80               130 - 50, the capture budget less one
                                                                 crossing
``rf_*``, input and output                      534              482 + 25 + 27
Test ports                                      200              the top's scan repeaters and wires
``slice_id``                                    0                a tied strap, bounded by one period
==============================================  ===============  ============================================

The 25 ps is the west-column buffer and its wires between the top port and
the slice pin. The 27 ps is the part of the clock derate that the top adds to
a register-file path: the slice's registers sit about 470 ps down the top's
clock tree, and 5% of that at both ends exceeds the derate of the slice's own
tree by 27 ps. D is given back because a bus path is checked in the slice
against the mean clock arrival, derated late at one end and early at the
other, while the flat traverse of section 9.1 already holds that derate.

The port budgets that follow are listed below. Delays are in ps, maximum
and minimum, against the mean clock arrival of the slice's registers. The
budget inside the slice is measured pin to pin at the slow corner with
derates, setup included where a path ends at a register, and the share is
that of the 740.7 ps cycle of the traverse.

=================  ====  ==============  ==============  ===================================  ============================
Port               Dir   ``func``        ``shift``       Inside the slice                     Share of the traverse
=================  ====  ==============  ==============  ===================================  ============================
``req_in``         in    60 / 25         60 / 25         100 to ``req_out``, 150 to the       one of three crossings,
                                                         station register                     13.5%, or the station
                                                                                              capture, 20.3%
``req_out``        out   537.7 / 0       9797 / 0        160 from the clock                   the launch, 21.6%
``ret_in``         in    567.7 / 15      9827 / 15       50 to ``ret_out``, 130 to a          one of seven crossings,
                                                         register                             6.8%, or the capture, 17.6%
``ret_out``        out   80 / 0          80 / 0          50 from ``ret_in``                   the end of that crossing
``ctl_in``         in    567.7 / 15      9827 / 15       as ``ret_in``                        as ``ret_in``
``ctl_out``        out   80 / 0          80 / 0          as ``ret_out``                       as ``ret_out``
``rst_in_n``       in    567.7 / 15      9827 / 15       as ``ret_in``                        as ``ret_in``
``rst_out_n``      out   80 / 0          80 / 0          as ``ret_out``                       as ``ret_out``
``rf_*``           both  534 / 0         534 / 0         184.7, or 9444 in ``shift``          none
``scan_in``        in    200 / 0         200 / 0         518.7, or 9778 in ``shift``          none
``scan_en``        in    200 / 0         200 / 0         518.7, or 9778 in ``shift``          none
``scan_out``       out   200 / 0         200 / 0         148.4, or 4778 in ``shift``, from    none
                                                         the lockup latch, which opens on
                                                         the falling edge
``test_mode``      in    200 / 0         200 / 0         518.7, or 9778 in ``shift``          none
``slice_id``       in    0 / 0           0 / 0           one period, a maximum delay          none
``core_clk``       in    740.7 period    10000 period    210 of mean insertion                21 of the 46 ps of clock
                                                                                              derate, 2.8%
=================  ====  ==============  ==============  ===================================  ============================

The crossings keep 100 ps and 50 ps in the ``shift`` mode as well, because
both ends of a crossing are fixed delays. In both sign-off modes
``test_mode`` is held by case analysis (0 in ``func``, 1 in ``shift``). So is
``scan_en``, at its port in ``func`` and in ``shift`` at every pin that its
buffer tree reaches but the clock gates' ``SE`` pins, because a constant 1
there stops the rising clock at the gate in OpenROAD's timer. Their delays
therefore bind only in the flow's own constraints, which leave them free,
and in ``shift`` at the clock gates. The slice's sign-off configuration carries the ``func``
delays as its port bounds, with the constraints' ``BUFx4`` driver on every
input and their 10 fF load on every output.

Note that the constraints hold ``req_in`` to its crossing only. They leave
a path from ``req_in`` to the station register about T - U - 60 - D =
637.7 ps, so the 150 ps of the station capture is held by the slice port
budget check alone, and by flat timing across both levels.

``make port-budgets`` measures the budget of every row on the routed slice
at the functional period, with the case analysis of the test ports lifted.
On run 021 every class is within its budget except the request crossing,
100.7 ps on two bits, which the pending list carries. The test, strap and
clock figures are 372.2 ps (``scan_en``), 115.3 ps (``scan_out``), 423.3 ps
(``test_mode`` to the SRAM enables), 418.7 ps (``slice_id``) and 205.2 ps
of mean insertion.

The top's own port paths keep 444.7 ps at the sequencer, 407.7 ps at the
sampler and 1200 ps at the AHB-Lite port.

9.3 Other budgets
-----------------

The static IR drop limit of 3% per rail is shared as 2.0% for the top level
and 1.0% for the slice, because the drops of the two levels add. Each SRAM
is assumed to draw 3 mW. At most 35% of cells are SLVT. Every cell on a bus
crossing is SLVT, three per request bit and one per other bit, 2,178 in a
slice, which is 8.2% of its 26,703 placed cells. The whole slice of run 021
is 21.9% SLVT.

===============================
10 Verification and sign-off
===============================

The sign-off levels are ``tsr_slice`` and ``tsr_top``, each in the modes
``func`` and ``shift``. The slice is tested in place by the top-level
testbench. The checks are distributed as follows.

================================  ===================================================================
Where                             What runs
================================  ===================================================================
Testbench (simulator)             Self-checking top-level testbench against a reference model, with
                                  the directed cases of the TSR Design Review, random traffic, each
                                  reset alone in mid-traffic, and the sustained workload that
                                  reports the throughput figure and gives the activity for power.
                                  It checks both latencies cycle-exact.
Protocol models                   A message model of the tag, credit and slot protocol and a
                                  cycle model of the return-bus pipeline, run by ``make model``.
CI                                Lock, design and testbench checks of the sign-off command with
                                  mutants, the flow through detailed routing at both levels, the
                                  equivalence check, the early sign-off check and the floorplan and
                                  scan target check.
Project scripts                   Scan shift through every chain, the four-state reset check,
                                  flat timing of both levels with extracted parasitics, the register
                                  count on every bus bit, utilization, channel width, SLVT share,
                                  pin sides, the sum of the two IR drops and the slice port budgets.
``make signoff``                  Every level from a clean checkout to GDS, then the sign-off
                                  command and the project scripts.
================================  ===================================================================

The protocol models are written before the RTL of the tag, credit and slot
logic and of the return-bus scheduler. The message model is sized at the
smallest size at which returns collide, and a message that a state does not
expect is an error. The cycle model follows a slice's two pairs, their hold registers, the
buffer and the information registers, with only the stalls and bypasses of
section 6. Both check ownership, data, order and deadlock. Their results and
what they leave out will be recorded here. They have not been run yet.

=========
11 Risks
=========

The main risks and their responses are listed below.

==================================  ==============================================================
Risk                                Response
==================================  ==============================================================
Request traverse margin             The margin was 38 ps in SLVT and about 10 ps in LVT, and placed
                                    timing showed 14 ps. The request-bus station was therefore
                                    added in every slice behind a bypass selected by ``slice_id``,
                                    as the TSR Bus Plan describes.
Congested SRAM pin channels         Each channel carries about 1000 nets. A global route of the
                                    slice floorplan with only the SRAMs, pins, supply grid and bus
                                    nets is run before the outline is frozen.
Top region utilization              Trial synthesis of the top's own logic gives its area before
                                    the outline is frozen.
Cell count beyond sign-off          L is lowered to 4, which roughly halves the slice and needs
                                    two SRAMs in each.
Typical-only SRAM model             Figures that rest on it are marked as estimates.
==================================  ==============================================================
