.. ============================================================================
   floorplan.rst
   Top-level floorplan and its derivation
   ============================================================================

#######################
TSR Top-Level Floorplan
#######################

========
1 Design
========

The top level is a strip about four times as tall as it is wide. The eight
slices are stacked in one column, slice 0 southmost, with plain channels
between them. The top's own logic fills a region of full width at the south
end, under the sampler, sequencer and AHB-Lite pins. A narrow column along
the west edge carries the register-file port buffers, the clock spine and
the slice scan chains, and a short strip above slice 7 holds the tie cells
of its unused request inputs. The east and north edges have no pins.

.. image:: images/tsr_top.png
   :alt: Routed top level: eight slices over the top region, with the west column

Every dimension follows from the slice abstract, the top's synthesized cell
area and the rules of the sections below. The floorplan script computes
them in the same order and prints the outline, so a new slice or a new
netlist moves the floorplan without edits. The figures in this document are
those of the current slice abstract (196.020 x 76.680 um) and the current
top netlist.

The regions of the die are listed below.

=====================  =====================  ====================================
Region                 Size (um)              Position (um)
=====================  =====================  ====================================
Die                    204.228 x 754.920      origin at 0, 0
Top region             204.228 x 59.400       y from 0 to 59.400
Bus band               204.228 x 3.780        north edge of the top region
West column            8.208 wide             x from 0 to 8.208, full height
Slices 0 to 7          196.020 x 76.680 each  x = 8.208, pitch 86.400
Channels               9.720 tall             below each slice
North strip            204.228 x 4.320        y from 750.600 to 754.920
=====================  =====================  ====================================

==========
2 Outline
==========

2.1 Placement grid
------------------

Each slice origin lies on a grid that is a whole number of placement sites
and M5 tracks across, and a whole number of rows and M4 tracks up. Every
slice pin then falls on a routing track of the top, and the slice rows line
up with the top rows.

=================  =========  ==========================================
Grid               Value      Derivation
=================  =========  ==========================================
x step             0.432 um   least common multiple of 0.054 (site) and
                              0.048 (M5 pitch)
y step             2.160 um   least common multiple of 0.270 (row) and
                              0.048 (M4 pitch)
=================  =========  ==========================================

2.2 Width
---------

The die width is the slice width plus the west column. The column is the
whole number of x steps nearest 8 um.

=================  ===========  ================================
Item               Value (um)   Derivation
=================  ===========  ================================
West column        8.208        19 x 0.432
Slice width        196.020      slice abstract
Die width          204.228      8.208 + 196.020
=================  ===========  ================================

2.3 Height
----------

The height adds the top region, one channel under each slice, the eight
slices less one channel pitch, and the north strip. The slice pitch is the
slice height plus a target channel of 10 um, rounded to the y step, so the
channel lands between 8.9 and 11.1 um, inside the specification's limit of
12 um.

The slice height is not a whole number of y steps, and neither is the
channel. The origin of slice 0, the top region's height plus one channel,
is therefore rounded up to the y step, and the top region takes the
difference. Without this rounding the slices sat half an M4 track off the
top's tracks, and the router found no access to any west pin of a slice.

=================  ===========  ===========================================
Item               Value (um)   Derivation
=================  ===========  ===========================================
Slice pitch        86.400       round((76.680 + 10) / 2.160) x 2.160
Channel            9.720        86.400 - 76.680
Stack base         69.120       ceil((58.81 + 9.720) / 2.160) x 2.160
Top region         59.400       69.120 - 9.720
Top of slice 7     750.600      69.120 + 7 x 86.400 + 76.680
North strip        4.320        2 x 2.160
Die height         754.920      750.600 + 4.320
Aspect ratio       3.70         754.920 / 204.228
=================  ===========  ===========================================

2.4 Slice positions
-------------------

The slices are found by their cell, ordered by the index in their instance
name, and placed at these origins in orientation R0.

=======  ==========  ==========  ============
Slice    x (um)      y (um)      Top (um)
=======  ==========  ==========  ============
0        8.208       69.120      145.800
1        8.208       155.520     232.200
2        8.208       241.920     318.600
3        8.208       328.320     405.000
4        8.208       414.720     491.400
5        8.208       501.120     577.800
6        8.208       587.520     664.200
7        8.208       673.920     750.600
=======  ==========  ==========  ============

Rows remain only in the top region, the west column and the north strip.
Between the top region and the north strip every row is cut back to the
column, so the channels hold nothing but the bus wires between slices.

=====================
3 Top region and band
=====================

3.1 Top region
--------------

The region is sized for the top's synthesized cells at 58% utilization,
the slice's starting utilization. Each flip-flop is counted at the size of
its scan twin, which replaces it after the floorplan, and the height is
rounded up with the first channel so that slice 0 stays on the grid
(section 2.3).

=============================  ============  =====================================
Item                           Value         Derivation
=============================  ============  =====================================
Cell area with scan flops      6,966 um2     synthesized netlist, 35,483 cells
Height at 58%                  58.81 um      6,966 / (0.58 x 204.228)
Top region height              59.400 um     32 x 2.160 - 9.720
=============================  ============  =====================================

3.2 Bus band
------------

The registers that meet slice 0 across the channel are fenced into a band
along the north edge of the region. They are the request capture, the
return broadcast, the control register and the slice reset register,
together with the inverters between them and the slice pins. Without the
fence the placer may leave each of them anywhere on the straight line to its
sampler pin, where the wire length is the same, and every micron south of
the edge is added to the strip traverse, the tightest path of the block.
Other cells are kept out of the band.

The band members are found from slice 0's south pins, back from ``ret_in``,
``ctl_in`` and ``rst_in_n`` to their drivers and forward from ``req_out`` to
its loads, through buffers and inverters only. The scan swap rebuilds every
flip-flop, so the placement step finds them again and fills the fence.

=============================  ============  =====================================
Item                           Value         Derivation
=============================  ============  =====================================
Registers                      1,154         512 request, 614 return, 27 control,
                                             1 reset
Inverters                      642           return, control and reset bits
Area with scan flops           448.7 um2     sum of the members
Height at 60%                  3.66 um       448.7 / (0.60 x 204.228)
Band height                    3.780 um      rounded up to a pair of rows
=============================  ============  =====================================

=================================
4 West column and north strip
=================================

The west column is 8.208 um wide and runs from the top region to the north
edge. It holds one buffer for each register-file pin of the top, the tie
cells of the slices' ``slice_id`` pins, the clock spine and the repeaters of
the slice scan chains, whose ports lie on the south edge. Each register-file
pin lies at the height of the slice pin that it feeds or reads, so its wire
and buffer run straight across the column on M4. Before global placement
each buffer is set in the row of its pin, in one of four lanes 1.642 um
apart (a fifth of the column width).

The column above the top region is closed to global placement, which would
otherwise spread top logic up along it. It opens again for legalization,
timing repair, the tie cells and the clock tree.

==========================  ==========  ============================================
Item                        Value       Derivation
==========================  ==========  ============================================
Register-file pins          4,400       8 slices x (1 + 14 + 256 + 1 + 14 + 8 + 256)
M4 tracks beside a slice    1,597       76.680 / 0.048
Share of those tracks       34%         550 / 1,597
==========================  ==========  ============================================

The north strip is two y steps tall. It holds one tie cell for each of the
512 ``req_in`` pins of slice 7, placed beside its pin, because the top ties
that bus to zero.

==========
5 Pin plan
==========

5.1 Edges
---------

The pins are placed as follows.

==========================================  ======  =====  ======  ==================================
Pins                                        Edge    Layer  Count   Position
==========================================  ======  =====  ======  ==================================
``rf_*``                                    west    M4     4,400   height of the slice pin
``smp_req_data``                            south   M5     512     under ``req_out[i]`` of slice 0
``smp_rsp_data``                            south   M5     512     under ``ret_in[91 + i]`` of slice 0
Clock, test, reset, sequencer, sideband,    south   M5     405     spread in order on free tracks
AHB-Lite
==========================================  ======  =====  ======  ==================================

The sampler data bits sit under the slice 0 pins that carry them, so the
request and return data run straight up through the top region to the band.
The return data starts above the read and write-back fields of the return
beat, which take 27 bits plus eight for each lane of a slice (91 bits at
eight lanes).

5.2 South edge
--------------

The other south pins are spread evenly over the free M5 tracks, in this
order from west to east: ``core_clk``, ``scan_in``, ``scan_out``,
``scan_en``, ``test_mode``, ``core_rst_n``, the sequencer pins, the sampler
sideband and credit pins, the AHB-Lite pins, ``fab_clk`` and ``fab_rst_n``.
A free track lies outside the M5 strap columns (with two tracks of margin)
and at least two tracks from a data pin.

=============================  ==========  =======================================
Item                           Value       Derivation
=============================  ==========  =======================================
M5 tracks across the die       4,254       204.228 / 0.048
Free tracks                    1,312       after straps and data pins
Pins on free tracks            405         1 + 160 + 3 + 120 + 33 + 86 + 2
=============================  ==========  =======================================

==============
6 Power grid
==============

The top's grid feeds the rows of the top region, column and strip, and
reaches the slices' M6 supply pins from M7. M8 and M9 carry power over the
whole die. The M5 straps continue the slices' own M5 straps (0.300 um into
the slice, 8.508 um in the top), so that the bus tracks that the slices
keep free stay free in the channels and top region.

=====  ==========  ==========  ===========  ===========  ========================================
Layer  Direction   Width (um)  Pitch (um)   Offset (um)  Extent
=====  ==========  ==========  ===========  ===========  ========================================
M1     horizontal  0.018       0.540        rows         rails of every row
M2     horizontal  0.018       0.540        rows         rails of every row
M5     vertical    0.120       5.400        3.108        top region, column, strip, stops at slices
M6     horizontal  0.288       5.400        0.513        top region, column, channels, strip
M7     vertical    0.544       5.400        1.000        whole die, onto the slice M6 pins
M8     horizontal  1.600       10.800       2.000        whole die
M9     vertical    1.600       21.600       2.000        whole die
=====  ==========  ==========  ===========  ===========  ========================================

Each strap set holds one VDD and one VSS strap. The spacing inside a set is
0.072 um on M5, 0.096 um on M6, 0.320 um on M7 and 1.000 um on M8 and M9.
The stacked vias above M6 take a cut pitch of 0.078 um between M6 and M7
(0.032 um cuts, 0.046 um apart) and 0.114 um between M8 and M9, so that they
keep the via spacing rules. M8 and M9 are given a resistance of 8.4 and
8.9 ohm per um for power analysis, because the platform leaves them at
zero.

The static IR drop limit of the top is 2.0% per rail, the top's share of the
specification's 3%. It has not been analyzed yet.

========
7 Clocks
========

7.1 Core clock
--------------

``core_clk`` enters at the west end of the south edge, next to the west
column. The tree builder takes every top register and the eight slice
clock pins as sinks, and counts each slice's insertion delay from its
timing view. It builds the branch to the slices in the west column, the
only rows beside them, and those nets from the top region up to the slice
pins are kept on M7. Each slice clock pin lies on the slice's west edge,
40.6 um above its origin.

The builder leaves the slices early against the top's registers. Each
slice clock pin therefore gets clock buffers in the column beside it,
until the slice registers (pin arrival plus the slice's mean insertion)
meet the mean of the top registers within half a buffer. The offset aimed
at is the mean of the slow and fast corners' offsets, because wires weigh
more at the slow corner. The request capture registers sit behind their
own clock gate, whose clock is delayed by whole buffers until the request
traverse from slice 7 keeps 20 ps. Their next stage is a short hop to the
sampler output registers. The same registers take the launch of slice 0,
so a buffer goes in only while their hold from slice 0 keeps 10 ps at the
fast corner after a 15 ps step. The request bus nets between the slices
and up to the capture registers are then kept from timing repair, because
a hold buffer there also delays the traverse from slice 7.

The routed tree, timed on extracted parasitics, is summarized below.

===================================  ===========  ===========
Figure                               Slow corner  Fast corner
===================================  ===========  ===========
Slice mean insertion (view)          168.5 ps     111.2 ps
Top registers, mean arrival          472.7 ps     318.8 ps
Slice registers, mean arrival        475.1 ps     319.8 ps
Slice less top                       +2.4 ps      +1.0 ps
Slice registers, range of slices     465 to 482   312 to 326
===================================  ===========  ===========

The balance is made on wires estimated from placement, where it came within
1 ps at both corners. The builder reports a skew of 46.3 ps among the
top registers, and the clock gates 161 ps ahead of their registers. The
tree has 774 buffers, with one or two delay buffers at each slice pin.
At the tree stage, on placement wires, the request traverse read -16.7 ps
and the hold from slice 0 read 12.1 ps, so the request capture gate got no
delay in the current build.

After routing, the repair stage balances each slice again on the extracted
wires: it takes or gives up whole delay buffers at the slice's clock pin,
by the mean of its two corners' offsets, and routes and extracts the
changed clock nets before any repair. Repaired at once on the estimate of
such a net, the read inputs of slice 6 once took six or seven hold buffers
each and then missed setup by 83.8 ps (record 033). Any net that keeps a
router marker after the repair rounds has its wires taken out and routed
again.

The strip traverses between slice 7 and the top region, after routing,
are as follows.

=========  ============  ===========
Traverse   Direction     Slack (ps)
=========  ============  ===========
Request    slice to top  +14.3
Return     top to slice  +44.2
Control    top to slice  +77.7
=========  ============  ===========

The request capture registers keep 20.9 ps of hold from slice 0 at the
fast corner, with no hold buffer on the bus. The request traverse keeps
less than its 20 ps because each slice crossing of the current slice
takes 73.4 ps at the slow corner, over the 65 ps budget, and the capture
clock can't move later without breaking that hold.

7.2 Fabric clock
----------------

``fab_clk`` enters at the east end of the south edge beside the AHB-Lite
pins, because only the register block uses it. Its 128 registers get a
tree of their own, of eight buffers, with 74 to 75 ps of insertion.

================
8 Routing layers
================

The top routes signals on M2 to M7 and its clock on M4 to M7. The slice
abstract blocks M1 to M6 over each slice, so the top crosses the slices on
M7 only. M8 and M9 carry power alone.
