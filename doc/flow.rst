.. ==========================================================================
.. flow.rst
.. Slice layout flow, settings and runs
.. ==========================================================================

============================
TSR slice layout flow
============================

1. Design
=========

The slice (``tsr_slice``) is taken from RTL to a routed GDS by one Tcl
script per stage, driven by ``mk/flow.mk``. Each stage reads the previous
stage's database, adds one step and saves its own checkpoint under
``build/tsr_slice``. A stage is rerun only when the checksum of one of its
inputs changes. The tools that run each step are listed in ``tools/``.

The stages are as follows.

===== ============= ============================= ===========================================
Stage Target        Script                        Result
===== ============= ============================= ===========================================
1     ``synth``     ``tools/synth.tcl``           ``1_synth.v``
2     ``floorplan`` ``flow/floorplan.tcl``        outline, SRAM row, pins, taps
3     ``pdn``       ``flow/pdn.tcl``              rails and straps on M1, M2, M5, M6
4     ``scan``      ``flow/scan_swap.tcl``        scan flip-flops in place of plain ones
5     ``place``     ``flow/place.tcl``            bus cells, placement, chains, repair
6     ``cts``       ``flow/cts.tcl``              clock tree, hold and setup repair
7     ``groute``    ``flow/groute.tcl``           global route, repair on routes
8     ``route``     ``flow/route.tcl``            decap, fill, bus nets first, detailed route
9     ``final``     ``flow/eco_find.tcl``         setup ECO list on the routed database
9     ``final``     ``flow/final.tcl``            ECO swaps, ``final.odb``, ``.def``, ``.v``
9     ``final``     ``flow/final_parasitics.tcl`` ``final.spef``, extracted from the DEF
9     ``final``     ``flow/final_timing.tcl``     slack at each corner, one session each
9     ``final``     ``flow/gds.py``               ``final.gds``
===== ============= ============================= ===========================================

Every stage from the floorplan on saves a database, and every stage from
placement on also a DEF. ``make equiv-tsr_slice`` proves the netlist of the
last stage reached equal to the RTL (section 7).

``make trial-bus-route`` is a separate check of the floorplan (section 8).

2. Settings by stage
====================

The settings stand in ``flow/settings/tsr_slice.tcl``. The main ones are
given below.

=============== ========================== ============================
Stage           Setting                    Value
=============== ========================== ============================
floorplan       starting utilization       58%
floorplan       die width                  196.020 um
floorplan       height step                1.080 um (four rows)
floorplan       SRAM pin channel, halo     20.0 um, 2.0 um
floorplan       signal and clock layers    M2 to M6, M4 to M6
floorplan       tap distance               24 um
pdn             M5 straps                  0.120 um, pitch 5.400 um
pdn             M6 straps (supply pins)    0.288 um, pitch 5.400 um
place           density, seed              0.70, 1
place           request, return band rows  7, 6
place           launch flop, inverter      SDFHx4 SLVT, INVx3 SLVT
place           port buffer                BUFx4 RVT
place           register-file band         12.0 um at the west edge
cts             clock buffers              BUFx12 SLVT
cts             sinks per cluster          24
cts             skew bound                 30 ps
cts             setup, hold margin         5 ps, 10 ps (hold at SS and FF)
cts             SRAM clock buffer          BUFx12 SLVT
cts             capture tap buffer         BUFx2 RVT
groute          capacity held back         30% on M2 to M6
groute          kept from hold repair      ``rf_rd_data``, south bus inputs
groute          SLVT capture tap below     10 ps of setup slack
route           decap and fill             DECAP x1 to x10, FILLER, all Vt
scan            chains                     8
=============== ========================== ============================

Cells smaller than x1 drive are not used, nor ``DFFHQx4``, which has no
scan twin. Scan flip-flops, the bus cells and the clock gates that the RTL
instantiates stay free for repair to size, except the launch registers and
their inverters (section 6).

3. Outline
==========

The slice width is the strip width less the top's west column
(204.228 um - 8.208 um = 196.020 um). The height holds the synthesized
cells and the four SRAMs at the starting utilization and is rounded up to
whole groups of four rows.

.. math::

   h = \left\lceil \frac{2480.0 + 6224.4}{0.58 \times 196.020 \times 1.080} \right\rceil \times 1.080 = 76.680\ \mathrm{um}

The outline was 196.020 um by 76.680 um on the RTL at its freeze, with
57.9% utilization at the floorplan, and is frozen with it. The station
registers and the request bit cells raised the floorplan's own estimate to
81.0 um, so the height is now set to the frozen value, which gives 60.6% at
the floorplan, 66% placed and 70% at the end.

A strip of 0.24 um along the west edge is kept free of cells and of the
slice's own wires on M2, M3, M5 and M6, and the abstract carries it as
obstructions on M2, M3 and M6. The top's wires then reach the west pins on
M4 without meeting the slice's wires, and the top keeps its own cells and M2 and M3
wires 0.108 um west of each slice.

The slice's abstract (``flow/abstract.tcl``) closes each layer in use and
keeps the real shapes only within 1 um of the edges. The layout tool grows
those shapes by its default bloat, which merged them into one obstruction
over every pin column and the wire that leaves each pin, and the top's
router then left markers beside one west pin of each slice. On the layers
that carry signal pins, M4 and M5, ``flow/abstract_pins.py`` therefore puts
the exact shapes of that band in place of the grown ones, from a second,
exact abstract of the same database, and each exact shape that overlaps a
signal pin, which can only be that pin's own metal, joins the pin (record
032).

The south and north rows are left out, so that the rows fill 0.270 um to
76.410 um. A rail on a die edge lies half outside the die, and the via
stacks that joined the edge rails to the M5 straps carried 18 VSS straps
23 nm past the north edge, into the channel between slices, and 7 as far
past the south edge. Every supply shape now lies inside the die.

4. Bus cells
============

Every request bit passes an ``INVx4`` port buffer, an ``OAI21x1`` merge
gate and a ``BUFx12f`` output buffer, and takes its own launch and station
registers through an ``AOI21xp5`` local gate (record 034), and every
return, control and reset bit one ``BUFx12f`` buffer, all SLVT and
instantiated in the RTL. Each return bit
that a register takes also has a ``BUFx2`` tap cell on its repeater's
input, from the RTL. Before global placement each cell is found from the
output pin that it drives (a tap from its repeater's input net), kept from
repair with its port nets, and placed at the x of that pin, which its input
pin on the other edge shares. All cells of a bus share one starting height,
and a short legalizer in ``flow/bus_cells.tcl`` spreads them over the rows
of their band, west to east, clear of the taps. The cells are then fixed.

The request band starts on the first row above the SRAM row and its halo
(48.87 um) and takes seven rows, and the return band starts above it
(50.76 um) and takes six. Nothing can sit lower over the SRAMs. At that
height a return bit runs about 50 um to its buffer and 26 um on to the
north pin, and the capture registers take the tap's output, so that no
input check of the slice depends on the load on an output (record 033). A request bit's output buffer
drives its long wire south, and its launch and station registers, which
get the fast ``SDFHx4`` flop and ``INVx3`` inverter, are placed just above
the bands. Every bus cell lies within 3.19 um of its pin's x.

5. Scan
=======

Plain flip-flops are replaced by ``SDFH`` scan flip-flops after the power
grid, with their scan enable on ``scan_en``. After global placement the
flip-flops are cut into eight horizontal bands of equal count. Each chain
runs east along the lower half of its band and back west along the upper
half, so that it starts and ends near the scan pins on the west edge, and
leaves the slice through a ``DLLx1`` lockup latch. The flow's constraints
leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair. The sign-off modes hold them by case analysis, ``scan_en`` in the
shift mode on the flops and slice pins only, never on a clock gate's ``SE``
pin.

6. Clock tree and ports
=======================

The SRAM clock pins are taken off the clock net before the tree is built.
Each then gets a ``BUFx12`` of its own at its pin, driven from the input of
the nearest leaf buffer of the ungated core clock tree that drives
registers, so that it stands level with that leaf. A leaf behind a clock
gate carries a gated clock and must not be taken, since the SRAM would then
miss its accesses. Without the buffer three SRAMs shared one leaf up to
87 um away, with a clock slew of 130 ps at the fast corner.

From the tree on, every stage loads the fast corner beside the slow one, so
that hold is repaired at both. The SRAM inputs need most of it, since the
SRAM's view asks 50 ps of hold at every corner.

Placement repair sizes the launch registers down while their paths meet on
ideal clocks. After the tree they are set back to ``SDFHx4`` SLVT and kept
from repair, as their inverters are from the start. The tree builder must
still reach the registers, so they cannot be kept from repair earlier.

The south bus nets (``ret_in``, ``ctl_in``, ``rst_in_n``) are kept from
repair, so that each crossing keeps its one bus cell. Each capture register
that taps one of them, or a return tap cell, gets a ``BUFx2`` capture tap
after the tree, and hold repair pads that buffer's net. Setup repair, which
in the layout tool's timer sees the port budgets as misses, removed most
capture taps, so they are kept through every setup repair and freed for
hold repair (record 033). Every other port that switches has a
``BUFx4`` port buffer, the scan ports from the moment the chains are
stitched. The request inputs' ``INVx4`` inverting buffer serves as their
port buffer: without a port buffer sign-off's electrical check failed on
the 512 ``req_in`` ports (record 033), and it takes an inverter as one
(record 034).

The register-file port registers sit in a band 12 um wide along the west
edge, beside their pins, with their port buffers. Before global placement
each is found from its ``rf_*`` port net through the port buffer and any
inverter, and joins an inclusive region, which other cells may share. The
write data registers are left out, because lanes 4 to 7 load them straight
from the SRAM outputs at the east end, and their output paths keep about
150 ps for the wire to the pin.

The register-file read inputs keep 534 ps outside the slice, and the
south bus inputs reach their capture registers within 130 ps. These paths
must meet setup at the slow corner and hold at the fast one in a narrow
window. Hold repair on global routes gave such a path a further buffer
even where it met hold at both corners, because it aims at the 10 ps
margin on estimated wires, and that buffer broke setup by up to 9 ps at
sign-off. A port of this kind that meets hold at both corners therefore
has the nets from the pin through its buffers to the register kept from
that one repair. The tree stage still pads them.

Setup repair works from the worst end, which on the slice is a return
crossing that it may not change, and it left capture registers a few ps
short. After hold repair on global routes, a capture tap whose path keeps
less than 10 ps of setup slack at the slow corner, and at least the hold
margin at the fast one, therefore takes its SLVT twin.

7. Routing and hand-off
=======================

Global routing holds back 30% of every layer for the detailed router. With
nothing held back the router found 15% of the die routed beyond what
detailed routing can fill, at 25% it found 6.3%, and at 30% it finds 2.8%,
all in the SRAM pin channels and over the row. The overflow that it reports
is counted against the reduced capacity. No gcell edge is short of real
tracks.

Decap and fill are placed before detailed routing, because cells added to
routed rows can break spacing to the wires. The bus nets that cross the
SRAM row (``req_out``, ``ret_in``, ``ctl_in``, ``rst_in_n``) are routed
alone first, with every other net held as special, because the global
router had given their M5 tracks over SRAMs 2 and 3 to SRAM pin nets and
detoured 232 of them.

The final stage starts with an ECO. A session on the routed database reads
the parasitics of sign-off's extractor on the routed DEF, reads the
constraints again on them, so that the port budgets hang on the register
that the final stage also takes, and writes a list of changes in four
steps:

- Each register-file read input's port and hold buffers take their SLVT
  twins, from the port on, while the input's hold in the slice keeps a
  read margin of 2 ps. An RVT buffer's delay at SS is about 2.5 times that
  at FF, an SLVT one's about 2.0, so each ps of hold costs less setup, and
  the top's window between setup and hold on those inputs widened from 1
  to 10 ps to 22 to 34 ps (record 032). With the ECO's 5 ps margin the
  slice of run 050 kept RVT cells on 165 read inputs, and the top's window
  on slice 7 fell to 0.2 ps (record 034).
- Every register below 5 ps of setup slack whose hold into and out of it
  keeps the hold margin takes its LVT twin.
- Every hold buffer whose setup path keeps less than 10 ps takes its SLVT
  twin, if its end gains and every hold path through it keeps the 5 ps
  margin. Hold repair pads on estimated wires, and on the extracted ones
  such a buffer cost a capture register its setup while the path kept
  20 ps of hold (record 033).
- Every output port below 10 ps of setup slack, on the layout tool's
  reading of the output budget (the reference register's early clock
  arrival, which flat timing takes too), gets a faster port buffer: the
  next threshold if it is not SLVT; else the buffer's next size and each
  larger size of the launching register are tried on the routed wires and
  the best is taken, up to three steps.

A swap keeps the footprint and pins, so no wire changes; a resized cell is
legalized and its nets routed again. The final stage writes the
database, the DEF and the netlist. The SPEF is extracted from the DEF by
OpenROAD's extractor with the platform's rules and via resistances, which
gives the file that sign-off extracts. The GDS is the DEF merged with the
platform's cell layouts by KLayout. The SRAM has no layout in the platform,
so its cell is left empty and is treated as a black box.

The final slack is timed as sign-off times it: each corner in a session of
its own, with the SPEF read before the SDC. The SDC hangs every port budget
on the register nearest the mean clock arrival, and that register is found
when the SDC is read. With both corners loaded, or on unextracted wires, it
is another register than sign-off's. The repair stages keep both corners
in one session, since hold is repaired at both.

The layout tool's timer still differs from sign-off's at output ports. The
SDC takes every budget from sign-off's helper, whose variant for the
layout tool hangs it on a reference register as a reference pin; that
timer checks an output budget against the early clock arrival of the
register, where sign-off's takes the late one, as at the launch. Every
setup check at a slice output therefore reads about 30 ps worse in the
layout stages at SS, and about 50 ps worse at the top, where the tree is
longer, which leaves repair on the safe side. Elsewhere the 20 worst ends
of each level agree within 1.2 ps (record 023).

The flow gate and ``make worst-endpoints-LEVEL`` therefore time in
OpenROAD's timer, in which the helper takes the mean arrival as in
sign-off's sessions. They read the stage's DEF, one corner a session, with
the SPEF before the SDC, and agree with sign-off to 0.1 ps on both levels
(record 028).

For the equivalence check the netlist of the last stage reached is written
without the scan outputs and is proved against the RTL with ``scan_en``
held at 0. The last stage reached is the last database of the chain that is
not older than the one before it.

8. Runs
=======

All figures below are at the slow corner with 5% derates, with wires
estimated from placement. They rest on the typical-only SRAM model, so
they are estimates. The runs used ``make place`` and ``make cts`` on the
commits named in the table.

The placed worst slack by path class is given below. The first column is
the earlier flow on the current RTL (commit ``45f310c``), the second the
fixed bus cells and launch registers with the crossing bounds as
exceptions (``a1d5b03``), and the third the crossings as clocked paths
(``09fd513``).

=========================== ========= ========= =========
Path class (ps)             45f310c   a1d5b03   09fd513
=========================== ========= ========= =========
launch to ``req_out``       -44.0     -10.3     -9.5
``req_in`` to ``req_out``   -31.0     -5.0      -5.0
``ret_in`` to ``ret_out``   -28.7     -18.9     -24.8
``ctl_in`` to ``ctl_out``             -22.8     -18.0
``ret_in`` to capture                 10.7      5.2
register to register                  -4.9      -71.7
worst slack                 -44.0     -22.8     -71.7
total negative slack (ns)   -22.4     -13.3     -13.4
=========================== ========= ========= =========

The clock tree of ``09fd513`` is given below.

================================ ==================
Figure                           Value
================================ ==================
clock buffers                    301 ``BUFx12`` SLVT
insertion delay                  200.5 to 219.3 ps
skew among registers             18.8 ps
skew with the SRAM clock pins    54.0 ps
worst setup slack                -55.4 ps
worst hold slack                 -21.0 ps
total negative slack             -54.9 ns
================================ ==================

The trial route of the bus nets over the SRAM row (``make
trial-bus-route``, ``c2a5e10``) routed 2325 nets with no overflow on any
layer. M5 was 23.9% used and M3 8.6%. The SRAM pin nets were not part of
it, so the pin channels themselves are not yet checked.

Later runs, from the constraints that give the clock derate back on, are
recorded in ``runs/``.

9. Open items
=============

The flow's own timer charges every bus port path the clock derate on the
reference register's latency, 29 to 32 ps against the 21 ps that the
constraints give back. Sign-off's timer charges less of it, so the flow
reads the bus crossings worse than sign-off does (-24.6 ps against a pass
in run 021).
