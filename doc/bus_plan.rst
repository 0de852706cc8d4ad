.. ============================================================================
   bus_plan.rst
   Strip buses, feedthroughs, layers and port budgets
   ============================================================================

############
TSR Bus Plan
############

========
1 Design
========

The request, return and control buses and the slice reset run the length of
the strip, from the north edge of the top region to slice 7. Every slice is
the same netlist, so each bus passes through every slice on feedthrough pins
at the same positions. The request bus is the OR of the slices' launch
registers, has one station in slice 3, and is captured at the north edge of
the top region. The return and control buses and the reset leave registers
at the same edge and are captured in each slice. Every slice holds the
station register, and ``slice_id`` decides its use, so any slice can stand
at any position.

Inside a slice a request bit passes an input buffer, one AO221 gate, which
merges the slice's own launch or station register, and an output buffer.
The other buses pass one buffer each. The channel
wires between slices are straight, because every bus bit keeps one x
position on the north and south edges.

==========
2 Stations
==========

The request bus has one station, in slice 3. The table below gives the
registers that a bit passes between its launch and capture registers. The
register-count script checks these numbers on every bus bit of the routed
netlist.

=========  =====================================  ======================  ==========
Bus        Launch                                 Capture                 Stations
=========  =====================================  ======================  ==========
Request    launch register, every slice           top request capture     1
Return     top return broadcast                   every slice's capture   0
Control    top control register                   every slice's capture   0
Reset      top reset register                     every slice's register  0
=========  =====================================  ======================  ==========

The station was the plan's fallback, taken when placed timing left 14 ps
on the request traverse, under the threshold of 30 ps. Every slice has a
station register on the request bus, and the three position bits below,
decoded from ``slice_id`` and registered, select its use. A quad then reaches
the top at the same depth from every slice, and the request latency is four
cycles.

=========  ========  ==============================================================
Slices     Position  Request bit
=========  ========  ==============================================================
4 to 7     passing   ``req_out`` = ``req_in`` OR launch register
3          station   ``req_out`` = station register, loaded with ``req_in`` OR launch
0 to 2     delayed   ``req_out`` = ``req_in`` OR station register, loaded with launch
=========  ========  ==============================================================

The station slice keeps its feed arc from ``req_in`` to ``req_out`` in its
timing view, so the top's constraints take no path through both pins of
slice 3. The slice's assertions hold each position to the table in every
bench run. The return and control buses never get a station, because a held
write already uses the sixth cycle of the return path.

========
3 Layers
========

The layers used by the buses are given below.

=======  ==============================================  ==============================================
Layer    Slice                                           Top
=======  ==============================================  ==============================================
M5       bus pins on the north and south edges, and      channel wires between slices and between the
         the feedthrough wires across the slice          top region and slice 0
M7       not used                                        clock spine, scan and reset wires over the
                                                         slices
=======  ==============================================  ==============================================

The feedthrough wires cross the SRAMs on M5, because the macros block M1 to
M4 only. The slice's vertical supply straps share M5 with them.

=====================
4 Feedthrough pins
=====================

4.1 Pin counts
--------------

Each slice has the feedthrough pins below. Every bus bit has one pin on the
north edge and one on the south edge.

===============================  ========  ========  ============
Pins                             L = 8     L = 4     Cell between
===============================  ========  ========  ============
``req_in``, ``req_out``          512       512       buffer, AO221, buffer
``ret_in``, ``ret_out``          614       581       buffer
``ctl_in``, ``ctl_out``          27        26        buffer
``rst_in_n``, ``rst_out_n``      1         1         buffer
Total per edge                   1,154     1,120
===============================  ========  ========  ============

4.2 Placement rule
------------------

The pins follow these rules.

* A bus bit has the same x position on the north and south edges.
* The pins are spread over the whole slice width, over the west strip as
  well as over the SRAM row.
* No pin lies in the mouth of an SRAM pin channel, so that the channels keep
  their vertical tracks for the SRAM pins.
* All pins lie on M5 tracks.

The x position of each bit is given by the pin placement script.

The track budget at L = 8 is derived below from the first floorplan
estimate of the TSR Block Plan, section 8.

=====================================  ==========  ======================================
Item                                   Value       Derivation
=====================================  ==========  ======================================
Slice width                            196 um
M5 track pitch                         0.048 um
M5 tracks across the slice             4,083       196 / 0.048
Width of the two channel mouths        40 um       2 x 20
M5 tracks outside the mouths           3,250       156 / 0.048
Bus pins per edge                      1,154       section 4.1
Share of those tracks                  36%         1,154 / 3,250, one in 2.8 tracks
=====================================  ==========  ======================================

The remaining tracks carry the M5 straps and the slice's own vertical
routing.

=======================
5 Cells and thresholds
=======================

Every cell on a bus is SLVT, as the first request budgets failed in LVT.
The cells are listed below.

=========  =================================  =============  ==============
Bus        Cell                               Per slice      In eight slices
=========  =================================  =============  ==============
Request    ``BUFx4f_ASAP7_75t_SL`` (input)    512            4,096
Request    ``AO221x2_ASAP7_75t_SL``           512            4,096
Request    ``BUFx12f_ASAP7_75t_SL`` (output)  512            4,096
Return     ``BUFx12f_ASAP7_75t_SL``           614            4,912
Control    ``BUFx12f_ASAP7_75t_SL``           27             216
Reset      ``BUFx12f_ASAP7_75t_SL``           1              8
=========  =================================  =============  ==============

The 2,178 bus cells are about 7% of a slice's cells, well below the 35% SLVT
limit.

===============
6 Port budgets
===============

Each slice port has the budget below, measured pin to pin at the slow corner
with derates. The derivation is given in the TSR Block Plan, section 9.

==========================================  =========
Slice path                                  Budget
==========================================  =========
``req_in`` to ``req_out``                   100 ps
``req_in`` to the station register          150 ps
``ret_in`` to ``ret_out``                   50 ps
``ctl_in`` to ``ctl_out``                   50 ps
``rst_in_n`` to ``rst_out_n``               50 ps
Clock to ``req_out`` (launch or station)    160 ps
``ret_in`` or ``ctl_in`` to a register      130 ps
``rf_*`` pin to or from a register          about 206 ps
==========================================  =========

The budgets are checked on the placed and routed slice by the slice port
budget script. The track figures of section 4.2 use the abstract SRAM model's
size and are estimates.
