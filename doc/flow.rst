.. ==========================================================================
.. flow.rst
.. Slice layout flow, settings and runs
.. ==========================================================================

============================
TSR slice layout flow
============================

1. Design
=========

The slice (``tsr_slice``) is taken from RTL to a clock tree by one Tcl
script per stage, driven by ``mk/flow.mk``. Each stage reads the previous
stage's database, adds one step and saves its own checkpoint under
``build/tsr_slice``. A stage is rerun only when the checksum of one of its
inputs changes. The tools that run each step are listed in ``tools/``.

The stages are as follows.

===== ================ ======================== ====================================
Stage Target           Script                   Result
===== ================ ======================== ====================================
1     ``synth``        ``tools/synth.tcl``      ``1_synth.v``
2     ``floorplan``    ``flow/floorplan.tcl``   outline, SRAM row, pins, taps
3     ``pdn``          ``flow/pdn.tcl``         rails and straps on M1, M2, M5, M6
4     ``scan``         ``flow/scan_swap.tcl``   scan flip-flops in place of plain ones
5     ``place``        ``flow/place.tcl``       bus cells, placement, chains, repair
6     ``cts``          ``flow/cts.tcl``         clock tree, hold and setup repair
===== ================ ======================== ====================================

``make trial-bus-route`` is a separate check of the floorplan (section 6).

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
place           request, return band rows  3, 5
place           launch flop, inverter      SDFHx4 SLVT, INVx3 SLVT
cts             clock buffers              BUFx12 SLVT
cts             sinks per cluster          24
cts             skew bound, hold margin    30 ps, 10 ps
scan            chains                     8
=============== ========================== ============================

Cells smaller than x1 drive are not used, nor ``DFFHQx4``, which has no
scan twin. Scan flip-flops, the bus cells and the clock gates that the RTL
instantiates stay free for repair to size.

3. Outline
==========

The slice width is the strip width less the top's west column
(204.228 um - 8.208 um = 196.020 um). The height holds the synthesized
cells and the four SRAMs at the starting utilization and is rounded up to
whole groups of four rows.

.. math::

   h = \left\lceil \frac{2480.0 + 6224.4}{0.58 \times 196.020 \times 1.080} \right\rceil \times 1.080 = 76.680\ \mathrm{um}

The outline is therefore 196.020 um by 76.680 um on the current RTL, and
the utilization at the floorplan is 57.9%. Scan, repair and the bus cell
choices bring the placed design to 62% and the clock tree to 63%.

4. Bus cells
============

Every request bit passes one ``OR2x6`` SLVT gate and every return, control
and reset bit one ``BUFx12f`` SLVT buffer, instantiated in the RTL. Before
global placement each cell is found from the output pin that it drives,
kept from repair with its port nets, and placed at the x of that pin,
which its input pin on the other edge shares. All cells of a bus share one
starting height, and a short legalizer in ``flow/bus_cells.tcl`` spreads
them over the rows of their band, west to east, clear of the taps. The
cells are then fixed.

The request band starts on the first row above the SRAM row and its halo
(48.87 um) and the return band three rows higher (49.68 um). Nothing can
sit lower over the SRAMs. At that height a return bit runs about 49 um to
its buffer, where the capture registers tap it, and 27 um on to the north
pin. A request gate drives its long wire south, and its launch register is
placed in the band just above. Every bus cell lies within 2.05 um of its
pin's x.

5. Scan
=======

Plain flip-flops are replaced by ``SDFH`` scan flip-flops after the power
grid, with their scan enable on ``scan_en``. After global placement the
flip-flops are cut into eight horizontal bands of equal count. Each chain
runs east along the lower half of its band and back west along the upper
half, so that it starts and ends near the scan pins on the west edge, and
leaves the slice through a ``DLLx1`` lockup latch. The flow's constraints
leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair. The sign-off modes hold them by case analysis.

6. Runs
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

7. Open items
=============

After the tree every port path also pays the clock derate on the
reference register's latency, about 30 ps, which the slice budgets do not
hold. The register-to-register miss of the last placement comes from the
write-back's ``pending_valid`` to ``rf_wr_data``, and repair after the tree
clears it. Hold after the tree still misses by 21 ps.
