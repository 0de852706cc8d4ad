.. ============================================================================
   integration.rst
   Chip integration of the block
   ============================================================================

########################
TSR Integration Notes
########################

========
1 Design
========

The TSR block is the texture request splitter and reassembler of one wave64
shader core, and each of the 64 shader cores holds one instance. It takes
sample instructions from the wave sequencer, reads the coordinates of the
active lanes from the eight register-file banks, sends them to the texture
sampler one quad per cycle, gathers the texels that return out of order and
writes each completed instruction back to the register file. A 32-bit
AHB-Lite port holds its credit limits and error counters. The function at
the ports is specified in the TSR Block Interface Specification.

The block is handed over as one hard macro, ``tsr_top``, in ASAP7. Its
outline is 204.228 x 754.920 um, a strip about four times as tall as it is
wide. Inside it, eight copies of the hardened slice ``tsr_slice`` are
stacked north of the top's own region at the south end. The slices are not
placed separately by the chip, but their views are handed over as well,
because the top's netlist and parasitics hold each slice as one cell.

The register-file banks lie to the west of the block and the shader's local
memory to the east. The sampler, the sequencer and the AHB-Lite fabric
connect at the south edge.

======
2 Pins
======

Every signal pin lies on the west or the south edge, and the supply pins
are the M9 straps over the whole block. The pins are listed below by edge.

======  =====  ======  =======================================================
Edge    Layer  Count   Pins
======  =====  ======  =======================================================
West    M4     4,400   ``rf_*``, each at the height of the slice pin that it
                       feeds or reads, so the bank of slice s faces slice s
South   M5     512     ``smp_req_data``
South   M5     512     ``smp_rsp_data``
South   M5     405     clocks, resets, scan and test, sequencer, sampler
                       sideband and credits, AHB-Lite
North   none   0
East    none   0       the edge faces the shader's local memory
Top     M9     2       ``VDD`` and ``VSS``, ten straps each (section 5)
======  =====  ======  =======================================================

The order of the other south pins, from west to east, is given in the TSR
Top-Level Floorplan, section 5.2. ``core_clk`` lies at the west end and
``fab_clk`` and ``fab_rst_n`` at the east end, beside the AHB-Lite pins.
The exact pin shapes are those of the hand-off LEF.

=====================
3 Clocks and resets
=====================

The block has two asynchronous clocks, listed below. Both run at 100 MHz
in the scan shift mode.

=============  ==========  ==========  ==========================================
Clock          Functional  Shift       Sinks
=============  ==========  ==========  ==========================================
``core_clk``   740.7 ps    10 ns       top logic, eight slices, 32 SRAMs
``fab_clk``    2000 ps     10 ns       AHB-Lite slave and its side of the
                                       register handshakes
=============  ==========  ==========  ==========================================

Each clock has its own tree inside the block, and the slice trees are
balanced against the top's registers. The insertion delay at each corner is
part of the hand-off timing models. The port delays of the constraints are
counted from the mean clock arrival at the block's registers, not from the
clock pin, so the chip's tree must deliver ``core_clk`` to the sequencer,
sampler and register-file banks at that arrival, and ``fab_clk`` to the
AHB-Lite fabric in the same way.

``core_rst_n`` is the shader core's reset, shared with the sequencer, the
sampler's side of the link and the register-file banks. ``fab_rst_n`` is
the fabric's HRESETn. Each pin passes a two-stage synchronizer on its clock,
which takes the assertion as well as the release at a clock edge, so a reset
is seen only while its clock runs. A chip that asserts ``core_rst_n`` with
``core_clk`` stopped does not reset the block. Either reset can be asserted
alone. A core reset alone leaves the AHB-Lite registers as they are, and a
fabric reset alone leaves the core ports running. The minimum width of each
reset, the order of the two at power-up, and what each reset does at every
port, during the reset and after its release, are specified in the TSR Block
Interface Specification, section 8 (Resets).

==============
4 Port budgets
==============

The external delay that the chip may use at each interface is given in the
TSR Block Plan, section 3, and the budgets derived from it in section 9.2
of the same document. They hold in both modes. The hand-off constraints
apply them under the conditions below.

==========================  =====================================================
Condition                   Value
==========================  =====================================================
Reference of every delay    clock pin of the block's register nearest the mean
                            arrival of that port's clock
Input driver                ``BUFx4_ASAP7_75t_R``
Output load                 10 fF
Clock uncertainty           22 ps for setup, 8 ps for hold
==========================  =====================================================

The load of 10 fF is also written into the top's timing models as the
``max_capacitance`` of every output, so the chip's wire and load at each
output must stay within it. The ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` ports keep 200 ps outside the block. ``core_rst_n`` and
``fab_rst_n`` have no input delay and no hold check, and are bounded to one
core period and one fabric period respectively.

============
5 Power grid
============

The block's supplies are ``VDD`` and ``VSS``. Its own grid runs from the
cell rails up to M9, and every M9 strap is a supply pin, so the chip's grid
must meet each of them from above along its length. The straps above M7
are listed below.

=====  ==========  ==========  ==========  ===========  ============  ================
Layer  Direction   Width (um)  Pitch (um)  Offset (um)  Spacing (um)  Extent
=====  ==========  ==========  ==========  ===========  ============  ================
M8     horizontal  1.600       10.800      2.000        1.000         whole die
M9     vertical    1.600       21.600      2.000        1.000         whole die, pins
=====  ==========  ==========  ==========  ===========  ============  ================

Each pitch holds one ``VSS`` and one ``VDD`` strap, the spacing apart. On M9 the first pair
lies at x = 1.2 to 2.8 um (``VSS``) and 3.8 to 5.4 um (``VDD``), and ten
pairs repeat at 21.6 um. The M9 straps reach 9 nm past the north and south
edges of the outline.

The specification allows a static IR drop of 3% per rail, with 3 mW assumed
for each SRAM. The drop is taken at the typical corner, where 3% of 0.70 V
is 21 mV. The drops of the two levels add, so the share is set as follows.

=============  ======  ==============================================
Level          Share   Measured from
=============  ======  ==============================================
``tsr_top``    2.0%    the M9 straps to the slices' supply pins and
                       the top's own cells
``tsr_slice``  1.0%    the slice's M6 supply pins to its cells
Block          3.0%    the M9 straps to every cell
=============  ======  ==============================================

Every figure is taken with each M9 strap held at the supply along its whole
length. The drop of the chip's grid down to those straps is not part of
the 3%. The measured drops rest on the typical-only SRAM model and are
estimates. They are given in the README's table of targets and results.

============
6 Keep-outs
============

The hand-off abstract closes every layer from M1 to M9 over the whole
outline and keeps the real shapes only within 1 um of the edges, where the
chip's wires meet the pins. On the pin layers (M4 and M5 of the slice)
those shapes are exact, each pin carries its own wire within the band, and
the cut layer between them (V4) is closed over the band, so that a pin is
reached in its own layer. The chip routes nothing across the block, and
M8 and M9 above it belong to its power grid alone. The east edge faces the
shader's local memory and has no pins, and the north edge has none either.

======================
7 Scan and test modes
======================

The block is timed in the two modes below.

========  ===========  =============  ==============================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ==============================================
func      0            0              normal operation at the functional periods
shift     1            1              scan shift with both clocks at 100 MHz
========  ===========  =============  ==============================================

``test_mode`` selects the reset source and is static in every mode. With
it at 1, each reset pin reaches the flip-flops directly and bypasses its
synchronizer, so that the tester controls the reset. Every clock gate has
its test enable on ``scan_en``. In the functional mode ``scan_out`` carries
no information.

The shift constraints hold ``scan_en`` at 1 on every pin that its buffer
tree reaches except the clock gates' ``SE`` pins, which stay free. A
constant 1 on a gate's ``SE`` pin makes OpenROAD's timer, and OpenSTA,
disable the gate's clock arc that has no condition, so that only the
falling edge passes the gate and the registers behind it go untimed with
only a warning. A chip that times the block's scan shift with its own
constraints should hold ``scan_en`` in the same way. The transition of
``scan_en`` into the flops, between shift and capture, is timed in neither
mode.

The block has 80 chains, each with its own ``scan_in`` and ``scan_out`` bit.
A chain ends in a lockup latch where it leaves a slice or changes clock
tree. The scan flip-flops drive only an inverted output, so a chain with an
odd number of inversions returns its bits inverted. The chains below were
traced by ``make scan-shift`` on the routed netlists that the hand-off views
are written from, and the shift simulation of every chain passed.

===========================  =========  ==============  =================  ==========
Ports                        Chains     Clock           Flip-flops         Inverted
===========================  =========  ==============  =================  ==========
``[0]`` to ``[13]``          top        ``core_clk``    912 each           no
``[14]``                     top        ``core_clk``    901                yes
``[15]``                     top        ``fab_clk``     127                yes
``[16+8s]`` to ``[22+8s]``   slice s    ``core_clk``    784 each           no
``[23+8s]``                  slice s    ``core_clk``    780                no
===========================  =========  ==============  =================  ==========

The chains hold 63,940 flip-flops. The longest has 912, so one load takes
912 shift cycles.

===========
8 Registers
===========

The AHB-Lite slave runs on ``fab_clk`` with zero wait states and decodes
``ahb_haddr[11:2]``, so the chip's decoder gives it a window of 4 KB and
drives ``ahb_hsel``. The register map, the access rules and the values that
cross between the clocks are given in the registers document (Registers and
their crossings, sections 2 to 4) and in the TSR Block Interface
Specification, section 7.

=========
9 Views
=========

``make handoff`` writes the views of each level from its final database
into ``build/handoff/tsr_top`` and ``build/handoff/tsr_slice``. They are
generated, never committed. Each folder also holds a README on its views
and a MANIFEST that names every file, its source and the
commit of the checkout that wrote it. The views of a level are listed
below, with ``tsr_top`` standing for the level.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``tsr_top.gds``        layout stream, with the slices' streams merged in
``tsr_top.lef``        abstract: outline, pins and obstructions
``tsr_top_SS.lib``     timing model at SS, 0.63 V, 100 C
``tsr_top_TT.lib``     timing model at TT, 0.70 V, 25 C
``tsr_top_FF.lib``     timing model at FF, 0.77 V, 0 C
``tsr_top.v``          routed netlist without tap, fill and decap cells
``tsr_top.spef``       extracted parasitics, for every corner
``tsr_top.func.sdc``   constraints of the functional mode
``tsr_top.shift.sdc``  constraints of the scan shift mode
=====================  ==========================================================

Each timing model is written in a session with only its own corner's
libraries loaded, and the top's model times the slices by the slice's model
of the same corner. A session with several corners loaded gives every model
the slow clock-to-output. The driving cell of the constraints is left out of
the models, because it would be counted into every arc.

The platform's extraction rules hold a single corner, and its RC settings a
single set of layer values. There is therefore one SPEF file for each level,
and it serves SS, TT and FF alike.

Each SDC file is written from a session on the routed database with the
project's constraints of that mode, so that it stands alone. The clocks are
propagated, every port delay names its reference pin, and the units are ps
and fF. ``make handoff`` reads each file back into a fresh session and
fails on any message while it is read, or on a worst setup or hold slack or
a total negative slack that differs from the project's constraints.

The release that the views belong to is named below.

==================  ==========================================================
Item                Value
==================  ==========================================================
Release             1.2, tag ``v1.2``
Layouts             slice of run 052 and top of run 053, built by the flow
                    of ``0f38a7d``
Sign-off runs       record 035: release runs of the sign-off command at
                    ``c992161``, SIGNOFF PASS at both levels
Superseded          release 1.1, commit ``a2afb4d`` (tag ``v1.1``), layouts of
                    runs 039 to 042, record 032
==================  ==========================================================

=====================
10 Known limitations
=====================

* The SRAM model is the project's own, because the kit ships only a stub,
  and its timing is typical only. Every figure that rests on it, the SRAM
  paths, the power and the IR drop among them, is an estimate.
* The platform has no layout of the SRAM, so each SRAM cell in the streams
  is left empty and is treated as a black box.
* The timing models leave out the exceptions that name a ``-through`` or
  ``-to`` point, so a model can be tighter than the block that it stands
  for.
* The top's timing models bound every output at 10 fF, and the slice's at
  24 fF, the largest load on a slice pin inside the top.
* The top's worst setup and hold slack in sign-off, which times each slice
  by its view, is +4.26 ps and +2.23 ps, the hold on a register-file read
  input of slice 6 at FF (records 034 and 035). The chip should take the
  block's register-file input budget as exact, with no margin left in it.
* The stand-alone SDC files of the hand-off hang every port budget on the
  clock pin of one register as a reference pin, as sign-off's SDC helper
  does in the layout tool. A timer that checks an output budget against
  that pin's early clock arrival, as the layout tool's does, reads the
  block's output budgets 29.5 ps (slice) and 47 to 52 ps (top) worse than
  sign-off, which takes the same arrival at both ends of the check (records
  023 and 028). When ``make handoff`` reads the files of this release back
  in the layout tool, the slice's worst setup reads -27.6 ps and its worst
  hold -0.03 ps, on the ``ctl_in[21]`` capture that sign-off passes at
  +0.85 ps; the top reads +0.007 ps and +2.17 ps (record 035). OpenROAD's
  timer, with sign-off's helper and the project's constraints, reads
  sign-off's figures. The slice closes its
  outputs on the stricter, early reading (record 032), and flat timing in
  the layout tool, on the constraints that OpenROAD resolved, reads setup
  +1.0 ps at SS (record 035).
* The slice's timing views agree with flat timing within 3.9 ps on every
  strip traverse, in both modes and at both corners (record 035).
* Every miss that is still open stands in the sign-off configuration's
  pending list (``signoff/pending``), with its figure and cause.
