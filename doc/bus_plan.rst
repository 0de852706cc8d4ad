.. ============================================================================
   bus_plan.rst
   Strip buses as built: stations, layers, pins and cells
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
at the same positions, and the channel wires between slices are straight.
The request bus runs south. It is the OR of the slices' launch registers, has
one station in slice 3, and is captured at the north edge of the top region.
The return and control buses and the reset run north. They leave registers
at that edge and are captured in every slice with no register between.

Inside a slice a request bit passes an inverting port buffer, one OAI21
gate, which merges the slice's own launch or station register through an
AOI21 gate of its own, and an output buffer: four inverting stages, where a
buffer, an AO221 gate and a buffer had six (record 034).
The other buses pass one buffer each. A control or reset bit is captured
from the pin side of its buffer. A return bit is captured through a tap
cell of its own beside its buffer, on the buffer's input, so that the long
wire from the south pin carries two small inputs and no input check of the
slice depends on the load on ``ret_out`` (record 033).

The figures of sections 3 to 5 are read from the routed slice of run 045
and the routed top of run 049 (record 033) by ``flow/bus_tables.py``
(``make bus-tables``).

==========
2 Stations
==========

2.1 Position
------------

The request bus has one station, in slice 3. Without it a request bit from
slice 7 crossed seven slices in one cycle, which left 14 ps in placed
timing, under the 30 ps at which the TSR Block Plan takes the station. With
the station in slice k, slice 7's launch crosses 6 - k slices to reach it
and the station crosses k slices to reach the top. The margins below follow
from the budgets of the TSR Block Plan, section 9.1: a launch of 160 ps,
100 ps per crossing, a capture of 150 ps in a slice and 60 ps in the top,
and 68 ps of uncertainty and derate in the 740.7 ps cycle.

=========  =====================  =====================  =================
Station    Slice 7 to station     Station to top         Smaller margin
=========  =====================  =====================  =================
slice 2    4 crossings, -37.3 ps  2 crossings, 252.7 ps  -37.3 ps
slice 3    3 crossings, 62.7 ps   3 crossings, 152.7 ps  62.7 ps
slice 4    2 crossings, 162.7 ps  4 crossings, 52.7 ps   52.7 ps
slice 5    1 crossing, 262.7 ps   5 crossings, -47.3 ps  -47.3 ps
=========  =====================  =====================  =================

Slice 3 gives the largest of the smaller margins. With the station in slice
4 the south cycle takes a fourth crossing of 100 ps, more than the 90 ps by
which a station's capture exceeds the top's. One station also leaves
the request latency at four cycles, against the limit of five. The return
and control buses never get a station, because a held write already uses
the sixth cycle of the return path.

2.2 Slice positions
-------------------

Every slice holds the station register, and three position registers,
decoded from ``slice_id`` and registered, select its use. A quad then
reaches the top at the same depth from every slice.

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
bench run.

2.3 Register count
------------------

The registers on every bus bit are counted in the routed netlists by
``make bus-depth``, with the slice netlist flattened under each of the top's
eight instances, and the latencies are measured cycle-exact by the latency
bench (``make latency``) in its workload run. The count was last run on the
netlists of the slice of run 045 and the top of run 049, in ``make
signoff`` (record 033), and the bench on the RTL from which they were
built. The counts from each slice are given below.

===========  ======================  =========================  ==========  ==========  =====  ==================
Bus          From                    To                         Each slice  Bits        Limit  Latency bench
===========  ======================  =========================  ==========  ==========  =====  ==================
request      staging register        ``smp_req_data``           4           512         5      4 from every slice
request      launch register         ``smp_req_data``           3 after it  512         -      -
return data  ``smp_rsp_data``        SRAM write, edge included  5 to 6      512         6      5 to 6
return       top broadcast register  slice capture register     1           609 of 614  -      -
control      top control register    slice capture register     1           27          -      -
reset        top reset register      slice reset register       1           1           -      -
===========  ======================  =========================  ==========  ==========  =====  ==================

The request depth is the launch, station, request capture and request output
registers, and the bench counts the same four edges from the launch. The
return data passes the return input, lookup and broadcast registers, the
slice's capture register and the SRAM edge, and a held write adds its hold
register. The bench saw 5 to 6 edges in slices 0, 1, 4, 6 and 7 and 5 edges
in slices 2, 3 and 5, whose writes were never held in the workload run.

Five return bits reach no register of any slice: ``wr_valid``, the upper
three bits of ``wr_quad`` and ``rd_valid`` (``ret_in[613:610]`` and
``ret_in[90]``). The slice takes the write and read enables and the slice
number of a write from the control bus one cycle earlier, and these bits
only pass through.

========
3 Layers
========

Inside a slice each bus bit runs on M5 between its pins and its cells, and
drops to the cells on M3 and M4. A bit whose pins lie over the SRAM row
crosses the macros on M5, because they block M1 to M4 only. The slice's vertical supply straps share
M5 with the bus and its horizontal straps take M6.

.. include:: bus_tables.rst
   :start-after: .. wires-start
   :end-before: .. wires-end

The top's router took 157 of the 4,298 return channel wires, 43 request
wires and one control wire up over M6 to M7 across the 9.72 um channel and
back to M5 at the next slice's pin (run 049). The others run straight on
M5.

=====================
4 Feedthrough pins
=====================

4.1 Pin counts
--------------

Each slice has the feedthrough pins below. Every bus bit has one pin on the
north edge and one on the south edge.

===============================  ========  ========  =====================
Pins                             L = 8     L = 4     Cells between
===============================  ========  ========  =====================
``req_in``, ``req_out``          512       512       inverter, OAI21, buffer
``ret_in``, ``ret_out``          614       581       buffer (and a tap)
``ctl_in``, ``ctl_out``          27        26        buffer
``rst_in_n``, ``rst_out_n``      1         1         buffer
Total per edge                   1,154     1,120
===============================  ========  ========  =====================

4.2 Placement rule
------------------

The pins follow these rules.

* A bus bit has the same x position on the north and south edges.
* The control bits and the reset lie at the west end. The request and
  return bits follow, interleaved in proportion, over the whole width.
* No pin lies within 2 um of an SRAM pin channel's mouth, so that the
  channels keep their vertical tracks for the SRAM pins, nor within two
  tracks of an M5 supply strap.
* All pins lie on M5 tracks.

The floorplan of run 021 found 2,731 free M5 tracks for the 1,154 bits, so
the bus takes 42% of the free tracks. The remaining tracks carry the slice's
own vertical routing.

4.3 Positions
-------------

The pins of every slice lie at the positions below. At the top a slice
stands at x = 8.208 um, so a pin's die position is 8.208 um more.

.. include:: bus_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

=======================
5 Cells and thresholds
=======================

Every cell on a crossing is SLVT, as the first request budgets failed in
LVT, and the RTL instantiates them so that the flow keeps them as they are;
so are the return tap cells. The flow's capture taps behind them and the
capture registers are placed and sized by the flow, and its repair steps
and the setup ECO give them mixed thresholds.

.. include:: bus_tables.rst
   :start-after: .. cells-start
   :end-before: .. cells-end

On its capture branch a request bit passes the AO21 gate in front of its
station register; no hold buffer was needed there on the slice of run 045.
A return bit passes its tap cell and the flow's capture tap. The five
return bits without cells are those of section 2.3.

===============
6 Port budgets
===============

The delays and budgets of every slice port, in both modes and with the share
of the strip traverse that each takes, are derived in the TSR Block Plan,
section 9.2. ``make port-budgets`` measures them on the routed slice.
